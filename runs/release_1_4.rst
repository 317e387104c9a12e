Release 1.4
===========

Release 1.4 is release 1.3's RTL and constraints with 858 spare cells in 42 groups placed
into the layout, signed off again at both grades from one fresh-clone build, and a metal-only
ECO stage shown on that layout by a functionally neutral trial. The RTL, ports, macros,
outline, bumps, grid, every cycle count and the locked testbench are release 1.3's
(``git diff f7209cd -- rtl tb/tb_piculet_cgj.sv constraints`` is empty). What changed is in
the flow (the spare groups in the floorplan, the hold floor, thread counts as stage inputs),
the change stage and its checks, the own checks and the tests.

The build
---------

A fresh clone of ``87b1355`` was built from an empty build folder with ``make signoff
THREADS=8 SYNTH_THREADS=8 LAYOUT_THREADS=8 EQUIV_THREADS=8 SIGNOFF_FLAGS=--record`` in 83
minutes. Its routed DEF is byte-identical to that of a second build of the same commit (the
first build with spares, in the main checkout), and to a third laid out at 4 threads
(``make eco-base-bad``). Both whole runs gave ``SIGNOFF PASS`` with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record with nothing to judge:
``full_signoff_66`` at 900 MHz and ``full_signoff_1g_66`` at 1 GHz. Every own check passed and
every bad case was rejected for its reason. The timing ECO found no end under its floors and
changed nothing. The excerpt is ``full_signoff_66_report.txt``.

======================================  ==========================  ==========================
figure                                  ``full_signoff_66``         ``full_signoff_1g_66``
======================================  ==========================  ==========================
clk period                              1.111 ns                    1.000 ns
setup at SS, every mode                 +0.2316 ns                  +0.1206 ns
hold at FF, every mode                  +0.0112 ns                  +0.0112 ns
virus power                             50.33 mW                    55.70 mW
IR drop, VDD and VSS                    1.85%, 1.93%                2.04%, 2.14%
one-record epochs, locked testbench     314                         313
coverage, lines and branches            100%, 100%                  100%, 100%
mutants, default draw                   29 of 30, 20 of 20          29 of 30, 20 of 20
placed cells, utilization               77,080, 65.2%               the same layout
======================================  ==========================  ==========================

No configuration entry names a spare, and structure, equivalence and the RTL check passed
at both grades without one (R14-4). The spare check found 42 groups, 858 cells (1.1% of
the placed cells), 102 flops each on an ungated leaf of its port's tree and on a chain,
and the farthest logic cell 17.6 um from a group.

Cost of the spares
------------------

======================================  ==================  ==================
figure (900 MHz unless named)           release 1.3         release 1.4
======================================  ==================  ==================
placed cells                            74,334              77,080
cell area                               10,937 um2          11,213 um2
utilization                             64.3%               65.2%
clock tree power, sign-off              3.64 mW             3.69 mW
ungated flops, idle window (split)      0.43 mW             0.54 mW
clk flops behind a gate                 98.2%               97.6%
clk skew at flops, SS, TT, FF           26.1, 25.6, 27.0    43.4, 35.6, 35.3 ps
SLVT share                              4.5%                3.3%
virus over MBIST, own check, 1 GHz      +5.7%               +5.7%
======================================  ==================  ==================

About 1,900 of the added cells are hold buffers of the new hold floor rather than spares.
The spare flops sit on the clock roots' ungated leaves across the die, which lengthens the
latest leaves of ``clk`` and raises the skew at flops by 17 ps at SS, still well inside
80 ps. The power split is ``power_split_67``, and the path report by class
(``path_classes_66``) lost no class more than 19.2 ps at either grade.

Release runs
------------

The sign-off command's release runs read the same build, each in a clone of the release
commit with its ``build/piculet_cgj`` linked to the build:

- ``release_1_4`` (900 MHz, commit e5c0cd8): ``SIGNOFF PASS``, 29 checks, record 21 of 21.
  On the own bench alone, as the release binds, the default draw caught 26 of 30 and 19 of
  20 (survivors 3 and 7, which the survivors testbench kills, and one control mutant).
- ``release_1_4_1g`` (1 GHz, commit e5c0cd8): ``SIGNOFF PASS``, 29 checks, record 21 of
  21, the same mutant figures. It took 94 minutes beside the trial's runs and CI (the
  900 MHz run 47).

Own checks on the build (``own_checks_67``)
--------------------------------------------

======================================  ==================  ==================
figure                                  900 MHz             1 GHz
======================================  ==================  ==================
clk setup SS, hold FF (flat timing)     +210.1, +10.4 ps    +99.1, +10.4 ps
rclk setup SS, hold FF                  +242.5, +16.5 ps    +242.5, +16.5 ps
gate enables setup SS, hold FF          +260.7, +21.2 ps    +149.7, +21.2 ps
virus, MBIST, shift (own power check)   45.6, 43.0, 11.7    50.3, 47.6, 11.7 mW
idle power (split)                      9.70 mW             10.53 mW
======================================  ==================  ==================

``make eco-change-cases`` stopped the stage on each bad change with its message (a
register named as a spare, a spare taken twice, a spare that does not exist, a route stopped
before its first pass, and the heavy change routed with the other wires free, which moved
``_014471_``), and passed the same heavy change held. ``make check-eco-def-bad`` rejected a
copy of the base DEF with one segment of ``_000001_`` moved and one with a segment of the
clock net ``_014543_`` moved. ``make eco-base-bad`` laid the base out at 4 threads and the
fingerprint check rejected it, on the thread count in the stage logs alone: its netlist and
DEF were identical to the released base's.

Not reached or not run
----------------------

- DRC of the release GDS: the whole and release runs and 14 seeded draws, each passing,
  checked 247 of the 330 windows (``drc_sample_70``). The other 83 (25 over 90% on
  macros, 49 partly on macros, 9 on logic only) were never drawn and are listed by
  position there. The draws favour some windows, and the last ones added 2 to 6 new
  windows each.
- The trial's sign-off runs are recorded under ``piculet_cgj_trial`` and
  ``piculet_cgj_1g_trial`` in ``runs/signoff.csv``; see ``eco_trial_68.rst``.
