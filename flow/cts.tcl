# Clock tree: clk and rclk trees, SRAM clocks on the register tree, repair at both corners

source [file dirname [info script]]/backend.tcl

read_db $build_dir/place.odb
read_corner_libraries
read_constraints
free_test_controls
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on the clock net, the SRAMs get a macro tree of their own that is clocked well
# before the flops, and hold repair on their inputs runs away. They are taken off here
# and hung on the register tree's leaves once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Trees
# A bound on skew is an option of the tree builder's own, so it comes with the tool
# settings (CTS_OPTIONS). It is set to 60 ps, because it covers the routing reserve too
# and must keep the skew at flops under 80 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tool_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tool_options

# SRAM clocks on the register tree
# Each SRAM takes the leaf nearest its clock pin that is reached from its old net through
# buffers and an even number of inverters, never through a clock gate. Its clock pin loads
# as much as a leaf's flops together, so it gets a buffer of its own, a twin of that leaf's
# buffer on the same input net, and arrives with the leaf's flops.
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set flops 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[[$pin getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        incr flops
      }
    }
    if {$flops > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDefUnits]
set index 0
dict for {name net_name} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [box_center [$pin getBBox]] x y
  set best ""
  set best_distance 0
  foreach net [clock_leaf_nets [$block findNet $net_name]] {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    lassign [box_center [$driver getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the $net_name tree for $name"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Beside the pin, just outside the macro's halo; detailed placement makes it legal.
  set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
  set inst_box [$inst getBBox]
  set buffer_x [expr {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2 ? [$inst_box xMin] - $offset : [$inst_box xMax] + $offset}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside the leaf %s, %.1f um away" $name [$buffer getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement

# Constraints behind the tree
# Port budgets now count from the mean clock arrival at the flops.
set ::clock_tree_built 1
# The speed grade's file comes first in the list, then the mode's constraints.
foreach sdc_file $::env(SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
free_test_controls
estimate_parasitics -placement
report_flop_skew cts_tree
report_stage_timing cts_tree

# Repair at both corners
# Slew is repaired with a margin and hold with one, because routing and extraction slow
# long nets and move the fast corner.
set slew_margin 20
set hold_margin 16
repair_design -slew_margin $slew_margin
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_flop_skew cts
report_stage_timing cts
report_design_area
save_stage cts
