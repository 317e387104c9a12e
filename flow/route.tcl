# Routing: global route with repair, detailed route, antennas

source [file dirname [info script]]/backend.tcl
load_backend_stage cts

# Global route
# A route that ends with overflow stops the stage here.
global_route -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on global routes
set slew_margin 20
set hold_margin 16
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_flop_skew global_route
report_stage_timing global_route_repaired

# Detailed route
# The iteration limit stops a route that does not converge, with its markers left in the
# report for the count below.
set route_iterations 40
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter $route_iterations -verbose 1

# Antennas
set antenna_violations [check_antennas -report_file $build_dir/route.antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antenna_violations [check_antennas -report_file $build_dir/route.antenna.rpt]
}

save_stage route

# Markers left by the router, one block each in its report
set markers 0
if {[file exists $build_dir/route.drc.rpt]} {
  set report [open $build_dir/route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $markers router markers, $antenna_violations antenna violations"

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_flop_skew route
report_stage_timing route
report_design_area

# Markers are left to the sign-off's routing check, so that a layout with a few can still
# be streamed and judged in full. Antenna violations stop the stage.
set summary [open $build_dir/route.summary w]
puts $summary "markers $markers"
puts $summary "antenna_violations $antenna_violations"
close $summary
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations"
}
