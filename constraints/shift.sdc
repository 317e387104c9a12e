# Scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {clk rclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take twice the cell derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Mode controls
# Every flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode opens every clock gate and holds the internal resets at their pins.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {jrn_valid jrn_data[*]}]

# Port budgets at half the shift period
source /opt/signoff/sdc.tcl
set clk_side [at_mean_arrival clk]
set rclk_side [at_mean_arrival rclk]
set clk_inputs [get_ports {cmd_valid cmd_data[*] cpl_valid cpl_data[*] jrn_ready rst_n test_mode scan_en mbist_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {cmd_ready cpl_ready jrn_valid jrn_data[*] err_status[*] mbist_done mbist_fail[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_side -max 5000 $clk_inputs
set_input_delay {*}$clk_side -min 0 $clk_inputs
set_output_delay {*}$clk_side -max 5000 $clk_outputs
set_output_delay {*}$clk_side -min 0 $clk_outputs
set_input_delay {*}$rclk_side -max 5000 [get_ports {rrst_n rep_ready scan_in[15]}]
set_input_delay {*}$rclk_side -min 0 [get_ports {rrst_n rep_ready scan_in[15]}]
set_output_delay {*}$rclk_side -max 5000 [get_ports {rep_valid rep_data[*] scan_out[15]}]
set_output_delay {*}$rclk_side -min 0 [get_ports {rep_valid rep_data[*] scan_out[15]}]

# Crossings between clk and rclk
# The two clocks stay asynchronous in shift, and chain 15 keeps to rclk, so the only paths
# between them are the functional crossings. Bound their skew to a period and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]

# Asynchronous resets
# Both resets assert asynchronously and are released through a synchronizer in their own
# domain. Bound the assertion path to two periods and drop hold.
set_max_delay 20000 -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
set_false_path -hold -from [get_ports {rst_n rrst_n}]
