Release 1.3
===========

Release 1.3 adds a 1 GHz speed grade to the block of release 1.2. One netlist, one routed
database and one GDS are closed at 1 GHz and signed off as ``piculet_cgj`` (900 MHz, the
unchanged limits) and as ``piculet_cgj_1g`` (1 GHz). The RTL, ports, macros, outline, bumps,
grid and every cycle count are release 1.2's. What changed is in the constraints (a file per
grade that sets the periods, from which the crossing, reset and half-period port bounds are
derived), the flow (which reads the 1 GHz grade from synthesis on), the 1 GHz configuration
and design description, the own checks at both grades, and the tests.

The build
---------

A fresh clone of ``4fb0782`` was built with an empty build folder from synthesis to GDS
(``make gds THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8``, about 5 minutes).
Its netlist and routed DEF are identical to those of a second build of the same commit. The
clone was then brought to ``d102686``, which changes no RTL, flow or constraint, and ran
``make signoff THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8
SIGNOFF_FLAGS=--record``. It rebuilt no stage, and ran the whole sign-off at each grade one
after the other, then the own checks. Both whole runs gave ``SIGNOFF PASS`` with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record with nothing to judge:
``full_signoff_58`` at 900 MHz in 44 minutes and ``full_signoff_1g_58`` at 1 GHz in 32
minutes. Every own check passed and every bad case was rejected for its reason (64 of them).
The ECO stage found no miss in any mode. The excerpt is ``full_signoff_58_report.txt``.

======================================  ==========================  ==========================
figure                                  ``full_signoff_58``         ``full_signoff_1g_58``
======================================  ==========================  ==========================
clk period                              1.111 ns                    1.000 ns
setup at SS, every mode                 +0.2164 ns                  +0.1168 ns
hold at FF, every mode                  +0.0071 ns                  +0.0071 ns
virus power                             50.13 mW                    55.48 mW
IR drop, VDD and VSS                    1.85%, 1.93%                2.04%, 2.14%
one-record epochs, locked testbench     314                         313
coverage, lines and branches            100%, 100%                  100%, 100%
mutants, default draw                   27 of 30, 20 of 20          27 of 30, 20 of 20
cells synthesized, utilization          65,404, 64.3%               the same layout
======================================  ==========================  ==========================

The release runs
----------------

The sign-off command's release runs used the same build from clones whose build folder links
to it. ``release_1_3`` ran ``signoff run signoff/piculet_cgj.toml --release`` at ``5b520be``
(the 900 MHz figures recorded) and gave ``SIGNOFF PASS`` with 29 checks, record 21 of 21, in
50 minutes. On the own bench alone, as the release binds, the default draw caught 26 of 30
and 19 of 20. ``release_1_3_1g`` ran ``signoff run signoff/piculet_cgj_1g.toml --release`` at
``466e19e`` (the 1 GHz figures recorded) and gave ``SIGNOFF PASS`` with 29 checks, record 21 of 21, in 42 minutes, and 26 of 30 and
19 of 20 on the own bench alone. The excerpts are
``release_1_3_report.txt`` and ``release_1_3_1g_report.txt``.

Between ``d102686`` and these commits only the release 1.2 testbench's 1 GHz bounds, the own
checks and their make targets, the CI targets, the documents and the recorded figures changed.
The own checks of those commits ran on the release build as ``own_checks_61``: the bound
check at both grades and its bad case, the path report, the own flat timing, the gate timing,
and the power check and power split at both grades, each passing.

Still open
----------

The README's Known misses list what stays open, among them the DRC windows never drawn on the
release GDS, the SLVT share of 4.5%, the own flat timing's port figure 21 ps below sign-off's,
and the four-group windows at exactly 250 per 1,000 cycles at 1 GHz on seeds 2 and 5.
