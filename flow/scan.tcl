# =============================================================================
# scan.tcl : scan flop selection and chain stitching by location
# =============================================================================

# Tree roots of the three domains, all switched to scan_clk in scan mode
set scan_roots {
  core    u_clocks.u_core_mux.u_join.u_cell
  sample  u_clocks.u_smp_mux.u_join.u_cell
  fabric  u_clocks.u_fab_test_mux.u_cell
}

proc is_clock_gate {master} {
  return [string match sg13g2_*gcp_* [$master getName]]
}

proc output_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
}

# Flops reached from one root through buffers and clock gates
proc domain_flops {root} {
  set block [ord::get_db_block]
  set start [$block findInst $root]
  if {$start eq "NULL"} {
    error "scan: clock root $root is missing"
  }
  set flops {}
  set pending [lmap iterm [output_iterms $start] {$iterm getNet}]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[is_clock_gate $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending {*}[lmap out [output_iterms $inst] {$out getNet}]
        }
      } elseif {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } else {
        lappend pending {*}[lmap out [output_iterms $inst] {$out getNet}]
      }
    }
  }
  return $flops
}

proc scan_domains {} {
  set domains {}
  foreach {domain root} $::scan_roots {
    dict set domains $domain [domain_flops $root]
  }
  return $domains
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------

# Flops on no tree root (the mux enable synchronizers, the divider and its
# release synchronizers) run on their raw clocks in scan mode and stay plain.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scanned {}
  dict for {domain flops} [scan_domains] {
    foreach inst $flops {
      dict set scanned [$inst getName] 1
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $master]} continue
    if {![dict exists $scanned [$inst getName]]} {
      lappend kept [$inst getName]
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  scan_replace
  foreach name $kept {
    unset_dont_touch [get_cells $name]
  }
  set report [open $::build_dir/reports/scan_excluded.txt w]
  puts $report [join [lsort $kept] "\n"]
  close $report
  return $kept
}

# -----------------------------------------------------------------------------
# Chain plan
# -----------------------------------------------------------------------------

# Chains are shared out by flop count, at least one per domain.
proc chain_counts {domains total} {
  set flops 0
  dict for {domain members} $domains {
    incr flops [llength $members]
  }
  set counts {}
  set given 0
  dict for {domain members} $domains {
    set count [expr {max(1, round(double($total) * [llength $members] / $flops))}]
    dict set counts $domain $count
    incr given $count
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing \
    [dict map {domain members} $domains {llength $members}]] 0]
  dict incr counts $largest [expr {$total - $given}]
  return $counts
}

# A first synchronizer stage travels with the stage that it feeds, so that
# no chain ends on it and its output reaches only that flop.
proc scan_units {flops} {
  set members {}
  foreach inst $flops {
    dict set members [$inst getName] $inst
  }
  set follower {}
  foreach inst $flops {
    if {![string match *sync_stage1* [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || ![dict exists $members [$next getName]]} {
      error "scan: [$inst getName] feeds no second stage in its domain"
    }
    dict set follower [$inst getName] $next
  }
  set taken {}
  dict for {name inst} $follower {
    dict set taken [[dict get $follower $name] getName] 1
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $taken $name]} continue
    if {[dict exists $follower $name]} {
      lappend units [list $inst [dict get $follower $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Units are cut into horizontal bands of equal count, one band a chain. Each
# band is walked as a snake over rows about 20 um high, which ends on its
# top row at the side nearer the scan ports on the north edge.
proc order_chains {units count port_x} {
  set placed [lmap unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    list $x $y $unit
  }]
  set placed [lsort -integer -index 1 $placed]
  set total 0
  foreach entry $placed {
    incr total [llength [lindex $entry 2]]
  }
  set bands {}
  set band {}
  set taken 0
  foreach entry $placed {
    lappend band $entry
    incr taken [llength [lindex $entry 2]]
    set cut [expr {round(double($total) * ([llength $bands] + 1) / $count)}]
    if {[llength $bands] < $count - 1 && $taken >= $cut} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  set chains {}
  foreach band $bands {
    set bottom [lindex $band 0 1]
    set height [expr {max(1, [lindex $band end 1] - $bottom)}]
    set rows [expr {max(1, $height / [dbu 20])}]
    set xs [lmap entry $band {lindex $entry 0}]
    set westward [expr {abs([tcl::mathfunc::min {*}$xs] - $port_x) < abs([tcl::mathfunc::max {*}$xs] - $port_x)}]
    set walk [lmap entry $band {
      lassign $entry x y unit
      set row [expr {min($rows - 1, ($y - $bottom) * $rows / $height)}]
      set reverse [expr {($rows - 1 - $row) % 2 == $westward ? 0 : 1}]
      list $row [expr {$reverse ? -$x : $x}] $unit
    }]
    set flops {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
      lappend flops {*}[lindex $entry 2]
    }
    lappend chains $flops
  }
  return $chains
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Each scan_out port leaves its constant driver for an AND gate with
# scan_mode, so it stays low outside scan mode.
proc drive_scan_out {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect

  # The tie cell goes only if the port was its last load, because synthesis
  # shares one constant net among the ports and every other tied pin.
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_gated\[$index\]"]
  $bterm connect $port_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "u_scan_out_gate_$index"]
  [$gate findITerm A] connect [port_net scan_mode]
  [$gate findITerm B] connect $net
  [$gate findITerm X] connect $port_net
  return $gate
}

proc stitch_scan_chains {} {
  set domains [dict map {domain flops} [scan_domains] {
    lmap inst $flops {
      if {![is_scan_flop $inst]} continue
      set inst
    }
  }]
  set counts [chain_counts $domains $::scan_chains]
  set enable [port_net scan_en]
  set report [open $::build_dir/reports/scan_chains.txt w]
  puts $report [format "%-6s %-8s %6s  %s" Chain Domain Flops "First and last"]
  set port_x [[[[ord::get_db_block] findBTerm "scan_out\[0\]"] getBBox] xMin]
  set index 0
  dict for {domain flops} $domains {
    set chains [order_chains [scan_units $flops] [dict get $counts $domain] $port_x]
    foreach chain $chains {
      if {[llength $chain] > $::scan_max_length} {
        error "scan: chain $index holds [llength $chain] flops"
      }
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
      }
      # The gate sits at its port, so the long wire from the chain's end is
      # on the flop's net, where the electrical repair buffers it.
      set gate [drive_scan_out $index $previous]
      set last [lindex $chain end]
      set port_box [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getBBox]
      $gate setLocation [$port_box xMin] [expr {[$port_box yMin] - [dbu 10]}]
      $gate setPlacementStatus PLACED
      puts $report [format "%-6d %-8s %6d  %s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [$last getName]]
      incr index
    }
  }
  close $report
  if {$index != $::scan_chains} {
    error "scan: $index chains built for $::scan_chains ports"
  }

  # Clock gates open on scan_en, so every gated register shifts. The gates of
  # the glitch-free muxes stay on their tie, because scan_en must never open
  # both inputs of a mux.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate [$inst getMaster]]} continue
    if {[string match u_clocks.*_mux.* [$inst getName]]} continue
    set test_enable [$inst findITerm SCE]
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $enable
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}
