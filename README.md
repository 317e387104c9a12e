# Piculet-CGJ

Piculet-CGJ is the consistency-group journal engine of a synchronous-replication
storage controller. It takes write descriptors from the front end, splits them at
8 KiB region boundaries, tags each region operation with the open epoch of its
consistency group, sends the tagged descriptors to the local media path, and streams
every closed epoch to the replication link once all of its local writes have
completed. The remote site applies an epoch only at its commit, so it always holds a
state that the primary held at an epoch boundary.

The block is one flat level, `piculet_cgj`, in ASAP7 at two speed grades of `clk`,
900 MHz and 1 GHz, with the link side at 781.25 MHz (`rclk`) in both: 48 group
contexts, about 65,000 cells and 14 SRAM
macros (eight scoreboard ways and four descriptor-store banks of 256x64, two list-head
memories of 64x28).

<img src="doc/layout.png" alt="routed layout" width="420">

The routed layout of release 1.6 (`full_signoff_87`): the scoreboard ways (W) and the
descriptor-store banks (S) stand along the north edge, the list-head memories below
the centre, and the logic fills the channels and the south half. The grey levels are
cell density, the thin lines the M8 and M9 supply straps, the dots the bumps, and the
green marks the 42 spare cell groups.

## Status

**Release 1.6, resets at an edge of their own clock, signed off at 900 MHz and at 1 GHz**
(version 1.6, runs of 2026-12-25). Release 1.6 is a new layout from synthesis, with
release 1.5's outline, macro places, grid, spare groups and flow settings, but for two:
falling-edge flops have no scan twin, and the flow no longer frees `mbist_en` under a
10 ns bound. Its RTL changes:

- Each domain's logic takes its reset from a synchronizer of the reset pin's chain, so
  every register sees a reset start and end at the same edge of its own clock (the third
  edge after the pin falls, the fifth after it rises). The reset generation, the link's
  pointers, words and handshake and the count of taken commits no longer sample the pin's
  fall. The ports' valid and ready, and now `err_status`, still follow the pin at once.
- The link counts a taken commit one `rclk` edge after its take, and only if the port
  gate was still open at the falling edge between. A commit or reset marker that may not
  have moved as `rrst_n` fell is sent again, and the remote site drops the repeat.
- `mbist_en` has one register, which the reset logic and the BIST read. The functional
  mode times the pin against its half-period budget, and the hand-off views give it setup
  and hold arcs.
- A write that waits for room reissues as the tagger shows it, and a counted-back commit
  reaches the tagger's per-group count in the cycle of its ack. These two cycles make up
  for the count's extra `rclk` edge in the four-group rate.
- `err_status[5]` is in the RTL. Release 1.5 made it in metal on release 1.4's layout;
  that change's flow and folder stay in the tree and run at 156c001, outside the build
  and CI.

The locked testbench checks the range error (`err_status[5]`), and its reference model
takes a reset marker that is sent again after a link reset and a repeated epoch one to
seven behind. Every bench and sign-off run reads `tb/` itself.

A fresh clone of 8b76558 was built from an empty build folder with `make -j2 signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record` (run
`release_build_87`). Its first 900 MHz run stopped in the RTL check on a `[[retimed]]` name
that the RTL no longer has; after d98b2cc removed it, both grades were signed off with
`--record` on the same build and gave SIGNOFF PASS with 28 checks each: `full_signoff_87`
at 900 MHz and `full_signoff_1g_87` at 1 GHz, in 41 and 43 minutes side by side. The own
checks and testbenches of `make signoff` then ran on that build (`make -j1 -k checks ...`,
the recipe's second line) and passed, with every bad case rejected. The figures of both
grades are in [runs/signoff.csv](runs/signoff.csv), and [the excerpt](runs/release_build_87_report.txt)
gives every check's line. The sign-off command's release runs on that build, at c725f7f
(the commit that holds the recorded rows), gave SIGNOFF PASS with 29 checks and the record
check's 21 items all passing: `release_1_6` at 900 MHz and `release_1_6_1g` at 1 GHz, see
[the release record](runs/release_1_6.rst). On the own bench alone, as the release binds,
the default draw caught 26 of 30 and 19 of 20. `signoff lock` passes. Read from `tb/`
at 0a4b0ec, the locked testbench gave on the same build SIGNOFF PASS with 29 checks and
record 21 of 21 at both grades, at the same figures (`tb_signoff_94`, [the excerpt](runs/tb_signoff_94_report.txt)), the own
checks passed (`tb_checks_96`), and CI on a clean clone exited 0 in 15.5 minutes
(`ci_clone_95`).

| figure | target | 900 MHz, release 1.5 | 900 MHz, release 1.6 | 1 GHz, release 1.5 | 1 GHz, release 1.6 |
| --- | --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV, every mode | slack 0 or more | +0.2245 ns | +0.1635 ns | +0.1135 ns | +0.0536 ns (a store bank's read to the other bank's address) |
| hold at FF, every mode | 0 or more | +0.0111 ns | +0.0136 ns | +0.0111 ns | +0.0136 ns |
| port skew of clk port registers at SS | 55.6 ps (900), 50 ps (1 GHz) | 26.3 ps, 777 registers | 14.9 ps, 777 registers | 26.3 ps | 14.9 ps |
| static IR drop at the grade's virus power, VDD and VSS | 2.4% | 1.85% and 1.93% | 1.85% and 1.93% | 2.04% and 2.14% | 2.05% and 2.14% |
| virus power, sign-off power run | reported | 50.33 mW | 50.32 mW | 55.70 mW | 55.70 mW |
| clk skew at flops through the gates, SS, TT, FF | 80 ps | 43.4, 35.6, 35.3 ps | 33.3, 27.2, 25.7 ps | the same tree | the same tree |
| SLVT share of cells | 35% | 3.3% (2,537 of 77,080) | 3.3% (2,514 of 76,894) | the same cells | the same cells |
| virus over MBIST and over scan shift, own power check | 5% | 45.6, 43.0 (+6.0%), 11.7 mW | 45.5, 43.1 (+5.6%), 11.7 mW | 50.3, 47.6 (+5.7%), 11.7 mW | 50.4, 47.6 (+5.8%), 11.7 mW |
| idle power; clk flops behind a gate | 15 mW; 85% | 9.7 mW; 97.6% | 9.7 mW; 97.5% (13,254 of 13,591) | 10.5 mW; 97.6% | 10.6 mW; 97.5% |
| MBIST on the final netlist; scan shift | under 3,000 cycles, 14 of 14; every chain | 2,563, 14 of 14; 16 chains, 13,816 flops | 2,564, 14 of 14; 16 chains, 13,768 flops | the same netlist | the same netlist |
| control outputs unknown after reset, RTL, synthesized and final netlists | none | none | none | the same | the same |
| one-record epochs over 16 and 4 groups in turn, release 1.2 testbench | 250 each (302 and 258 at 900 MHz as the bench's bounds) | 312 and 267 (release 1.2 RTL) | 313 and 274 | 310 and 266 | 314 and 265 |
| region operations per 1,000 cycles, locked testbench | 500 | 500 | 500 | 500 | 500 |
| one-record epochs over 16 groups, locked testbench | 250 | 314 | 313 | 313 | 315 |
| journal latency, locked test; from the moving command to the moving journal word | 7 cycles | 6; 5 to 6 | 6; 5 to 6 | 6; 5 to 6 | 6; 5 to 6 |
| cells (synthesized, placed); die area | 100,000; 31,365 um2 | 65,218, 77,080; 31,365 | 64,877, 76,894; 31,365 | the same | the same |
| mutants caught by sign-off, default draw, 30 and 20 | 26 and 14 | 29 and 20 | 29 and 20 | 29 and 20 | 29 and 20 |

Sign-off's figures of release 1.6 are from `full_signoff_87` and `full_signoff_1g_87`, and
release 1.5's from `range_error_signoff_78` and `range_error_signoff_1g_78`. The skew, SLVT,
MBIST, scan, four-state and own power figures come from the own checks on the release
build, the idle power from `make power-split` and `power-split-1g` on it (`power_split_91`), and
the rates of the release 1.2 testbench from its runs in `throughput_86` (release 1.5's
column: release 1.2's RTL, whose release logic release 1.5 kept).

What the change costs. The worst setup path at 1 GHz is now the walk's read of one store
bank into the other bank's address, +53.6 ps at SS, 60 ps below release 1.5's worst. It is
a path of the new placement, not of the change: the falling-edge sample keeps +259.8 ps to
the count, and the ack's path into a group's held count +92.9 ps in the path report
(`path_classes_93`, whose worst classes are the walk's loop at +54.1 ps and the port paths
at +58.9 ps). At 900 MHz the
worst is +163.5 ps. Hold at FF rose to +13.6 ps and port skew fell to 14.9 ps. The virus
leads MBIST by 5.6% at 900 MHz and 5.8% at 1 GHz in the own power check (6.0% and 5.7% in
release 1.5), and power and IR drop are release 1.5's within 0.01 mW and 0.01 points. The
logic takes a reset two edges later and leaves it two edges later, and a BIST run takes one
cycle more.

### Tests of the change

| item | figure (run) |
| --- | --- |
| reset and `mbist_en` races on two copies of the block (`make resets-checks`) | 26 runs pass; 18 planted cases of the earlier RTL rejected (`resets_84`). On the earlier RTL: generation stuck at 6 or stepped to 8, a stale or torn link word, epoch 4 lost after a commit counted that never moved, a good macro failing BIST |
| lockstep against release 1.0.1, every output in every cycle | seeds 1, 2, 3 and 10 and transfer seeds 1 to 3 pass, with the cycles that the reset change moves named in [the gating testbench's notes](tests/gating/README.rst) |
| interface figures at both grades (`make probes`) | two `rst_n` pulses 2 cycles apart are one reset, 3 apart are two; over the probe's 32 clock phases a `rst_n` falling up to 2.3 ns after `rrst_n` rose was a reset of both domains, from 2.4 ns none was; `err_status` forced low from the fall of `rst_n`, reading 0 at the first edge after it at every phase; BIST 2,564 cycles; two link words move after the BIST's sampling edge and up to 7 `rclk` edges after `rst_n` falls; journal latency 5 to 6 (`probes_85`) |
| one-record epochs, four groups in turn at 1 GHz | 288 windows over seeds 1 to 9: mean 265.2 (release 1.5 RTL 266.6), the 8-in-32-cycle lock in 5 windows (3), lowest 249 (250) (`throughput_86`) |
| one-record epochs in bursts, sustained | 100 at 900 MHz and 97 at 1 GHz over 2 to 48 groups (release 1.5 RTL: 98 at 900 MHz) (`throughput_86`) |
| mutants, default draw, 30 and 20 | 29 and 20 at both grades; 26 and 19 on the own bench alone in the release runs |

### Closed in release 1.6

- The reset assertion reaches state that outlives a reset only at an edge of its own clock,
  at one edge for every register, and a commit counts only if it surely moved (`resets_84`,
  record [reset_mend_84](runs/reset_mend_84.rst)).
- `mbist_en` is timed against its budget in the functional mode and has arcs in the views
  (`full_signoff_87`, `full_signoff_1g_87`; the Liberty views' arcs in `handoff_90`).
- The interface specification states when each domain's logic enters and leaves reset, the
  counting rule, the repeated marker, merged `rst_n` pulses, when a reset of the `clk`
  domain is one of both domains, the link's words after `rst_n` and after
  the BIST's start, the BIST's outputs, the first round-robin close after a reset, a release
  under way, the edges that the journal latency counts, ignored configuration bits, the
  `lba` range, and the one-record rates measured on this RTL with the sustained bursts
  figure.

### Release 1.5

**Release 1.5, range errors in metal, signed off at 900 MHz and at 1 GHz** (version 1.5,
runs of 2026-12-25, commit 156c001 with its records). Release 1.5 adds `err_status[5]`, which is set only by a write, a
set-up or a close for a group at or above 48, so that firmware can tell a corrupt
descriptor from a write dropped on purpose to a fenced group (`err_status[1]` is set by
both, as before). It is the first functional change made in metal alone on release 1.4's
base layers: release 1.4's RTL, scripts, constraints and layout are unchanged (`git diff
70dc854 -- rtl tb constraints flow/*.tcl` shows only the change stage and its timing
script), and the change
stands in [eco/range_error](eco/range_error) with its RTL, testbench and interface
specification patches, which make applies to copies. The released layout of 1.5 is that
change's final database, on 13 of the 858 spares.

A fresh clone of 2cd9163 was built from an empty build folder with `make -j2 signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`
(run `release_build_78`). The base was rebuilt at its fingerprint and gave SIGNOFF PASS
with 28 checks at both grades (`full_signoff_78`, `full_signoff_1g_78`), and the change,
built on it, gave SIGNOFF PASS with 29 checks at both grades (`range_error_signoff_78`
at 900 MHz, `range_error_signoff_1g_78` at 1 GHz). Equivalence of the change's netlist
with the resynthesized patched RTL and the RTL check against the patched RTL passed in
full (13,776 registers), and `[frozen]` against the base's final DEF kept ports, clock
tree, placement, base layers, pins, pin order and outline with 0 changes. The figures of
both grades are in [runs/signoff.csv](runs/signoff.csv) under `piculet_cgj_range_error`
and `piculet_cgj_1g_range_error`.
The sign-off command's release runs on the change's configurations, on a copy of that
build's change folder, gave SIGNOFF PASS at both grades with 30 checks and the record
check's 21 items all passing: `release_1_5` at 900 MHz and `release_1_5_1g` at 1 GHz
(commit 17d001e), see [the release record](runs/release_1_5.rst). On the own bench alone,
as the release binds, each default draw caught 26 of 30 and 19 of 20. `signoff lock`
passes, and the locked testbench is unchanged.

| figure | target | 900 MHz, release 1.4 | 900 MHz, release 1.5 | 1 GHz, release 1.4 | 1 GHz, release 1.5 |
| --- | --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV, every mode | slack 0 or more | +0.2316 ns | +0.2245 ns (the new set term) | +0.1206 ns | +0.1135 ns (the new set term) |
| hold at FF, every mode | 0 or more; base 10 ps | +0.0112 ns | +0.0111 ns | +0.0112 ns | +0.0111 ns |
| port skew of clk port registers at SS | 55.6 ps (900), 50 ps (1 GHz) | 26.4 ps, 776 registers | 26.3 ps, 777 registers | 26.4 ps | 26.3 ps |
| static IR drop at the grade's virus power, VDD and VSS | 2.4% | 1.85% and 1.93% | 1.85% and 1.93% | 2.04% and 2.14% | 2.04% and 2.14% |
| virus power, sign-off power run | reported | 50.33 mW | 50.33 mW | 55.70 mW | 55.70 mW |
| clk skew at flops through the gates, SS, TT, FF | 80 ps | 43.4, 35.6, 35.3 ps | 43.4, 35.6, 35.3 ps | the same tree | the same tree |
| SLVT share of cells | 35% | 3.3% (2,537 of 77,080) | 3.3% (2,537 of 77,080) | the same cells | the same cells |
| virus over MBIST and over scan shift, own power check | 5% | 45.6, 43.0 (+6.0%), 11.7 mW | 45.6, 43.0 (+6.0%), 11.7 mW | 50.3, 47.6 (+5.7%), 11.7 mW | 50.3, 47.6 (+5.7%), 11.7 mW |
| idle power; clk flops behind a gate | 15 mW; 85% | 9.70 mW; 97.6% | 9.7 mW; 97.6% (13,308 of 13,642) | 10.53 mW; 97.6% | 10.5 mW; 97.6% |
| MBIST on the final netlist; scan shift | under 3,000 cycles, 14 of 14; every chain, lengths unchanged | 2,563, 14 of 14; 16 chains, 13,816 flops | 2,563, 14 of 14; 16 chains, 13,816 flops, each at its length | the same netlist | the same netlist |
| control outputs unknown after reset, RTL, synthesized and final netlists | none | none | none | the same | the same |
| one-record epochs over 4 groups in turn, release 1.2 testbench | 250 (258 at 900 MHz) | 267 | passes its bound (extra bench) | 266 | passes its bound (extra bench) |
| region operations per 1,000 cycles, change's bench | 500 | 500 | 500 | 500 | 500 |
| one-record epochs over 16 groups, change's bench | 250 | 314 | 314 | 313 | 313 |
| journal latency | 7 cycles | 6 | 6 | 6 | 6 |
| cells (synthesized, placed); die area | 100,000; 31,365 um2 | 65,404, 77,080; 31,365 | 65,218, 77,080; 31,365 | the same | the same |
| spares taken; nets rerouted | reported; the change's bound | none | 13 in five groups; 25 (bound 26) | none | the same layout |
| mutants caught by sign-off, default draw, 30 and 20 | 26 and 14 | 29 and 20 | 29 and 20 | 29 and 20 | 29 and 20 |

Sign-off's figures are from `full_signoff_66` and `full_signoff_1g_66` for release 1.4
(`full_signoff_78` and `full_signoff_1g_78` repeated them exactly) and from
`range_error_signoff_78` and `range_error_signoff_1g_78` for release 1.5. The skew, SLVT, MBIST, scan, four-state and power check figures of release 1.5 come from
the change's own checks in that `make signoff` (`make checks-change`, on the change's
netlist and database), and the idle power from `make power-split` and `power-split-1g` on
the same layout with the patched RTL and bench (`power_split_79`). The four-group rate is
checked against its bound by the release 1.2 testbench, which runs as an extra bench in the
change's sign-off; the rates themselves were measured on release 1.4.

What the change costs. The worst setup path of the block is now the new set term, from
the write group's bits through the enable multiplexer to `drop_group` and over three
repeaters to the spare flop by the pin, 7 ps below the base's worst path at each grade.
Hold at FF lost 0.1 ps on the base's command inputs. Power, IR drop, the clock tree and
every cycle count are release 1.4's. Synthesis of the patched RTL gave 186 cells fewer
than the base's synthesis, which equivalence shows to be the same function apart from bit
5 (below); the layout's cells are the base's.

#### Open at release 1.5

- Synthesis and layout at 4 and at 8 threads gave byte-identical netlists and DEFs, so
  the base fingerprint cannot tell a base built at another thread count by its hashes.
  It rejects one by the thread count that each layout stage's log reports; synthesis
  logs none, so its count is taken from make (see the [tools' notes](tools/README.rst)).
- The change's sign-off configurations are generated copies of the main ones (`make
  eco-configs`), because an included file's `[files]` cannot be set again;
  `make check-eco-configs` now fails when a committed copy differs from a fresh one.
- A tie line can only hold an input at 0, and an input port is tapped as the net of its
  name (`connect ... from net NAME`). The stage reroutes each used group's whole tie net,
  and those count against the change's bound. Holding the other wires rests on the router
  honouring `FIXED` wires; if it stops doing so, the stage fails rather than route.
- Release 1.5's worst setup path is the change's set term, +0.2245 ns at 900 MHz and
  +0.1135 ns at 1 GHz, 7 ps below the base's worst path; it runs from the write group's
  bits through the base's enable multiplexer (`drop_group` arrives at 712 ps at 1 GHz)
  and over three repeaters, which lead the wires south of the SRAM columns so that the
  seeded DRC draws reach every window of the change.
- The DRC windows of range_error were covered by six seeds chosen from the base's 14
  draws, since a seed takes the same windows on both GDS files; the draws ran on the GDS
  before the tie cell's output got its own net, whose shapes are the same
  (`range_error_draws_76`). The direct route over the SRAMs' top row crossed windows that
  no draw had reached.
- The tie cell of `err_status[5]` keeps its output on a single-pin net of its own
  (`_117463__L`), because sign-off counted a cell with no connection as removed
  (`cells_removed` 1 in the development run `range_error_dev_1g`). The stage counts that
  net among the 26 it touched; sign-off counts 25 rerouted nets.
- The early equivalence's bad case ties the new output high; left untied the difference
  was found too, but only after about 16 minutes of search (`eco_synth_equiv_74`).
- The drawn mutants of the patched RTL touched the new lines once (seed 11), so the new
  cases were also seen to catch ten hand-made faults (`range_error_bench_77`), which are
  not part of any configured run. The flags are not checked during a reset.
- The release 1.2 testbench's four-group rates were not measured again on the patched
  RTL; its runs pass their bounds as extra benches of the change's sign-off.
- The first 900 MHz release run was killed by the kernel for want of memory while the
  other grade's release run and the own checks ran beside it; it was run again alone
  (`release_1_5`).
- The hand-off manifest records the release clone with uncommitted changes: the clone's
  `runs/signoff.csv` held the rows that `--record` had just written.
- The bad cases for a router marker and for a moved neighbour use test-only settings
  (the router's stop file, and the other wires left free), because no change on the
  base that leaves a marker by itself was found.

- On the release 1.5 GDS the sampled DRC deck checked 238 of the 330 windows, in the
  change's whole and release runs and 12 seeded draws (seeds 3, 4, 5, 7, 10 and 14 to 20),
  each passing; 92 were never drawn (29 over 90% on macros, 53 partly on macros and 10 on
  logic only), each listed by position in [the windows](runs/drc_sample_82.txt). Every
  window of the change's new wiring was drawn.

#### The change's record

| item | figure (run) |
| --- | --- |
| early equivalence, patched RTL's netlist against the base's, bit 5 tied low | EQUIVALENT; NOT-EQUIVALENT with bit 5 tied high (bad case) and untied (`eco_synth_equiv_74`) |
| spares taken | 13 in five groups: spare_x028_y064 (nor2_0, oai21_0, and2_0) by the command register, repeaters buf_0 and buf_1 of spare_x039_y039, spare_x114_y039 and spare_x108_y089, and spare_x108_y139 (oai21_0, and2_0, dff_0, inv_0) by the pin |
| base nets tapped | 7: `_000062_` and `_000061_` (QN of command_q[56] and [55]), `_016774_` (not is_write), `_046654_` (drop_group), `_046651_` (clear_valid), `_015917_` (command_q[5]) and `net3895` (not clk_reset), each found by `make eco-taps` and kept on its wire but for the branch |
| tied output | `err_status[5]`'s tie cell `_117463_` stays, its output on a net of its own; the port keeps its net and pin |
| nets rerouted; wire | 26 in the stage (25 in sign-off, which leaves out the tie's single-pin net); 220.7 to 726.6 um |
| new paths, setup at SS, 900 MHz and 1 GHz | set term to the flop +223.6 and +112.6 ps (stage), +224.5 and +113.5 ps (sign-off); clear term +348.8 and +237.8 ps; flop to err_status[5] +346.7 and +291.2 ps |
| new paths, hold at FF | +32.3 ps (flop to port) or more in every mode at both grades |
| used flop's clock arrival | 274.2 ps against the clk port registers' mean of 273.1 ps (+1.1 ps) in the stage; port skew 26.3 ps in sign-off |
| DRC windows of the change's wiring | 43, each drawn by seeded draws 14, 3, 10, 4, 7 and 5 of the change's GDS, all passing (`range_error_draws_76`, `make eco-windows`) |
| bench | the errors, reset_clk, reset_rclk and mbist runs extended; every case that needs bit 5 fails on the unpatched RTL (`range_error_bench_77`) |

The mapping took three attempts ([the record](runs/range_error_map_75.rst)): the first
timed well but ran its one long wire over the SRAMs' top row, in windows that the seeded
DRC draws never reach; the second led that wire around the SRAM columns and left the port
path 3.7 ps; the released one puts the flop by the pin and carries the two terms instead.

#### Making a change on range_error

This subsection holds at 156c001, where the Makefile includes the change flow. A later
change names `range_error` in its `predecessor` file, and its patches stack on
range_error's. `make eco-change CHANGE=eco/NAME` then builds range_error on the
fingerprinted base, stops unless the rebuilt range_error matches
`eco/range_error/fingerprint.txt` (R15-6), and applies the change to range_error's final
database; a spare that range_error took stops it as taken. The neutral inverter pair
`eco/range_pair` shows the chain: it went through the stage (4 nets) and the DEF
comparison on range_error, and is not signed off. `make eco-chain-cases` runs it, a
change that names range_error's port inverter (stopped as taken), and range_error's
fingerprint against range_pair's layout (rejected). A functional change also needs its
patches, `make eco-sources` and `make eco-synth` for its copies and netlist, the early
proof `make eco-synth-equiv`, its configurations from `make eco-configs` (held to fresh
ones by `make check-eco-configs`), `make eco-timing` for the paths through its spares,
and seeded draws of its GDS until `make eco-windows` passes. `make eco-taps` finds base
nets by function from the change's `targets.txt`.

#### Closed in release 1.5

- `err_status[5]` in metal on 13 spares, signed off at both grades from one fresh clone,
  with equivalence and the RTL check against the patched RTL (R15-1 to R15-9).
- The change format's new lines (`connect`, `drive port`), each with its bad case
  (`missing_net`, `flop_clock`, `flop_scan`, `port_logic`) in `make eco-change-cases`.
- The change's own fingerprint and the chain on it (`eco/range_pair`, `range_taken`).
- The configuration drift check with its bad case, and the early equivalence with its.
- The hand-off from the change's layout (`make handoff-change`, `handoff_80`: 22 files,
  Liberty with the `err_status[5]` arc from `clk`, views within 0.36 ps of flat timing),
  and the spare map with the spares taken.
- CI from 53.8 to about 14 minutes plus the change's bench, by moving to `make signoff`
  only what it already ran (`ci_clone_81`: 22.1 minutes under load, exit 0).

How to build release 1.4: `git worktree add ../piculet-1.4 70dc854`, then in that
folder, with an empty `build/`, `make signoff THREADS=8 SYNTH_THREADS=8
LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`, and `signoff run
signoff/piculet_cgj.toml --release` and `signoff run signoff/piculet_cgj_1g.toml
--release` on that build. The base of release 1.5 is that layout: `make eco-base`
rebuilds it at `eco/base/fingerprint.txt` and checks it.

### Release 1.4

**Release 1.4, an ECO-ready base, signed off at 900 MHz and at 1 GHz** (version 1.4,
runs of 2026-12-24). Release 1.4 is release 1.3's RTL, constraints, outline, bumps,
power grid and cycle counts with 858 spare cells designed into the layout, signed off
again at both grades from one fresh-clone build, and a scripted metal-only ECO stage
that is shown to work on that layout by a trial change that keeps the function. Its
routed database, GDS and netlist are the base layers of later metal-only changes. The
locked testbench is unchanged (`git diff f7209cd -- tb/tb_piculet_cgj.sv` is empty).

A fresh clone of 87b1355 was built from an empty build folder with `make signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`
(83 minutes). Both whole runs gave SIGNOFF PASS with 28 checks: `full_signoff_66` at
900 MHz and `full_signoff_1g_66` at 1 GHz, and every own check and bad case passed. Its
routed DEF is byte-identical to that of a second build of the same commit. No sign-off
entry names a spare (R14-4). The sign-off command's release runs on the
same build gave SIGNOFF PASS at both grades with 29 checks and the record check's 21
items all passing: `release_1_4` at 900 MHz and `release_1_4_1g` at 1 GHz (commit
e5c0cd8), see [the release record](runs/release_1_4.rst). On the own bench alone, as
the release binds, each default draw caught 26 of 30 and 19 of 20. The figures of
both grades are in [runs/signoff.csv](runs/signoff.csv) under their names.

| figure | target | 900 MHz, release 1.3 | 900 MHz, release 1.4 | 1 GHz, release 1.3 | 1 GHz, release 1.4 |
| --- | --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV, every mode | slack 0 or more | +0.216 ns | +0.232 ns | +0.117 ns | +0.121 ns |
| hold at FF, every mode | 0 or more; base 10 ps | +0.0071 ns | +0.0112 ns | +0.0071 ns | +0.0112 ns |
| clk setup at SS and hold at FF, own flat timing | 0 or more | +206.5 and +4.7 ps | +210.1 and +10.4 ps | +95.5 and +4.7 ps | +99.1 and +10.4 ps |
| rclk setup at SS and hold at FF, own flat timing | 0 or more | +258.2 and +12.9 ps | +242.5 and +16.5 ps | +258.2 and +12.9 ps | +242.5 and +16.5 ps |
| clock-gate enables, setup at SS and hold at FF | 0 or more | +264.3 and +35.3 ps | +260.7 and +21.2 ps | +153.3 and +35.3 ps | +149.7 and +21.2 ps |
| clk skew at flops through the gates, SS, TT, FF | 80 ps | 26.1, 25.6, 27.0 ps | 43.4, 35.6, 35.3 ps | the same tree | the same tree |
| SLVT share of cells | 35% | 4.5% (3,349 of 74,334) | 3.3% (2,537 of 77,080) | the same cells | the same cells |
| static IR drop at the grade's virus power, VDD and VSS | 2.4% | 1.85% and 1.93% | 1.85% (12.9 mV) and 1.93% (13.5 mV) | 2.04% and 2.14% | 2.04% (14.3 mV) and 2.14% (15.0 mV) |
| virus power, sign-off power run | reported | 50.13 mW | 50.33 mW | 55.48 mW | 55.70 mW |
| clock tree power, sign-off power run | reported | 3.64 mW | 3.69 mW | 4.03 mW | 4.08 mW |
| virus over MBIST and over scan shift, own power check | 5% | 45.4, 42.8 (+6.0%), 11.6 mW | 45.6, 43.0 (+6.0%), 11.7 mW | 50.1, 47.4 (+5.7%), 11.6 mW | 50.3, 47.6 (+5.7%), 11.7 mW |
| idle power; clk flops behind a gate | 15 mW; 85% | 9.5 mW; 98.2% | 9.70 mW (4.42 by Liberty); 97.6% (13,308 of 13,642) | 10.3 mW; 98.2% | 10.53 mW (4.67 by Liberty); 97.6% |
| region operations per 1,000 cycles, locked testbench | 500 | 500 | 500 | 500 | 500 |
| one-record epochs over 16 groups, locked testbench | 250 | 314 | 314 | 313 | 313 |
| one-record epochs over 16 and 4 groups in turn, release 1.2 testbench | 250 each | 312 and 267 | 312 and 267 | 310 and 266 | 310 and 266 |
| journal latency, also from an idle engine | 7 cycles | 6; 5 to 6 | 6; 5 to 6 | 6; 5 to 6 | 6; 5 to 6 |
| MBIST on the final netlist; scan shift | under 3,000 cycles, 14 of 14; every chain | 2,563, 14 of 14; 16 chains, 13,714 flops | 2,563, 14 of 14; 16 chains, 13,816 flops | the same netlist | the same netlist |
| cells (synthesized, placed); die area; utilization | 100,000; 31,365 um2; reported | 65,404, 74,334; 31,365; 64.3% | 65,404, 77,080; 31,365; 65.2% | the same layout | the same layout |
| spare cells; farthest logic cell from a group | about 1%; about 18 um | none | 858 in 42 groups (1.1%); 17.6 um | none | the same |
| mutants caught by sign-off, default draw, 30 and 20 | 26 and 14 | 27 and 20 | 29 and 20 | 27 and 20 | 29 and 20 |

Sign-off's figures are from `full_signoff_66` and `full_signoff_1g_66` for release
1.4 and `full_signoff_58` and `full_signoff_1g_58` for release 1.3. The skew, SLVT,
MBIST, scan, power check, spare and IR map figures of release 1.4 come from the own
checks of that `make signoff`, the own flat timing, gate timing and power split from
`own_checks_67` on the same build, and the release 1.2 testbench's rates from that
`make signoff`'s release 1.2 checks (seed 1, as in `throughput_41` and
`throughput_1g_56`). Release 1.3's own figures are from `own_checks_61`.

What the spares cost. The spares add 858 cells and about 110 um2, and the hold floor
of the base (below) about 1,900 hold buffers, so utilization rises from 64.3% to
65.2%. The 102 spare flops sit on the ungated clock roots all over the die, which
takes the `clk` skew at flops from 26.1 to 43.4 ps at SS (limit 80 ps), the clock
tree's power up by 0.05 mW and the gated share of `clk` flops from 98.2% to 97.6%.
Virus power rises by 0.2 mW at each grade, and the virus's lead over MBIST is
unchanged. The path report by class on the routed base with the flow's own extraction
([path_classes_66](runs/path_classes_66.txt), against release 1.3's routed layout read
the same way) lost no class more than 19.2 ps at either grade: the release logic lost
19.2 ps, the cycle-3 cone 15.8 ps and the lookup and issue paths 13.5 ps, and slot
allocation gained 50 ps. The same record gives the flow's slack at each stage, from
placement and global route on, beside release 1.3's.

Hold floor of the base. A metal-only change can add no delay cell, so the base keeps at
least 10 ps of hold at FF in every mode (R14-2). The flow's hold repair now aims at
16 ps after the tree and at global route, and its routed ECO pads every end under
12 ps. Sign-off gives +11.2 ps at FF at both grades, on the command input
`cmd_data[11]` into `u_ingress`, against +7.1 ps in release 1.3.

### Spare cells and metal-only changes

The 42 spare groups stand on a 25 um grid, half a pitch off the tap columns, moved
into the channels where a grid point falls on a macro, with four more at the foot of
the macro columns, so that no logic cell is farther than 17.6 um from a group. Each
group holds two `clk` scan flops, two each of INVx3, BUFx4, NAND2x1, NOR2x1,
AOI21x1, OAI21x1 and AOI22x1, one each of AND2x2, OR2x2 and XOR2x1 and a tie cell,
all RVT, and the nine groups of the two east columns two `rclk` scan flops as well.
They are fixed before placement, their inputs are tied and their outputs open, and
the spare flops hang on ungated clock leaves and sit in the scan chains. The
[integration notes](doc/integration.rst) give the spare map, group by group, and the
picture above marks the groups in green. The own check `make check-spares` (with its
bad layouts in `make check-spares-bad`) holds every group to the plan.

To make a change, add a folder under `eco/` as [eco/README.rst](eco/README.rst)
describes: a `predecessor` file (`base` or an earlier change), a `change.txt` of
`bound`, `insert`, `connect`, `drive port` and `tie` lines that name spares, ports,
registers and nets of the fingerprinted base, and the sign-off configurations of both
grades written by `make eco-configs CHANGE=eco/NAME`. `make eco-change CHANGE=eco/NAME` rebuilds the base at
the thread counts of `eco/base/fingerprint.txt`, stops unless the rebuilt base
matches the fingerprint (R14-1), applies the change with every other net's wire held,
and compares the new DEF with its predecessor's (R14-2). Then run `signoff run
eco/NAME/piculet_cgj_NAME.toml` and `eco/NAME/piculet_cgj_1g_NAME.toml`, draw the
DRC windows that `make eco-windows CHANGE=eco/NAME` lists (R14-5), and give the
chip team the change's GDS, netlist and database. RTL or test changes go in the
change's folder as patches, stacked on its predecessors' (R14-3).

### The trial change

The trial (`eco/trial/`, a branch off the base) inserts the inverter pair
`spare_x114_y039_inv_0` and `_inv_1` in front of
`u_tagger.g_group[7].sequence_number_q[8]`, a group-context register in the channel
under the centre quad where the cycle-3 cone sits, and the buffer
`spare_x209_y047_buf_0` in front of the port buffer of `rep_data[112]` at the east
edge. Both leave the function as it is. `make eco-change CHANGE=eco/trial` on the
release build passed the fingerprint check, and the stage rerouted 7 nets (its bound
is 7) with every other net held, in 17 s, with no router marker, rule violation or
antenna violation, and no cell added, removed, resized or moved. The 7 nets went
from 19.5 um to 43.0 um of wire. The own DEF comparison passed: exactly those 7 nets
differ and none of the 965 clock nets.

The trial's whole sign-off ran at both grades with `--record` on the release build:
`trial_signoff_68` (`eco/trial/piculet_cgj_trial.toml`, 900 MHz) and
`trial_signoff_1g_68` (`eco/trial/piculet_cgj_1g_trial.toml`, 1 GHz) each gave SIGNOFF
PASS with 29 checks. `[frozen]` against the base's final DEF kept ports, logic, clock
tree, placement, base layers, pins, pin order and outline with 0 changes, and the goals
held cells added, removed, resized and moved at 0 and nets rerouted at 7 (bound 7).
Equivalence with the synthesized netlist and the RTL check compared the trial with the
unchanged RTL and passed (13,775 registers), as did LVS and DRC. Setup is +0.2316 ns at
900 MHz and +0.1206 ns at 1 GHz at SS and hold +0.0117 ns at FF, the base's figures
(hold 0.5 ps more), and power and IR drop are unchanged. The figures are recorded in
`runs/signoff.csv` under `piculet_cgj_trial` and `piculet_cgj_1g_trial`.

The rerouted nets cross 5 DRC windows, (10,3), (11,3), (11,4), (21,4) and (21,5).
Seeded draws 1 and 9 of the trial's own GDS drew all five and passed, and `make
eco-windows` confirms each (R14-5). On the touched paths the pair cost about 45 ps of
setup and the buffer 47 ps, against well over 300 ps of slack, and hold rose by 15 to
21 ps (own timing with a 5% derate, in [the trial's record](runs/eco_trial_68.rst)).
The trial's layout is not released; the base is.

### Closed in release 1.4

- Spare cells in the base: 858 in 42 groups, signed off at both grades with no entry
  that names them (R14-4), hold of +11.2 ps at FF (R14-2).
- The metal-only ECO stage, the own DEF comparison, the base fingerprint and the
  trial, each with its bad cases (R14-1 to R14-3, R14-5).
- The four-group windows at exactly 250 per 1,000 cycles at 1 GHz: a phase of the
  two clocks (`fourgroup_phase_65`), see Known misses.
- DRC of the release GDS: seeded draws beside the release runs, each passing, checked
  247 of the 330 windows (`drc_sample_70`); see Known misses.

How to build release 1.3: `git worktree add ../piculet-1.3 f7209cd`, then in that
folder, with an empty `build/`, `make signoff THREADS=8 SYNTH_THREADS=8
LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`, and `signoff run
signoff/piculet_cgj.toml --release` and `signoff run signoff/piculet_cgj_1g.toml
--release` on that build.

### Release 1.3

**Release 1.3, signed off at 900 MHz and at 1 GHz** (version 1.3, runs of 2026-12-24).
Release 1.3 adds a 1 GHz speed grade. One netlist, one routed database and one GDS
are closed at 1 GHz and signed off twice: as `piculet_cgj` under the unchanged limits
of the 900 MHz grade (`signoff/piculet_cgj.toml`) and as `piculet_cgj_1g` under the
limits of the 1 GHz grade (`signoff/piculet_cgj_1g.toml`, whose design description
`design_1g.json` runs `clk` at 1.000 ns). Function, ports, macros, `NUM_GROUPS` 48,
the outline, the bumps, the power grid and every cycle count are those of release
1.2, and the locked testbench is unchanged. Each grade has a short constraints file
(`constraints/grade_900.sdc`, `constraints/grade_1g.sdc`) that sets the clock periods
and is read ahead of the functional and MBIST constraints. Those derive the crossing
bound (the shorter period), the reset assertion bounds (two periods) and the
half-period port budgets from it (finding R13-1), and the project's bound check
rejects 1 GHz constraints that keep the 1,111 ps crossing bound. The flow reads the
1 GHz grade from synthesis on.

The grade closed in one attempt, in cells and with no RTL change
([the closure record](runs/closure_1g_59.rst)). Release 1.2's own layout already met
1.000 ns by +10.6 ps ([the path report by class](runs/path_classes_55.txt)), and the
rebuild with the 1 GHz constraints in the flow gave +116.8 ps at 1 GHz and +216.4 ps
at 900 MHz. A fresh clone of 4fb0782 (whose RTL, flow and constraints are the
release's) was built from an empty build folder, brought to d102686, and run with
`make signoff THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8
SIGNOFF_FLAGS=--record`, which rebuilt nothing. Both whole runs gave SIGNOFF PASS
with 28 checks: `full_signoff_58` at 900 MHz (44 minutes) and `full_signoff_1g_58` at
1 GHz (32 minutes), one after the other on the same build. The sign-off command's release runs on the same build gave SIGNOFF PASS at both
grades with 29 checks and the record check's 21 items all passing: `release_1_3` at
900 MHz (commit 5b520be, 50 minutes) and `release_1_3_1g` at 1 GHz (commit 466e19e,
42 minutes), see [the release record](runs/release_1_3.rst). On the own bench
alone, as the release binds, each default draw caught 26 of 30 and 19 of 20.
CI from a clean clone of dbb3029 with an empty HOME (`.ci/run`, `make ci`, run
`ci_clone_62`) exited 0 in 35.9 minutes. The figures of
both grades are in [runs/signoff.csv](runs/signoff.csv) under their names, and the
own checks' figures below name their runs.

| figure | target | 900 MHz, release 1.2 | 900 MHz, release 1.3 | 1 GHz, release 1.3 |
| --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV, every mode | slack 0 or more | +0.122 ns at 1.111 ns | +0.216 ns at 1.111 ns | +0.117 ns at 1.000 ns |
| hold at FF, every mode | slack 0 or more | +0.0073 ns | +0.0071 ns | +0.0071 ns |
| clk setup at SS and hold at FF, own flat timing | 0 or more | +121.2 and +2.6 ps | +206.5 and +4.7 ps | +95.5 and +4.7 ps |
| rclk setup at SS and hold at FF, own flat timing | 0 or more | +260.4 and +12.7 ps | +258.2 and +12.9 ps | +258.2 and +12.9 ps |
| clock-gate enables, setup at SS and hold at FF | 0 or more | +159.1 and +13.3 ps | +264.3 and +35.3 ps | +153.3 and +35.3 ps |
| clk skew at flops through the gates, SS, TT, FF | 80 ps | 35.2, 28.9, 27.7 ps | 26.1, 25.6, 27.0 ps | the same tree |
| SLVT share of cells | 35% | 1.3% | 4.5% (3,349 of 74,334) | the same cells |
| static IR drop at the grade's virus power, VDD and VSS | 2.4% | 1.85% and 1.94% | 1.85% (12.9 mV) and 1.93% (13.5 mV) | 2.04% (14.3 mV) and 2.14% (15.0 mV) |
| virus power, sign-off power run | reported | 50.28 mW | 50.13 mW | 55.48 mW |
| virus over MBIST and over scan shift, own power check | 5% | 45.5, 42.9 (+6.2%), 11.6 mW | 45.4, 42.8 (+6.0%), 11.6 mW | 50.1, 47.4 (+5.7%), 11.6 mW |
| idle power; clk flops behind a gate | 15 mW; 85% | 9.57 mW; 98.2% | 9.5 mW (4.2 mW by Liberty); 98.2% | 10.3 mW (4.4 mW by Liberty); 98.2% |
| region operations per 1,000 cycles, locked testbench | 500 | 500 | 500 | 500 |
| one-record epochs over 16 groups, locked testbench | 250 | 314 | 314 | 313 |
| one-record epochs over 16 and 4 groups in turn, release 1.2 testbench | 250 each | 312 and 267 | 312 and 267 | 310 and 266 |
| one-record epochs over 1 and 2 groups; in bursts (windows from a drained engine) | reported | 62 and 125; 62 to 102 | 62 and 125; 62 to 102 | 62 and 125; 62 to 100 |
| journal latency, also from an idle engine | 7 cycles | 6; 5 to 6 | 6; 5 to 6 | 6; 5 to 6 |
| MBIST on the final netlist; scan shift | under 3,000 cycles, 14 of 14; every chain | 2,563, 14 of 14; 16 chains | 2,563, 14 of 14, faults flagged; 16 chains, 13,714 flops | the same netlist |
| cells; die area; utilization | 100,000; 31,365 um2; reported | 66,343; 31,365; 64.6% | 65,404; 31,365; 64.3% | the same layout |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants caught, default draw, 30 and 20 | 26 and 14 | 27 and 20 | 27 and 20 | 27 and 20 |

The 900 MHz columns of release 1.2 are `full_signoff_47` and the runs named in its
status below. For release 1.3, sign-off's figures are from `full_signoff_58` and
`full_signoff_1g_58`; the own flat timing, gate timing, power check and power split
from `own_checks_61` on the same build; skew, SLVT, MBIST, scan and the IR maps from
the own checks of `make signoff` in that build; the release 1.2 testbench's rates
from `throughput_41` (900 MHz, the same RTL) and `throughput_1g_56` (1 GHz). The
IR maps of both rails at 1 GHz are in [runs/pictures](runs/pictures), with the worst
VDD point at (127.6, 56.1) um by the open list-head memory and the worst VSS point at
(88.7, 55.7) um by the closing one, as in release 1.2. At 2.14% the drop stays under
the 2.3% that would have called for vias and short straps over those two memories,
so the grid is unchanged (R13-2).

The 1 GHz runs of the release 1.2 testbench have bounds of their own, set just under
the 1 GHz measurement (300 over 16 groups), or at the specification's 250 over four
groups in turn, and the 900 MHz runs keep theirs. The locked MBIST and
unknown-after-reset benches stay at 1.111 ns, because they check function in
zero-delay simulation, where the period enters only through the ratio of the two
clocks. The own power check's MBIST figure at 1 GHz comes
from an MBIST run at 1.000 ns in `tb/mbist_power_1g.sv` (R13-5).

The hand-off folder of the release build (`make handoff`, run `handoff_63`) carries
the mode constraints of both grades and the port timing through the Liberty views
read at both grades, and the [integration notes](doc/integration.rst) give port
slack and clock arrivals at both.

How to build release 1.2: `git worktree add ../piculet-1.2 62c0873`, then in that
folder, with an empty `build/`, `make signoff THREADS=8 SYNTH_THREADS=8
LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`, and `signoff run
signoff/piculet_cgj.toml --release` on that build.

#### Closed in release 1.3

- The 1 GHz grade, signed off on the same netlist, layout and GDS as the 900 MHz
  grade, with the bounds of both grades derived from each grade's period (R13-1 to
  R13-5).
- Default mutants 3 and 7 and `--seed 7` mutant 26, which survived every bench of
  release 1.2, are killed by the survivors testbench (`tests/survivors/`, commit
  dbb3029, after the release commits), each run
  seen to fail with its mutant planted. With it the default draw catches 29 of 30
  and 20 of 20, `--seed 7` 29 of 30 and 16 of 20, and `--seed 11` 29 of 30 and 20 of 20
  (`mutant_draws_60`, release RTL).
- DRC on the release GDS: eight seeded draws beside the whole and release runs, each
  passing, checked 221 of the 330 windows (`drc_sample_64`); see Known misses.

### Release 1.2

**Release 1.2, signed off** (version 1.2, commit 62c0873, runs of 2026-12-24).
Release 1.2 lifts the rate of one-record epochs, where every write closes its
group's epoch, from 178 to 314 region operations per 1,000 cycles over 16 groups
(review finding DR-13). The release's table of epochs in flight grows from three
places to seven, with 3-bit slot, scrub and pending tags, a group's closing slot is
freed once its epoch has been sent and its scrubs are done (only its slots and its
table place wait for the commit count), and walks start only once the reset marker
has been counted back. A group holds at most two closed epochs whose commits have
not been counted back, and at most eight groups hold two, because the locked
testbench's reference model holds the design to that (finding M-5). Ports, macros,
the outline, the power grid, the floorplan and every limit are those of release
1.1, and the testbench of release 1.0.1 is unchanged. Placement now keeps the port
buffers as placed. Commit 62c0873, built from a
fresh clone with an empty build folder, gave SIGNOFF PASS in the whole sign-off run
`full_signoff_47` (28 checks, 43 minutes with the own checks), and every own
check, gating check and release 1.2 check passed with its bad cases on that build.
The sign-off command's release run `release_1_2` on the same build gave
SIGNOFF PASS with the release bars (29 checks, record 21 of 21, 38 minutes, see
[its record](runs/release_1_2.rst)). Its figures are in [runs/signoff.csv](runs/signoff.csv). Later
commits change no RTL, flow or constraint. One of them changes the floorplan check
of CI, which held the floorplan utilization to the 56% of RTL freeze (see Known
misses).

The journal model was brought to the new table before the RTL
([its record](runs/model_36.rst)), the interface specification and the plan give
the bounds and rules, and the [design review table](doc/design_review.rst) covers
findings R12-1 to R12-4 of the plan's review and M-4 and M-5 of our own. The
[record of the first layouts](runs/seven_places_30.rst) reads the pick, ack and
free paths and the fixes that they needed, and
[the throughput record](runs/throughput_41.rst) gives the rates by group count.

One-record epochs (each write partly overlaps its group's previous write), region
operations per 1,000 `clk` cycles, release 1.2 testbench run `throughput`
(`throughput_41`; 16 groups in the locked testbench: 178 in `full_signoff_23` and 314 in
`full_signoff_47`):

| groups | in turn, release 1.1 | in turn, release 1.2 | bursts of four, release 1.1 | bursts of four, release 1.2 |
| --- | --- | --- | --- | --- |
| 1 | 47 | 62 | 47 | 62 |
| 2 | 93 | 125 | 79 | 98 |
| 4 | 177 | 267 | 79 | 98 |
| 16 | 178 | 312 | 80 | 98 |
| 48 | 177 | 313 | 87 | 102 |

The bursts figures are the lowest of eight windows that start 500 cycles after the engine
has drained, before every group has reached its bound of two closed epochs. Sustained, in
windows that start 6,000 cycles after the drain, the release 1.5 RTL gives 98 over 16 and
over 48 groups (run `throughput_86`), so 102 over 48 groups is such a window.

From four groups in turn the walk binds (three cycles per one-record epoch, 333 at
most, less about 6% for store bank conflicts). One and two groups, and every burst,
stay below the front end's peak of 250, because a group holds at most two closed
epochs whose commits have not been counted back; they stay listed under DR-13.

| target of release 1.2 | target | measured | run, commit |
| --- | --- | --- | --- |
| one-record epochs over 16 groups | at least 250 | 314 (locked testbench), 312 (release 1.2 testbench) | full_signoff_47 `test=throughput`; throughput_41 |
| one-record epochs over 4 groups in turn | at least 250 | 267 | throughput_41 |
| one-record epochs over 1 and 2 groups, and in bursts | reported | 62 and 125; 62 to 102 in bursts, windows from a drained engine (bounds 60, 120, 95 and 98); 98 sustained | throughput_41; throughput_86 |
| region operations per 1,000 cycles, long epochs | 500 or more | 500 | full_signoff_47 `test=throughput` |
| journal latency, also from an idle engine | 7 cycles or less | 6 cycles (locked latency test); 5 to 6 cycles over 12 probes with every gate closed at the accepting edge (wake-up probe) | full_signoff_47 `test=latency`; `make gating-wakeup` on the release build |
| idle power | at most 15 mW | 9.57 mW (4.29 mW without the 5.28 mW added to the macros), 19% of the virus | power_split_51 on the release build, 62c0873 ([table](runs/power_split_51.txt)) |
| clk flops behind a clock gate | at least 85% | 13,308 of 13,558 (98.2%), behind 285 gates | power_split_51 on the release build, 62c0873 ([table](runs/power_split_51.txt)) |
| virus over MBIST and scan shift, own power check | at least 5% | virus 45.5 mW, MBIST 42.9 mW (+6.2%), shift 11.6 mW | full_signoff_47, 62c0873 |
| virus power, sign-off power run | at most 61.78 mW (release 1.1: 49.85 mW) | 50.28 mW | full_signoff_47, 62c0873 |
| MBIST on the final netlist | under 3,000 cycles, 14 of 14, faults flagged | 2,563 cycles, 14 of 14 pass, 14 of 14 planted faults flagged | own check, full_signoff_47 |

| target (the specification's) | limit | measured | run, commit |
| --- | --- | --- | --- |
| clk period, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns | +0.122 ns worst slack | full_signoff_47, 62c0873 |
| hold at FF, every mode | 0 ns | +0.0073 ns worst slack | full_signoff_47, 62c0873 |
| clk setup at SS and hold at FF, own flat timing | | +121.2 ps and +2.6 ps | clock-slack on the full_signoff_47 layout |
| rclk period 1.28 ns: setup at SS and hold at FF, own flat timing | 0 ns | +260.4 ps and +12.7 ps | clock-slack on the full_signoff_47 layout |
| clock-gate enables: setup at SS and hold at FF, own timing | 0 ns | +159.1 ps and +13.3 ps | gate-timing on the full_signoff_47 layout |
| clk skew at flops, through the gates | 80 ps | 35.2, 28.9, 27.7 ps at SS, TT, FF (own check) | full_signoff_47, 62c0873 |
| SLVT share of cells | 35% | 1.3% | own check, full_signoff_47 |
| power virus length | under 50,000 cycles | 28,741 cycles | full_signoff_47 `test=virus` |
| static IR drop at the virus power, per rail (3% at 1.25 times) | 2.4% | VDD 1.85% (12.9 mV), VSS 1.94% (13.6 mV) | full_signoff_47, 62c0873 |
| cells | 100,000 (about 50,000 planned) | 66,343 synthesized | full_signoff_47 |
| core utilization | 56% at the floorplan | 64.6% routed | own check, full_signoff_47 |
| die area | 31,365 um2 | 31,365 um2 (216.324 x 144.990 um, core 214.164 x 142.830 um) | full_signoff_47 |
| coverage, lines and branches | 90% | 100% and 100% (five hold arms left out with their reasons) | full_signoff_47 |
| mutants caught, default draw | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (26 of 30 and 19 of 20 on the own bench alone) | full_signoff_47, 62c0873 |
| mutants caught, `--seed 7` | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | mutant_draws_46, 62c0873 RTL |
| mutants caught, `--seed 11` | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | mutant_draws_46, 62c0873 RTL |
| scan shift on the final netlist | every chain | 16 chains, 13,714 flops | own check, full_signoff_47 |
| DRC windows checked, each draw passing | 330 | 227 of 330 in the whole run, the release run and nine seeded draws, each passing | full_signoff_47 and drc_sample_48 on the release GDS |

The run table [runs/runs.csv](runs/runs.csv) lists every run that decided something,
and `runs/` holds the records and report excerpts of the whole runs. The hand-off
views of the release 1.2 build were written and checked by `make handoff` (run
`handoff_49`), and the [integration notes](doc/integration.rst) give their use.

#### Closed in release 1.2

- One-record epochs: 314 per 1,000 cycles over 16 groups and 267 over four in turn,
  against 178 and 177 (DR-13 for four groups and more, R12-1, R12-2).
- The reset marker is counted back before any walk, so the 3-bit count of taken
  words never laps with seven epochs in flight (R12-3), and held scrubs are run at
  every table place from 0 to 6 (R12-4).
- The word held on the replication port when `rst_n` falls is now specified: it
  moves after the reset, ahead of the reset marker (interface specification, Resets
  of one domain).
- The five branch arms that release 1.1 left unreached are argued unreachable in
  functional use, each gate's enable ruling its arm out
  ([the arguments](tests/gating/README.rst)), and sign-off's coverage leaves them out
  with those reasons.
- The lockstep runs against release 1.0.1 now compare every output in every cycle
  for traffic that release 1.2 cannot move (60 seeds equal), and each port's
  transfers in order and content for the rest (12 seeds equal, with up to seven
  epochs in flight).

### Earlier releases

**Release 1.1** (version 1.1, commit 9dca3fd, runs `full_signoff_23` and
`release_1_1`, see [its record](runs/release_1_1.rst)) stays buildable from its
commit: `git worktree add ../piculet-1.1 9dca3fd`, then in that folder, with an
empty `build/`, `make signoff THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8
EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`, and `signoff run signoff/piculet_cgj.toml
--release` on that build. Its status and figures follow.

Release 1.1 gates the clocks of the macro branches and of almost every register
bank, so that an engine at rest draws 9.6 mW instead of 55.6 mW. Function, ports,
latency, throughput, the outline, the power grid and every limit are those of
release 1.0.1. The testbench of release 1.0.1 is unchanged, and a clock gating
testbench with its own checks is added in `tests/gating/`. Commit 9dca3fd, built
from a fresh clone with an empty build folder, gave SIGNOFF PASS in the whole
sign-off run `full_signoff_23` (28 checks, 38 minutes with the own checks), every
own check and bad case passed on that build, and the sign-off command's release run
`release_1_1` on the same build gave SIGNOFF PASS with the release bars
(29 checks, record 21 of 21, see [its record](runs/release_1_1.rst)).
Its figures are in [runs/signoff.csv](runs/signoff.csv). An earlier build of the
same RTL, flow and constraints (commit 43e73b9, run `full_signoff_20`) recorded the
same figures, and its release run was lost when the machine was replaced.
The later commits change no RTL, flow or constraint. They add gating testbench
runs for two `--seed 11` survivors, records and documents.

The plan's Clocks, Power and IR drop, Scan and MBIST and Resets sections give the
gates and their rules, and the [design review table](doc/design_review.rst) covers
findings PR-1 to PR-6 of the plan's review. The [record of the first gated
layout](runs/gated_layout_17.rst) reads the enable paths and the power split.

| target of release 1.1 | target | measured | run, commit |
| --- | --- | --- | --- |
| idle power, 256x64 macros at 3 mW | at most 15 mW | 9.56 mW (4.28 mW without the 5.28 mW added to the macros), 19% of the virus | power_split_24 on the release build, 9dca3fd |
| virus power, sign-off power run | at most 61.78 mW | 49.85 mW | full_signoff_23, 9dca3fd |
| virus over MBIST and scan shift, own power check | at least 5% | virus 45.1 mW, MBIST 42.7 mW (+5.5%), shift 11.2 mW | full_signoff_23, 9dca3fd |
| clk flops behind a clock gate, traced in the routed database | at least 85% | 12,417 of 12,607 (98.5%) | power_split_24, 9dca3fd |
| journal latency from an idle engine | 7 cycles or less | 6 cycles (locked latency test); 5 to 6 cycles over 12 probes with every gate closed at the accepting edge | full_signoff_23 `test=latency`; `make gating-wakeup`, [excerpt](runs/wakeup_probe_excerpt.txt) |
| region operations per 1,000 cycles | 500 or more | 500 | full_signoff_23 `test=throughput` |
| MBIST on the final netlist | under 3,000 cycles, 14 of 14, faults flagged | 2,563 cycles, 14 of 14 pass, 14 of 14 planted faults flagged | own check, full_signoff_23 |

Power by part, before (release 1.0.1 layout) and after (release 1.1 layout), from the
same measurement (`make power-split`: the middle 2,000 cycles of the virus, the whole
MBIST run, 2,000 idle cycles, scan shift and the first 40 ns of reset, on the netlist
of the routed database at the typical corner, each 256x64 macro with 0.44 mW added):

| mW, before / after | virus | MBIST | idle | scan shift | reset |
| --- | --- | --- | --- | --- | --- |
| SRAM macros | 41.19 / 38.86 | 41.11 / 41.08 | 40.98 / 7.08 | 10.87 / 10.87 | 40.98 / 26.45 |
| flops on gated clocks | 0.95 / 3.59 | 0.04 / 1.85 | 0.00 / 0.03 | 0.73 / 2.69 | 2.72 / 7.48 |
| flops on ungated clocks | 10.82 / 0.48 | 9.63 / 0.34 | 9.61 / 0.38 | 2.10 / 0.08 | 9.40 / 0.35 |
| clock tree | 5.16 / 3.73 | 4.69 / 3.02 | 4.68 / 1.84 | 0.73 / 1.06 | 5.97 / 5.31 |
| other logic | 3.94 / 3.71 | 1.57 / 1.71 | 0.29 / 0.23 | 1.77 / 1.80 | 0.16 / 0.16 |
| total | 62.07 / 50.37 | 57.05 / 48.00 | 55.55 / 9.56 | 16.19 / 16.50 | 59.23 / 39.74 |
| total without the addition | 56.79 / 45.09 | 51.77 / 42.72 | 50.27 / 4.28 | 10.91 / 11.22 | 53.95 / 34.46 |

The runs are `power_split_16` ([table](runs/power_split_16.txt)) and `power_split_24`
([table](runs/power_split_24.txt)). Before, 3,143 of 12,599 `clk` flops sat behind
10 gates, after 12,417 of 12,607 behind 279. The virus draws less as well, because
the register gates close in most cycles and the scoreboard quads' gates in the 12%
of the virus window's cycles with no access to a quad. MBIST keeps its macro power,
since the macro gates stay open for the whole hold.

| target (the specification's) | limit | measured | run, commit |
| --- | --- | --- | --- |
| clk period, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns | +0.142 ns worst slack | full_signoff_23, 9dca3fd |
| hold at FF, every mode | 0 ns | +0.0072 ns worst slack | full_signoff_23, 9dca3fd |
| clk setup at SS and hold at FF, own flat timing | | +122.6 ps and +7.1 ps | clock-slack on the full_signoff_23 layout |
| rclk period 1.28 ns: setup at SS and hold at FF, own flat timing | 0 ns | +293.2 ps and +10.2 ps | clock-slack on the full_signoff_23 layout |
| clock-gate enables: setup at SS and hold at FF, own timing | 0 ns | +165.5 ps and +18.5 ps | gate-timing on the full_signoff_23 layout |
| clk skew at flops, through the gates | 80 ps | 42.8, 35.8, 34.3 ps at SS, TT, FF (own check) | full_signoff_23, 9dca3fd |
| SLVT share of cells | 35% | 2.5% | own check, full_signoff_23 |
| region operations per 1,000 cycles, one record in every epoch | (none) | 178, one link word each | full_signoff_23 `test=throughput` |
| power virus length | under 50,000 cycles | 28,805 cycles | full_signoff_23 `test=virus` |
| static IR drop at the virus power, per rail (3% at 1.25 times) | 2.4% | VDD 1.85% (13.0 mV), VSS 1.94% (13.6 mV) | full_signoff_23, 9dca3fd |
| cells | 100,000 (about 50,000 planned) | 61,439 synthesized | full_signoff_23 |
| core utilization | 56% at the floorplan | 62.0% routed | own check, full_signoff_23 |
| die area | 31,365 um2 | 31,365 um2 (216.324 x 144.990 um, core 214.164 x 142.830 um) | full_signoff_23 |
| coverage, lines and branches | 90% | 100% and 98.9% | full_signoff_23 |
| mutants caught, default draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (27 of 30 on the own bench alone, in the release run) | mutant_draws_28, 71b2989 |
| mutants caught, `--seed 7` | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutant_draws_28, 71b2989 |
| mutants caught, `--seed 11` | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | mutant_draws_28, 71b2989 |
| scan shift on the final netlist | every chain | 16 chains, 12,763 flops | own check, full_signoff_23 |
| DRC windows checked, each draw passing | 330 | 247 of 330 in the whole run and 22 seeded draws, each passing | full_signoff_23 and drc_sample_29 on the release GDS |

The hand-off views of the release 1.1 build were written and checked by `make
handoff` (run `handoff_25`).

**Release 1.0.1** (version 1.0.1, commit 9d51895, runs `full_signoff_13` and
`release_1_0_1`, see [its record](runs/release_1_0_1.rst)) stays buildable from its
commit: `git worktree add ../piculet-1.0.1 9d51895`, then in that folder, with an
empty `build/`, `make signoff THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8
EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`. Its layout is release 1.0's (commit
1b39cc3, [record](runs/release_1_0.rst)). RTL freeze was declared at commit 99d2446;
the RTL changes after it are in the [design review table](doc/design_review.rst).

### Closed in release 1.1

- Power at rest: idle 9.56 mW against 55.55 mW, 98.5% of the `clk` flops behind
  279 clock gates (review finding RF-2 and the idle baseline of release 1.0.1).
- Review findings PR-1 to PR-3 have port-level runs in the gating testbench (a
  close after a quiet spell, `rst_n` and the MBIST hold against a full link FIFO and
  a stalled link) and own checks: a monitor on every SRAM wrapper that its chip
  enable is never high at an edge that its clock does not see, every gate closed from
  16 quiet cycles on, starts with `mbist_en` high at power-up and 48 random register
  starts, and three 40,000-cycle lockstep runs against release 1.0.1's RTL with every
  output equal. Each check rejects its bad case ([the checks](tests/gating/README.rst)).
- Every mutant of the three draws on the gated RTL is caught but default 12, which is
  argued below, and three that change only power. Default 13, `--seed 7` 0 and 4,
  and `--seed 11` 24, 30 and 32 are caught by runs of the gating testbench, each with
  the mutant planted as its bad case
  ([the draws](runs/mutant_draws_22.rst)). At the release, where the bars hold on the
  design's own bench alone, the default draw catches 27 of 30 and 20 of 20.
- The RTL check and the mutant prover now read every register bank as flops: banks
  whose words load on clocks of their own are packed arrays, since an unpacked one
  stayed a memory with a write port per gated clock, which neither could model
  (`full_signoff_19` failed on it).

### Known misses and weaknesses

- One-record epochs over one and two groups (62 and 125 per 1,000 cycles) and in
  bursts of four writes to a group (a sustained 100 at 900 MHz and 97 at 1 GHz) stay below
  the front end's peak of 250 (DR-13). A group holds at most two closed epochs whose
  commits have not been counted back, so its own loop binds, and a burst's third close
  holds the command port until a commit comes back. The plan had allowed a group more
  closed epochs; the locked testbench's reference model fails a journal word taken while
  a group holds three, so the bound stays (finding M-5).
- Default mutants 3 and 7 and `--seed 7` mutant 26 are killed only by the survivors
  testbench (`tests/survivors/`), which was added after the release runs began
  (commit dbb3029), so the release runs' mutant figures do not include it. Mutants 7
  and 26 each change one compare of one queue entry and one tag (way 5, entry 3,
  tag 5; way 2, entry 1, tag 5), not a whole way, and the scrub-order runs reach
  that entry through the order in which the RTL places scrubs, which the ports do
  not show. An RTL change could move the scrub off the entry; the runs' bad cases
  would then fail and show it. The store-wait run rests on about 30 free slots
  against the 32 that its write needs.
- A lookup issued for a packet (default mutant 13) reads the ways in a cycle with no
  other access, and its data and the registers it loads are used only by writes and
  probes, which load them again, so no run at the ports can tell it apart.
- In release 1.3's `--seed 7` draw (`mutant_draws_60`), mutants 15 (the test pin of a
  scoreboard quad's gate tied high), 96 (an ingress enable bank's gate held open),
  98 (a group bank's gate opened by every taken commit) and 104 (the open list read
  in every cycle) change only power, since the flops behind those gates keep their
  own load conditions. Mutant 100 (group 29's closing free left out of its closing
  epoch's load) changes nothing, because that load is never taken in a cycle with a
  free, but the prover did not decide it. In the `--seed 11` draw, mutant 28 (slot
  83's owns bank gate opened on every write) changes only power.
- The RTL check matches the release table's flags and the registers that they load
  only in reachable states, because synthesis simplifies their logic by the table's
  reachable states. They are listed under `[[retimed]]`, and the equivalence check
  proves the synthesized and placed netlists equal to the RTL from reset.
- The cycle-exact lockstep comparison covers traffic in which no rule of release 1.2
  acts, and the transfer comparison the rest, but engine closes on a full store or an
  eviction, which legitimately differ with the release's timing, are in neither; the
  locked testbench and the port-level runs with the reference model cover them. To follow
  the reset change, the lockstep forces release 1.0.1's count of taken commits to the
  count by the new rule, so it checks that rule as stated rather than on its own, and it
  leaves out the cycles named in [the gating notes](tests/gating/README.rst).
- The virus leads MBIST by 5.6% in the own power check at 900 MHz and 5.8% at 1 GHz,
  close to the 5% bar, because MBIST keeps every macro clocked while the virus leaves the
  scoreboard quads' gates closed in 12% of its cycles.
- The reset change lets each domain's logic run on for two edges behind ports that the
  pin has already closed: it can take a command, a completion or a journal move that did
  not happen at the port, and the reset then discards it, and the release can write a word
  of an epoch that it was sending into the link, which may still go out. The probes show
  at most seven `rclk` edges with words after `rst_n` falls; the interface allows eight.
- Some gated banks open on a wider condition than their load, to keep late signals
  off the gates' enables, and keep their own load mux: the scoreboard, store, list
  heads, journal, release and tagger banks of release 1.1, and in release 1.2 the
  store's free and tag banks, which open on any free request because the 512 tag
  compares come too late for their enables.
- The gating runs for drawn mutants aim at the drawn copy of each fault (slots 451,
  456 and 101 of the store, group 19's enable, way 4's scrub queue), and the release
  1.2 held-scrub runs at the way that each place's turn lands in. The same fault
  elsewhere is caught only where another run happens to reach it.
- The `+test=scrub_push` gating run rests on the release walk's timing: a scrub push
  meets a write-back only when the walk's read is not held by a record write.
- Utilization is 65.0% routed in the outline of release 1.0. The floorplan
  check holds the core to the outline fixed at RTL freeze and the floorplan utilization
  to at least the freeze's 56%, with no upper bound: the outline is fixed, and
  routability is judged by the router and the sign-off run.
- Review finding RF-1 and PR-3 show only from a random start state, which the gate
  simulation of sign-off and the gating start check give and the RTL bench does not.
- The `rclk` scan chain holds only the scanned `rclk` flops, against about 900 in each
  `clk` chain. The reset chains and the link's falling-edge sample stay out of scan.
- The global router logs no overflow figure, so the run table cannot give one for
  any layout run; no run's detailed router left a marker.
- SRAM timing and power rest on the kit's typical-only views, and the 64x28 memories
  are analysed at Liberty's 2.56 mW at 900 MHz (2.84 mW at 1 GHz), about four times
  the specification's figure.
- SLVT is 3.3% of the cells (2,514 of 76,894), because synthesis to 1.000 ns picks faster
  cells across the group-context update and the clock-gate enables, most of them on paths
  with well over 100 ps of slack ([the closure record](runs/closure_1g_59.rst)). No
  recovery of leakage by slack was run.
- The own flat timing (`make clock-slack`) and the path report read the port budgets
  before the parasitics, so their figures differ from sign-off's by some tens of ps. They
  are figures of the project; sign-off's slack is the one that is signed off.
- At 1 GHz four groups in turn can settle at one operation every four cycles, exactly
  250 per 1,000 cycles. At 1.000 ns, 32 `clk` cycles are exactly 25 `rclk` cycles, so a
  round of 8 operations in 32 cycles meets both clocks at the same phase each time and
  holds. Over 288 windows of seeds 1 to 9 it held in 5 windows on this RTL and in 3 on
  release 1.5's ([the record](runs/reset_mend_84.rst), `throughput_86`). The 1 GHz bound
  over four groups in turn is therefore the specification's 250. At 900 MHz every window
  gave 265 or more.
- A window of 3,000 cycles holds 93.75 rounds of that lock, so the same round counts 748
  to 752 operations (249 to 251 per 1,000 cycles) by where the window starts. One of the
  288 windows above read 249, below the bound of 250, although the rate within the lock
  is exactly 250. The default sign-off draw and the testbench's eight windows give 265.
- The release build's layout and own checks are of 8b76558 and its sign-off runs with
  `--record` of d98b2cc; between them only the sign-off configurations' `[[retimed]]`
  list changed. The release runs ran at c725f7f on the same build; between them only
  documents and recorded figures changed.
- The spare flops hang on ungated clock leaves across the die, so the gated share of
  `clk` flops stays below release 1.3's 98.2%.
- Hold at FF is +13.6 ps in sign-off, over the flow's 12 ps target and the 10 ps floor.
- The reference model takes a repeated epoch one to seven behind the expected sequence
  number; the interface's further bound of two repeats per group is not checked on its
  own.
- The reset race testbench moves a whole register, or a bit range, by one edge; a runt
  pulse of a clock gate and a value that is neither copy's are not modelled. No run
  reverts the `rclk` domain's reset synchronizer alone (the new count does not depend on
  it), `both_q` is not raced, and the falling-edge sample's settling is a timed path
  (+259.8 ps at 1 GHz), not a simulated one.
- The metal-only change flow is not hooked to release 1.6: the Makefile no longer
  includes it, and no fingerprint of this base was written. A metal change on release 1.6
  would need both, from the flow at 156c001.
- The sampled DRC deck checked 227 of the 330 windows on the release 1.6 GDS, in the whole
  and release runs and nine seeded draws (seeds 1 to 9), each passing (`drc_sample_92`).
  The other 103 were never drawn: 28 over 90% on macros, 57 partly on macros and 18 on
  logic only, each listed by position in [the windows](runs/drc_sample_92.txt). The last
  draws added 5 to 7 new windows each.

## Using the repository

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at
the 900 MHz grade, synthesis and the layout through global placement, equivalence of
the synthesized and placed netlists with the RTL, the sign-off command's early check on
the placed DEF, the floorplan and scan target check, the crossing and reset bounds of
every mode and grade, and the own checks' bad-input cases that need no clock tree (the
spare check among them). The port-level runs of the clock gating, release 1.2 and
survivors testbenches are the sign-off configuration's extra benches, so they still run
in CI inside the coverage and mutant checks. CI also runs the reset race testbench and
its planted cases (`make resets-checks resets-checks-bad`, under a minute). It took 22.5
minutes on 8 threads from a clean clone of c725f7f with an empty HOME (`.ci/run`, run
`ci_clone_89`, exit 0), beside a release run and the own checks of the release build,
and 15.5 minutes from a clean clone of 0a4b0ec beside one sign-off run (`ci_clone_95`).

CI aims at 20 minutes, but by release 1.4 it took 53.8 minutes under load
(`ci_clone_69`). Timed target by target on an empty build folder (`ci_targets_72`, 29.5
minutes in all), three quarters of it went to the four sign-off runs, and the rest
mostly to the own testbenches. The runs that `make signoff` repeats now run only there:

| left CI | minutes in `ci_targets_72` | run by `make signoff` as |
| --- | --- | --- |
| lock, design, bench, coverage and mutants at 1 GHz (`make ci-bench-1g`) | 7.5 | the whole sign-off run at 1 GHz |
| early check at 1 GHz (`make early-1g`) | 3.6 | the placement, sdc, constrained and exceptions checks of that run, on the routed layout |
| clock gating checks and their bad cases | 4.1 | the same targets |
| release 1.2 testbench and its bad cases | 1.7 | the same targets |
| survivors testbench and its bad cases | 0.1 | the same targets |

What stayed took 12.5 minutes in the same timing, 7.5 of them in the 900 MHz bench
run and 3.5 in the early run. The bounds check and the own checks' bad cases take
seconds and are the only runs of those scripts before `make signoff`, so they stay.
The 1 GHz constraints are then read in CI by the bounds check alone. A change that
breaks only the 1 GHz bench, or an own testbench run that is not an extra bench (the
gating monitors, random starts and lockstep, most throughput runs), shows first in
`make signoff`.

    make -j2 signoff # every stage to GDS, the whole sign-off at both grades, and the own
                     # checks and testbenches
    make handoff     # the hand-off folder: GDS, database, LEF, Liberty and SPEF per
                     # corner, netlist, SDC per mode, virus activity, IR maps, manifest
    make drc-sample  # further draws of the sampled DRC deck on the final GDS
    make clock-slack # worst setup and hold slack of each clock at SS and FF
    make power-split # power of the virus, MBIST, idle, scan shift and reset windows
                     # by part, with the share of clk flops behind a clock gate
    make check-power-1g power-split-1g  # the own power check and the split at 1 GHz,
                     # the sims at 1.000 ns (the plain targets are the 900 MHz grade's)
    make gate-timing # worst clock-gate enable setup and hold, SRAM read and input hold
    make path-classes # worst setup paths by class at SS, at the grade of SDC_GRADE
    make survivors-checks survivors-checks-bad  # the survivors testbench and its planted mutants
    make check-bounds check-bounds-bad  # crossing and reset bounds of every mode and grade,
                     # and the 1 GHz constraints with the crossing bound left at 1111 ps
    make gating-checks gating-checks-bad  # the clock gating checks and their bad cases
    make release12-checks release12-checks-bad  # the release 1.2 testbench and its bad cases
    make check-spares check-spares-bad  # the spare groups against the plan, and two bad layouts
    make resets-checks resets-checks-bad  # reset and mbist_en races on two copies of the block
    make probes probes-bad  # the reset, MBIST and latency figures of the interface, both grades
    make model       # the two protocol models (outside CI; needs the rumur package)

The metal-only change flow of releases 1.4 and 1.5 (`flow/change.mk`, `flow/change.tcl`,
the change folders and the base fingerprint under `eco/`, and their scripts) is kept as
it was and runs at commit 156c001, where `make eco-change CHANGE=eco/range_error` and its
companions are described in that commit's README. The Makefile no longer includes it,
because release 1.6 carries `err_status[5]` in its RTL and is a new layout.

Each release build was made with `make signoff THREADS=8 SYNTH_THREADS=8
LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`. The stages repeat exactly at
a fixed thread count. Between routing and fill, the ECO stage times every mode on the
routed database and repairs what misses, hold under 12 ps included; on the builds of
releases 1.0 to 1.4 it found nothing to repair. The sign-off command's own checks are not repeated by the project; where the
project checks something itself (scan shift, MBIST and the four-state run on the final
netlist, skew, SLVT share, IR maps, the power of the virus against MBIST and shift,
the crossing and reset bounds of every mode and grade), the target is in `scripts/checks.mk` and
each check has a bad input in `tests/cases/`. The bounds check's bad input is made from
`constraints/func.sdc` when it runs, so that it follows every later edit.
The clock gating checks (a monitor of every gate and SRAM clock, the wake-up probe,
port-level runs of the gating testbench, four-state and random starts, and lockstep
runs against release 1.0.1's RTL, which they read from the git history) are in
`scripts/gating.mk`, with their bad cases in `tests/gating/cases/`.

The project needs the `signoff` command (the sign-off), and the synthesis, layout,
simulation and equivalence tools named in the [tools' notes](tools/README.rst), with
OpenROAD, KLayout, Verilator, git and the ASAP7 platform of OpenROAD-flow-scripts. Builds
go to `build/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model, the SRAM models and the own checks' benches, locked |
| `model/` | the Murphi models of the journal protocol and the lookup pipeline |
| `constraints/` | one SDC per mode (`func`, `shift`, `mbist`) and one per speed grade (`grade_900`, `grade_1g`), read ahead of `func` and `mbist` |
| `flow/` | the layout stages and their settings |
| `scripts/` | the own checks, the GDS merge and small scripts of the flow |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration of each grade, the specification's limits and the open items |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `runs/` | the run table and the records of runs that decided something |
| `eco/` | the metal-only changes of releases 1.4 and 1.5 and release 1.4's base fingerprint, used at 156c001 |
| `tests/cases/` | the bad inputs of the own checks and the bad changes of the change stage |
| `tests/gating/` | the clock gating testbench, its checks and their bad cases |
| `tests/release12/` | the release 1.2 testbench (one-record throughput, the table of seven, held scrubs, resets around the marker) and its bad cases |
| `tests/survivors/` | the survivors testbench (the release table's empty flag under a store wait, scrub order at one queue entry) and its planted mutants |
| `tests/resets/` | the reset race testbench: two copies of the block, listed registers taking a reset or `mbist_en` one edge late |
| `tests/probes/` | port-level probes of the reset, MBIST and journal latency figures at both grades |
