# =============================================================================
# synth.tcl : Yosys synthesis to the SG13G2 cells
# =============================================================================

yosys -import
source flow/settings.tcl

set rtl_files   $::env(FLOW_RTL_FILES)
set slow_lib    [lindex [corner_libs slow] 0]
set dont_use    [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

foreach lib [corner_libs slow] {
  read_liberty -lib -overwrite $lib
}
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$rtl_files
hierarchy -check -top $design

# Kit cells in the clock wrappers and the macros are kept as instantiated.
setattr -set keep 1 t:sg13g2_*
setattr -set keep 1 t:RM_IHPSG13_*

# -----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# -----------------------------------------------------------------------------

# Every register of the RTL stays a register of its own: equal registers
# (such as the top bits of a binary and a Gray count) are not merged, and
# state machines keep the RTL's encoding, so that the netlist compares with
# the RTL register by register.
synth -top $design -run begin:coarse
yosys proc
opt_clean
setattr -set keep 1 {*}[lmap type {dff dffe adff adffe sdff sdffe sdffce dffsr dffsre aldff aldffe} {string cat {t:$} $type}]
synth -top $design -noabc -nofsm -run coarse:
opt

# Flops keep the register name for equivalence and for the constraints.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints

# Delay mapping without ABC's own buffering, so that repair sizes the
# high-fanout nets on placed wires instead of on a wireload guess.
abc -liberty $slow_lib {*}$dont_use -constr $build_dir/abc.constr \
  -D $synth_period_ps -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
opt_clean -purge

# -----------------------------------------------------------------------------
# Cell count by unit, before flattening
# -----------------------------------------------------------------------------

tee -q -o $build_dir/reports/synth_hierarchy.txt stat -liberty $slow_lib -top $design

proc listed {selection} {
  return [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"]
}

# Modules are unique per instance (type$top.path), so the first path
# element after the top names the unit.
set unit_type($design) $design
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  if {[regexp {^([^$]+)\$[^.]+\.([^.]+)$} $module -> type instance]} {
    set unit_type($instance) $type
  }
}
foreach kind {cells flops} selection {{=*/t:sg13g2_* =*/t:RM_*} {=*/t:sg13g2_*df*}} {
  foreach cell [listed $selection] {
    set module [lindex [split $cell /] 0]
    set unit $design
    regexp {^[^$]+\$[^.]+\.([^.]+)} $module -> unit
    incr count($unit,$kind)
    incr count(total,$kind)
  }
}
set report [open $build_dir/reports/synth_units.txt w]
puts $report [format "%-28s %-24s %8s %8s" Instance Unit Cells Flops]
foreach key [lsort [array names count *,cells]] {
  set unit [lindex [split $key ,] 0]
  if {$unit eq "total"} continue
  set type [expr {[info exists unit_type($unit)] ? $unit_type($unit) : "-"}]
  set flops [expr {[info exists count($unit,flops)] ? $count($unit,flops) : 0}]
  puts $report [format "%-28s %-24s %8d %8d" $unit $type $count($unit,cells) $flops]
}
puts $report [format "%-28s %-24s %8d %8d" total "" $count(total,cells) $count(total,flops)]
close $report

# -----------------------------------------------------------------------------
# Flatten and write
# -----------------------------------------------------------------------------

flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -q -o $build_dir/reports/synth_check.txt check -mapped
tee -q -o $build_dir/reports/synth_stat.txt stat -liberty $slow_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
