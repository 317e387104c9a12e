# Sign-off configuration of piculet_cgj at the 1 GHz grade
# The same build as the 900 MHz grade (signoff/piculet_cgj.toml), timed with the 1 GHz
# constraints, whose bounds the layout is closed to. The design description gives clk at
# 1.000 ns, so the top-level testbench runs at that period.
include = "signoff/piculet_cgj_1g.limits.toml"
design = "design_1g.json"

[files]
synth = "build/piculet_cgj/synth/synth.v"
def = "build/piculet_cgj/final.def"
gds = "build/piculet_cgj/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/grade_1g.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_1g.sdc", "constraints/mbist.sdc"]

# SRAM macros, with the project's own simulation models

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Port-level runs of the clock gating testbench: a close after a quiet spell, resets and the
# MBIST hold against a full link FIFO, MBIST entry and exit, a record that gives up its
# scoreboard entry while its bank of slot flags is quiet, scrubs cancelled at every place of a
# queue, while they wait and at the push, a dead record while a slot 16 above it is written
# (slots 451 and 456), a record scrubbed before its group's epoch value comes round again
# (slots 0 and 101), and set-up packets for every group

[[extra_bench]]
top = "gating_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "tb/journal_model.sv", "tb/bench_traffic.sv", "tests/gating/gating_tb.sv"]
plusargs = ["+test=close_quiet +period_ns=1.000", "+test=reset_stall +period_ns=1.000", "+test=mbist_stall +period_ns=1.000", "+test=mbist_cycle +period_ns=1.000", "+test=displace +period_ns=1.000", "+test=scrub_cancel +period_ns=1.000", "+test=scrub_push +period_ns=1.000", "+test=store_written +period_ns=1.000", "+test=store_written +slot=456 +period_ns=1.000", "+test=epoch_wrap +period_ns=1.000", "+test=epoch_wrap +slot=101 +period_ns=1.000", "+test=group_enable +period_ns=1.000"]

# Port-level runs of the release 1.2 testbench: one-record epochs over 16 and 4 groups in turn
# and 16 in bursts, held scrubs at places 3 and 6, seven epochs in flight, a full table behind a
# stalled link, a link reset and rst_n with seven in flight, rrst_n across the end of rst_n, the
# marker ahead of a full table, and one group with two epochs in the table during a link reset

[[extra_bench]]
top = "release12_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "tb/journal_model.sv", "tb/bench_traffic.sv", "tests/release12/release12_tb.sv"]
plusargs = ["+test=throughput +groups=16 +pattern=turns +windows=2 +period_ns=1.000", "+test=throughput +groups=4 +pattern=turns +windows=2 +period_ns=1.000", "+test=throughput +groups=16 +pattern=bursts +windows=2 +period_ns=1.000", "+test=held_scrub +place=3 +period_ns=1.000", "+test=held_scrub +place=6 +period_ns=1.000", "+test=occupancy +epochs=7 +period_ns=1.000", "+test=full_table_stall +period_ns=1.000", "+test=rewind_seven +period_ns=1.000", "+test=reset_seven +period_ns=1.000", "+test=rrst_across_rst +period_ns=1.000", "+test=marker_full_table +period_ns=1.000", "+test=group_two_in_table_rewind +period_ns=1.000"]

# Port-level runs of the survivors testbench: a 32-region write that waits for slots while the
# table holds two sent epochs, and a group's next epoch behind an epoch at place 4 whose last
# held scrub sits in entry 3 of way 5's queue, or in entry 1 of way 2's

[[extra_bench]]
top = "survivors_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "tb/journal_model.sv", "tb/bench_traffic.sv", "tests/survivors/survivors_tb.sv"]
plusargs = ["+test=store_wait +period_ns=1.000", "+test=scrub_order +place=4 +way=5 +keep=2 +period_ns=1.000", "+test=scrub_order +place=4 +way=2 +keep=5 +period_ns=1.000"]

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
# The kit's Liberty gives each macro an energy per access, 2.844 mW at one access per cycle at
# 1 GHz (2.56 mW at 900 MHz). The specification keeps the energy per access, so a 256x64 counts
# as 3.333 mW at 1 GHz and the difference, 0.489 mW, is added; a 64x28 already draws more than
# its specified 0.667 mW.
macro_mw.fakeram_256x64 = 0.489
# bump sources begin
sources.VDD = [["M9", 18.500, 17.000], ["M9", 18.500, 25.000], ["M9", 18.500, 33.000], ["M9", 23.700, 17.000], ["M9", 23.700, 25.000], ["M9", 23.700, 33.000], ["M9", 28.900, 17.000], ["M9", 28.900, 25.000], ["M9", 28.900, 33.000], ["M9", 34.100, 17.000], ["M9", 34.100, 25.000], ["M9", 34.100, 33.000], ["M9", 18.500, 117.000], ["M9", 18.500, 125.000], ["M9", 18.500, 133.000], ["M9", 23.700, 117.000], ["M9", 23.700, 125.000], ["M9", 23.700, 133.000], ["M9", 28.900, 117.000], ["M9", 28.900, 125.000], ["M9", 28.900, 133.000], ["M9", 34.100, 117.000], ["M9", 34.100, 125.000], ["M9", 34.100, 133.000], ["M9", 65.300, 67.000], ["M9", 65.300, 75.000], ["M9", 65.300, 83.000], ["M9", 70.500, 67.000], ["M9", 70.500, 75.000], ["M9", 70.500, 83.000], ["M9", 75.700, 67.000], ["M9", 75.700, 75.000], ["M9", 75.700, 83.000], ["M9", 80.900, 67.000], ["M9", 80.900, 75.000], ["M9", 80.900, 83.000], ["M9", 117.300, 17.000], ["M9", 117.300, 25.000], ["M9", 117.300, 33.000], ["M9", 122.500, 17.000], ["M9", 122.500, 25.000], ["M9", 122.500, 33.000], ["M9", 127.700, 17.000], ["M9", 127.700, 25.000], ["M9", 127.700, 33.000], ["M9", 132.900, 17.000], ["M9", 132.900, 25.000], ["M9", 132.900, 33.000], ["M9", 117.300, 117.000], ["M9", 117.300, 125.000], ["M9", 117.300, 133.000], ["M9", 122.500, 117.000], ["M9", 122.500, 125.000], ["M9", 122.500, 133.000], ["M9", 127.700, 117.000], ["M9", 127.700, 125.000], ["M9", 127.700, 133.000], ["M9", 132.900, 117.000], ["M9", 132.900, 125.000], ["M9", 132.900, 133.000], ["M9", 169.300, 67.000], ["M9", 169.300, 75.000], ["M9", 169.300, 83.000], ["M9", 174.500, 67.000], ["M9", 174.500, 75.000], ["M9", 174.500, 83.000], ["M9", 179.700, 67.000], ["M9", 179.700, 75.000], ["M9", 179.700, 83.000], ["M9", 184.900, 67.000], ["M9", 184.900, 75.000], ["M9", 184.900, 83.000]]
sources.VSS = [["M9", 15.900, 67.000], ["M9", 15.900, 75.000], ["M9", 15.900, 83.000], ["M9", 21.100, 67.000], ["M9", 21.100, 75.000], ["M9", 21.100, 83.000], ["M9", 26.300, 67.000], ["M9", 26.300, 75.000], ["M9", 26.300, 83.000], ["M9", 31.500, 67.000], ["M9", 31.500, 75.000], ["M9", 31.500, 83.000], ["M9", 67.900, 17.000], ["M9", 67.900, 25.000], ["M9", 67.900, 33.000], ["M9", 73.100, 17.000], ["M9", 73.100, 25.000], ["M9", 73.100, 33.000], ["M9", 78.300, 17.000], ["M9", 78.300, 25.000], ["M9", 78.300, 33.000], ["M9", 83.500, 17.000], ["M9", 83.500, 25.000], ["M9", 83.500, 33.000], ["M9", 67.900, 117.000], ["M9", 67.900, 125.000], ["M9", 67.900, 133.000], ["M9", 73.100, 117.000], ["M9", 73.100, 125.000], ["M9", 73.100, 133.000], ["M9", 78.300, 117.000], ["M9", 78.300, 125.000], ["M9", 78.300, 133.000], ["M9", 83.500, 117.000], ["M9", 83.500, 125.000], ["M9", 83.500, 133.000], ["M9", 119.900, 67.000], ["M9", 119.900, 75.000], ["M9", 119.900, 83.000], ["M9", 125.100, 67.000], ["M9", 125.100, 75.000], ["M9", 125.100, 83.000], ["M9", 130.300, 67.000], ["M9", 130.300, 75.000], ["M9", 130.300, 83.000], ["M9", 166.700, 17.000], ["M9", 166.700, 25.000], ["M9", 166.700, 33.000], ["M9", 171.900, 17.000], ["M9", 171.900, 25.000], ["M9", 171.900, 33.000], ["M9", 177.100, 17.000], ["M9", 177.100, 25.000], ["M9", 177.100, 33.000], ["M9", 182.300, 17.000], ["M9", 182.300, 25.000], ["M9", 182.300, 33.000], ["M9", 166.700, 117.000], ["M9", 166.700, 125.000], ["M9", 166.700, 133.000], ["M9", 171.900, 117.000], ["M9", 171.900, 125.000], ["M9", 171.900, 133.000], ["M9", 177.100, 117.000], ["M9", 177.100, 125.000], ["M9", 177.100, 133.000], ["M9", 182.300, 117.000], ["M9", 182.300, 125.000], ["M9", 182.300, 133.000]]
# bump sources end

# The release table's flags
# Synthesis simplifies the next state of the release table's flags and of the registers that
# they load by the table's reachable states (an entry's flags are set only inside the ring that
# the oldest place and the count span), so these registers' next states match the RTL only in
# reachable states. The equivalence check of the synthesized and the placed netlist proves them
# equal to the RTL from reset.

[[retimed]]
registers = ["u_release.closing_q", "u_release.closing_group_q*", "u_release.closing_held_q", "u_release.entry_acked_q*", "u_release.entry_closed_q*", "u_release.entry_read_q*", "u_release.free_amount_q*", "u_release.free_tag_q*", "u_release.freeing_q"]
reason = "synthesis simplifies the release table's flag logic by its reachable states; the equivalence check proves the netlists equal to the RTL from reset"

# Structure

[[allow]]
what = "constant_output"
names = ["err_status[6]", "err_status[7]"]
reason = "the interface specification defines error flags 7 and 6 as always zero"

[[allow]]
what = "unread_input"
names = ["cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "reserved bits of the command and completion words, which the interface specification says are ignored"

# Coverage

[[coverage.exclude]]
module = "issue_control"
text = ["wait_need_q <= s4_op_q.first_op ? s4_op_q.regions : 6'd0;"]
reason = "a later region of a write never finds the store short. The first region reserves slots for the whole write, and each later region is decided after the region before it was recorded, on a cycle on which the free-slot search adds one of those slots to the prefetch."

# Hold arms of registers behind clock gates, argued in the clock gating checks (section Hold arms
# behind clock gates). In functional use test_mode is low, so these registers see an edge only while
# their gate's enable is high, and each enable rules its arm out. The r0_start text also matches
# the ungated walk-start line, whose arms are both reached.

[[coverage.exclude]]
module = "epoch_release"
text = ["if (r0_start) begin"]
reason = "u_r0_gate opens on r0_active_q || r0_start, and the hold arm needs both low"

[[coverage.exclude]]
module = "epoch_release"
text = ["end else if (r2_act) begin"]
reason = "u_live_count_gate opens on r2_act || rewind || gate_reset_open, and the hold arm needs reset, rewind and r2_act low. gate_reset_open implies clk_reset, which is the release's reset."

[[coverage.exclude]]
module = "epoch_tagger"
text = ["if (commit && is_probe && s3_op.first_probe) begin"]
reason = "u_probe_first_gate opens on a valid first probe in cycle 3, and only writes and closes are ever cancelled, so commit is high whenever the gate is open"

[[coverage.exclude]]
module = "ingress"
text = ["end else if (take_write_q) begin"]
reason = "u_cursor_gate opens on cmd_valid && cmd_ready_q || take_write_q, and the hold arm needs cmd_ready_q and take_write_q low"

[[coverage.exclude]]
module = "scoreboard"
text = ["end else if (init_active_q) begin"]
reason = "u_init_gate opens on gate_reset_open || init_active_q, and the hold arm needs reset and init_active_q low. gate_reset_open implies clk_reset, which is the scoreboard's reset."
