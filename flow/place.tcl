# Placement: scan stitching, port buffers, timing-driven global placement, repair, legalization

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# The functional constraints hold the scan controls low. The layout leaves them free, so
# that scan_en gets a buffer tree and the shift paths are timed, but bounds them by the
# shift period: in functional use they never move. A bound from the ports outranks the
# bound between the clocks, which test_mode would otherwise meet on its way to rep_valid.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# First placement, for scan stitching by location
global_placement -density $place_density -random_seed $place_seed -skip_io
stitch_scan_chains $build_dir/scan_chains.txt

# Port buffers
buffer_ports -buffer_cell $port_buffer

# The repairs inside timing-driven placement may fold a port's buffer into the logic that
# drives it, which leaves the port on a logic cell, so the port buffers are kept as placed.
set port_buffers [get_cells -quiet {input* output*}]
if {[llength $port_buffers] == 0} {
  error "place: no port buffers to keep"
}
set_dont_touch $port_buffers

# Timing-driven global placement
global_placement -timing_driven -virtual_cts -skip_initial_place -density $place_density -random_seed $place_seed
# Clock gates at the roots of their branches
# The placer leaves a gate beside its enable logic, because it does not weigh the wide
# gated clock net. Each gate goes to the centroid of the clock pins that it drives, and
# out of a macro's halo where that centroid falls on a macro, so that the tree below it
# starts from the middle of its sinks. Detailed placement then makes it legal.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set gate_report [open $build_dir/clock_gates.rpt w]
puts $gate_report "gate\tsinks\tmacros\tx_um\ty_um"
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  set macros 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
    if {[[[$pin getInst] getMaster] isBlock]} {
      incr macros
    }
  }
  if {$sinks == 0} {
    error "place: clock gate [$inst getName] drives no clock pin"
  }
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  # Neighbouring halos overlap, so a point pushed out of one may land in the next.
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      }
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  puts $gate_report [format "%s\t%d\t%d\t%.2f\t%.2f" [$inst getName] $sinks $macros \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $gate_report

estimate_parasitics -placement
report_timing_summary $build_dir/global_place.timing.rpt
report_failing_paths -format tsv -file $build_dir/global_place.failing.tsv
save_stage global_place

# Electrical repair and legalization
repair_design -case_ports
detailed_placement
check_placement
estimate_parasitics -placement
report_timing_summary $build_dir/place.timing.rpt
report_design_area

# Gates: the flow stops on a gap in the constraints or a supply that is not connected.
check_setup -verbose > $build_dir/place.check_setup.rpt
if {[file size $build_dir/place.check_setup.rpt] > 0} {
  error "place: check_setup found gaps in the constraints, see place.check_setup.rpt"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $build_dir/place.$net.grid.rpt
}

save_stage place

# Taps have no logic and no Liberty view, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells [list $tap_master] $build_dir/place.v
