run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
full_signoff_1,2026-12-23,1f6007b (flow not yet committed),signoff,0.031,0.000,0.006,not logged,8 router markers; 12 M4.S.2,10599,SIGNOFF FAIL; stacked SRAMs; SRAM shapes in GDS; clock slew at SRAM leaves; mbist_en slew; function fails on both netlists; see full_signoff_1.rst
full_signoff_2,2026-12-23,1f6007b (flow not yet committed),signoff (timing layout decks equiv),0.044,0.000,-0.024,not logged,6 router markers,9834,new netlist; SRAM clock buffers and clean GDS; shift hold from mbist_en after its slew repair
full_signoff_3,2026-12-23,1f6007b (flow not yet committed),signoff (timing layout decks equiv),0.049,0.000,0.008,not logged,6 router markers,9832,test controls free in the layout; only routing (stacked SRAMs) and power/ir (no virus activity) fail
full_signoff_4,2026-12-23,6c02be4,signoff,0.070,0.000,0.010,not logged,0,9883,SIGNOFF FAIL only on IR drop (VDD 2.61% and VSS 2.44% against 2.4%) once the stale open-item rows are removed; 28 of 30 mutants; virus 61.0 mW
power_ir_5,2026-12-23,5ee29ab,signoff (power ir),,,,,,,final virus on the full_signoff_4 layout: 61.7 mW; IR drop VDD 2.62% and VSS 2.45% against 2.4%
pdn_ir_6,2026-12-23,8aa3df7 (grid only; full_signoff_4 netlist and placement),signoff (power ir),,,,,,,M8 and M9 mesh over the whole core at a 2.6 um step: 61.75 mW; IR drop VDD 1.95% and VSS 2.02% against 2.4%; worst points still at the list-head memories
pdn_layout_6,2026-12-23,8aa3df7 (grid only; full_signoff_4 netlist and placement),signoff (slack clocks electrical grid routing drc lvs macros placement),0.069,0.000,0.010,not logged,0,9883,all nine checks pass on the denser mesh; clk skew 19.4 ps; 61929 stock DRC markers (new V7.M8.AUX.2 at the M7 and M8 crossings) not judged
full_signoff_7,2026-12-23,8aa3df7 with the RTL of 902ed73 before review finding RF-1 (bench of 8aa3df7),signoff,0.156,0.000,0.009,not logged,0,9917,SIGNOFF OPEN: every check passes and only record is open; IR drop VDD 1.95% and VSS 2.02%; 61.9 mW; 59091 cells; own checks: virus 56.9 mW leads MBIST 52.7 mW by 8.1%; skew 21.3/16.5/17.0 ps; MBIST and scan shift pass on the final netlist
full_signoff_8,2026-12-23,1b39cc3 (fresh clone; make signoff with --record),signoff,0.073,0.000,0.010,not logged,0,9934,SIGNOFF PASS: 28 passed; IR drop VDD 1.95% and VSS 2.01%; 61.78 mW; 59280 cells; own checks pass (virus 56.8 mW leads MBIST 51.8 mW by 9.7%); check-power-bad matched only the old message (fixed in c9cfae0 and rerun in the same clone); see full_signoff_8.rst
mutants_seed7,2026-12-23,2d25cbd (bench; RTL of 902ed73),signoff (bench coverage mutants --seed 7),,,,,,,mutants all 26 of 30 (bar 26) and control 19 of 20; coverage 100% lines and branches; the default draw gave 28 of 30 and 20 of 20
handoff_2,2026-12-23,c9cfae0 (full_signoff_8 layout),handoff,,,,not logged,,,make handoff in 52 s: 19 files; views within 0.46 ps of flat timing; LEF with 137 M8 and M9 supply straps as pins; the route stage ran again on the same clock-tree database with the same figures and replaced the route log of full_signoff_8
release_1_0,2026-12-23,aa4b198 (build of 1b39cc3 from full_signoff_8),signoff --release,0.073,0.000,0.010,not logged,0,9934,SIGNOFF PASS with the release bars: 29 passed; record 20 of 20 figures within 2% of runs/signoff.csv; see release_1_0.rst
ci_clone_9,2026-12-23,1329089 (clean clone of main),ci (make ci via .ci/run),,,,,,,CI from a clean clone with an empty HOME: lock design bench coverage mutants pass; flow through placement; both netlists EQUIVALENT; early sign-off PARTIAL without failure; floorplan check and every bad case rejected; 11 min 18 s on 8 threads
drc_sample_10,2026-12-23,1b39cc3 (GDS of full_signoff_8),signoff (drc --seed 1 to 12),,,,,,,twelve further draws of the sampled DRC deck each pass; with the whole run 227 of 330 windows checked at least once; see drc_sample_10.txt
idle_power_1,2026-12-23,8fbddc3 (full_signoff_8 layout),power split (make power-split),,,,,,,idle engine 55.55 mW against the virus's 62.07 mW (89.5%) and MBIST 57.05 mW with 0.44 mW per 256x64 added; macros 41.0 mW in every window; see idle_power_1.rst
mutant_draws_11,2026-12-23,67699bc (bench; RTL of release 1.0),signoff (bench coverage mutants: default and --seed 7 and 11),,,,,,,default 28 of 30 and 20 of 20; seed 7 28 of 30 and 19 of 20 (21 and 26 caught); seed 11 29 of 30 and 20 of 20; coverage 100% lines and branches; see mutant_draws_11.rst
full_signoff_13,2026-12-23,9d51895 (fresh clone; make signoff with --record),signoff,0.073,0.000,0.010,not logged,0,9934,SIGNOFF PASS: 28 passed; every own check and bad case passed; DEF and netlist identical to full_signoff_8; all recorded figures as release 1.0 plus one_record_ops_per_kcycle 178; 24.7 min
release_1_0_1,2026-12-23,ee0f9ef (build of 9d51895 from full_signoff_13),signoff --release,0.073,0.000,0.010,not logged,0,9934,SIGNOFF PASS with the release bars: 29 passed; record 21 of 21; 23.6 min; see release_1_0_1.rst
ci_clone_14,2026-12-23,e125126 (clean clone of main),ci (make ci via .ci/run),,,,,,,CI from a clean clone with an empty HOME: lock design bench coverage mutants pass; flow through placement; both netlists EQUIVALENT; early sign-off PARTIAL without failure; floorplan check (56.0% at the floorplan) and every bad case rejected; 10 min 21 s on 8 threads
drc_sample_12,2026-12-23,1b39cc3 (GDS of full_signoff_8; the layout of release 1.0.1),signoff (drc --seed 13 to 51),,,,,,,39 further draws of the sampled DRC deck each pass; with the whole run and seeds 1 to 12 276 of 330 windows checked; three draws in a row without a new window not reached (stopped after seed 51); see drc_sample_12.txt
ci_clone_15,2026-12-23,0083203 (clean clone of main),ci (make ci via .ci/run),,,,,,,CI from a clean clone with an empty HOME: lock design bench coverage mutants pass; flow through placement; both netlists EQUIVALENT; floorplan check and every bad case rejected; 11 min 35 s on 8 threads
power_split_16,2026-12-23,427bb85 (release 1.0.1 layout of full_signoff_13),power split (make power-split),,,,,,,before the clock gates: virus 62.07 mW; MBIST 57.05 mW; idle 55.55 mW; scan shift 16.19 mW; reset 59.23 mW (each with 5.28 mW added to the macros); 3143 of 12599 clk flops behind a gate (24.9%); see power_split_16.txt
gated_layout_17,2026-12-23,83e052b (first gated RTL; own build),flow to GDS and gate timing at the clock tree,0.112,0.000,0.008,not logged,0,,279 clock gates; 61439 cells; 98.5% of clk flops gated; placed +3.6 ps; clock tree skew 38.3 ps setup +33.7 ps hold +9.1 ps; routed setup +112.0 ps hold +8.4 ps; worst enable setup +33.7 ps (tagger bank gate) and hold +20.5 ps at FF; no ECO repair; see gated_layout_17.rst
power_split_18,2026-12-23,83e052b (layout of gated_layout_17),power split (make power-split),,,,,,,after the clock gates: virus 50.12 mW; MBIST 47.73 mW (virus +5.0% and +5.6% without the addition); idle 9.33 mW (4.05 mW without the addition); scan shift 16.44 mW; reset 39.54 mW; 12417 of 12607 clk flops gated (98.5%); see power_split_18.txt
full_signoff_19,2026-12-23,3906b8c (fresh clone; make signoff with --record),signoff,0.124,0.000,0.008,not logged,0,10191,SIGNOFF FAIL: 27 passed; rtl could not read the RTL: five arrays whose words load on clocks of their own stayed memories with a write port per gated clock ($mem_v2); power 49.60 mW; fixed by packed arrays in 43e73b9; the own checks did not run
full_signoff_20,2026-12-23,43e73b9 (fresh clone; make signoff with --record),signoff,0.142,0.000,0.007,not logged,0,10235,SIGNOFF PASS: 28 passed; every own check and bad case and the gating checks passed; power 49.85 mW; IR VDD 1.85% VSS 1.94%; skew 42.8/35.8/34.3 ps; 61439 cells; 32 min; its release run and build folder were lost when the machine was replaced; full_signoff_23 recorded the same figures
power_split_21,2026-12-23,43e73b9 (layout of full_signoff_20),power split (make power-split),,,,,,,virus 50.37 mW; MBIST 48.00 mW; idle 9.56 mW (4.28 mW without the addition); scan shift 16.50 mW; reset 39.74 mW; 12417 of 12607 clk flops gated (98.5%); its table was identical to that of power_split_24 (which replaces it)
mutant_draws_22,2026-12-23,b4dfc47 (gated RTL; gating testbench with the store-written and group-enable runs),signoff (coverage mutants: default and --seed 7 and 11),,,,,,,default 29 of 30 and 20 of 20; seed 7 29 of 30 and 19 of 20; seed 11 27 of 30 and 20 of 20 (24 and 32 survive); coverage 100% lines and 98.9% branches; see mutant_draws_22.rst
full_signoff_23,2026-12-23,9dca3fd (fresh clone; make signoff with --record),signoff,0.142,0.000,0.007,not logged,0,10235,SIGNOFF PASS: 28 passed; every own check and bad case and every gating check passed; ECO found no miss; the 21 recorded figures identical to full_signoff_20; 38 min; see release_1_1.rst and full_signoff_23_report.txt
power_split_24,2026-12-23,9dca3fd (layout of full_signoff_23),power split (make power-split) with clock-slack and gate-timing,,,,,,,virus 50.37 mW; MBIST 48.00 mW; idle 9.56 mW (4.28 mW without the addition); scan shift 16.50 mW; reset 39.74 mW; 12417 of 12607 clk flops gated (98.5%); clk +122.6 ps setup SS and +7.1 ps hold FF; gate enables +165.5 ps and +18.5 ps; see power_split_24.txt
release_1_1,2026-12-23,9dca3fd (build of full_signoff_23),signoff --release,0.142,0.000,0.007,not logged,0,10235,SIGNOFF PASS with the release bars: 29 passed; record 21 of 21; mutants on the own bench alone 27 of 30 and 20 of 20; 27.7 min; see release_1_1.rst
handoff_25,2026-12-23,9dca3fd (full_signoff_23 layout),handoff,,,,not logged,,,make handoff in 22 s: 19 files; views within 0.46 ps of flat timing; LEF with 137 M8 and M9 supply straps as pins; IR maps VDD 1.85% VSS 1.94%
mutant_draws_26,2026-12-23,9dca3fd (gating testbench with the first scrub-push and epoch-wrap runs),signoff (coverage mutants: default and --seed 7 and 11),,,,,,,default 29 of 30 and 20 of 20; seed 7 29 of 30 and 19 of 20; seed 11 27 of 30 and 20 of 20: 24 and 32 still survive because each sits in one slot's or one queue place's copy of its term; see mutant_draws_22.rst
mutant_draws_28,2026-12-23,71b2989 (gating runs for seed 11 survivors 24 and 32 at their own slot and queue places),signoff (coverage mutants: default and --seed 7 and 11),,,,,,,default 29 of 30 and 20 of 20 (survivor 12); seed 7 29 of 30 and 19 of 20 (15 and 104 power only); seed 11 29 of 30 and 20 of 20 (29 power only); coverage 100% lines and 98.9% branches; see mutant_draws_22.rst
ci_clone_27,2026-12-24,c0881ab (clean clone of main),ci (make ci via .ci/run),,,,,,,CI from a clean clone with an empty HOME: lock design bench coverage mutants pass; flow through placement; both netlists EQUIVALENT; early sign-off PARTIAL without failure; floorplan check and every bad case rejected; every gating check passes and each gating bad case is rejected; exit 0 in 15.2 min
drc_sample_29,2026-12-24,9dca3fd (GDS of full_signoff_23),signoff (drc --seed 1 to 10 and 13 to 17 and 25 to 31),,,,,,,22 seeded draws of the sampled DRC deck each pass; with the whole run 247 of 330 windows checked; 83 never drawn (72 on or partly on macros and 11 on logic only); the remaining draws were stopped to land; see drc_sample_29.txt
seven_places_30,2026-12-24,8ef4588 RTL (attempts a to f in the build folder),signoff (attempt f),0.067,0.000,0.007,not logged,0 router markers,11200,first layouts with the table of seven: global placement -90.3 to -129.5 ps on the free's fan-out and the doubled-group count until both were registered; attempt f SIGNOFF FAIL on the record alone (28 passed; figures still release 1.1's); see seven_places_30.rst
model_36,2026-12-24,3cd1100,model (make model),,,,,,,journal model at release 1.2: six journal runs pass in 45 to 144 s at four threads; each new fix switched off gives a counterexample; see model_36.rst
model_39,2026-12-24,d056ad3,model (make model),,,,,,,journal model with the bound of two closed epochs awaiting their commits: every run passes (journal_range 491686 states in 25 s); see model_36.rst
full_signoff_40,2026-12-24,8ef4588 (fresh clone),signoff (stopped),,,,not logged,0 router markers,,clock tree +8.0 ps and routed +120.1 ps / +7.7 ps; electrical failed on jrn_data[25] and jrn_data[29] driven by logic after timing-driven placement folded their buffers in; stopped when the RTL changed; see seven_places_30.rst
lockstep_44,2026-12-24,198611c RTL,gating (lockstep cycle comparison seeds 1 to 60),,,,,,,every output equal to release 1.0.1 in every cycle in all 60 seeds; seed 10 had differed on 8ef4588 (table free a cycle late); see tests/gating/README.rst
throughput_41,2026-12-24,8ef4588 RTL and 9dca3fd RTL,release 1.2 testbench (throughput runs),,,,,,,one-record epochs per 1000 cycles in turn 62 125 267 312 313 over 1 2 4 16 48 groups (release 1.1: 47 93 177 178 177); in bursts 62 98 98 98 102 (47 79 79 80 87); see throughput_41.rst
mutant_draws_46,2026-12-24,62c0873 RTL,signoff (coverage mutants: --seed 7 and 11),,,,,,,seed 7 28 of 30 and 16 of 20 (survivors 15 26 and control 96 98 100 104); seed 11 29 of 30 and 20 of 20 (survivor 28); see the README's known misses
full_signoff_47,2026-12-24,62c0873 (fresh clone),signoff,0.122,0.000,0.007,not logged,0 router markers,11014,SIGNOFF PASS 28 checks in 43 min with the own checks; every own gating and release 1.2 check and bad case passes; power 50.28 mW; IR VDD 1.85% VSS 1.94%; 66343 cells; utilization 64.6%; see release_1_2.rst
handoff_49,2026-12-24,62c0873 (full_signoff_47 layout),handoff,,,,not logged,,,make handoff in 58 s: 19 files; views within 0.34 ps of flat timing; LEF with 137 M8 and M9 supply straps as pins; IR maps VDD 1.85% VSS 1.94%
ci_clone_50,2026-12-24,48947b2 (clean clone of main),ci (make ci via .ci/run),,,,,,,exit 2 in 18 min: every check passed but the floorplan check's utilization item (58.4% at the floorplan against 56% within 1.5) which d43c231 changed to hold the frozen outline
power_split_51,2026-12-24,62c0873 (full_signoff_47 layout),power split,,,,,,,virus 50.82 mW; MBIST 48.17 mW; idle 9.57 mW (4.29 by Liberty); shift 16.93 mW; reset 41.05 mW; 13308 of 13558 clk flops gated (98.2%); see power_split_51.txt
release_1_2,2026-12-24,62c0873 (full_signoff_47 build),signoff --release,0.122,0.000,0.007,not logged,0 router markers,11014,SIGNOFF PASS 29 checks with the release bars in 38 min; record 21 of 21; own bench alone 26 of 30 and 19 of 20 mutants; see release_1_2.rst
ci_clone_54,2026-12-24,d43c231 (clean clone of main),ci (make ci via .ci/run),,,,,,,CI from a clean clone with an empty HOME: lock design bench coverage mutants pass; flow through placement; both netlists EQUIVALENT; early sign-off PARTIAL without failure; floorplan check and every bad case rejected; every gating and release 1.2 check passes and each bad case is rejected; exit 0 in 15.4 min
drc_sample_48,2026-12-24,62c0873 (GDS of full_signoff_47),signoff (drc --seed 1 to 7 and 9 and 13),,,,,,,nine seeded draws of the sampled DRC deck each pass; with the whole and release runs 227 of 330 windows checked; 103 never drawn (84 on or partly on macros and 19 on logic only); the draw of seed 8 was stopped to land; see drc_sample_48.txt
throughput_1g_56,2026-12-24,4fb0782 RTL (release 1.2 RTL),release 1.2 testbench (throughput runs at 1.000 and 1.111 ns),,,,,,,one-record epochs per 1000 cycles at 1 GHz in turn 62 125 266 310 312 over 1 2 4 16 48 groups (900 MHz: 62 125 267 312 313); in bursts 62 96 96 96 100 (62 98 98 98 102); 1 GHz bounds 60 120 258 300 302 and 60 93 93 93 97; journal latency 6 cycles and 5 to 6 from idle at both grades; at 1 GHz 2 of 96 windows over 4 groups in turn (seeds 1 to 6) settled at 250 (one operation every four cycles) against the bound of 258; see throughput_1g_56.rst
power_1g_57,2026-12-24,4fb0782 (full_signoff_47 layout of 62c0873),own power check and power split at 1 GHz (simulations at 1.000 ns),,,,,,,virus 50.2 mW; MBIST 47.4 mW (virus leads by 5.9%); shift 11.6 mW; split with 0.489 mW a 256x64: virus 56.11 mW; MBIST 53.32 mW; idle 10.39 mW (4.53 by Liberty; 19% of the virus); 98.2% of clk flops gated; 900 MHz targets again 45.5 42.9 11.6 mW and split 50.8 48.2 9.6 mW; every bad case rejected at both grades; see power_1g_57.txt
path_classes_55,2026-12-24,4fb0782 (full_signoff_47 layout of 62c0873),signoff at 1 GHz (timing power ir) and path report by class,0.0106,0.000,0.0073,not logged,,,release 1.2's routed layout timed with the 1 GHz constraints: setup +10.6 ps (walk's loop) and hold +7.3 ps; 55.06 mW; IR 2.141% with 0.44 mW a 256x64; every class meets 1000 ps; see path_classes_55.txt
full_signoff_58,2026-12-24,4fb0782 built from an empty folder; make signoff at d102686,signoff (900 MHz),0.2164,0.000,0.0071,not logged,0 router markers; DRC pass,10937,SIGNOFF PASS 28 checks in 44 min; 50.13 mW; IR 1.85% and 1.93%; 65404 cells; utilization 64.3%; own checks and 64 bad cases pass; see release_1_3.rst
full_signoff_1g_58,2026-12-24,same build and make signoff as full_signoff_58,signoff (1 GHz),0.1168,0.000,0.0071,not logged,0 router markers; DRC pass,10937,SIGNOFF PASS 28 checks in 32 min; 55.48 mW with 0.489 mW a 256x64; IR 2.04% and 2.14% at the list-head memories; one-record 313 at 1.000 ns; see release_1_3.rst
closure_1g_59,2026-12-24,4fb0782,layout (rebuild with the 1 GHz constraints in the flow),0.1168,0.000,0.0071,not logged,0 router markers,10937,attempt 1 closed: global route +21.6 ps before repair and +92.1 after; routed +96.6 ps; ECO nothing; SLVT 4.5%; see closure_1g_59.rst
mutant_draws_60,2026-12-24,release RTL (release 1.2's) with the survivors testbench of dbb3029,signoff (mutants: default and --seed 7 and 11),,,,,,,default 29/30 20/20 (survivor 13); seed 7 29/30 16/20; seed 11 29/30 20/20; mutants 3 7 and seed-7 26 caught by survivors_tb; see mutant_draws_60.rst
own_checks_61,2026-12-24,dbb3029 on the full_signoff_58 build,own checks at both grades,,,,,,,bounds check PASS at both grades and its 1111 ps case rejected; clk own flat timing +95.5/+4.7 ps at 1 GHz and +206.5/+4.7 at 900 MHz; rclk +258.2/+12.9; gate enables +153.3/+35.3 and +264.3/+35.3; power at 1 GHz virus 50.1 MBIST 47.4 (+5.7%) shift 11.6 mW; at 900 MHz 45.4 42.8 (+6.0%) 11.6; idle 10.3 and 9.5 mW; 98.2% gated
release_1_3,2026-12-24,5b520be on the full_signoff_58 build,signoff --release (900 MHz),0.2164,0.000,0.0071,,,,SIGNOFF PASS 29 checks; record 21 of 21; own bench alone 26/30 and 19/20; 50 min; see release_1_3.rst
release_1_3_1g,2026-12-24,466e19e on the full_signoff_58 build,signoff --release (1 GHz),0.1168,0.000,0.0071,,,,SIGNOFF PASS 29 checks; record 21 of 21; own bench alone 26/30 and 19/20; 42 min; see release_1_3.rst
ci_clone_62,2026-12-24,dbb3029 (clean clone of main),ci (make ci via .ci/run),,,,,,,CI from a clean clone with an empty HOME: function checks and early check at both grades; bound check and its bad case; survivors gating and release 1.2 checks with their bad cases; flow through placement; equivalence; exit 0 in 35.9 min under the load of the release runs
handoff_63,2026-12-24,dbb3029 on the full_signoff_58 build,make handoff,,,,,,,22 files; LEF abstract; Liberty and SPEF at SS TT FF; func shift mbist constraints at 1 GHz and func mbist at 900 MHz; port timing through the views within 0.42 ps of flat timing at both grades; IR maps of full_signoff_1g_58; both bad cases rejected
drc_sample_64,2026-12-24,4fb0782 (GDS of full_signoff_58),signoff (drc --seed 1 to 8),,,,,,,eight seeded draws each pass; with the whole and release runs 221 of 330 windows checked; 109 never drawn (29 over 90% on macros; 58 partly on macros; 22 on logic only); see drc_sample_64.txt
fourgroup_phase_65,2026-12-24,f7209cd RTL (release 1.2 RTL),release 1.2 testbench (4 groups in turn at 1.000 and 1.111 ns),,,,,,,the 250 windows (seed 2 window 0 and seed 5 window 13 at 1.000 ns) are one round of 8 operations in 32 cycles (25 rclk cycles) in which group 5 is cancelled twice and waits for its older commit (7-cycle return each time); a phase of the two clocks and no RTL fault; 96 windows lowest 250 (2 windows) and otherwise 266 to 268 at 1.000 ns and 267 to 268 at 1.111 ns; 1 GHz bound over 4 groups in turn set to 250; see fourgroup_phase_65.rst
full_signoff_66,2026-12-24,87b1355 (fresh clone; make signoff with --record at 8 threads),signoff (900 MHz),0.2316,0,0.0112,,0,11213,SIGNOFF PASS 28 checks; release 1.4 base with 858 spare cells in 42 groups; 77080 placed cells; utilization 65.2%; virus 50.33 mW; IR 1.85/1.93%; no entry names a spare; every own check and bad case passed; DEF identical to a second build; see release_1_4.rst
full_signoff_1g_66,2026-12-24,87b1355 (same build and make signoff as full_signoff_66),signoff (1 GHz),0.1206,0,0.0112,,0,11213,SIGNOFF PASS 28 checks; virus 55.70 mW; IR 2.04/2.14%; skew at flops 43.4/35.6/35.3 ps; SLVT 3.3%
path_classes_66,2026-12-24,87b1355 build against full_signoff_58 build,path report by class (routed; flow extraction; both grades),,,,,,,no class more than 19.2 ps worse than release 1.3 at either grade (release -19.2; cycle-3 cone -15.8; lookup and issue -13.5; slot allocation +50.3); flow slack at each stage beside release 1.3's; see path_classes_66.txt
own_checks_67,2026-12-24,e5c0cd8 on the full_signoff_66 build,own checks at both grades and the change stage's bad cases,,,,,,,clk own flat timing +99.1/+10.4 ps at 1 GHz and +210.1/+10.4 at 900 MHz; rclk +242.5/+16.5; gate enables +149.7/+21.2 and +260.7/+21.2; idle 9.70 and 10.53 mW; 97.6% of clk flops gated (power_split_67); eco-change-cases five bad changes stopped and the held heavy change passed; check-eco-def-bad both moved nets rejected; eco-base-bad base at 4 threads rejected on its logs' thread count (identical DEF)
release_1_4,2026-12-24,e5c0cd8 on the full_signoff_66 build,signoff --release (900 MHz),0.2316,0,0.0112,,0,11213,SIGNOFF PASS 29 checks; record 21 of 21; own bench alone 26 of 30 and 19 of 20; 47 min
release_1_4_1g,2026-12-24,e5c0cd8 on the full_signoff_66 build,signoff --release (1 GHz),0.1206,0,0.0112,,0,11213,SIGNOFF PASS 29 checks; record 21 of 21; own bench alone 26 of 30 and 19 of 20; 94 min beside the trial runs
ci_clone_69,2026-12-24,c5b614e (clean clone of main),ci (make ci via .ci/run),,,,,,,CI from a clean clone with an empty HOME including the spare check and its two bad layouts on the placed DEF; exit 0 in 53.8 min under the load of the release and trial runs
handoff_71,2026-12-24,e5c0cd8 on the full_signoff_66 build,make handoff,,,,,,,22 files; LEF abstract with 486 signal pins and 137 supply straps; Liberty and SPEF at SS TT FF; views within 0.36 ps of flat timing at both grades; IR maps of full_signoff_1g_66; both bad cases rejected
eco_trial_68,2026-12-24,e5c0cd8 on the full_signoff_66 build,make eco-change CHANGE=eco/trial,,,,,0,,fingerprint check passed; 3 spares used; 7 nets rerouted (bound 7) in 17 s; 0 markers; 0 cells added removed resized or moved; DEF comparison exactly 7 nets differ and none of 965 clock nets; wire of the 7 nets 19.5 to 43.0 um; see eco_trial_68.rst
trial_signoff_68,2026-12-24,c5b614e on the eco_trial_68 layout,signoff --record (trial; 900 MHz),0.2316,0,0.0117,,0,11213,SIGNOFF PASS 29 checks; frozen 8 keeps 0 changes; cells_added removed resized moved 0; nets_rerouted 7; equiv and rtl pass
trial_signoff_1g_68,2026-12-24,e5c0cd8 on the eco_trial_68 layout,signoff --record (trial; 1 GHz),0.1206,0,0.0117,,0,11213,SIGNOFF PASS 29 checks; frozen 8 keeps 0 changes; nets_rerouted 7; DRC windows of the 7 nets drawn by trial seeds 1 and 9 (each PASS)
drc_sample_70,2026-12-24,87b1355 (GDS of full_signoff_66),signoff (drc --seed 1 to 14),,,,,0,,fourteen seeded draws each pass; with the whole and release runs 247 of 330 windows checked; 83 never drawn (25 over 90% on macros; 49 partly on macros; 9 on logic only); see drc_sample_70.txt
ci_targets_72,2026-12-25,70dc854 (empty build folder; empty HOME),ci (each prerequisite as make TARGET; before the change),,,,,,,every target exit 0; seconds: ci-bench 448; ci-bench-1g 451; flow-ci 27; equiv 33; early 207; early-1g 216; check-floorplan and its bad case 5; ci-bounds 5; ci-checks-bad 24; gating checks 215 and bad cases 31; release 1.2 checks 50 and bad cases 52; survivors 3; 29.5 min in all at a load average of 7 to 13
ci_copy_73,2026-12-25,70dc854 with the shorter ci target (clean copy of the tree),ci (make ci; empty HOME),,,,,,,exit 0 in 14.0 min: design bench coverage mutants pass and lock N/A (that folder had no locked files to compare with); flow through placement; both netlists EQUIVALENT; early sign-off PARTIAL without failure; floorplan check bounds spare check and every bad case rejected; load average 7 to 22 (mean 16) on 15 cores
eco_synth_equiv_74,2026-12-25,cf05f68 to d2ae378 (release 1.4 build),eco-synth-equiv (patched RTL's netlist against the base's),,,,,,,EQUIVALENT with err_status[5] tied low; NOT-EQUIVALENT with it tied high (seconds) and untied (about 16 min); see eco_synth_equiv_74.txt
range_error_map_75,2026-12-25,7a6f734 to 0d2f9bf (release 1.4 build),eco-change (range_error; three mappings),0.1126,0,0.0323,,0 router markers,11213,13 spares; 26 nets (bound 26); port +291 ps and set term +112.6 ps at SS (1 GHz; stage extraction); flop clock +1.1 ps over the port registers' mean; see range_error_map_75.rst
range_error_draws_76,2026-12-25,7a6f734 (range_error GDS),signoff (drc --seed 14 3 10 4 7 5),,,,,0,,six seeded draws each pass; all 43 windows of the change's wiring drawn; see range_error_draws_76.txt
range_error_bench_77,2026-12-25,574bfb1 (patched copies),signoff (lock design bench coverage mutants),,,,,,,patched bench 16 of 16 at both grades; every bit 5 case fails on the unpatched RTL; mutants 29 of 30 and 20 of 20 (default); see range_error_bench_77.rst
release_build_78,2026-12-25,2cd9163 (fresh clone; empty build folder),make -j2 signoff --record (base and change at both grades),0.1135,0,0.0111,not logged,0,11213,SIGNOFF PASS: base 28 checks at both grades; change 29 checks at both grades; every own check and bad case passed; 102 min; see release_1_5.rst
power_split_79,2026-12-25,2cd9163 (release build; change's layout),power-split and power-split-1g (patched RTL),,,,,,,idle 9.7 mW (900) and 10.5 mW (1 GHz); 13308 of 13642 clk flops gated (97.6%); see power_split_79.txt
release_1_5,2026-12-25,17d001e on the release_build_78 layout,signoff --release (change; 900 MHz),0.2245,0,0.0111,,0,11213,SIGNOFF PASS 30 checks; record 21 of 21; own bench 26 of 30 and 19 of 20; a first attempt was killed for want of memory
release_1_5_1g,2026-12-25,17d001e on the release_build_78 layout,signoff --release (change; 1 GHz),0.1135,0,0.0111,,0,11213,SIGNOFF PASS 30 checks; record 21 of 21; own bench 26 of 30 and 19 of 20
handoff_80,2026-12-25,2cd9163 (release build),make handoff-change,,,,,,,22 files from the change's layout; Liberty arc of err_status[5] from clk; views within 0.36 ps of flat timing
ci_clone_81,2026-12-25,17d001e (clean clone; empty HOME),.ci/run (make ci),,,,,,,exit 0 in 22.1 min beside a release run and the power split; ci-bench and ci-change-bench pass
drc_sample_82,2026-12-25,2cd9163 (GDS of range_error_signoff_78),signoff (drc --seed 15 to 20 on the change),,,,,0,,six more seeded draws each pass; with the whole runs the release runs and seeds 14 3 10 4 7 5: 238 of 330 windows checked; 92 never drawn (29 over 90% on macros; 53 partly on macros; 10 on logic only); see drc_sample_82.txt
range_error_dev_1g,2026-12-25,7a6f734 (release 1.4 build; before the test patch),signoff (change; 1 GHz),0.1135,0,0.0111,,0,11213,"SIGNOFF FAIL as expected of the unpatched bench (bench coverage mutants gatesim on the errors run: err_status 00100010) and goals cells_removed 1 (the tie cell left with no connection); the other 24 checks pass, equiv rtl frozen structure among them"
resets_84,2026-12-25,b111b17,make resets-checks resets-checks-bad,,,,,,,26 race runs on two copies pass; 18 planted cases of the earlier RTL rejected; on the earlier RTL generation stuck or stepped twice; stale or torn link word; epoch lost; good macro failing BIST; see reset_mend_84.rst
probes_85,2026-12-25,b111b17,make probes probes-bad,,,,,,,16 probes at both grades pass; two rst_n pulses merge within 2 clk cycles and stay apart from 3; a rst_n up to 2.3 ns after rrst_n rises can reset both domains; flags 0 from the edge after rst_n falls; BIST 2564 cycles; link words up to rclk edge 7 after rst_n; latency 5 to 6
throughput_86,2026-12-25,b111b17 and release 1.5 RTL,release 1.2 testbench throughput,,,,,,,four groups in turn at 1 GHz over 288 windows: mean 265.2 and lowest 249 (release 1.5 RTL 266.6 and 250); 900 MHz 274; bursts sustained (settle 6000) 100 at 900 MHz and 97 at 1 GHz (release 1.5 RTL 98); a three-edge count gave 237 at 900 MHz
full_signoff_87,2026-12-25,8b76558 layout; d98b2cc configuration,signoff --record (900 MHz),0.1635,0,0.0136,,0,11141,SIGNOFF PASS 28 checks; IR 1.85 and 1.93%; 50.32 mW; port skew 14.9 ps; mutants 29 of 30 and 20 of 20; the first run at 8b76558 stopped on a [[retimed]] name
full_signoff_1g_87,2026-12-25,8b76558 layout; d98b2cc configuration,signoff --record (1 GHz),0.0536,0,0.0136,,0,11141,SIGNOFF PASS 28 checks; IR 2.05 and 2.14%; 55.70 mW; worst setup the store walk's bank to bank read
ci_clone_89,2026-12-25,c725f7f (clean clone; empty HOME),.ci/run (make ci),,,,,,,exit 0 in 22.5 min beside a release run and the own checks; ci-bench and resets-checks pass
handoff_90,2026-12-25,c725f7f (release build),make handoff,,,,,,,23 files; Liberty views give mbist_en setup and hold arcs to clk; 60 port checks within 0.32 ps of flat timing
power_split_91,2026-12-25,c725f7f (release build),make power-split power-split-1g,,,,,,,idle 9.72 mW (900) and 10.56 mW (1 GHz); virus 50.77 and 56.26 mW; MBIST 48.34 and 53.52 mW; 13254 of 13591 clk flops gated (97.5%)
path_classes_93,2026-12-25,c725f7f (release build),make path-classes (1 GHz),0.0541,,,,,,worst classes at SS: walk loop +54.1 ps; port +58.9 ps (jrn_data); lookup issue +67.1; way compare +71.1; cycle-3 cone +80.8
release_1_6,2026-12-25,c725f7f on the release_build_87 layout,signoff --release (900 MHz),0.1635,0,0.0136,,0,11141,SIGNOFF PASS 29 checks; record 21 of 21; own bench 26 of 30 and 19 of 20
release_1_6_1g,2026-12-25,c725f7f on the release_build_87 layout,signoff --release (1 GHz),0.0536,0,0.0136,,0,11141,SIGNOFF PASS 29 checks; record 21 of 21; own bench 26 of 30 and 19 of 20
dev_signoff_1g_83,2026-12-25,b111b17 (development build),signoff (1 GHz; stopped by hand),,,,,,,bench 15 of 16 with the model before tests/bench/marker_repeat.patch: reset_rclk failed on a reset marker sent again after a link reset; crossings lvs equiv slack and electrical passed; stopped once the release build began
drc_sample_92,2026-12-25,c725f7f (release GDS of release_build_87),signoff (drc --seed 1 to 9),,,,,0,,nine seeded draws each pass; with the whole and release runs 227 of 330 windows checked; see drc_sample_92.txt
tb_signoff_94,2026-12-25,0a4b0ec on the release_build_87 layout,signoff (900 MHz and 1 GHz; testbench read from tb/),0.1635,0,0.0136,,0,11141,SIGNOFF PASS 29 checks at each grade with record 21 of 21; 1 GHz setup +0.0536 ns; 50.32 and 55.70 mW; bench 16 of 16; own bench 26 of 30 and 19 of 20; figures equal to full_signoff_87 and full_signoff_1g_87; see tb_signoff_94_report.txt
ci_clone_95,2026-12-25,0a4b0ec,.ci/run (clean clone; empty HOME),,,,,,,exit 0 in 15.5 min beside the 900 MHz run of tb_signoff_94
tb_checks_96,2026-12-25,0a4b0ec on the release_build_87 layout,make -j1 -k checks ... resets-checks-bad (own checks of make signoff),,,,,,,every target and bad case passed with the testbench read from tb/; scan 16 chains 13768 flops; MBIST 2564 cycles; skew 33.3/27.2/25.7 ps; power 45.5/43.1/11.7 and 50.4/47.6/11.7 mW; four groups in turn 274 and 265
ci_clone_97,2026-12-25,520b8de,.ci/run (clean clone; empty HOME),,,,,,,exit 0 in 14.2 min
