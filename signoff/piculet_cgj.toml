# Sign-off configuration of piculet_cgj
include = "signoff/piculet_cgj.limits.toml"
design = "design.json"

[files]
synth = "build/piculet_cgj/synth/synth.v"
def = "build/piculet_cgj/final.def"
gds = "build/piculet_cgj/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# SRAM macros, with the project's own simulation models

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement; the RTL ties scan_out low"

# Crossings between clk and rclk

[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through the two-flop synchronizer of its own domain in reset_control"

[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode takes both resets around their synchronizers, so that scan controls every internal reset from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.wr_gray_q", "u_link.rd_gray_q", "u_link.count_gray_q"]
reason = "Gray-coded FIFO pointers and the Gray count of taken commits, one bit changing per clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.state_q", "u_link.ack_q", "u_link.hold_q"]
reason = "four-phase handshake that takes both halves of the link in and out of reset; each level is held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.mbist_q", "u_reset_control.rclk_sync_q"]
reason = "the registered MBIST hold into rclk, and the rclk reset state into clk; both are levels held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_link.fifo_q"]
reason = "FIFO words, read in rclk only at slots that the synchronized write pointer shows as written"

# IR drop
# power.sources is written by scripts/bump_sources.py from the bump map (VDD where the bump's
# column and row indices add to an even number, bumps centred at (25 + 50i, 25 + 50j) um) and
# the M9 straps of the grid that lie within each bump's 20 um patch. Rerun it with
# 'make bump-sources' after a change of the outline or the grid.

[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# The kit's Liberty gives each macro a flat 2.56 mW at 900 MHz. The specification takes a
# 256x64 as 3 mW at one access per cycle, so the difference is added; a 64x28 already
# draws more than its specified 0.6 mW.
macro_mw.fakeram_256x64 = 0.44
# bump sources begin
sources.VDD = [["M9", 16.000, 17.000], ["M9", 16.000, 25.000], ["M9", 16.000, 33.000], ["M9", 23.200, 17.000], ["M9", 23.200, 25.000], ["M9", 23.200, 33.000], ["M9", 30.400, 17.000], ["M9", 30.400, 25.000], ["M9", 30.400, 33.000], ["M9", 16.000, 117.000], ["M9", 16.000, 125.000], ["M9", 23.200, 117.000], ["M9", 23.200, 125.000], ["M9", 30.400, 117.000], ["M9", 30.400, 125.000], ["M9", 66.000, 67.000], ["M9", 66.000, 75.000], ["M9", 66.000, 83.000], ["M9", 73.200, 67.000], ["M9", 73.200, 75.000], ["M9", 73.200, 83.000], ["M9", 80.400, 67.000], ["M9", 80.400, 75.000], ["M9", 80.400, 83.000], ["M9", 116.000, 17.000], ["M9", 116.000, 25.000], ["M9", 116.000, 33.000], ["M9", 123.200, 17.000], ["M9", 123.200, 25.000], ["M9", 123.200, 33.000], ["M9", 130.400, 17.000], ["M9", 130.400, 25.000], ["M9", 130.400, 33.000], ["M9", 116.000, 117.000], ["M9", 116.000, 125.000], ["M9", 123.200, 117.000], ["M9", 123.200, 125.000], ["M9", 130.400, 117.000], ["M9", 130.400, 125.000], ["M9", 166.000, 67.000], ["M9", 166.000, 75.000], ["M9", 166.000, 83.000], ["M9", 173.200, 67.000], ["M9", 173.200, 75.000], ["M9", 173.200, 83.000], ["M9", 180.400, 67.000], ["M9", 180.400, 75.000], ["M9", 180.400, 83.000]]
sources.VSS = [["M9", 19.600, 67.000], ["M9", 19.600, 75.000], ["M9", 19.600, 83.000], ["M9", 26.800, 67.000], ["M9", 26.800, 75.000], ["M9", 26.800, 83.000], ["M9", 34.000, 67.000], ["M9", 34.000, 75.000], ["M9", 34.000, 83.000], ["M9", 69.600, 25.000], ["M9", 69.600, 33.000], ["M9", 76.800, 25.000], ["M9", 76.800, 33.000], ["M9", 84.000, 25.000], ["M9", 84.000, 33.000], ["M9", 69.600, 117.000], ["M9", 69.600, 125.000], ["M9", 69.600, 133.000], ["M9", 76.800, 117.000], ["M9", 76.800, 125.000], ["M9", 76.800, 133.000], ["M9", 84.000, 117.000], ["M9", 84.000, 125.000], ["M9", 84.000, 133.000], ["M9", 119.600, 67.000], ["M9", 119.600, 75.000], ["M9", 119.600, 83.000], ["M9", 126.800, 67.000], ["M9", 126.800, 75.000], ["M9", 126.800, 83.000], ["M9", 134.000, 67.000], ["M9", 134.000, 75.000], ["M9", 134.000, 83.000], ["M9", 169.600, 25.000], ["M9", 169.600, 33.000], ["M9", 176.800, 25.000], ["M9", 176.800, 33.000], ["M9", 184.000, 25.000], ["M9", 184.000, 33.000], ["M9", 169.600, 117.000], ["M9", 169.600, 125.000], ["M9", 169.600, 133.000], ["M9", 176.800, 117.000], ["M9", 176.800, 125.000], ["M9", 176.800, 133.000], ["M9", 184.000, 117.000], ["M9", 184.000, 125.000], ["M9", 184.000, 133.000]]
# bump sources end

# Structure

[[allow]]
what = "constant_output"
names = ["err_status[5]", "err_status[6]", "err_status[7]"]
reason = "the interface specification defines error flags 7 to 5 as always zero"

[[allow]]
what = "unread_input"
names = ["cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "reserved bits of the command and completion words, which the interface specification says are ignored"
