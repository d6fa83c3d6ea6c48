# =============================================================================
# swapped_scan_inputs.tcl : placed database with two scan inputs exchanged
# =============================================================================

# Scan input of the next flop on a net, through any buffers
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [next_scan_pin [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Flops 2 and 10 of chain 0 take each other's scan input, so the chain skips
# flops 2 to 9 and they shift in a closed loop.
set pin [next_scan_pin [[$block findBTerm "scan_in\[0\]"] getNet]]
set chain {}
while {$pin ne "" && [llength $chain] < 10} {
  lappend chain $pin
  set pin [next_scan_pin [[[$pin getInst] findITerm Q] getNet]]
}
if {[llength $chain] < 10} {
  error "chain 0 holds fewer than 10 flops"
}
set second [lindex $chain 1]
set tenth  [lindex $chain 9]
set second_net [$second getNet]
set tenth_net  [$tenth getNet]
$second disconnect
$tenth disconnect
$second connect $tenth_net
$tenth connect $second_net
puts "swapped scan inputs of [[$second getInst] getName] and [[$tenth getInst] getName]"
write_db $::env(FAULT_DATABASE)
