# =============================================================================
# scan_description.tcl : scan chain description traced in a database
# =============================================================================
# usage: openroad -exit scripts/scan_description.tcl
# SCAN_DATABASE, SCAN_REPORT and SCAN_DESCRIPTION in the environment

source flow/settings.tcl
source flow/scan.tcl

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Names as the netlist spells them, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Cells that pass a scan signal on unchanged, or inverted
proc passing {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_\d+$} $name]} {
    return inverter
  }
  return ""
}

proc single_output {inst} {
  set outputs [output_iterms $inst]
  if {[llength $outputs] != 1} {
    return "NULL"
  }
  return [[lindex $outputs 0] getNet]
}

# Nets driven from a port through buffers and inverters, with their parity
proc port_fanout {port} {
  set start [port_net $port]
  set found [dict create [$start getName] 0]
  set pending [list [list $start 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set kind [passing [[$iterm getInst] getMaster]]
      if {$kind eq ""} continue
      set next [single_output [$iterm getInst]]
      if {$next eq "NULL" || [dict exists $found [$next getName]]} continue
      set next_parity [expr {$kind eq "inverter" ? !$parity : $parity}]
      dict set found [$next getName] $next_parity
      lappend pending [list $next $next_parity]
    }
  }
  return $found
}

set enable_nets [port_fanout scan_en]
set mode_nets [port_fanout scan_mode]

# The next scan stage after a net: a scan flop's SCD, or the port through
# its scan-mode gate. Buffers and inverters on the way are followed.
proc next_stage {net} {
  set found {}
  set pending [list [list $net 0 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity gated
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && $gated} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend found [list flop $inst $parity]
        continue
      }
      set kind [passing $master]
      if {$kind ne ""} {
        set next [single_output $inst]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$kind eq "inverter" ? !$parity : $parity}] $gated]
        }
        continue
      }
      # The gate that holds scan_out low outside scan mode
      if {[regexp {^sg13g2_and2_\d+$} [$master getName]] && $pin eq "B"} {
        set other [[$inst findITerm A] getNet]
        if {$other ne "NULL" && [dict exists $::mode_nets [$other getName]] && ![dict get $::mode_nets [$other getName]]} {
          lappend pending [list [single_output $inst] $parity 1]
        }
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Chain report and clock domains
# -----------------------------------------------------------------------------

set report_file [open $::env(SCAN_REPORT)]
set report_lines [split [string trim [read $report_file]] "\n"]
close $report_file
if {[lindex $report_lines 0 0] ne "Chain"} {
  error "scan_description: $::env(SCAN_REPORT) has no title line"
}
set reported {}
foreach line [lrange $report_lines 1 end] {
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]]} {
    error "scan_description: unparsed line in $::env(SCAN_REPORT): $line"
  }
  lassign $line index domain length first last
  dict set reported $index [list $domain $length $first $last]
}
if {[dict size $reported] != $scan_chains} {
  fail "the chain report lists [dict size $reported] chains, the flow builds $scan_chains"
}

set domain_of {}
dict for {domain flops} [scan_domains] {
  foreach inst $flops {
    dict set domain_of [$inst getName] $domain
  }
}

# -----------------------------------------------------------------------------
# Chains traced from each scan input
# -----------------------------------------------------------------------------

set chains {}
set on_chain {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops {}
  set inverted {}
  set net [port_net "scan_in\[$index\]"]
  set scan_out ""
  while {1} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      set where [expr {[llength $flops] ? "after [plain [[lindex $flops end] getName]]" : "from scan_in\[$index\]"}]
      fail "chain $index forks or ends $where: [llength $stages] next stages"
      break
    }
    lassign [lindex $stages 0] kind target parity
    if {$parity} {
      lappend inverted [llength $flops]
    }
    if {$kind eq "port"} {
      set scan_out $target
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $index reaches [plain $name] a second time"
      break
    }
    dict set on_chain $name $index
    set sce [[$target findITerm SCE] getNet]
    if {$sce eq "NULL" || ![dict exists $enable_nets [$sce getName]] || [dict get $enable_nets [$sce getName]]} {
      fail "[plain $name] takes its scan enable from another net than scan_en"
    }
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
  if {$scan_out ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at [expr {$scan_out eq "" ? "no port" : $scan_out}]"
  }

  # Against the chain report and the clock domains
  set domains [lsort -unique [lmap inst $flops {
    expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}
  }]]
  if {[dict exists $reported $index] && [llength $flops]} {
    lassign [dict get $reported $index] domain length first last
    if {$length != [llength $flops]} {
      fail "chain $index holds [llength $flops] flops, the chain report $length"
    }
    if {[plain [[lindex $flops 0] getName]] ne [plain $first] || [plain [[lindex $flops end] getName]] ne [plain $last]} {
      fail "chain $index runs from [plain [[lindex $flops 0] getName]] to [plain [[lindex $flops end] getName]], the chain report from [plain $first] to [plain $last]"
    }
    if {$domains ne [list $domain]} {
      fail "chain $index holds flops of the domains [join $domains {, }], the chain report $domain"
    }
  }
  lappend chains [list $index [lindex $domains 0] $scan_out $flops $inverted]
}

# -----------------------------------------------------------------------------
# Flops left out of scan
# -----------------------------------------------------------------------------

# The flow leaves plain only flops on no scan clock root, so each must be
# one of the clock structure's own flops named here.
set roles {
  {*enable_sync*}    "enable synchronizer of a glitch-free clock mux, on that mux input's own clock"
  {*u_enable_[ab].*} "gate enable of a glitch-free clock mux, on the falling edge of the clock that it gates"
  {*release*}        "release synchronizer of the clock structure, on the raw clock that it releases"
  {*u_divider.*}     "clock divider for the slow core clock"
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [passing [$driver getMaster]] eq ""} {
      return [expr {$driver eq "" ? "undriven" : [plain [$driver getName]]}]
    }
    set net [[lindex [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0] getNet]
  }
  return "undriven"
}

set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $master]} continue
  set name [$inst getName]
  if {[is_scan_flop $inst]} {
    if {![dict exists $on_chain $name]} {
      fail "scan flop [plain $name] is on no chain"
    }
    continue
  }
  if {[dict exists $domain_of $name]} {
    fail "[plain $name] is on a scan clock root but has no scan input"
  }
  set reason ""
  foreach {pattern text} $roles {
    if {[string match $pattern $name]} {
      set reason $text
      break
    }
  }
  if {$reason eq ""} {
    fail "no reason is known for leaving [plain $name] out of scan"
  }
  lappend excluded [list [plain $name] [clock_source $inst] $reason]
}
set excluded [lsort -index 0 $excluded]

set listed {}
if {[file exists $build_dir/reports/scan_excluded.txt]} {
  set listed_file [open $build_dir/reports/scan_excluded.txt]
  set listed [lsort [lmap name [split [string trim [read $listed_file]] "\n"] {plain $name}]]
  close $listed_file
  if {$listed ne [lmap entry $excluded {lindex $entry 0}]} {
    fail "the flops left out of scan differ from $build_dir/reports/scan_excluded.txt"
  }
}

# -----------------------------------------------------------------------------
# Description
# -----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "SCAN-DESCRIPTION FAIL: [llength $failures] faults, no description written"
  exit 1
}

# Functional clocks of each tree, as the constraints name them
set domain_clocks {
  core   {clk_core clk_core_div2}
  sample {clk_smp_f clk_smp_s}
  fabric {clk_fab}
}

# Port values in test, as the shift and capture constraints and the shift
# and capture simulations hold them. The setup reset clears the flops left
# out of scan, which the capture would otherwise read as unknown.
set held {
  scan_mode 1 clk_core 0 clk_smp_f 0 clk_smp_s 0 clk_fab 0
}
set setup_values   [dict merge $held {scan_en 1 rst_core_n 0 rst_smp_n 0 rst_fab_n 0}]
set shift_values   [dict merge $held {scan_en 1 rst_core_n 1 rst_smp_n 1 rst_fab_n 1}]
set capture_values [dict merge $held {scan_en 0}]

proc json_values {values} {
  return "{[join [lmap {port value} $values {string cat [json_string $port] ": " $value}] {, }]}"
}

set out [open $::env(SCAN_DESCRIPTION) w]
puts $out "\{"
puts $out "  \"generated\": [json_string "by scripts/scan_description.tcl from [file tail $::env(SCAN_DATABASE)] and [file tail $::env(SCAN_REPORT)]; do not edit"],"
puts $out "  \"design\": [json_string $design],"
puts $out "  \"names\": \"instance names as in the netlist, without escapes\","
puts $out "  \"order\": \"flops run from scan_in to scan_out: the first takes scan_in, the last drives scan_out; inverting_links lists each k whose link into flop k (k = length: into scan_out) inverts\","
puts $out "  \"shift_clock\": {\"port\": \"scan_clk\", \"period_ns\": 40.0, \"active_edge\": \"rising\"},"
puts $out "  \"test_modes\": \{"
puts $out "    \"setup\": [json_values $setup_values],"
puts $out "    \"setup_note\": \"once before the first load; the flops left out of scan then keep their reset value, because their clocks stay low in test\","
puts $out "    \"shift\": [json_values $shift_values],"
puts $out "    \"capture\": [json_values $capture_values],"
puts $out "    \"capture_note\": \"in capture the tester drives the resets and the data ports, and each scan_clk pulse clocks all three trees\""
puts $out "  \},"
puts $out "  \"chains\": \["
set chain_text {}
foreach chain $chains {
  lassign $chain index domain scan_out flops inverted
  set lines [list \
    "    \{" \
    "      \"index\": $index," \
    "      \"scan_in\": [json_string "scan_in\[$index\]"]," \
    "      \"scan_out\": [json_string $scan_out]," \
    "      \"length\": [llength $flops]," \
    "      \"domain\": [json_string $domain]," \
    "      \"functional_clocks\": \[[join [lmap clock [dict get $domain_clocks $domain] {json_string $clock}] {, }]\]," \
    "      \"clock_root\": [json_string [plain [dict get $scan_roots $domain]]]," \
    "      \"inverting_links\": \[[join $inverted {, }]\]," \
    "      \"flops\": \["]
  lappend lines [join [lmap inst $flops {string cat "        " [json_string [plain [$inst getName]]]}] ",\n"]
  lappend lines "      \]" "    \}"
  lappend chain_text [join $lines "\n"]
}
puts $out [join $chain_text ",\n"]
puts $out "  \],"
puts $out "  \"excluded\": \["
puts $out [join [lmap entry $excluded {
  lassign $entry name clock reason
  string cat "    {\"name\": " [json_string $name] ", \"clock\": " [json_string $clock] ", \"reason\": " [json_string $reason] "}"
}] ",\n"]
puts $out "  \]"
puts $out "\}"
close $out

set flops [dict size $on_chain]
puts "scan_description: $::env(SCAN_DESCRIPTION), [llength $chains] chains, $flops flops, [llength $excluded] left out"
