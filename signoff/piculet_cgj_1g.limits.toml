# Piculet-CGJ limits of the 1 GHz grade, from the specification
# The same block as the 900 MHz grade with clk at 1 GHz; rclk, the port budgets in ps,
# the uncertainties, the IR share, the routing layers and the outline are unchanged.

kind = "block"
kit = "asap7"

# about 50,000 cells planned, held to twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the virus power at 1 GHz; static drop is linear in current
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["rclk"]
modes = ["func", "mbist"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["rclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets, each interface in both directions: the neighbours' delays in ps do not
# shrink with the grade

[[timing.port]]
name = ["cmd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["jrn_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["rep_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

# test, status and reset ports at functional speed
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads; the journal output crosses the die
[[timing.port]]
name = ["jrn_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput: one region operation every two cycles (500 M/s at 1 GHz)
[[goal]]
figure = "bench_region_ops_per_kcycle"
min = 500

# Journal latency of a single-region write without backpressure
[[goal]]
figure = "bench_max_journal_latency_cycles"
max = 7

# Outline fixed at RTL freeze: 3:2, from 56% utilization of the freeze synthesis
# (core 214.164 x 142.830 um, die 216.324 x 144.990 um)
[[goal]]
figure = "die_area_um2"
max = 31365
