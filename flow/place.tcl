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
# mbist_en keeps its case analysis, under which buffer_ports would pass it over; it is freed
# for this command alone.
unset_case_analysis [get_ports mbist_en]
buffer_ports -buffer_cell $port_buffer
set_case_analysis 0 [get_ports mbist_en]

# Timing-driven global placement
global_placement -timing_driven -virtual_cts -skip_initial_place -density $place_density -random_seed $place_seed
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
