Release 1.0.1
=============

Release 1.0.1 is commit ``9d51895``. It changes no RTL, flow step or
constraint of release 1.0. It adds testbench cases, the one-record-epoch
measurement, the idle power baseline and corrected records, and it freezes
the testbench for the power work that follows.

The build
---------

A fresh clone of ``9d51895`` with an empty build folder ran ``make signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8
SIGNOFF_FLAGS=--record`` (run ``full_signoff_13``). It exited 0 after 24.7
minutes. The whole sign-off gave ``SIGNOFF PASS`` with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record with nothing to judge.
Every own check passed, and each bad-input case was rejected for its reason.
The report excerpt is ``full_signoff_13_report.txt``.

The routed DEF and the final netlist are byte for byte those of release 1.0
(``full_signoff_8``), and the GDS differs only in its header. Every figure
that the run recorded equals release 1.0's. The one new figure is the
bench's ``one_record_ops_per_kcycle``, 178.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (``full_signoff_8``)
     - release 1.0.1 (``full_signoff_13``)
   * - setup slack at SS, hold slack at FF
     - +0.073 ns, +0.0096 ns
     - +0.073 ns, +0.0096 ns
   * - IR drop VDD, VSS
     - 1.95%, 2.01%
     - 1.95%, 2.01%
   * - power at the virus
     - 61.78 mW
     - 61.78 mW
   * - cells synthesized, utilization routed
     - 59,280, 61.0%
     - 59,280, 61.0%
   * - mutants of the default draw, coverage
     - 28 of 30 and 20 of 20, 100% and 100%
     - 28 of 30 and 20 of 20, 100% and 100%
   * - one-record-epoch rate
     - not measured
     - 178 region operations per 1,000 cycles

The release run
---------------

``signoff run signoff/piculet_cgj.toml -j 8 --release --out
build/signoff/release`` on that build, with the recorded figures of
``full_signoff_13`` in the clone's ``runs/signoff.csv`` (committed as
``ee0f9ef``), took 23.6 minutes and ended in ``SIGNOFF PASS``: 29 checks
passed, the record check among them with 21 of 21 items, and frozen,
antenna, rebuilt, levels and faults had nothing to judge. The report excerpt
is ``release_1_0_1_report.txt``::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS piculet_cgj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not rerun for this release
--------------------------

The hand-off views (``handoff_2``), the idle power split (``idle_power_1``)
and the seeded DRC draws were made on the release 1.0 build, whose layout is
the same, and were not repeated on this build. The seeded mutant draws
(``mutant_draws_11``) ran on the testbench of ``67699bc``, which is the
testbench of this release.
