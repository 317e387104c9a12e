Closure: the whole sign-off from a fresh clone
==============================================

This run is ``make signoff THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8
EQUIV_THREADS=8 CHECK_THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``1b39cc3`` with an empty build folder. It rebuilt every stage from
synthesis, ran the whole sign-off into ``build/signoff/full`` in 25 minutes and
the own checks after it, 33 minutes in all. The verdict was ``SIGNOFF PASS``
(28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable,
record not applicable while recording). The figures it wrote are
``runs/signoff.csv``. An excerpt of the report is in
``full_signoff_8_report.txt``.

What changed since full_signoff_4
---------------------------------

``full_signoff_4`` failed only the static IR drop, at 2.61% on VDD and 2.44%
on VSS against 2.4%. Both worst points sat on the two 64x28 list-head
memories, which the kit's Liberty prices at 2.56 mW each in a footprint of
14.6 x 6 um, and between bump patches the M8 and M9 mesh had a single pair of
straps per rail. M8 and M9 carry only power, so the mesh now covers the whole
core at the deck's tightest step (1.6 um straps, 1.0 um apart). On the same
placement that alone brought the drop to 1.95% and 2.02% (``pdn_ir_6``), with
timing, skew and utilization unchanged (``pdn_layout_6``). No M5 to M7 strap
and no via array was added over the hot spot, so the congestion there is as
before, and no clock buffer was moved.

Two RTL changes followed the freeze. Review finding M-3 showed that a write
whose two regions share a set with seven open entries of its group could
split across two epochs. The directed test went in first and failed on the
frozen RTL (``write 553 split across epochs``), then the probe pass was fixed
to count the write's earlier regions. The MBIST hold used to keep every clock
gate open, so MBIST drew 56.6 mW against 56.7 mW for the virus. The epoch
tagger's six bank gates now close during the hold, and the review of that
change found one serious case (RF-1, gates closing before the contexts were
reset when ``mbist_en`` is high at power-up), which was fixed before this run.

Before and after
----------------

=======================  ===============  ============  ===============  ===============
figure                   full_signoff_4   pdn_ir_6 and  full_signoff_7   full_signoff_8
                         and power_ir_5   pdn_layout_6
=======================  ===============  ============  ===============  ===============
static drop, VDD         2.62%, 18.3 mV   1.95%         1.95%            1.95%, 13.7 mV
static drop, VSS         2.45%, 17.1 mV   2.02%         2.02%            2.01%, 14.1 mV
power at the virus       61.7 mW          61.75 mW      61.9 mW          61.78 mW
setup slack, SS          +0.070 ns        +0.069 ns     +0.156 ns        +0.073 ns
hold slack, FF           +0.010 ns        +0.010 ns     +0.009 ns        +0.010 ns
router markers           0                0             0                0
clk skew at flops (own)  20.6 ps (SS)     19.4 ps       21.3 ps (SS)     25.4 ps (SS)
core utilization         60.9%            60.9%         61.0%            61.0%
virus over MBIST         +0.2%            not run       +8.1%            +9.7%
cells synthesized        58,981           58,981        59,091           59,280
=======================  ===============  ============  ===============  ===============

The global router logs no overflow figure in these runs, and detailed routing
ended with no marker in each. The skew of ``pdn_layout_6`` is sign-off's, the
others are the project's own skew check at SS (``full_signoff_8``: 25.4, 18.3
and 18.2 ps at SS, TT and FF, against 80 ps).

The three worst 10 um regions of each rail are the two list-head memories
(VDD 13.7 and 12.3 mV, VSS 14.1 and 13.6 mV) and, far below them, the north
end of the store channel on VDD and the north end of the centre scoreboard
channel, with its SRAM clock buffer, on VSS (about 7.6 and 7.4 mV). The
scoreboard's compare cone has the highest cell power density of the die, as
the specification expected, but it sits near bumps and drops 5.5 to 7.4 mV.
The maps of this run are ``pictures/ir_VDD_full_signoff_8.png`` and
``pictures/ir_VSS_full_signoff_8.png``, beside those of ``power_ir_5``.

Own checks
----------

Every own check passed on this build: scan shift through all 16 chains
(12,755 flops), MBIST on all 14 macros with a planted fault caught in each,
the four-state runs of the RTL, the synthesized and the final netlist, skew,
SLVT share (0.1%) and utilization, the IR maps, and power (virus 56.8 mW,
MBIST 51.8 mW, scan shift 10.9 mW). Every bad case was rejected, but the
power check's bad case (an idle virus window) was rejected for a new reason:
with MBIST's gates closed, the idle window stays above MBIST and fails only
the 5% lead. The target looked for the old message, so ``make signoff`` ended
with exit 2. Commit ``c9cfae0`` accepts either message, and the target then
passed in the same clone. The ECO stage found nothing to repair and left the
routed database unchanged, and its own cases passed.

Not checked
-----------

The DRC deck ran on 66 of the die's 330 windows, as in every whole run; the
README gives the windows that further draws covered. The SRAM timing and
power rest on the kit's typical-only views.
