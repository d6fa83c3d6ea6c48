# =============================================================================
# handoff.tcl : abstract, netlist, parasitics, SDC and timing models
# =============================================================================

source flow/common.tcl

set step     [setting HANDOFF_STEP views]
if {$step ni {views sdc model}} {
  error "handoff: HANDOFF_STEP is $step, not views, sdc or model"
}
set database [setting HANDOFF_DATABASE $build_dir/final.odb]
set out      [setting HANDOFF_DIR $build_dir/handoff]
set python   [setting PYTHON_EXE python3]
file mkdir $out

proc spef_of {corner} {
  return $::out/${::design}_$corner.spef
}

read_kit_views

# -----------------------------------------------------------------------------
# Abstract, netlists and parasitics
# -----------------------------------------------------------------------------

if {$step eq "views"} {
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
  read_db $database

  # Extraction runs once, at the rules' nominal values, and each corner is a
  # scaled copy, as sign-off takes it. A database without routing is given
  # the placement estimate only where HANDOFF_PARASITICS asks for it.
  set wire_factor(typical) 1.00
  set nominal $out/${design}_nominal.spef
  file delete $nominal
  set parasitics [setting HANDOFF_PARASITICS extracted]
  if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $nominal
  } elseif {$parasitics eq "placement"} {
    set_parasitic_estimates
    estimate_parasitics -placement -spef_file $nominal
  } else {
    error "handoff: HANDOFF_PARASITICS is $parasitics, not extracted or placement"
  }
  if {![file exists $nominal] || [file size $nominal] == 0} {
    error "handoff: no parasitics written from $database"
  }
  foreach corner {slow typical fast} {
    puts [exec $python scripts/spef_corner.py $nominal [spef_of $corner] $wire_factor($corner)]
  }
  file delete $nominal

  # Fill and decap cells have no signal pin. They stay out of the netlist
  # and go into the one with supply pins.
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_supply.v
  puts "handoff: $out/$design.lef, $design.v, ${design}_supply.v, SPEF at slow, typical and fast"
}

# -----------------------------------------------------------------------------
# Mode constraints as the timing tool reads them
# -----------------------------------------------------------------------------

set mode [setting HANDOFF_MODE fast]
set ::clock_tree_built 1

# Both corners are loaded, so each port budget names the register nearest
# the mean clock arrival at either corner, as in sign-off.
if {$step eq "sdc"} {
  read_kit_timing
  read_db $database
  foreach corner $corner_names {
    read_spef -corner $corner [spef_of $corner]
  }
  read_constraints $mode
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  puts "handoff: $out/${design}_$mode.sdc"
}

# -----------------------------------------------------------------------------
# Timing model of one mode at one corner
# -----------------------------------------------------------------------------

# Each model is written in a session of its own, with one corner loaded,
# because with several corners the fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip level. The constraints
# have no driving cell and no load, which write_timing_model would add to
# every input arc and every output table.
if {$step eq "model"} {
  set corner [setting HANDOFF_CORNER slow]
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $database
  read_spef [spef_of $corner]
  read_sdc [setting HANDOFF_MODEL_SDC $out/model_sdc/${design}_$mode.sdc]

  set name ${design}_${mode}_$corner
  file mkdir $out/model_sdc
  set raw $out/model_sdc/$name.raw.lib
  write_timing_model -library_name $name $raw

  # The forwarded clock leaves as a generated clock on its own port, which the
  # model relates to itself. Its arcs are rewritten as one arc from the port
  # of its master clock, so that the chip can define the clock again there.
  if {![info exists ::sample_master]} {
    error "handoff: the constraints name no master clock for adc_clk"
  }
  set master_port [get_full_name [lindex [get_property [get_clocks $::sample_master] sources] 0]]
  puts [exec $python scripts/model_forwarded_clock.py $raw $out/$name.lib adc_clk $master_port]
  file delete $raw
  puts "handoff: $out/$name.lib"
}
