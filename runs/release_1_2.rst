Release 1.2
===========

Release 1.2 is commit ``62c0873``. It grows the release's table of epochs in
flight from three places to seven, frees a group's closing slot once its epoch
has been sent and scrubbed, starts walks only once the reset marker has been
counted back, and holds each group to two closed epochs awaiting their commits.
It adds the release 1.2 testbench and the two lockstep comparisons with release
1.0.1. Ports, macros, the outline, the power grid, the floorplan and every limit
are those of release 1.1. Placement now keeps the port buffers as placed.

The build
---------

A fresh clone of ``62c0873`` with an empty build folder ran ``make signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8
SIGNOFF_FLAGS=--record`` (run ``full_signoff_47``). It exited 0 after 43
minutes. The whole sign-off gave ``SIGNOFF PASS`` with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record with nothing to judge.
Every own check, every clock gating check and every release 1.2 run passed,
and each bad-input case was rejected for its reason. The ECO stage found no
miss in any mode and left the routed database as it was. The report excerpt is
``full_signoff_47_report.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (``full_signoff_23``)
     - release 1.2 (``full_signoff_47``)
   * - setup slack at SS, hold slack at FF
     - +0.142 ns, +0.0072 ns
     - +0.122 ns, +0.0073 ns
   * - ``clk`` skew at flops, SS, TT, FF (own check)
     - 42.8, 35.8, 34.3 ps
     - 35.2, 28.9, 27.7 ps
   * - IR drop VDD, VSS
     - 1.85%, 1.94%
     - 1.85%, 1.94%
   * - power at the virus
     - 49.85 mW
     - 50.28 mW
   * - virus, MBIST, scan shift (own power check)
     - 45.1, 42.7, 11.2 mW
     - 45.5, 42.9, 11.6 mW
   * - cells synthesized, utilization routed, SLVT share
     - 61,439, 62.0%, 2.5%
     - 66,343, 64.6%, 1.3%
   * - scan flops, MBIST cycles
     - 12,763, 2,563
     - 13,714, 2,563
   * - coverage of lines and branches
     - 100% and 98.9%
     - 100% and 100% (five hold arms left out with their reasons)
   * - one-record epochs over 16 groups (locked testbench)
     - 178
     - 314

The release run
---------------

``signoff run signoff/piculet_cgj.toml -j 6 --release --out
build/signoff/release`` on that build, with the figures of
``full_signoff_47`` in the clone's ``runs/signoff.csv``, took 38 minutes and
ended in ``SIGNOFF PASS``: 29 checks passed, the record check among them with
21 of 21 items, and frozen, antenna, rebuilt, levels and faults had nothing to
judge. The report excerpt is ``release_1_2_report.txt``::

  PASS  mutants      2 of 2 items passed, 2252 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS piculet_cgj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutant bars are held on the design's own bench alone. That
bench, release 1.0.1's, caught 26 of 30 and 19 of 20 of the default draw,
against the bars of 26 and 14, with one address-bit mutant of a list-head
memory set aside by rule. Its survivors 29 (slot 452's displacement left out
of its owns bank's gate) and 92 (place 4's table membership inverted) are
caught by the gating and release 1.2 testbenches, which the whole sign-off run
adds as extra benches (27 of 30 and 20 of 20 there). Survivors 3 and 7 are
caught by no bench, and 13 is argued in the README.

Other runs on the same build
----------------------------

- ``power_split_51`` (``make power-split``): virus 50.82 mW, MBIST 48.17 mW,
  idle 9.57 mW (4.29 mW by Liberty alone), scan shift 16.93 mW, reset 41.05
  mW, and 13,308 of 13,558 ``clk`` flops behind a clock gate (98.2%).
- ``make clock-slack``: ``clk`` +121.2 ps setup at SS and +2.6 ps hold at FF,
  ``rclk`` +260.4 ps and +12.7 ps.
- ``make gate-timing`` on the final database: enable setup +159.1 ps at SS
  and enable hold +13.3 ps at FF.
- ``handoff_49`` (``make handoff``): 19 files in 58 s, every view within
  0.34 ps of flat timing.
- ``drc_sample_48``: seeded draws of the sampled DRC deck on the release GDS
  (see the README for the windows checked).
- The wake-up probe of the gating checks: ``jrn_valid`` 5 to 6 cycles after an
  accepted write over 12 probes, with every gate closed at the accepting edge.
