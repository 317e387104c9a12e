# Spare cell groups: fixed before global placement, inputs tied, outputs open

proc to_um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# Macros with their halos and the placement blockages, in um
proc spare_keepouts {} {
  global macro_halo
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[to_um [$box xMin]] - $macro_halo}] [expr {[to_um [$box yMin]] - $macro_halo}] \
      [expr {[to_um [$box xMax]] + $macro_halo}] [expr {[to_um [$box yMax]] + $macro_halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
  return $boxes
}

proc inside_box {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}
}

# Free stretches of a horizontal line across the core
proc free_spans {y left right keepouts} {
  set spans [list [list $left $right]]
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$y <= $y1 || $y >= $y2} continue
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$x2 <= $a || $x1 >= $b} {
        lappend next $span
        continue
      }
      if {$x1 > $a} { lappend next [list $a $x1] }
      if {$x2 < $b} { lappend next [list $x2 $b] }
    }
    set spans $next
  }
  return $spans
}

# Group centres: the grid points, each on a macro moved along its row into the nearest
# channel, then more groups wherever row area lies farther than the reach from every group.
proc spare_group_centres {} {
  global spare_pitch spare_reach
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [to_um [$core xMin]]
  set bottom [to_um [$core yMin]]
  set right [to_um [$core xMax]]
  set top [to_um [$core yMax]]
  set keepouts [spare_keepouts]
  set edge 3.0

  set centres {}
  set columns [expr {int(($right - $left) / $spare_pitch + 0.5)}]
  set rows [expr {int(($top - $bottom) / $spare_pitch + 0.5)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {min(max($left + $spare_pitch * ($column + 0.5), $left + $edge), $right - $edge)}]
      set y [expr {min(max($bottom + $spare_pitch * ($row + 0.5), $bottom + $edge), $top - $edge)}]
      set best ""
      foreach span [free_spans $y $left $right $keepouts] {
        lassign $span a b
        if {$b - $a < 2 * $edge} continue
        if {$b - $a < $spare_pitch} {
          set candidate [expr {($a + $b) / 2}]
        } else {
          set candidate [expr {min(max($x, $a + $edge), $b - $edge)}]
        }
        if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
          set best $candidate
        }
      }
      if {$best eq ""} continue
      set crowded 0
      foreach centre $centres {
        if {hypot([lindex $centre 0] - $best, [lindex $centre 1] - $y) < $spare_pitch / 2} {
          set crowded 1
        }
      }
      if {!$crowded} {
        lappend centres [list $best $y]
      }
    }
  }

  # Row area beyond the reach
  # Every fourth row, every 2 um
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / [$box dy]) % 4 != 0} continue
    set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]
    for {set x [expr {[to_um [$box xMin]] + 1.0}]} {$x < [to_um [$box xMax]]} {set x [expr {$x + 2.0}]} {
      lappend samples [list $x $y]
    }
  }
  while 1 {
    set farthest ""
    set distance 0
    foreach sample $samples {
      lassign $sample x y
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
      }
      if {$nearest > $distance} {
        set distance $nearest
        set farthest $sample
      }
    }
    if {$distance <= $spare_reach} break
    # The new group goes halfway from the farthest point towards its nearest group, so it
    # also covers the ground between them.
    lassign $farthest x y
    set nearest ""
    foreach centre $centres {
      if {$nearest eq "" || hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <
          hypot([lindex $nearest 0] - $x, [lindex $nearest 1] - $y)} {
        set nearest $centre
      }
    }
    set shift [expr {min(0.5, ($spare_reach * 0.8) / $distance)}]
    set x [expr {$x + ([lindex $nearest 0] - $x) * $shift}]
    set y [expr {$y + ([lindex $nearest 1] - $y) * $shift}]
    foreach box $keepouts {
      if {[inside_box $x $y $box]} {
        lassign $farthest x y
      }
    }
    lappend centres [list $x $y]
  }
  return $centres
}

# Occupied stretches of each row, from the cells already fixed
proc row_occupancy {} {
  set block [ord::get_db_block]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $occupied
}

proc place_spare_groups {} {
  global spare_cells spare_rclk_flops spare_vt spare_group_width spare_pitch
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Row stretches by their bottom edge
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_bottoms [lsort -integer [dict keys $row_spans]]
  set occupied [row_occupancy]

  set centres [lsort -real -index 0 [lsort -real -index 1 [spare_group_centres]]]
  set east [tcl::mathfunc::max {*}[lmap centre $centres { lindex $centre 0 }]]
  set clock_net [port_net clk]
  set rclk_net [port_net rclk]
  set scan_enable [port_net scan_en]
  set report {}
  set total 0

  foreach centre $centres {
    lassign $centre x y
    set group [format "spare_x%03d_y%03d" [expr {round($x)}] [expr {round($y)}]]
    set cells {}
    foreach {kind master count} $spare_cells {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list ${group}_${kind}_$index ${master}_ASAP7_75t_$spare_vt]
      }
    }
    # The two east columns also hold rclk flops, for the release and the link's write side.
    set rclk_flops [expr {$x > $east - 1.1 * $spare_pitch ? $spare_rclk_flops : 0}]
    for {set index 0} {$index < $rclk_flops} {incr index} {
      lappend cells [list ${group}_rdff_$index SDFHx1_ASAP7_75t_$spare_vt]
    }
    lappend cells [list ${group}_tielo TIELOx1_ASAP7_75t_$spare_vt]

    # Rows nearest the centre first, each filled outwards from the centre to the group's width
    set centre_x [to_dbu $x]
    set centre_y [to_dbu $y]
    set half [to_dbu [expr {$spare_group_width / 2.0}]]
    set rows [lsort -integer -index 1 [lmap bottom $row_bottoms { list $bottom [expr {abs($bottom - $centre_y)}] }]]
    set cursors [dict create]
    set tie_net [odb::dbNet_create $block ${group}_lo]
    set placed {}
    foreach cell $cells {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} {
        error "spares: no master $master_name"
      }
      set width [$master getWidth]
      set location ""
      foreach row $rows {
        set bottom [lindex $row 0]
        if {abs($bottom - $centre_y) > 8 * $half} break
        foreach span [dict get $row_spans $bottom] {
          lassign $span span_left span_right orient
          set start [expr {$centre_x - $half}]
          if {[dict exists $cursors $bottom]} {
            set start [dict get $cursors $bottom]
          }
          set start [expr {$span_left + int(ceil(double(max($start, $span_left) - $span_left) / $site_width)) * $site_width}]
          while {$start + $width <= min($span_right, $centre_x + $half)} {
            set blocked ""
            if {[dict exists $occupied $bottom]} {
              foreach stretch [dict get $occupied $bottom] {
                if {[lindex $stretch 0] < $start + $width && [lindex $stretch 1] > $start} {
                  set blocked [lindex $stretch 1]
                }
              }
            }
            if {$blocked eq ""} break
            set start [expr {$span_left + int(ceil(double($blocked - $span_left) / $site_width)) * $site_width}]
          }
          if {$start + $width <= min($span_right, $centre_x + $half)} {
            set location [list $start $bottom $orient]
            break
          }
        }
        if {$location ne ""} break
      }
      if {$location eq ""} {
        error "spares: no room for $name near ([format %.1f $x], [format %.1f $y])"
      }
      lassign $location cell_x cell_y orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      dict lappend occupied $cell_y [list $cell_x [expr {$cell_x + $width}]]
      dict set cursors $cell_y [expr {$cell_x + $width}]
      lappend placed $inst
    }

    # Ties and clocks
    foreach inst $placed {
      set master [[$inst getMaster] getName]
      if {[string match TIELO* $master]} {
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
      } elseif {[string match SDFH* $master]} {
        # Spare flops stay free of dont_touch, which the tree builder refuses on a sink.
        set clock [expr {[string match *_rdff_* [$inst getName]] ? $rclk_net : $clock_net}]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
    incr total [llength $placed]
    lappend report [format "%s %.2f %.2f %d %d" $group $x $y [llength $placed] $rclk_flops]
  }
  puts "spares: [llength $centres] groups, $total cells"
  return $report
}
