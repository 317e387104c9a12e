Release 1.1
===========

Release 1.1 is commit ``9dca3fd``. It gates the clocks of the macro branches
and of nearly every register bank (279 clock gates over 98.5% of the ``clk``
flops), adds the clock gating testbench and its checks, and packs the register
arrays whose words load on clocks of their own. Function, ports, latency,
throughput, the outline, the power grid and every limit are those of release
1.0.1.

The build
---------

A fresh clone of ``9dca3fd`` with an empty build folder ran ``make signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8
SIGNOFF_FLAGS=--record`` (run ``full_signoff_23``). It exited 0 after 38
minutes. The whole sign-off gave ``SIGNOFF PASS`` with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record with nothing to judge.
Every own check and every clock gating check passed, and each bad-input case
was rejected for its reason. The ECO stage found no miss in any mode and left
the routed database as it was. The report excerpt is
``full_signoff_23_report.txt``.

An earlier build of the same RTL, flow and constraints, from a fresh clone of
``43e73b9`` (``full_signoff_20``), also gave ``SIGNOFF PASS`` and recorded the
same 21 figures, byte for byte. Its release run was lost with the build folder
when the machine was replaced, so the release was built again from the commit
that holds the gating testbench's later runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0.1 (``full_signoff_13``)
     - release 1.1 (``full_signoff_23``)
   * - setup slack at SS, hold slack at FF
     - +0.073 ns, +0.0096 ns
     - +0.142 ns, +0.0072 ns
   * - ``clk`` skew at flops, SS, TT, FF (own check)
     - 25.4, 18.3, 18.2 ps
     - 42.8, 35.8, 34.3 ps
   * - IR drop VDD, VSS
     - 1.95%, 2.01%
     - 1.85%, 1.94%
   * - power at the virus
     - 61.78 mW
     - 49.85 mW
   * - virus, MBIST, scan shift (own power check)
     - 56.8, 51.8, 10.9 mW
     - 45.1, 42.7, 11.2 mW
   * - cells synthesized, utilization routed, SLVT share
     - 59,280, 61.0%, 0.1%
     - 61,439, 62.0%, 2.5%
   * - scan flops, MBIST cycles
     - 12,755, 2,563
     - 12,763, 2,563
   * - coverage of lines and branches
     - 100% and 100%
     - 100% and 98.9%

The release run
---------------

``signoff run signoff/piculet_cgj.toml -j 8 --release --out
build/signoff/release`` on that build, with the figures of
``full_signoff_23`` in the clone's ``runs/signoff.csv``, took 27.7 minutes and
ended in ``SIGNOFF PASS``: 29 checks passed, the record check among them with
21 of 21 items, and frozen, antenna, rebuilt, levels and faults had nothing to
judge. The report excerpt is ``release_1_1_report.txt``::

  PASS  mutants      2 of 2 items passed, 1649 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS piculet_cgj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutant bars are held on the design's own bench alone. That
bench, release 1.0.1's, caught 27 of 30 and 20 of 20 of the default draw,
against the bars of 26 and 14. Its survivors 13 and 26 are caught by the
gating testbench, which the whole sign-off run adds as an extra bench (29 of
30 there), and 12 is argued in the README.

On the same build
-----------------

``make clock-slack``, ``make gate-timing`` and ``make power-split`` (run
``power_split_24``) ran on the build after the sign-off run and gave the
figures of the earlier build: ``clk`` +122.6 ps setup at SS and +7.1 ps hold at
FF, clock-gate enables +165.5 ps and +18.5 ps, idle 9.56 mW. ``make handoff``
(run ``handoff_25``) wrote and checked the hand-off views in 22 seconds. The
IR maps of the sign-off run are ``pictures/ir_VDD_full_signoff_23.png`` and
``pictures/ir_VSS_full_signoff_23.png``. Both worst points sit on the
list-head memories, as in release 1.0, and the rest of the die stays below
about 8 mV. Run
``drc_sample_29`` drew the sampled DRC deck 22 more times on this GDS, each
passing, which with the whole run's 66 windows checked 247 of the 330.
