# =============================================================================
# handoff.tcl : abstract, netlist, parasitics and timing model for integration
# =============================================================================

source flow/settings.tcl

# Each timing model is written in a session of its own, with one corner and
# one mode loaded, because with several corners the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
set mode     [setting HANDOFF_MODE fast]
set corner   [setting HANDOFF_CORNER slow]
set database [setting HANDOFF_DATABASE $build_dir/final.odb]
set out      [setting HANDOFF_DIR $build_dir/handoff]
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database

# Abstract, netlist and parasitics come from the first session alone.
set spef $out/${design}_$corner.spef
if {![file exists $out/$design.spef]} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out/$design.spef
}
if {![file exists $spef]} {
  exec [setting PYTHON_EXE python3] scripts/spef_corner.py $out/$design.spef $spef $wire_factor($corner)
}
if {![file exists $out/$design.lef]} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
}

set ::clock_tree_built 1
read_sdc constraints/margilan_rve_$mode.sdc
write_sdc -no_timestamp $out/${design}_$mode.sdc
read_spef $spef
write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib
puts "handoff: $out/${design}_${mode}_$corner.lib"
