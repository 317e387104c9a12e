Closure at 1 GHz (closure_1g_59)
================================

Release 1.2's own layout, timed with the 1 GHz constraints, kept +10.6 ps of setup slack at SS
and +7.3 ps of hold at FF (``path_classes_55``). Every class of paths met 1,000 ps, so the plan
for closure was a rebuild from synthesis with the 1 GHz constraints in the flow, with no RTL
change and no new setting, and the layout judged at global route and after routing.

Attempt 1: the rebuild at 1 GHz
-------------------------------

Commit 4fb0782 made the flow read ``constraints/grade_1g.sdc`` ahead of the functional
constraints, so synthesis, placement, the repair after the tree and the repair after global
routing all work to 1,000 ps. The RTL, the floorplan, the grid and every flow setting are those
of release 1.2. The build ran from synthesis to GDS with 8 threads in about 5 minutes, and a
fresh clone of the same commit gave an identical netlist and routed DEF.

=========================================  ===========  ==================
stage                                      setup (ps)   hold (ps)
=========================================  ===========  ==================
global placement (no tree, estimate)       -100.5       (not timed)
clock tree, SS / FF                        +36.1        +10.0 (FF)
global route, before repair                +21.6        -2.3
global route, after repair                 +92.1        +10.1
routed, SS / FF                            +96.6        +5.9 (FF)
ECO stage                                  nothing to repair
=========================================  ===========  ==================

The placement figure is the reset assertion path into the ``clk`` reset synchronizer, timed
with ideal clocks before the tree is built. It is met once the tree is in.

Sign-off of this layout at 1 GHz (``signoff/piculet_cgj_1g.toml``, timing, power and IR checks)
gave setup +0.11677 ns at SS in the functional and MBIST modes, hold +0.007067 ns at FF, virus
power 55.48 mW and IR drop 2.139% (VDD 14.31 mV at (127.6, 56.1) um, VSS 14.97 mV at
(88.7, 55.7) um). The drop is under the 2.3% that would have called for vias and straps over the
two list-head memories, so the grid is unchanged.

The path report on the routed layout with sign-off's SS parasitics (``make path-classes``):

==================  ==============  ================  ===================================
class               1 GHz (ps)      900 MHz (ps)      SLVT cells on the worst paths (1 GHz)
==================  ==============  ================  ===================================
port                +95.5           +206.5            124
slot allocation     +115.3          +226.3            224
way compare         +125.0          +236.0            65
group context       +127.6          +238.6            1,078
other               +129.2          +240.2            193
lookup issue        +132.8          +243.8            72
release             +136.6          +247.6            274
gate enable         +155.9          +266.9            446
walk's loop         +169.4          +280.4            13
cycle-3 cone        +169.6          +280.6            98
crossing            +559.0          (over 600)        0
==================  ==============  ================  ===================================

Synthesis to the shorter period put 4.5% of the routed cells in SLVT (3,349 of 74,334 by the
own cell-mix check, against 1.3% in release 1.2), mostly in the group-context update and the
clock-gate enables, whose many endpoints each take a few cells. The limit is 35%.

The report's port figure is 21 ps below sign-off's worst setup slack (+116.8 ps), because the
report reads the port budgets in a session of its own. It is a figure of the project, and
sign-off's slack is the one that counts.

No second or third attempt was needed. The grade is closed in cells, with every cycle count of
release 1.2, and no lockstep or equivalence proof of an RTL change was needed.
