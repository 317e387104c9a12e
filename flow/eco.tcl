# ECO on the routed database: listed power straps, last timing and slew repair, incremental routing

source [file dirname [info script]]/backend.tcl
set start_seconds [clock seconds]

read_db $build_dir/route.odb
read_corner_libraries
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Layout view
# The functional SDC with the test controls free, as every stage from the tree on sees it.
# It is a mode of its own here, because the sign-off modes are loaded beside it.
set_mode layout
set ::clock_tree_built 1
# The speed grade's file comes first in the list, then the mode's constraints.
foreach sdc_file $::env(SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
free_test_controls
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off modes
# Each mode's own SDC at both corners, so that the figures and the repairs below cover every
# mode and corner that sign-off times. The SRAMs' typical view serves both corners.
set corner_libraries [dict create slow {} fast {}]
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_SS_* $name]} {
    dict lappend corner_libraries slow $name
  } elseif {[string match *_FF_* $name]} {
    dict lappend corner_libraries fast $name
  } else {
    dict lappend corner_libraries slow $name
    dict lappend corner_libraries fast $name
  }
}

# The modes get their scenes only once every SDC is read, because each port budget of an SDC
# times the clock arrival in every scene there is.
# Each entry of MODE_SDCS is one mode's files joined by commas (the speed grade's, then the
# mode's), and the mode takes the name of its last file.
set modes {}
foreach mode_files $::env(MODE_SDCS) {
  set files [split $mode_files ,]
  set mode [file rootname [file tail [lindex $files end]]]
  set_mode $mode
  foreach sdc $files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  lappend modes $mode
}
set_mode layout
set views {{layout slow slow} {layout fast fast}}
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    lappend views [list $mode $corner ${mode}_$corner]
  }
}

# The kit has one set of extraction rules, so one SPEF serves every mode and corner.
proc read_routed_parasitics {} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}

proc timing_figures {} {
  global views
  set figures [dict create]
  foreach view $views {
    set scene [lindex $view 2]
    dict set figures $scene setup [worst_slack -max -scene $scene]
    dict set figures $scene hold [worst_slack -min -scene $scene]
  }
  dict set figures limits slew [sta::max_slew_violation_count]
  dict set figures limits capacitance [sta::max_capacitance_violation_count]
  dict set figures limits fanout [sta::max_fanout_violation_count]
  return $figures
}

# Hold floor in ps
# Later metal-only changes can add no delay cell, so the base keeps some hold slack in hand at
# every corner. Sign-off is to show at least 10 ps, and its extraction differs from the flow's
# by a few ps either way.
set hold_target 12

# Counts of slacks under their floor by kind, over every scene, and of limit violations
proc misses {figures kind} {
  global views hold_target
  if {$kind eq "limits"} {
    return [tcl::mathop::+ {*}[dict values [dict get $figures limits]]]
  }
  set floor [expr {$kind eq "hold" ? $hold_target : 0}]
  set count 0
  foreach view $views {
    if {[dict get $figures [lindex $view 2] $kind] < $floor} {
      incr count
    }
  }
  return $count
}

proc all_misses {figures} {
  expr {[misses $figures setup] + [misses $figures hold] + [misses $figures limits]}
}

# Every cell with its master, place and nets, to find what a repair changed
proc cell_snapshot {} {
  global block
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $snapshot
}

proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {} reconnected {}]
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient nets
    if {[lindex $record 0] ne $master} {
      dict lappend changes resized $name
    } elseif {[lindex $record 1] ne $location || [lindex $record 2] ne $orient} {
      dict lappend changes moved $name
    } elseif {[lindex $record 3] ne $nets} {
      dict lappend changes reconnected $name
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc signal_net {name} {
  global block
  if {$name eq ""} {
    return ""
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq "" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

# Pin shapes of a master, to tell a change of threshold voltage, which keeps every pin where
# it was, from a change of size
set footprints [dict create]
proc footprint {master_name} {
  global footprints
  if {![dict exists $footprints $master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set footprints $master_name [lsort $shapes]
  }
  dict get $footprints $master_name
}

# Signal nets whose pins a repair added, removed, moved or reconnected
proc touched_nets {before after} {
  set names [dict create]
  dict for {kind cells} [cell_changes $before $after] {
    foreach name $cells {
      set old_record [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
      set new_record [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
      set old_nets [lindex $old_record 3]
      set new_nets [lindex $new_record 3]
      set same_pins [expr {$kind eq "resized" && [lrange $old_record 1 2] eq [lrange $new_record 1 2] &&
        [footprint [lindex $old_record 0]] eq [footprint [lindex $new_record 0]]}]
      if {$kind eq "reconnected" || $same_pins} {
        foreach old_net $old_nets new_net $new_nets {
          if {$old_net ne $new_net} {
            dict set names $old_net 1
            dict set names $new_net 1
          }
        }
      } else {
        foreach net_name [concat $old_nets $new_nets] {
          dict set names $net_name 1
        }
      }
    }
  }
  set nets {}
  foreach name [lsort [dict keys $names]] {
    set net [signal_net $name]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

set rerouted_nets [dict create]
proc destroy_wires {nets} {
  global rerouted_nets
  foreach net $nets {
    dict set rerouted_nets [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
}

# Legal places for new and resized cells
# Every other placed cell is locked while the legalizer runs, so that only what the repair
# changed can move and the rest of the routing stays valid.
proc place_changed_cells {snapshot} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $snapshot $name]} continue
    lassign [dict get $snapshot $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Violation blocks of the router's report: type, sources and box
proc read_router_report {path} {
  set violations {}
  set report [open $path]
  set type ""
  set sources {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
      set sources [split [string trim $text]]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
                -> x1 y1 x2 y2 layer]} {
      lappend violations [list $type $sources [list $x1 $y1 $x2 $y2] $layer]
    }
  }
  close $report
  return $violations
}

proc router_source_net {source} {
  if {![regexp {^net:(.+)$} $source -> name]} {
    return ""
  }
  set net [signal_net $name]
  if {$net eq ""} {
    set net [signal_net [string map {\\ ""} $name]]
  }
  return $net
}

# Detailed route of the nets without wires, then antennas
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did
# not touch. That net's wire is destroyed too and the route run again. When no such net can
# be named, every signal wire is destroyed and the guides kept, which routes clean at the cost
# of time.
proc route_changes {} {
  global block build_dir
  set route_iterations 40
  set report $build_dir/eco.drc.rpt
  file delete $report
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1} message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt > 2} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s'",()]+} $message] {
      set net [signal_net $word]
      if {$net ne ""} {
        lappend nets $net
      }
    }
    if {![llength $nets] || $attempt == 2} {
      puts "eco: DRT-1231 again, so every signal wire is routed anew"
      set nets {}
      foreach net [$block getNets] {
        if {[signal_net [$net getName]] ne ""} {
          lappend nets $net
        }
      }
    } else {
      puts "eco: DRT-1231 on [llength $nets] nets, which are routed anew"
    }
    destroy_wires $nets
  }

  # Rerouted long nets can break the antenna rules again, so the repair is repeated.
  set antenna_violations [check_antennas -report_file $build_dir/eco.antenna.rpt]
  for {set round 0} {$antenna_violations > 0 && $round < 3} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
    set antenna_violations [check_antennas -report_file $build_dir/eco.antenna.rpt]
  }
  return [list [llength [read_router_report $report]] $antenna_violations]
}

proc layer_at_level {level} {
  global tech
  set layer [$tech findRoutingLayer $level]
  expr {$layer eq "NULL" || $layer eq "" ? "" : $layer}
}

proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc to_um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Power strap list
# One item a line, in um: 'strap NET LAYER XL YL XH YH' draws a strap, and 'via NET VIA X Y'
# puts a via of the grid or the kit at a point. A strap gets a via wherever it fully crosses
# a strap of its own net on the layer above or below, of the kind that the grid already uses
# for a crossing of that size.
proc read_strap_list {path} {
  global block tech
  set items {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    set where "$path:$number"
    set net [$block findNet [lindex $fields 1]]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} {
      error "eco: $where names no supply net"
    }
    switch -- [lindex $fields 0] {
      strap {
        if {[llength $fields] != 7} {
          error "eco: $where is not 'strap NET LAYER XL YL XH YH'"
        }
        set layer [$tech findLayer [lindex $fields 2]]
        if {$layer eq "NULL" || $layer eq "" || [$layer getRoutingLevel] == 0} {
          error "eco: $where names no routing layer"
        }
        lassign [lmap value [lrange $fields 3 6] {to_dbu $value}] x1 y1 x2 y2
        if {$x1 >= $x2 || $y1 >= $y2} {
          error "eco: $where has an empty strap"
        }
        lappend items [list strap $net $layer [list $x1 $y1 $x2 $y2]]
      }
      via {
        if {[llength $fields] != 5} {
          error "eco: $where is not 'via NET VIA X Y'"
        }
        set via [$block findVia [lindex $fields 2]]
        if {$via eq "NULL" || $via eq ""} {
          set via [$tech findVia [lindex $fields 2]]
        }
        if {$via eq "NULL" || $via eq ""} {
          error "eco: $where names no via of the grid or the kit"
        }
        lappend items [list via $net $via [list [to_dbu [lindex $fields 3]] [to_dbu [lindex $fields 4]]]]
      }
      default {
        error "eco: $where is neither a strap nor a via"
      }
    }
  }
  close $file
  return $items
}

# The grid's vias by the layers and size of the crossing that they fill, and its other
# shapes by layer
proc grid_shapes {net} {
  set vias [dict create]
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getTechVia]
        }
        set key [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$box getDX] [$box getDY]]
        if {![dict exists $vias $key]} {
          dict set vias $key $via
        }
      } else {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  list $vias $shapes
}

proc box_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set box [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
  lassign $box x1 y1 x2 y2
  expr {$x1 < $x2 && $y1 < $y2 ? $box : ""}
}

proc add_via {swire via x y} {
  set box [odb::dbSBox_create $swire $via $x $y STRIPE]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Returns the new shapes as {layer box} and the counts of straps, vias and crossings left
# without a via
proc add_straps {items} {
  set new_shapes {}
  set straps 0
  set vias 0
  set bare_crossings 0
  set grids [dict create]
  foreach item $items {
    set net [lindex $item 1]
    if {![dict exists $grids [$net getName]]} {
      dict set grids [$net getName] [grid_shapes $net]
    }
  }

  # Straps first, so that two new straps that cross get their via too
  set swires [dict create]
  foreach item $items {
    lassign $item kind net object place
    set name [$net getName]
    if {![dict exists $swires $name]} {
      dict set swires $name [odb::dbSWire_create $net ROUTED]
    }
    if {$kind ne "strap"} continue
    lassign $place x1 y1 x2 y2
    odb::dbSBox_create [dict get $swires $name] $object $x1 $y1 $x2 $y2 STRIPE
    lappend new_shapes [list [$object getName] $place]
    incr straps
  }

  foreach item $items {
    lassign $item kind net object place
    set name [$net getName]
    set swire [dict get $swires $name]
    if {$kind eq "via"} {
      lassign $place x y
      set box [add_via $swire $object $x $y]
      lappend new_shapes [list [[$object getBottomLayer] getName] $box] [list [[$object getTopLayer] getName] $box]
      incr vias
      continue
    }
    lassign [dict get $grids $name] grid_vias grid_shapes
    set level [$object getRoutingLevel]
    foreach other_level [list [expr {$level - 1}] [expr {$level + 1}]] {
      set other [layer_at_level $other_level]
      if {$other eq ""} continue
      set candidates [expr {[dict exists $grid_shapes [$other getName]] ? [dict get $grid_shapes [$other getName]] : {}}]
      if {$other_level > $level} {
        foreach later $items {
          if {[lindex $later 0] eq "strap" && [lindex $later 1] eq $net && [lindex $later 2] eq $other} {
            lappend candidates [lindex $later 3]
          }
        }
      }
      set bottom [expr {$other_level < $level ? $other : $object}]
      set top [expr {$other_level < $level ? $object : $other}]
      foreach shape $candidates {
        set crossing [box_overlap $place $shape]
        if {$crossing eq ""} continue
        lassign $crossing x1 y1 x2 y2
        lassign $place px1 py1 px2 py2
        lassign $shape sx1 sy1 sx2 sy2
        set full [expr {($x1 == $px1 && $x2 == $px2 && $y1 == $sy1 && $y2 == $sy2) ||
                        ($x1 == $sx1 && $x2 == $sx2 && $y1 == $py1 && $y2 == $py2)}]
        set key [list [$bottom getName] [$top getName] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        if {!$full || ![dict exists $grid_vias $key]} {
          puts [format "eco: no via at the %s crossing of %s and %s at (%.3f, %.3f)" $name \
            [$bottom getName] [$top getName] [to_um $x1] [to_um $y1]]
          incr bare_crossings
          continue
        }
        set box [add_via $swire [dict get $grid_vias $key] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        if {$box ne $crossing} {
          error "eco: the via [[dict get $grid_vias $key] getName] does not fill the crossing $crossing"
        }
        incr vias
      }
    }
  }
  list $new_shapes $straps $vias $bare_crossings
}

# Figures before
read_routed_parasitics
set before [timing_figures]
report_flop_skew eco_before
set snapshot_before [cell_snapshot]

set strap_file [expr {[info exists ::env(ECO_STRAPS)] ? [string trim $::env(ECO_STRAPS)] : ""}]
set strap_items [expr {$strap_file eq "" ? {} : [read_strap_list $strap_file]}]
set strap_counts {0 0 0}
set markers 0
set antenna_violations 0
set rounds 0
set after $before

if {![llength $strap_items] && [all_misses $before] == 0} {
  # Nothing to do, so the routed database goes on as it is. A copy keeps the time of its
  # source, so it is dated now for make.
  foreach extension {odb def} {
    file copy -force $build_dir/route.$extension $build_dir/eco.$extension
    file mtime $build_dir/eco.$extension [clock seconds]
  }
  set result "unchanged, eco.odb is route.odb"
} else {
  set result changed

  # Power straps
  # Signal wires that the new shapes short or crowd are destroyed and routed again. A fault
  # between a new shape and the supply nets alone is a fault of the list, and stops the stage.
  if {[llength $strap_items]} {
    set strap_result [add_straps $strap_items]
    set new_shapes [lindex $strap_result 0]
    set strap_counts [lrange $strap_result 1 end]
    set check_report $build_dir/eco_straps.drc.rpt
    file delete $check_report
    detailed_route -check_only -output_drc $check_report
    set conflicts {}
    set list_faults 0
    foreach violation [read_router_report $check_report] {
      lassign $violation type sources box layer
      set nets {}
      foreach source $sources {
        set net [router_source_net $source]
        if {$net ne ""} {
          lappend nets $net
        }
      }
      if {[llength $nets]} {
        lappend conflicts {*}$nets
        continue
      }
      lassign [lmap value $box {to_dbu $value}] x1 y1 x2 y2
      set margin [to_dbu 1.0]
      set near [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
      foreach shape $new_shapes {
        if {[lindex $shape 0] eq $layer && [box_overlap [lindex $shape 1] $near] ne ""} {
          puts "eco: $type of the strap list at $box on $layer ($sources)"
          incr list_faults
          break
        }
      }
    }
    if {$list_faults > 0} {
      error "eco: $list_faults rule violations between the listed straps and the supply nets"
    }
    set conflicts [lsort -unique $conflicts]
    puts "eco: [lindex $strap_counts 0] straps and [lindex $strap_counts 1] vias added,\
      [llength $conflicts] signal nets in their way"
    destroy_wires $conflicts
    lassign [route_changes] markers antenna_violations
    read_routed_parasitics
    set after [timing_figures]
  }

  # Timing and slew repair
  # Only what misses is repaired, aiming a little past zero, and each round is routed and
  # extracted before it is judged.
  # ECO_OPTIONS and ECO_HOLD_OPTIONS hold the repair's own options from the tool settings,
  # which keep the placed cells where they are and pad only the ends that miss hold.
  set setup_margin 5
  set hold_margin [expr {$hold_target + 2}]
  set most_rounds 3
  set tool_options [expr {[info exists ::env(ECO_OPTIONS)] ? $::env(ECO_OPTIONS) : ""}]
  set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
  while {[all_misses $after] > 0 && $rounds < $most_rounds} {
    incr rounds
    set snapshot [cell_snapshot]
    global_route -start_incremental
    if {[misses $after limits] > 0} {
      repair_design
    }
    if {[misses $after setup] > 0} {
      repair_timing -setup -setup_margin $setup_margin {*}$tool_options
    }
    if {[misses $after hold] > 0} {
      repair_timing -hold -hold_margin $hold_margin {*}$tool_options {*}$hold_options
    }
    place_changed_cells $snapshot
    destroy_wires [touched_nets $snapshot [cell_snapshot]]
    global_route -end_incremental
    lassign [route_changes] markers antenna_violations
    read_routed_parasitics
    set after [timing_figures]
    puts "eco: round $rounds leaves [all_misses $after] misses"
  }

  save_stage eco
}

# Summary
report_flop_skew eco
set changes [cell_changes $snapshot_before [cell_snapshot]]
set timing_report $build_dir/eco.timing.rpt
file delete $timing_report
foreach view $views {
  lassign $view mode corner scene
  report_checks -path_delay max -scenes $scene -format full_clock_expanded -digits 3 >> $timing_report
  report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 3 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set lines {}
lappend lines "ECO of $top on route.odb"
lappend lines [format "%-20s %s" result $result]
lappend lines [format "%-20s %s" "strap list" [expr {$strap_file eq "" ? "none" : $strap_file}]]
lappend lines [format "%-20s %d straps, %d vias, %d crossings without a via" "power straps added" {*}$strap_counts]
lappend lines [format "%-20s %d" "repair rounds" $rounds]
foreach kind {added resized moved removed reconnected} {
  lappend lines [format "%-20s %d" "cells $kind" [llength [dict get $changes $kind]]]
}
lappend lines [format "%-20s %d" "nets rerouted" [dict size $rerouted_nets]]
lappend lines [format "%-20s %d" "router markers" $markers]
lappend lines [format "%-20s %d" "antenna violations" $antenna_violations]
lappend lines ""
lappend lines "worst slack (ps)"
lappend lines [format "%-8s %-6s %12s %12s %12s %12s" mode corner "setup before" "setup after" "hold before" "hold after"]
foreach view $views {
  lassign $view mode corner scene
  lappend lines [format "%-8s %-6s %12.3f %12.3f %12.3f %12.3f" $mode $corner \
    [dict get $before $scene setup] [dict get $after $scene setup] \
    [dict get $before $scene hold] [dict get $after $scene hold]]
}
lappend lines ""
lappend lines [format "%-15s %12s %12s" "limit violators" before after]
foreach limit {slew capacitance fanout} {
  lappend lines [format "%-15s %12d %12d" $limit [dict get $before limits $limit] [dict get $after limits $limit]]
}
lappend lines ""
foreach name {eco_before eco} {
  set skew_file [open $build_dir/$name.skew.rpt]
  lappend lines {*}[split [string trim [read $skew_file]] "\n"]
  close $skew_file
}
lappend lines ""
lappend lines "misses: scenes with negative setup slack or hold slack under $hold_target ps, and pins over a limit"
lappend lines [format "%-20s %d" "misses before" [all_misses $before]]
lappend lines [format "%-20s %d" "misses after" [all_misses $after]]
lappend lines [format "%-20s %d s" runtime [expr {[clock seconds] - $start_seconds}]]

set summary [open $build_dir/eco.summary w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations"
}
