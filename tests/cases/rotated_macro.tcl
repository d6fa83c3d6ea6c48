# =============================================================================
# rotated_macro.tcl : placed database with one FFT delay macro turned
# =============================================================================

read_db $::env(CHECK_DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_delay64.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(FAULT_DATABASE)
