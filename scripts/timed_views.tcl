# =============================================================================
# timed_views.tcl : netlist, SDF and fabric clock arrival of a database
# =============================================================================

source flow/settings.tcl

# Each corner is written in a session of its own, with only its libraries
# loaded, so that the delays are that corner's alone.
set database [setting TIMED_DATABASE $build_dir/final.odb]
set corner   [setting TIMED_CORNER slow]
set out      [setting TIMED_DIR build/timed_views]
file mkdir $out

if {![file exists $database]} {
  puts "timed_views: no database '$database'"
  exit 1
}
if {$corner ni $corner_names} {
  puts "timed_views: unknown corner '$corner'"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

set ::env(MIN_ROUTING_LAYER) $min_route_layer
set ::env(MAX_ROUTING_LAYER) $max_route_layer
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Routed databases are extracted once, and each corner reads the copy scaled
# by its wire factor, as the flow does after routing. Placed ones are
# estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $out/design.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
  }
  exec [setting PYTHON_EXE python3] scripts/spef_corner.py $spef $out/design_$corner.spef \
    $wire_factor($corner)
  read_spef $out/design_$corner.spef
  set parasitics "extracted, wire factor $wire_factor($corner)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Delays and netlist
# -----------------------------------------------------------------------------

# Port drivers and loads as the constraints give them. No clock is defined
# here, so every clock net carries its propagated slew.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

write_sdf -no_timestamp -digits 4 $out/design_$corner.sdf
if {![file exists $out/design.v]} {
  write_verilog $out/design.v
}

# -----------------------------------------------------------------------------
# Fabric clock arrival
# -----------------------------------------------------------------------------

# The fabric ports are timed against the mean arrival of clk_fab at its
# registers, which the testbench takes as its interface clock. A database
# without a tree has no arrival to give.
set root [$block findInst u_clocks.u_fab_test_mux.u_cell]
if {$root eq "NULL"} {
  puts "timed_views: no instance u_clocks.u_fab_test_mux.u_cell"
  exit 1
}
set root_loads [llength [[[$root findITerm Y] getNet] getITerms]]
set ::clock_tree_built [expr {$root_loads < 64}]
read_sdc constraints/margilan_rve_fast.sdc
set arrival [mean_clock_arrival clk_fab]

set summary [open $out/design_$corner.txt w]
puts $summary "corner $corner"
puts $summary "parasitics $parasitics"
puts $summary "clock_tree $::clock_tree_built"
puts $summary [format "fabric_arrival_ns %.4f" $arrival]
close $summary
puts "timed_views: $corner corner, $parasitics, tree $::clock_tree_built,\
  clk_fab mean arrival [format %.3f $arrival] ns"
