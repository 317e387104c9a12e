# Layout settings that break the floorplan targets, for the checker's own failing case
set row_height 0.27
set macro_halo 2.0
set west_ports {cmd_* cpl_*}
set south_ports {jrn_*}
set east_ports {rep_* rclk rrst_n}
set north_ports {clk rst_n err_status* test_mode scan_en scan_in* scan_out* mbist_*}
set signal_layers M2-M9
set clock_layers M4-M7
set scan_chains 16
set sync_first_stage_pattern {*_sync.meta_q*}
