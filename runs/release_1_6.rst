Release 1.6 (release_build_87, release_1_6, release_1_6_1g)
===========================================================

Release 1.6 is a new layout from synthesis of the RTL with synchronized resets, the new
count of taken commits, the single register behind ``mbist_en`` and ``err_status[5]``
(record of the change: ``reset_mend_84``). The outline, macro places, grid, spare groups
and flow settings are release 1.5's, except that falling-edge flops have no scan twin and
that the flow no longer frees ``mbist_en``.

Build. A fresh clone of 8b76558 with an empty build folder ran ``make -j2 signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`` from
15:06 UTC on 2026-12-25. Synthesis to GDS took about four minutes and gave the same routed
figures as the development build of the same RTL (setup +48.4 ps at SS and hold +14.0 ps at
FF in the flow). The first 900 MHz sign-off run stopped in the RTL check:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 291 s
           error run: [[retimed]] registers: 'u_release.held_taken_q' matches no register of the RTL

d98b2cc took the two names out of both configurations. The 1 GHz run of the same ``make``
read the corrected configuration, and the 900 MHz run was started again by hand on the
same build with ``--record``. The recipe then stopped on the first run's status, so its
second line, the own checks and testbenches, was run by hand as written (``make -j1 -k
checks checks-bad eco-cases gating-checks gating-checks-bad release12-checks
release12-checks-bad survivors-checks survivors-checks-bad probes probes-bad resets-checks
resets-checks-bad IR_RUN=build/signoff/full_1g``), and exited 0 in 33 minutes
([excerpt](release_build_87_report.txt)).

======================  =======  ==============  ============  ========  ===============
run                     checks   setup SS (ns)   hold FF (ns)  power     IR VDD, VSS
======================  =======  ==============  ============  ========  ===============
full_signoff_87         28 PASS  +0.1635         +0.0136       50.32 mW  1.85%, 1.93%
full_signoff_1g_87      28 PASS  +0.0536         +0.0136       55.70 mW  2.05%, 2.14%
======================  =======  ==============  ============  ========  ===============

The worst setup path at 1 GHz runs from store bank 1's low macro to its high macro (the
walk's read into the next address), a path of the new placement; release 1.5 had +0.1135
ns. Port skew is 14.9 ps over 777 ``clk`` port registers. Mutants: 29 of 30 and 20 of 20
at both grades, survivor default 13 as in every release. Own checks on the build: scan 16
chains and 13,768 flops each at its length, MBIST 2,564 cycles and 14 of 14 with every
planted cell flagged, four-state clean on RTL, synthesized and final netlists, skew at
flops 33.3, 27.2 and 25.7 ps, SLVT 3.3% (2,514 of 76,894), own power 45.5, 43.1 (+5.6%) and
11.7 mW at 900 MHz and 50.4, 47.6 (+5.8%) and 11.7 mW at 1 GHz, and every bad case
rejected, those of the gating, release 1.2, survivors, probe and reset race testbenches
among them.

Release runs. ``signoff run signoff/piculet_cgj.toml --release`` and the 1 GHz
configuration's, at c725f7f (the commit that holds the recorded rows), on the release
build:

==============  =======  ==============  =========================
run             checks   record          own bench, default draw
==============  =======  ==============  =========================
release_1_6     29 PASS  21 of 21 items  26 of 30 and 19 of 20
release_1_6_1g  29 PASS  21 of 21 items  26 of 30 and 19 of 20
==============  =======  ==============  =========================

On the own bench alone the survivors are default mutants 3, 7, 13 and 28 and control
mutant 92, as in the release runs of release 1.5; the survivors testbench, an extra bench
that the release leaves out, kills 3 and 7.

Other runs on the build:

- ``power_split_91``: idle 9.72 mW at 900 MHz and 10.56 mW at 1 GHz (4.44 and 4.70 mW by
  Liberty), 13,254 of 13,591 ``clk`` flops behind a clock gate (97.5%).
- ``handoff_90``: ``make handoff`` wrote 23 files. The Liberty views give ``mbist_en``
  setup and hold arcs to ``clk``, and the 60 port checks of the views are within 0.32 ps
  of flat timing.
- ``ci_clone_89``: a clean clone of c725f7f with an empty HOME ran ``.ci/run`` and exited 0
  in 22.5 minutes, beside the 900 MHz release run and the own checks.
- ``drc_sample_92``: seeded DRC draws 1 to 9 on the release GDS each passed; with the whole
  and release runs they checked 227 of the 330 windows (103 never drawn, listed in
  ``drc_sample_92.txt``).

The locked testbench read in place
----------------------------------

The lock's ``tb/journal_model.sv`` and ``tb/tb_piculet_cgj.sv`` hold the range error and
the handling of a reset marker sent again after a link reset. They are identical to the
copies that the two patches had made (``diff`` of the patched copies against the lock's
files is empty), so commit 0a4b0ec copied them into ``tb/``, pointed every bench, own
check and sign-off configuration at ``tb/`` and removed the patches. The same release
build was signed off again from a clone of 0a4b0ec:

================  =======  ==============  =========================  ==========  =========
run               checks   record          own bench, default draw    setup (SS)  power
================  =======  ==============  =========================  ==========  =========
tb_full_94        29 PASS  21 of 21 items  26 of 30 and 19 of 20      +0.1635 ns  50.32 mW
tb_full_1g_94     29 PASS  21 of 21 items  26 of 30 and 19 of 20      +0.0536 ns  55.70 mW
================  =======  ==============  =========================  ==========  =========

Both are run ``tb_signoff_94`` (``tb_signoff_94_report.txt``); bench 16 of 16 at each
grade, hold +0.0136 ns, every figure equal to ``full_signoff_87`` and
``full_signoff_1g_87``. The own checks of ``make signoff`` on the same build and clone
(``tb_checks_96``) passed with every bad case rejected, at the figures above. A clean
clone of 0a4b0ec ran ``.ci/run`` with an empty HOME and exited 0 in 15.5 minutes
(``ci_clone_95``).
