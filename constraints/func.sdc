# Functional mode (ps, fF)

# Clocks
# The speed grade's file, read ahead of this one, sets clk_period and rclk_period (ps); every
# bound below that depends on a period is derived from them.
foreach period {clk_period rclk_period} {
  if {![info exists $period]} {
    error "no speed grade: read constraints/grade_900.sdc or constraints/grade_1g.sdc first"
  }
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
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
# Scan and test clock-gate controls are low in functional use. mbist_en stays free, so that
# its one register is timed here against the port budget; the BIST itself has a mode of its own.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {jrn_valid jrn_data[*]}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_side [at_mean_arrival clk]
set rclk_side [at_mean_arrival rclk]

# Command interface (west)
set_input_delay {*}$clk_side -max 500 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$clk_side -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$clk_side -max 500 [get_ports cmd_ready]
set_output_delay {*}$clk_side -min 0 [get_ports cmd_ready]

# Completion interface (west)
set_input_delay {*}$clk_side -max 445 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$clk_side -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$clk_side -max 445 [get_ports cpl_ready]
set_output_delay {*}$clk_side -min 0 [get_ports cpl_ready]

# Journal interface (south)
set_input_delay {*}$clk_side -max 555 [get_ports jrn_ready]
set_input_delay {*}$clk_side -min 0 [get_ports jrn_ready]
set_output_delay {*}$clk_side -max 555 [get_ports {jrn_valid jrn_data[*]}]
set_output_delay {*}$clk_side -min 0 [get_ports {jrn_valid jrn_data[*]}]

# Replication interface (east)
set_input_delay {*}$rclk_side -max 575 [get_ports rep_ready]
set_input_delay {*}$rclk_side -min 0 [get_ports rep_ready]
set_output_delay {*}$rclk_side -max 575 [get_ports {rep_valid rep_data[*]}]
set_output_delay {*}$rclk_side -min 0 [get_ports {rep_valid rep_data[*]}]

# Status, test and reset ports at half a period
set clk_inputs [get_ports {rst_n test_mode scan_en mbist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {err_status[*] mbist_done mbist_fail[*] scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
  scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_side -max [expr {$clk_period / 2.0}] $clk_inputs
set_input_delay {*}$clk_side -min 0 $clk_inputs
set_output_delay {*}$clk_side -max [expr {$clk_period / 2.0}] $clk_outputs
set_output_delay {*}$clk_side -min 0 $clk_outputs
set_input_delay {*}$rclk_side -max [expr {$rclk_period / 2.0}] [get_ports {rrst_n scan_in[15]}]
set_input_delay {*}$rclk_side -min 0 [get_ports {rrst_n scan_in[15]}]
set_output_delay {*}$rclk_side -max [expr {$rclk_period / 2.0}] [get_ports scan_out[15]]
set_output_delay {*}$rclk_side -min 0 [get_ports scan_out[15]]

# Crossings between clk and rclk
# The two clocks are asynchronous. Every crossing goes through a synchronizer, a Gray-coded
# pointer or a FIFO word that such a pointer qualifies, so only the skew between its bits
# matters. Bound it to the shorter period, so that the bits of a Gray pointer that steps on
# consecutive edges arrive within one period of each other, and drop hold, which has no meaning
# across the clocks.
set crossing_bound [expr {min($clk_period, $rclk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]

# Asynchronous resets
# Both resets assert asynchronously and are released through a synchronizer in their own domain,
# so the raw port is not a timed input. Two periods bound the assertion path to the synchronizers
# and to the ready gates on top of the port delay; hold has no meaning for it.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {2 * $rclk_period}] -ignore_clock_latency -from [get_ports rrst_n]
set_false_path -hold -from [get_ports {rst_n rrst_n}]
