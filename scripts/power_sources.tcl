# =============================================================================
# power_sources.tcl : chip supply feed points for the sign-off configuration
# =============================================================================

source flow/settings.tcl

# The chip's TopMetal2 rails run east-west over the block, VDD and VSS
# alternating, one pair every 150 um. Each rail feeds the block where it
# crosses a TopMetal1 strap of its own net.
set rail_pair_pitch 150.0
set rail_offset(VDD) 37.5
set rail_offset(VSS) 112.5

set database [setting POWER_DATABASE $build_dir/final.odb]
set output   [setting POWER_OUTPUT $build_dir/power_sources.toml]
if {![file exists $database]} {
  puts "power_sources: no database '$database'"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $units}]

set lines [list "\[power\]"]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "power_sources: no net $net_name"
    exit 1
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set low [expr {double([$box yMin]) / $units}]
      set high [expr {double([$box yMax]) / $units}]
      for {set y $rail_offset($net_name)} {$y < $die_height} {set y [expr {$y + $rail_pair_pitch}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    puts "power_sources: no TopMetal1 strap of $net_name meets a rail"
    exit 1
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "power_sources: $net_name fed at [llength $points] points"
}
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "power_sources: written to $output"
