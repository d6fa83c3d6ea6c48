# =============================================================================
# common.tcl : kit loading and database hand-over between stages
# =============================================================================

source flow/settings.tcl

set_thread_count $threads
file mkdir $build_dir/reports

proc read_kit_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
}

# Both corners stay loaded, so repair sees slow-corner setup and fast-corner
# hold together.
proc read_kit_timing {} {
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {mode} {
  read_sdc constraints/margilan_rve_$mode.sdc
}

# The kit's layer resistance and capacitance script reads the routing layers
# from the environment. Clock nets are then estimated on Metal3 rather than
# on the kit's clock wire of 2.5 ohm/um, because the router puts the clock
# trunks on Metal3 to Metal5.
proc set_parasitic_estimates {} {
  set ::env(MIN_ROUTING_LAYER) $::min_route_layer
  set ::env(MAX_ROUTING_LAYER) $::max_route_layer
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_estimate_layer
}

proc load_stage {stage} {
  read_kit_timing
  read_db $::build_dir/$stage.odb
  set_parasitic_estimates
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# Micron to database units and back
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
