# Scan insertion by odb: flop swap after the floorplan, stitching after a first placement

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# Every flop takes its scan twin under the same name, with the enable on scan_en. Until the
# chains are stitched, each scan input reads the flop's own output.
proc swap_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} continue
    if {![dict exists $scan_twins $base]} {
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} continue
      if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend kept "[$inst getName] ($master)"
      }
      continue
    }
    set twin [$db findMaster "[dict get $scan_twins $base]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set clock [pin_net $inst CLK]
    set data [pin_net $inst D]
    set output [pin_net $inst QN]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins, [llength $kept] sequential cells without one"
  foreach name $kept {
    puts "scan: no scan twin for $name"
  }
}

# The port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains by location: the clk flops fall into vertical strips of equal count, one strip a
# chain, each walked from south to north; the rclk flops form a chain of their own.
proc stitch_scan_chains {chain_file} {
  global scan_rclk_chain sync_first_stage_pattern
  set block [ord::get_db_block]
  set domains [dict create clk {} rclk {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SI] eq ""} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      error "scan: [$inst getName] is clocked from '$root', neither clk nor rclk"
    }
    lassign [inst_center $inst] x y
    dict lappend domains $root [list $x $y $inst]
  }

  set clk_flops [lsort -integer -index 0 [dict get $domains clk]]
  # The rclk chain comes last, so it takes the index that scan_rclk_chain names.
  set clk_chains $scan_rclk_chain
  set count [llength $clk_flops]
  set chains {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$count * $chain / $clk_chains}]
    set last [expr {$count * ($chain + 1) / $clk_chains - 1}]
    lappend chains [lsort -integer -index 1 [lrange $clk_flops $first $last]]
  }
  lappend chains [lsort -integer -index 1 [lsort -integer -index 0 [dict get $domains rclk]]]

  set report [open $chain_file w]
  set index 0
  foreach flops $chains {
    set insts [lmap flop $flops { lindex $flop 2 }]
    # A chain must not end on a synchronizer's first stage, whose output may feed only the second.
    set last [expr {[llength $insts] - 1}]
    while {$last > 0 && [string match $sync_first_stage_pattern [[lindex $insts $last] getName]]} {
      incr last -1
    }
    set insts [concat [lreplace $insts $last $last] [lindex $insts $last]]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $insts {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [pin_net $inst QN]
    }
    connect_scan_out $index $previous
    puts $report "chain $index [llength $insts]"
    foreach inst $insts {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report
  puts "scan: [llength $chains] chains stitched, lengths [lmap flops $chains { llength $flops }]"
}

# The scan output port leaves its tie cell for the chain's last flop.
proc connect_scan_out {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne ""} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}
