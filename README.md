# Piculet-CGJ

Piculet-CGJ is the consistency-group journal engine of a synchronous-replication
storage controller. It takes write descriptors from the front end, splits them at
8 KiB region boundaries, tags each region operation with the open epoch of its
consistency group, sends the tagged descriptors to the local media path, and streams
every closed epoch to the replication link once all of its local writes have
completed. The remote site applies an epoch only at its commit, so it always holds a
state that the primary held at an epoch boundary.

The block is one flat level, `piculet_cgj`, in ASAP7 at 900 MHz (`clk`) with the
link side at 781.25 MHz (`rclk`): 48 group contexts, about 59,000 cells and 14 SRAM
macros (eight scoreboard ways and four descriptor-store banks of 256x64, two list-head
memories of 64x28).

<img src="doc/layout.png" alt="routed layout" width="420">

The routed layout of releases 1.0 and 1.0.1 (the same layout): the scoreboard ways
(W) and the descriptor-store banks (S) stand along the north edge, the list-head
memories below the centre, and the logic fills the channels and the south half. The
grey levels are cell density, the thin lines the M8 and M9 supply straps, and the
dots the bumps.

## Status

**Release 1.0.1, signed off** (version 1.0.1, commit 9d51895, runs of 2026-12-23).
The RTL and flow of commit 9d51895, built from a fresh clone with an empty build
folder, gave SIGNOFF PASS in the whole sign-off run `full_signoff_13` (28 checks, in
25 minutes with the own checks), every own check passed on that build, and the
sign-off command's release run `release_1_0_1` on the same build gave
SIGNOFF PASS with the release bars (29 checks, record 21 of 21, see
[its record](runs/release_1_0_1.rst)). Its figures are recorded in
[runs/signoff.csv](runs/signoff.csv) (commit ee0f9ef), and the later commits change
only records, documents and the own checks' default sign-off folder. Release 1.0.1 changes
no RTL, flow or constraint of release 1.0: its routed DEF and netlist are identical to
release 1.0's, and every recorded figure came out the same. It adds the testbench
cases below, the one-record-epoch rate, the idle power baseline and corrected
records. The testbench is frozen at this release.

The earlier release is **release 1.0** (version 1.0, commit 1b39cc3, runs
`full_signoff_8` and `release_1_0` of 2026-12-23, see [its record](runs/release_1_0.rst)).
RTL freeze was declared at commit 99d2446, and the two RTL changes after it (the fix
of review finding M-3 and the clock gates that close in MBIST) are in the
[design review table](doc/design_review.rst).

| target (the specification's) | limit | measured | run, commit |
| --- | --- | --- | --- |
| clk period, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns | +0.073 ns worst slack | full_signoff_13, 9d51895 |
| hold at FF, every mode | 0 ns | +0.010 ns worst slack | full_signoff_13, 9d51895 |
| clk setup at SS and hold at FF, own flat timing | | +64.0 ps and +8.3 ps | clock-slack on the full_signoff_13 layout, 9d51895 |
| rclk period 1.28 ns: setup at SS and hold at FF, own flat timing | 0 ns | +308.6 ps and +13.1 ps | clock-slack on the full_signoff_13 layout, 9d51895 |
| clk skew at flops | 80 ps | 25.4, 18.3, 18.2 ps at SS, TT, FF (own check) | full_signoff_13, 9d51895 |
| SLVT share of cells | 35% | 0.1% | own check, full_signoff_13, 9d51895 |
| region operations per 1,000 cycles | 500 or more | 500 | full_signoff_13 `test=throughput`, 9d51895 |
| region operations per 1,000 cycles, one record in every epoch | (none) | 178, one link word each | full_signoff_13 `test=throughput`, 9d51895 |
| journal latency of a single-region write | 7 cycles | 6 cycles | full_signoff_13 `test=latency`, 9d51895 |
| power virus length | under 50,000 cycles | 28,805 cycles | full_signoff_13 `test=virus`, 9d51895 |
| static IR drop at the virus power, per rail (3% at 1.25 times) | 2.4% | VDD 1.95% (13.7 mV), VSS 2.01% (14.1 mV) | full_signoff_13, 9d51895 |
| power at the virus, 256x64 macros at 3 mW | | 61.78 mW | full_signoff_13, 9d51895 |
| virus power above MBIST and scan shift | highest, by 5% | virus 56.8 mW, MBIST 51.8 mW (+9.7%), shift 10.9 mW | own check, full_signoff_13, 9d51895 |
| idle power (clocks running, no traffic), 256x64 macros at 3 mW | (none) | 55.55 mW, 89.5% of the virus's 62.07 mW by the same method | idle_power_1 on the release 1.0 layout, 8fbddc3 |
| cells | 100,000 (about 50,000 planned) | 59,280 synthesized | full_signoff_13, 9d51895 |
| core utilization | 56% at the floorplan | 56.0% at the floorplan with taps, 61.0% routed | floorplan check in ci_clone_14, e125126; own check, full_signoff_13, 9d51895 |
| die area | 31,365 um2 | 31,365 um2 (216.324 x 144.990 um, core 214.164 x 142.830 um) | full_signoff_13, 9d51895 |
| coverage, lines and branches | 90% | 100% and 100% (one unreachable branch excluded) | full_signoff_13, 9d51895 |
| mutants caught, default draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | full_signoff_13, 9d51895 |
| mutants caught, `--seed 7` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutant_draws_11, 67699bc |
| mutants caught, `--seed 11` | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | mutant_draws_11, 67699bc |
| MBIST on the final netlist, a planted fault in each macro | every macro | 14 of 14 pass, 14 of 14 faults flagged | own check, full_signoff_13, 9d51895 |
| scan shift on the final netlist | every chain | 16 chains, 12,755 flops | own check, full_signoff_13, 9d51895 |
| DRC windows checked, each draw passing | 330 | 276 of 330 in 52 draws of 66 windows | full_signoff_8 and drc_sample_12 on the GDS of 1b39cc3 (the same layout) |

The layout of release 1.0.1 is release 1.0's, so the figures made on the release 1.0
build (the idle power and the DRC draws) hold for it too. The run table
[runs/runs.csv](runs/runs.csv) lists every run that decided something, and `runs/`
holds the records and report excerpts of the whole runs. The hand-off views of the
release 1.0 build were written and checked by `make handoff` (run `handoff_2`); they
hold for release 1.0.1, whose layout is the same, and the
[integration notes](doc/integration.rst) give their use.

### Closed in release 1.0.1

- The `--seed 7` survivors 21 (a scrub-pending tag on way 2) and 26 (a slot's owns
  flag) are caught by new directed fills, and the `--seed 11` survivors 2, 31, 95, 99
  and 104 by a full store whose rotation must close several groups and by two groups
  that refill the store in alternate blocks ([the draws](runs/mutant_draws_11.rst)).
- The link rate with one-record epochs (review finding DR-13) is measured in the
  throughput run: 178 region operations per 1,000 cycles, one link word each, with the
  backpressure at the command port because the release holds at most three epochs
  awaiting their commit count. The interface specification and the review table say so.
- The idle power baseline is recorded by part beside the virus and MBIST
  ([idle_power_1](runs/idle_power_1.rst), and the plan's power section).
- The plan's scan, clock, floorplan and unit figures now match the release build,
  the run table gives "not logged" where the router logged no overflow figure, and
  the release 1.0 record counts the 62,380 stock DRC markers by rule and place.

### Known misses and weaknesses

- Two mutants of the default draw survive, and no run at the ports can tell them
  apart from the design. A lookup issued for a packet (mutant 12) reads the ways in a
  cycle with no other access, and its data and the registers it loads are used only
  by writes and probes, which load them again. An inverted clock on the scoreboard's
  stage-3 registers (mutant 18) makes them load at the falling edge before, from
  registered inputs that are stable then, and nothing reads them in that half cycle.
- The `--seed 7` draw leaves three survivors besides those. Two change only power (a
  bank clock gate's test pin, which sign-off holds low, and the open list read in
  every idle cycle). The third (mutant 28, slot 36's live flag set whenever the
  store's registered write slot names it) changes that flag only in a cycle with no
  store write in which slot 36's record is also killed. A coalesce kill always comes
  with a record write, and a walk kill names a region predecessor, which is never the
  newest record or a free prefetched slot, the only slots that the register holds in
  a cycle with no write. A probe over all twelve runs saw 4,650 kills and none in
  such a cycle. The argument is not a proof.
- The `--seed 11` draw leaves mutant 19 (one slot's live flag set by the reset), which
  no port sequence can show: the flag is read only for slots on a closing list, and
  every such slot was written after the reset.
- The branch of the issue control for a later region of a write that finds the store
  short cannot be reached: the first region reserves slots for the whole write, and
  each later region is decided after a cycle on which one of those slots enters the
  free-slot prefetch. It is excluded from coverage with that reason.
- Review finding RF-1 (the bank gates closing before the group contexts are reset
  when `mbist_en` is high at power-up) shows only from a random start state, which the
  gate simulation of sign-off gives and the RTL bench does not.
- The `rclk` scan chain holds only the 158 scanned `rclk` flops, against 839 or 840 in
  each `clk` chain.
- The DRC deck samples 66 of the die's 330 windows per run. The whole run and 51
  further seeded draws on the release GDS checked 276 windows, every draw passing
  ([the count](runs/drc_sample_12.txt)). The draws were to go on until three in a row
  added no window, and that was not reached: the last fifteen added 1, 0, 1, 1, 0, 3,
  0, 1, 2, 1, 0, 0, 1, 1 and 0 windows, so the sampler still finds a few. Of the 54
  windows never drawn, 16 lie almost wholly over macros, 30 partly and 8 over logic
  only.
- When every write closes its group's epoch, the engine sustains 178 region
  operations per 1,000 cycles (160 M/s), below the front end's peak of under 225 M/s
  that the requirements imply, so such a stream backs up into the front end. The
  bound is the release's three epochs awaiting their commit count, not the link. It
  stands as measured, since this release changes no RTL.
- The idle engine draws 89.5% of the virus power, because every macro and three
  quarters of the flops are clocked every cycle (review finding RF-2). This is the
  baseline for the power work after this release.
- The global router logs no overflow figure, so the run table cannot give one for
  any layout run; no run's detailed router left a marker.
- SRAM timing and power rest on the kit's typical-only views, and the 64x28 memories
  are analysed at Liberty's 2.56 mW, four times the specification's 0.6 mW.

## Using the repository

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and
the layout through global placement, equivalence of the synthesized and placed
netlists with the RTL, the sign-off command's early check on the placed DEF, the
floorplan and scan target check, and the own checks' bad-input cases. It took 10
to 12 minutes on 8 threads from a clean clone with an empty HOME (runs
`ci_clone_14` and `ci_clone_15`).

    make signoff     # every stage to GDS, then the whole sign-off and the own checks
    make handoff     # the hand-off folder: GDS, database, LEF, Liberty and SPEF per
                     # corner, netlist, SDC per mode, virus activity, IR maps, manifest
    make drc-sample  # further draws of the sampled DRC deck on the final GDS
    make clock-slack # worst setup and hold slack of each clock at SS and FF
    make power-split # power of the virus, MBIST, idle and reset windows by part
    make model       # the two protocol models (outside CI; needs the rumur package)

Each release build was made with `make signoff THREADS=8 SYNTH_THREADS=8
LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`. The stages repeat exactly at
a fixed thread count. Between routing and fill, the ECO stage times every mode on the
routed database and repairs what misses; on the builds of releases 1.0 and 1.0.1 it
found nothing to repair. The sign-off command's own checks are not repeated by the project; where the
project checks something itself (scan shift, MBIST and the four-state run on the final
netlist, skew, SLVT share, IR maps, the power of the virus against MBIST and shift),
the target is in `scripts/checks.mk` and each check has a bad input in `tests/cases/`.

The project needs the `signoff` command (the sign-off), and the synthesis, layout,
simulation and equivalence tools named in the [tools' notes](tools/README.rst), with
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts. Builds
go to `build/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model, the SRAM models and the own checks' benches |
| `model/` | the Murphi models of the journal protocol and the lookup pipeline |
| `constraints/` | one SDC per mode: `func`, `shift`, `mbist` |
| `flow/` | the layout stages and their settings |
| `scripts/` | the own checks, the GDS merge and small scripts of the flow |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | the bad inputs of the own checks |
