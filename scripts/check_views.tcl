# =============================================================================
# check_views.tcl : netlists, parasitics and SDC read back
# =============================================================================
# usage: openroad -exit scripts/check_views.tcl
# CHECK_VIEW (netlist, supply_netlist, spef or sdc), CHECK_DIR, CENSUS for
# the netlists and CHECK_MODE for the SDC in the environment

source flow/settings.tcl

# The typical corner takes the extraction rules' own values.
set wire_factor(typical) 1.00

set view  $::env(CHECK_VIEW)
set views $::env(CHECK_DIR)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {label} {
  if {[llength $::failures]} {
    puts "VIEW-CHECK FAIL: $label, [llength $::failures] faults"
    exit 1
  }
  puts "VIEW-CHECK PASS: $label"
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
    finish $::view
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Warnings are caught with the command, so that a view that reads with a
# warning fails.
proc quietly {label script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$label: $message"
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $text]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}

# The reader drops the supply connections of cells whose Liberty has them
# only as supply pins, with one warning each, so that warning is suppressed
# for the supply netlist and its connections are counted in the text.
set netlist $views/$design.v
if {$view eq "supply_netlist"} {
  set netlist $views/${design}_supply.v
  suppress_message STA 201
}
set text [quietly "read $netlist" {
  read_verilog $netlist
  link_design $design
}]
foreach line [lrange [warnings $text] 0 9] {
  fail "reading $netlist: $line"
}

# -----------------------------------------------------------------------------
# Netlists: ports, instances, supply connections
# -----------------------------------------------------------------------------

if {$view in {netlist supply_netlist}} {
  set census {}
  foreach {key value} [read_file $::env(CENSUS)] {
    dict set census $key $value
  }
  set expected_ports [dict get $census signal_ports]
  set expected_cells [dict get $census instances]
  if {$view eq "supply_netlist"} {
    incr expected_ports [dict get $census supply_ports]
    set expected_cells [dict get $census all_instances]
  }
  set ports [lmap port [get_ports *] {get_full_name $port}]
  if {[llength $ports] != $expected_ports} {
    fail "$netlist has [llength $ports] ports, the database $expected_ports"
  }
  set pins {}
  foreach line [split [read_file doc/pin_order.txt] "\n"] {
    if {[llength $line] == 6 && [lindex $line 0] in {west north east south}} {
      lappend pins [lindex $line 2]
    }
  }
  set signal_ports [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]
  foreach name [lsort $pins] {
    if {$name ni $signal_ports} {
      fail "$netlist lacks the port $name"
    }
  }
  foreach name [lsort $signal_ports] {
    if {$name ni $pins} {
      fail "$netlist port $name is not in the pin order"
    }
  }

  set cells [get_cells *]
  if {[llength $cells] != $expected_cells} {
    fail "$netlist has [llength $cells] instances, the database $expected_cells"
  }
  set unbound 0
  foreach cell $cells {
    if {[get_property $cell liberty_cell] eq ""} {
      incr unbound
    }
  }
  if {$unbound} {
    fail "$unbound instances of $netlist have no Liberty cell"
  }

  # Every instance joins both supplies, and every signal connection of the
  # plain netlist is there too.
  if {$view eq "supply_netlist"} {
    foreach supply {VDD VSS} {
      if {$supply ni $ports} {
        fail "$netlist has no $supply port"
      }
    }
    set joined 0
    set connections {supply 0 plain 0}
    foreach {kind path} [list supply $netlist plain $views/$design.v] {
      foreach statement [split [read_file $path] ";"] {
        if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $statement]} continue
        set connected [regexp -all -inline {\.\\?[^\s(]+\s*\(\s*[^)\s]*\s*\)} $statement]
        set supplies [lsearch -all -inline -regexp $connected {\((VDD|VSS)\)$}]
        dict incr connections $kind [expr {[llength $connected] - [llength $supplies]}]
        if {$kind eq "supply" && [llength [lsearch -all -regexp $supplies {\(VDD\)$}]]
            && [llength [lsearch -all -regexp $supplies {\(VSS\)$}]]} {
          incr joined
        }
      }
    }
    if {$joined != [llength $cells]} {
      fail "[expr {[llength $cells] - $joined}] instances of $netlist miss VDD or VSS"
    }
    if {[dict get $connections supply] != [dict get $connections plain]} {
      fail "$netlist has [dict get $connections supply] signal connections, $design.v [dict get $connections plain]"
    }
  }
  puts "check_views: $netlist, [llength $ports] ports, [llength $cells] instances"
  finish $view
}

# -----------------------------------------------------------------------------
# Parasitics: every net annotated, each corner scaled from the typical one
# -----------------------------------------------------------------------------

proc total_capacitance {path} {
  set total 0.0
  set nets 0
  foreach {- value} [regexp -all -inline -line {^\*D_NET \S+ (\S+)} [read_file $path]] {
    set total [expr {$total + $value}]
    incr nets
  }
  return [list $nets $total]
}

if {$view eq "spef"} {
  set spefs {}
  foreach corner {slow typical fast} {
    set spef $views/${design}_$corner.spef
    set text [quietly "read $spef" {
      read_spef $spef
      report_parasitic_annotation -report_unannotated
    }]
    foreach line [lrange [warnings $text] 0 9] {
      fail "reading $spef: $line"
    }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $text -> count listed partial]} {
      fail "no annotation report for $spef"
      dict set spefs $corner {0 0.0}
      continue
    }

    # A driver whose net reaches no load (an unread input, an unused macro
    # output) has nothing to annotate.
    set loaded {}
    foreach name [split [string trim $listed] "\n"] {
      set name [string trim $name]
      set driver [get_pins -quiet $name]
      set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] > [llength $driver]} {
        lappend loaded $name
      }
    }
    if {[llength $loaded] || $partial != 0} {
      fail "$spef leaves [llength $loaded] loaded drivers and $partial partially unannotated, first [lindex $loaded 0]"
    } else {
      puts "check_views: $spef, $count drivers unannotated, none of them loaded"
    }
    dict set spefs $corner [total_capacitance $spef]
  }
  lassign [dict get $spefs typical] typical_nets typical_total
  if {$typical_nets == 0 || $typical_total <= 0} {
    fail "the typical SPEF holds no capacitance"
  }
  foreach corner {slow typical fast} {
    lassign [dict get $spefs $corner] nets total
    set ratio [expr {$typical_total > 0 ? $total / $typical_total : 0}]
    if {$nets != $typical_nets} {
      fail "$corner SPEF has $nets nets, the typical one $typical_nets"
    }
    if {abs($ratio - $wire_factor($corner)) > 1e-4} {
      fail [format "%s SPEF holds %.5f of the typical capacitance, expected %.2f" $corner $ratio $wire_factor($corner)]
    }
    puts [format "check_views: %s SPEF, %d nets, %.3f pF, %.5f of typical" $corner $nets $total $ratio]
  }
  finish spef
}

# -----------------------------------------------------------------------------
# SDC: each mode reads without a warning
# -----------------------------------------------------------------------------

if {$view eq "sdc"} {
  set mode $::env(CHECK_MODE)
  set sdc $views/${design}_$mode.sdc
  read_file $sdc
  set text [quietly "read $sdc" {
    read_sdc $sdc
  }]
  foreach line [lrange [warnings $text] 0 9] {
    fail "reading $sdc: $line"
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {"adc_clk" ni $clocks} {
    fail "$sdc defines no adc_clk"
  }
  set delays [regexp -all -line {^set_(input|output)_delay } [read_file $sdc]]
  if {$delays == 0} {
    fail "$sdc sets no port delay"
  }
  puts "check_views: $sdc, clocks [join $clocks {, }], $delays port delays"
  finish "sdc $mode"
}

if {$view ni {netlist supply_netlist spef sdc}} {
  error "check_views: CHECK_VIEW is $view, not netlist, supply_netlist, spef or sdc"
}
