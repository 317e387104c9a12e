Release 1.5 (release_build_78, release_1_5, release_1_5_1g)
===========================================================

Release 1.5 is the metal-only change ``eco/range_error`` on the release 1.4 base. Its
layout is the change's final database, ``build/eco/range_error/final.*``.

Build. A fresh clone of 2cd9163 with an empty build folder ran ``make -j2 signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`` from
03:15 to 04:57 UTC on 2026-12-25 and exited 0. The base was rebuilt in about four minutes
and matched its fingerprint, the change was built on it and matched its own, and the two
layouts were signed off two runs at a time ([excerpt](release_build_78_report.txt)):

==========================  ============  =======  ==============  ============  ========
run                         layout        checks   setup SS (ns)   hold FF (ns)  power
==========================  ============  =======  ==============  ============  ========
full_signoff_78             base, 900     28 PASS  +0.2316         +0.0112       50.33 mW
full_signoff_1g_78          base, 1 GHz   28 PASS  +0.1206         +0.0112       55.70 mW
range_error_signoff_78      change, 900   29 PASS  +0.2245         +0.0111       50.33 mW
range_error_signoff_1g_78   change, 1 GHz 29 PASS  +0.1135         +0.0111       55.70 mW
==========================  ============  =======  ==============  ============  ========

The base's figures equal release 1.4's. On the change, equivalence with the resynthesized
patched RTL and the RTL check against the patched RTL proved 13,776 registers and 283
outputs; ``[frozen]`` kept its seven kinds with 0 changes; the goals held cells added,
removed, resized and moved at 0 and nets rerouted at 25 (bound 26); port skew was 26.3 ps
at SS over 777 port registers (the spare flop among them), and IR drop 1.85% and 1.93%
(900) and 2.04% and 2.14% (1 GHz). Every own check and bad case of the base and of the
change passed, among them scan (16 chains, 13,816 flops, each at its length), MBIST (2,563
cycles, 14 of 14), the four-state checks on the change's RTL and netlists, the chain cases,
the configuration check and the early equivalence.

Release runs. ``signoff run eco/range_error/piculet_cgj_range_error.toml --release`` and
the 1 GHz configuration's, at 17d001e (the commit that holds the recorded rows), on a
clone whose build folder linked the release build's base and held a copy of its change
folder (the change's fingerprint matched the copy):

==============  =======  =====================  ===========================
run             checks   record                 own bench, default draw
==============  =======  =====================  ===========================
release_1_5     30 PASS  21 of 21 items         26 of 30 and 19 of 20
release_1_5_1g  30 PASS  21 of 21 items         26 of 30 and 19 of 20
==============  =======  =====================  ===========================

The first 900 MHz release run was killed by the kernel for want of memory (the sign-off
process held 7 GB) while the 1 GHz release run and the own checks of the build ran beside
it. It was started again once those had ended and passed. 

Hand-off. ``make handoff-change`` in the release clone (``handoff_80``) wrote 22 files
from the change's layout, with the 1 GHz change run as the power and IR source. The
Liberty views give ``err_status[5]`` a rising-edge arc from ``clk``, and the port checks
of the views were within 0.36 ps of flat timing. The manifest records the clone as having
uncommitted changes, which were the rows that ``--record`` had written.

Not run again for release 1.5: the release 1.2 testbench's rates, the own flat timing and
the gate timing (the change adds no gate enable and no path to one), which are release
1.4's.
