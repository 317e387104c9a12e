# Speed grade of 1 GHz: the clock periods (ps) that the functional and MBIST constraints
# derive their bounds from. Read ahead of constraints/func.sdc or constraints/mbist.sdc.
set clk_period 1000
set rclk_period 1280
