# =============================================================================
# power_modes.tcl : workload power of the fast and slow modes
# =============================================================================

source flow/settings.tcl

set step              [setting POWER_STEP measure]
set database          [setting POWER_DATABASE $build_dir/final.odb]
set work_dir          [setting POWER_DIR $build_dir/power_modes]
set parasitics        [setting POWER_PARASITICS placement]
set modes             {fast slow}
set workload_runs     {fast workload slow workload_slow}
set min_annotated_pct 95.0

proc fail {message} {
  puts "power_modes: FAIL, $message"
  exit 1
}

proc require_file {path what} {
  if {![file exists $path]} {
    fail "no $what at $path"
  }
}

proc is_clock_gate {cell} {
  return [string match sg13g2_*gcp_* $cell]
}

proc is_tree_cell {cell} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $cell]
}

proc pin_of {inst name} {
  return [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"]
}

require_file $database database
file mkdir $work_dir
set database_stamp [list [file normalize $database] [file mtime $database]]

# -----------------------------------------------------------------------------
# Classes of cells, with the mode's constraints
# -----------------------------------------------------------------------------

# The power session must have no clocks, because the timer would run every
# clock at its SDC rate through closed gates. So the cells are sorted here,
# as the sign-off command sorts them, and the port lines are kept.
if {$step eq "classify"} {
  set mode [setting POWER_MODE fast]
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
  read_db $database
  read_sdc constraints/margilan_rve_$mode.sdc

  set mode_sdc $work_dir/$mode.sdc
  write_sdc -digits 9 $mode_sdc
  set channel [open $mode_sdc]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set port_lines [regexp -all -inline -line {^set_(?:load|drive|driving_cell|input_transition) .*\[get_ports .*$} $text]
  if {![llength $port_lines]} {
    fail "$mode: the constraints set no load or driver on a port"
  }

  set sequential {}
  foreach inst [all_registers -cells] {
    lappend sequential [get_full_name $inst]
  }
  set flops [llength [all_registers -cells -edge_triggered]]
  set clock_cells {}
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      lappend clock_cells [get_full_name [$pin instance]]
    }
  }
  set clock_cells [lsort -unique $clock_cells]

  # Flops behind each clock gate, through buffers and inverters only, so a
  # flop behind two gates counts with the inner one
  set register_names [dict create]
  foreach inst [all_registers -cells -edge_triggered] {
    dict set register_names [get_full_name $inst] 1
  }
  set gate_flops {}
  foreach inst [get_cells -hierarchical *] {
    if {![is_clock_gate [get_property $inst ref_name]]} continue
    set pending [list [get_nets -of_objects [pin_of $inst GCLK]]]
    set count 0
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set cell [$load instance]
        set name [get_full_name $cell]
        if {[dict exists $register_names $name]} {
          incr count
        } elseif {[is_tree_cell [get_property $cell ref_name]]} {
          foreach out [get_pins -of_objects $cell -filter {direction == output}] {
            lappend pending [get_nets -of_objects $out]
          }
        }
      }
    }
    lappend gate_flops [get_full_name $inst] $count
  }

  set channel [open $work_dir/classes_$mode.tcl w]
  puts $channel "# Written by scripts/power_modes.tcl from [file tail $database], mode $mode"
  puts $channel [list set port_lines $port_lines]
  puts $channel [list set sequential $sequential]
  puts $channel [list set clock_cells $clock_cells]
  puts $channel [list set gate_flops $gate_flops]
  puts $channel [list set flop_count $flops]
  puts $channel [list set classes_stamp $database_stamp]
  close $channel
  puts "power_modes: $mode: [llength $clock_cells] clock cells, [llength $sequential] registers,\
    [expr {[llength $gate_flops] / 2}] clock gates"
  exit 0
}

if {$step ne "measure"} {
  fail "unknown step '$step'"
}

# -----------------------------------------------------------------------------
# Design at the typical corner, with the slow corner for leakage
# -----------------------------------------------------------------------------

# The macros' clocked arcs become combinational, as in sign-off's power
# session, so that the timer takes their outputs' activity as annotated.
proc macro_view {master suffix} {
  set source $::sram_dir/lib/${master}_$suffix.lib
  require_file $source "Liberty view"
  set channel [open $source]
  set text [read $channel]
  close $channel
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational" text
  set copy $::work_dir/${master}_$suffix.lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

set corner_views {
  typical {typ_1p20V_25C typ_1p20V_25C}
  slow    {slow_1p08V_125C slow_1p08V_125C}
}
define_corners {*}[dict keys $corner_views]
dict for {corner suffixes} $corner_views {
  lassign $suffixes cell_view macro_view_suffix
  set lib $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
  require_file $lib "Liberty view"
  read_liberty -corner $corner $lib
  foreach master $macro_masters {
    read_liberty -corner $corner [macro_view $master $macro_view_suffix]
  }
}
read_db $database

if {$parasitics eq "placement"} {
  set ::env(MIN_ROUTING_LAYER) $min_route_layer
  set ::env(MAX_ROUTING_LAYER) $max_route_layer
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics_text "placement estimate"
} else {
  require_file $parasitics SPEF
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef -corner typical $parasitics
  sta::set_path_divider /
  set parasitics_text "extracted, [file tail $parasitics]"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# -----------------------------------------------------------------------------
# Each mode on its own workload
# -----------------------------------------------------------------------------

# The workload's own rate of a pin, in transitions per second, by the
# sign-off command's naming
proc workload_rate {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)]} {
    fail "$::mode: the workload gives no activity for $name"
  }
  return [lindex $::so::activity($name) 0]
}

set leaf_cells [get_cells -hierarchical *]
set signal_pins {}
foreach inst $leaf_cells {
  if {[$inst liberty_cell] eq "NULL"} {
    fail "[get_full_name $inst] has no Liberty view at the typical corner"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lappend signal_pins $pin
  }
}
set results {}
foreach mode $modes {
  set classes $work_dir/classes_$mode.tcl
  require_file $classes "cell classes of mode $mode (POWER_STEP=classify)"
  source $classes
  if {$classes_stamp ne $database_stamp} {
    fail "$mode: $classes was written from another database, [lindex $classes_stamp 0]"
  }
  foreach line $port_lines {
    eval $line
  }

  set activity [setting POWER_ACTIVITY_[string toupper $mode] $work_dir/$mode/activity/activity.tcl]
  require_file $activity "workload activity of mode $mode"
  # Activity of the mode before is cleared first, so that a pin missing
  # from this workload is not left with it.
  foreach pin $signal_pins {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_input_port_activity $port
  }
  namespace eval ::so {}
  array unset ::so::activity
  source $activity
  if {![array size ::so::activity]} {
    fail "$mode: $activity annotates no pin"
  }

  # Nearly every signal pin must carry the workload's activity, as in
  # sign-off. The timer also limits a pin's rate to what its slew allows,
  # which lowers the power of a clock net that has no tree yet, so such pins
  # are counted, and fail the run on an extracted database.
  set pins [llength $signal_pins]
  set annotated 0
  set limited 0
  foreach pin $signal_pins {
    lassign [get_property $pin activity] rate - origin
    if {$origin ne "user"} continue
    incr annotated
    if {$rate < 0.999 * [workload_rate $pin]} {
      incr limited
    }
  }
  set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  if {$annotated_pct < $min_annotated_pct} {
    fail [format "%s: %.1f%% of %d pins annotated, at least %.0f%% needed" $mode $annotated_pct $pins $min_annotated_pct]
  }
  if {$limited && $parasitics ne "placement"} {
    fail "$mode: the timer limited the workload's rate on $limited pins by their slew"
  }

  set group [dict create]
  foreach name $sequential {
    dict set group $name sequential
  }
  foreach name $clock_cells {
    dict set group $name clock
  }
  # One corner at a time: the timer propagates activity again whenever the
  # corner changes.
  set sums [dict create total 0.0 leakage 0.0 slow_leakage 0.0 clock 0.0 sequential 0.0 combinational 0.0 macro 0.0]
  foreach inst $leaf_cells {
    lassign [sta::instance_power $inst typical] internal switching leakage total
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] in $macro_masters} {
      set kind macro
    } elseif {[dict exists $group $name]} {
      set kind [dict get $group $name]
    } else {
      set kind combinational
    }
    dict set sums total [expr {[dict get $sums total] + $total}]
    dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
    dict set sums $kind [expr {[dict get $sums $kind] + $total}]
  }
  foreach inst $leaf_cells {
    dict set sums slow_leakage [expr {[dict get $sums slow_leakage] + [lindex [sta::instance_power $inst slow] 2]}]
  }
  if {[dict get $sums total] <= 0} {
    fail "$mode: the workload gives no power"
  }

  # A gate is open for the share of clock edges that reach GCLK.
  set gated 0
  set open_flops 0.0
  foreach {name flops} $gate_flops {
    set inst [get_cells $name]
    set clock_rate [workload_rate [pin_of $inst CLK]]
    set gated_rate [workload_rate [pin_of $inst GCLK]]
    set open [expr {$clock_rate > 0 ? min(1.0, double($gated_rate) / $clock_rate) : 0.0}]
    incr gated $flops
    set open_flops [expr {$open_flops + $open * $flops}]
  }

  # Clock rates at the tree roots
  set rates {}
  foreach root {u_clocks.u_core_mux.u_join.u_cell u_clocks.u_smp_mux.u_join.u_cell} {
    set pin [pin_of [get_cells -quiet $root] Y]
    if {$pin eq ""} {
      fail "$mode: no clock root $root"
    }
    lappend rates [expr {[workload_rate $pin] / 2e6}]
  }

  # The sign-off command's figure for the same run, where it extracted the
  # layout, must agree.
  set signoff_mw ""
  if {$parasitics ne "placement"} {
    set report $work_dir/$mode/report.json
    require_file $report "sign-off report of mode $mode"
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $text -> signoff_mw]} {
      fail "$mode: the sign-off run gave no power figure; see $report"
    }
    set total_mw [expr {[dict get $sums total] * 1e3}]
    if {abs($total_mw - $signoff_mw) > 0.01 * $signoff_mw} {
      fail [format "%s: %.3f mW here against %.3f mW from the sign-off command" $mode $total_mw $signoff_mw]
    }
  }

  dict set results $mode [dict merge $sums [dict create \
    activity $activity signoff_mw $signoff_mw annotated_pct $annotated_pct pins $pins limited $limited rates $rates \
    flops $flop_count gated $gated open_flops $open_flops]]
  puts [format "power_modes: %s: %.3f mW, clock %.3f mW, %d of %d flops gated, %.1f%% of pins annotated" \
    $mode [expr {[dict get $sums total] * 1e3}] [expr {[dict get $sums clock] * 1e3}] $gated $flop_count $annotated_pct]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

proc cell {mode key format scale} {
  return [format $format [expr {[dict get $::results $mode $key] * $scale}]]
}

proc share {mode key} {
  set values [dict get $::results $mode]
  return [format "%.2f (%.1f%%)" [expr {[dict get $values $key] * 1e3}] \
    [expr {100.0 * [dict get $values $key] / [dict get $values total]}]]
}

proc flop_share {mode part} {
  set values [dict get $::results $mode]
  set flops [dict get $values flops]
  set gated [dict get $values gated]
  set open [dict get $values open_flops]
  switch $part {
    gated   { set count $gated }
    open    { set count $open }
    closed  { set count [expr {$gated - $open}] }
    free    { set count [expr {$flops - $gated}] }
  }
  return [format "%.1f%%" [expr {100.0 * $count / $flops}]]
}

set rows {}
lappend rows [list "Core and sample tree clocks (MHz)" {*}[lmap mode $modes {
  format "%.1f and %.1f" {*}[dict get $results $mode rates]}]]
lappend rows [list "Total power, typical corner (mW)" {*}[lmap mode $modes {cell $mode total %.2f 1e3}]]
lappend rows [list "Same run, sign-off command (mW)" {*}[lmap mode $modes {
  set value [dict get $results $mode signoff_mw]
  expr {$value eq "" ? "not extracted" : [format %.2f $value]}}]]
lappend rows [list "Clock tree cells and clock gates (mW, share)" {*}[lmap mode $modes {share $mode clock}]]
lappend rows [list "Registers (mW, share)" {*}[lmap mode $modes {share $mode sequential}]]
lappend rows [list "Combinational logic (mW, share)" {*}[lmap mode $modes {share $mode combinational}]]
lappend rows [list "SRAM macros (mW, share)" {*}[lmap mode $modes {share $mode macro}]]
lappend rows [list "Flops behind a clock gate" {*}[lmap mode $modes {flop_share $mode gated}]]
lappend rows [list "Flops behind an open gate, time-weighted" {*}[lmap mode $modes {flop_share $mode open}]]
lappend rows [list "Flops behind a closed gate, time-weighted" {*}[lmap mode $modes {flop_share $mode closed}]]
lappend rows [list "Flops on an ungated clock" {*}[lmap mode $modes {flop_share $mode free}]]
lappend rows [list "Leakage, typical corner (mW)" {*}[lmap mode $modes {cell $mode leakage %.3f 1e3}]]
lappend rows [list "Leakage, slow corner 1.08 V 125 C (mW)" {*}[lmap mode $modes {cell $mode slow_leakage %.3f 1e3}]]
lappend rows [list "Pins annotated from the workload" {*}[lmap mode $modes {cell $mode annotated_pct %.1f%% 1}]]
lappend rows [list "Pins whose rate the timer limited by slew" {*}[lmap mode $modes {cell $mode limited %d 1}]]

set widths [lrepeat [expr {[llength $modes] + 1}] 0]
foreach row [concat [list [list Figure {*}$modes]] $rows] {
  set index 0
  foreach value $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {widths row} {
  set cells {}
  foreach width $widths value $row {
    lappend cells [format "%-*s" $width $value]
  }
  return [string trimright [join $cells "  "]]
}

set shown_database [file tail $database]
if {[file type $database] eq "link"} {
  append shown_database " ([file tail [file readlink $database]])"
}
set caption "The table gives the power of $shown_database in the fast and slow modes,\
each on its own workload run of the testbench ([join [dict values $workload_runs] " and "]),\
at the typical corner with [string map {"extracted, " "extracted parasitics, "} $parasitics_text]."
set limited [tcl::mathop::+ {*}[lmap mode $modes {dict get $results $mode limited}]]
if {$limited} {
  append caption " The timer limited the rate of some pins by their slew, as on a clock net\
without a tree, so the power there is lower than the workload's."
}
append caption " Leakage is also given at the slow corner. Written by scripts/power_modes.tcl."
set lines [list $caption "" $rule [line $widths [list Figure {*}$modes]] $rule]
foreach row $rows {
  lappend lines [line $widths $row]
}
lappend lines $rule

set table $work_dir/power_modes.rst
set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel

# The same table for the README, which is Markdown
set markdown [list $caption "" "| [join [list Figure {*}$modes] { | }] |" "|[string repeat ---| [expr {[llength $modes] + 1}]]"]
foreach row $rows {
  lappend markdown "| [join $row { | }] |"
}
set channel [open $work_dir/power_modes.md w]
puts $channel [join $markdown "\n"]
close $channel

puts [join $lines "\n"]
puts "power_modes: tables in $table and $work_dir/power_modes.md"
