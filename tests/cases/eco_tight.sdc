# Functional constraints tightened past what the layout was built for, which the ECO stage must
# repair: 65 ps more setup uncertainty on clk, 12 ps more hold uncertainty, and a slew limit
# of 190 ps, which about 35 pins break (ps)
source constraints/func.sdc
set_clock_uncertainty -setup 100 [get_clocks clk]
set_clock_uncertainty -hold 20 [get_clocks {clk rclk}]
set_max_transition 190 [current_design]
