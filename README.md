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

The routed layout: the two scoreboard quads and the descriptor-store quad stand along
the north edge, the list-head memories below the centre quad, and the logic fills the
south half.

## Status

**Not signed off.** RTL freeze was declared at commit 99d2446, with the outline in
the table below. The last whole sign-off run (run `full_signoff_4`, see
[its run record](runs/full_signoff_4.rst)) passes every check except the
static IR drop, which misses the specification's 2.4% on both rails at the two
list-head memories. That item stands in the [open items](signoff/pending) with its
figure and cause. The virus now draws 0.1 mW more than the MBIST run, which holds
every clock gate open, so that margin is thin.

Known weaknesses, also in the design review table: a multi-region
write whose two regions share a set that holds seven of its group's open entries can
still split across two epochs (case M-3, not tested); the rclk scan chain holds only
the 160 rclk flops, against about 830 in each clk chain; one branch of the issue
control (a later region of a write finding the store short) is not reached by the
bench, and two mutants survive (a scoreboard read for packets that never use it, and
an inverted clock on a stage register that loads every other cycle).

| target (the specification's) | limit | measured | run |
| --- | --- | --- | --- |
| clk period, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns | +0.070 ns worst slack | full_signoff_4 |
| hold at FF, every mode | 0 ns | +0.010 ns worst slack | full_signoff_4 |
| rclk period | 1.28 ns | met (slack items all pass) | full_signoff_4 |
| clk skew at flops | 80 ps | 19.6 ps (sign-off); 20.6, 18.3, 20.2 ps at SS, TT, FF (own check) | full_signoff_4 |
| SLVT share of cells | 35% | 0.1% | own check, full_signoff_4 layout |
| region operations per 1,000 cycles | 500 or more | 500 | bench, `test=throughput` |
| journal latency of a single-region write | 7 cycles | 6 cycles | bench, `test=latency` |
| power virus length | under 50,000 cycles | 28,820 cycles | bench, `test=virus` |
| static IR drop at the virus power, per rail | 2.4% | VDD 2.62%, VSS 2.45% (open) | power_ir_5 (the final virus on the full_signoff_4 layout) |
| virus power above MBIST and scan shift | highest | virus 56.7 mW, MBIST 56.6 mW, shift 10.9 mW | own check, full_signoff_4 layout |
| power at the virus, 256x64 macros at 3 mW | | 61.7 mW | power_ir_5 |
| cells | 100,000 (about 50,000 planned) | 58,981 synthesized | synthesis at RTL freeze |
| core utilization at the floorplan | 56% | 55.4% | floorplan stage |
| core outline (3:2) | | 214.164 x 142.830 um, die 216.324 x 144.990 um | RTL freeze |
| coverage, lines and branches | 90% | 100% and 99.8% | bench coverage run |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | bench coverage run |

The open items are listed in [signoff/pending](signoff/pending). The IR drop needs a
denser grid around the list-head memories, which sit between the bump columns.

## Using the repository

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and
the layout through global placement, equivalence of the synthesized and placed
netlists with the RTL, the sign-off command's early check on the placed DEF, the
floorplan and scan target check, and the own checks' bad-input cases. It takes about
15 minutes on 8 threads.

    make signoff     # every stage to GDS, then the whole sign-off and the own checks
    make views       # hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make model       # the two protocol models (outside CI; needs the rumur package)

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
