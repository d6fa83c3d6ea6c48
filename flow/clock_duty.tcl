# =============================================================================
# clock_duty.tcl : clock cells chosen for equal rise and fall delays
# =============================================================================

# Along each fast clock path the test mux's NOR pair rises slower than it
# falls and the glitch-free mux's NAND pair falls slower than it rises, so
# the two mostly cancel. The port and chain buffers are split into inverter
# pairs, whose rise and fall delays are nearly equal, and the cells that
# drive long wires are sized so that their slow rise does not shorten the
# high phase. The repair rounds move clock buffers only, so the inverters
# stay where they are placed here.

# -----------------------------------------------------------------------------
# Cell choices
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Buffer found from a pin, split into an input and an output inverter
#   pin                                          input          output
set duty_splits {
  clk_core                                       sg13g2_inv_8   sg13g2_inv_16
  clk_smp_f                                      sg13g2_inv_8   sg13g2_inv_16
  clk_smp_s                                      sg13g2_inv_8   sg13g2_inv_16
}

# Same function, other drive. The core mux's output NAND at 1x drive falls
# later against its rise, which cancels the rest of the core path's
# difference at both corners (run 36, trial swaps). The forwarded sample
# clock's buffer drives a long wire to the port's output buffer, and at 2x
# drive it rose 0.04 ns slower than it fell (run 33).
set duty_swaps {
  u_clocks.u_core_mux.u_join.u_cell     sg13g2_nand2_1
  u_clocks.u_adc_clock_buffer.u_cell    sg13g2_buf_8
}

# -----------------------------------------------------------------------------
# Buffer by pin
# -----------------------------------------------------------------------------

# A clock port's buffer is the one buffer that its net drives. A cell pin's
# buffer is the one that drives its net.
proc duty_buffer {pin_name} {
  set block [ord::get_db_block]
  set found {}
  if {[string first / $pin_name] < 0} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "clock_duty: no port $pin_name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  } else {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin_name]] eq "NULL"} {
      error "clock_duty: no pin $pin_name"
    }
    foreach iterm [[[$inst findITerm [file tail $pin_name]] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "clock_duty: [llength $found] buffers at $pin_name, one expected"
  }
  return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Inverter pairs
# -----------------------------------------------------------------------------

# The input inverter keeps the buffer's name and place, and the output
# inverter beside it drives the buffer's net, so the later repeaters and the
# names that the reports follow stay as they were.
foreach {pin_name input_cell output_cell} $duty_splits {
  set buffer [duty_buffer $pin_name]
  set name [$buffer getName]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] x y
  odb::dbInst_destroy $buffer

  set inverted [odb::dbNet_create $block ${name}_inverted]
  $inverted setSigType CLOCK
  set stages [list $name $input_cell $in_net $inverted ${name}_drive $output_cell $inverted $out_net]
  foreach {stage_name cell stage_in stage_out} $stages {
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $stage_name]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $stage_in
    [$stage findITerm Y] connect $stage_out
  }
  puts "clock_duty: $name at $pin_name is now $input_cell and $output_cell"
}

# -----------------------------------------------------------------------------
# Drive swaps
# -----------------------------------------------------------------------------

# The adc_clk port's output buffer, which the placement step added
foreach iterm [[[$block findBTerm adc_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend duty_swaps [[$iterm getInst] getName] sg13g2_buf_4
  }
}

foreach {inst_name cell} $duty_swaps {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock_duty: no instance $inst_name"
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $cell]]} {
    error "clock_duty: $inst_name cannot take $cell"
  }
  puts "clock_duty: $inst_name is now $cell"
}

global_connect
