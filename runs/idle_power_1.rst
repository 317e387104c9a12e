Idle power baseline on the release build
========================================

This run measures what the engine draws when it has nothing to do, split by
part beside the virus and MBIST windows, as a baseline for later power work.
Nothing in the RTL, the flow or the constraints was changed. The run is::

  make power-split BUILD=/var/cache/piculet/release_build/piculet_cgj \
    CHECK_BUILD=build/power_idle CHECK_THREADS=4

It was made from commit ``db2f061`` together with the changes that this record
comes with (the idle mode of the power window bench, the parts task of the
power script and the split script), on the release build: the routed
database of ``full_signoff_8``, built from commit ``1b39cc3``, whose RTL and
testbench are the same as at ``db2f061``. It took 2.5 minutes on 4 threads.

Method
------

The split reuses the power check's method as it stands. The netlist is
written from the routed database, the windows are simulated on it with the
kit's cell models and our SRAM models, the parasitics are extracted from the
same database with the kit's RC rules, and each window is priced at the
typical corner with the functional constraints (the MBIST constraints for the
MBIST window). The virus window is the middle 2,000 cycles of the virus and
the MBIST window is the whole BIST run, both placed as the check places them.
The sign-off configuration's power table adds 0.44 mW to each 256x64 macro,
so every window below carries 5.28 mW more than the analysis reports.

The method reproduces the power check on this build. The check's
``make check-power`` gave virus 56.79 mW and MBIST 51.77 mW here, and the
split gives the same figures before the addition. Note that the check's
56.8 mW and 51.8 mW do not include the 0.44 mW per macro. With it, the virus
draws 62.07 mW, and that is the figure the sign-off power run reports
(61.78 mW over the whole virus).

Every instance of the database belongs to one part:

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - part
     - cells
     - count
   * - SRAM macros
     - the 12 ``fakeram_256x64`` and 2 ``fakeram7_64x28`` instances, with
       their clock pins, and the 0.44 mW per 256x64
     - 14
   * - clock tree
     - every cell on a path from ``clk`` or ``rclk`` to a flop or macro clock
       pin: 459 clock buffers and the 10 clock gates
     - 469
   * - flops on gated clocks
     - flops whose clock pin is reached through a clock gate on that path
     - 3,143
   * - flops on ungated clocks
     - every other flop
     - 9,616
   * - other logic
     - everything else, hold and repair buffers included (taps, fillers and
       decaps draw nothing in this analysis)
     - 52,186

The parts are traced in the database from the clock ports, and the trace
fails if a clock reaches a data pin or a logic cell, or if a flop or macro is
left without a clock. The analysis charges a net's switching power to its
driver, so the clock tree part holds the clock wires and the clock-pin load
of every flop and macro, while a flop's own figure holds the internal energy
of its clock pin. The instance figures of each window add up to the design's
total within 0.01 mW, which the script checks.

The idle window
---------------

The idle window comes from the virus run with its traffic held off. The
window bench pulls ``cmd_valid`` low from the first write that the bench
offers, so the 48 configuration packets ahead of it are taken and every group
is enabled, but no write is ever accepted. In this run the hold began at clk
cycle 388 (431 ns). The window starts 500 cycles later and lasts 2,000
cycles, from 987.0 to 3211.0 ns.

The engine is idle there, and the script refuses the window otherwise. No
command, completion, journal word or link word moves in it. The chip and
write enables of all 14 macros stay low, so the scoreboard's initialization
walk (256 cycles after reset) is over. The link's reset marker was taken
before the window. All ten clock gates stay closed, and exactly two flops
change, the free-running phase toggles ``u_issue.lookup_phase_q`` and
``u_store.search_phase_q``.

Results
-------

The reset column is the power check's bad case (2 to 40 ns of the virus run,
34 cycles with both resets held), split the same way.

.. list-table::
   :header-rows: 1
   :widths: 24 10 9 10 9 10 9 10 9

   * - part
     - virus mW
     - %
     - MBIST mW
     - %
     - idle mW
     - %
     - reset mW
     - %
   * - SRAM macros
     - 41.19
     - 66.4
     - 41.11
     - 72.1
     - 40.98
     - 73.8
     - 40.98
     - 69.2
   * - flops on gated clocks
     - 0.95
     - 1.5
     - 0.04
     - 0.1
     - 0.00
     - 0.0
     - 2.72
     - 4.6
   * - flops on ungated clocks
     - 10.82
     - 17.4
     - 9.63
     - 16.9
     - 9.61
     - 17.3
     - 9.40
     - 15.9
   * - clock tree
     - 5.16
     - 8.3
     - 4.69
     - 8.2
     - 4.68
     - 8.4
     - 5.97
     - 10.1
   * - other logic
     - 3.94
     - 6.3
     - 1.57
     - 2.8
     - 0.29
     - 0.5
     - 0.16
     - 0.3
   * - total
     - 62.07
     - 100
     - 57.05
     - 100
     - 55.55
     - 100
     - 59.23
     - 100
   * - total without the 5.28 mW added
     - 56.79
     -
     - 51.77
     -
     - 50.27
     -
     - 53.95
     -

The idle engine draws 55.55 mW, 89.5% of the virus (88.5% without the added
macro power). The 54.0 mW of the reset window overstates the idle case
because the six tagger bank gates are open for 97% of its cycles while the
group contexts are cleared, which adds 2.7 mW of gated flops and 1.3 mW of
clock tree. Once initialization ends, every gate closes and the gated flops
draw nothing.

Almost all of the idle power is clocking that no gate can stop today. The
kit's Liberty charges each macro 1.345 pJ on each clock edge whatever its
enable, which is 2.42 mW at 900 MHz plus 0.13 mW of leakage, so the macros
draw the same 41.0 mW in every window (74% of idle). The flops on ungated
clocks (75% of all flops) and the clock tree add 14.3 mW, and only 0.29 mW
of idle power is logic. Without the macros, idle is 14.6 mW against 20.9 mW
for the virus, or 70%.

How often each gated clock pulsed in each window:

=========================================  ==============  ======  ======  ======
clock gates                                virus           MBIST   idle    reset
=========================================  ==============  ======  ======  ======
issue stages 2 to 4 (``u_issue``)          50.0%           0.0%    0.0%    0.0%
scoreboard stage 3 (``u_scoreboard``)      50.0%           0.0%    0.0%    0.0%
six tagger banks (``u_tagger.g_bank``)     15.7 to 20.3%   1.4%    0.0%    97.1%
=========================================  ==============  ======  ======  ======

Lines from the reports
----------------------

The analysis of the idle window, by its own cell groups::

  Sequential             9.60e-03   4.28e-06   3.76e-06   9.61e-03  19.1%
  Combinational          5.64e-05   2.22e-04   6.39e-06   2.85e-04   0.6%
  Clock                  1.34e-03   3.33e-03   2.35e-06   4.68e-03   9.3%
  Macro                  3.39e-02   0.00e+00   1.80e-03   3.57e-02  71.0%
  Total                  4.49e-02   3.56e-03   1.82e-03   5.03e-02 100.0%

The window bench and the split::

  POWER HOLD traffic held from clk cycle 388, 431.456 ns
  POWER TRANSFERS commands 0 completions 0 journal 0 link 0 in 2000 clk cycles
  idle window 987.039 to 3211.039 ns (2000 clk cycles), transfers: commands 0,
    completions 0, journal 0, link 0; 2 of 12759 flops change
  PASS power split: virus 62.1 mW, MBIST 57.1 mW, idle 55.6 mW (90% of the
    virus), each with 5.28 mW added to the macros

``make power-split-bad`` places the idle window at 40 ns, over the end of
reset and the initialization walk, and the split refuses it as it should::

  FAIL power split: the idle window 40 to 2264 ns is not idle: 49 transfers
    (commands, completions, journal, link 48, 0, 0, 1) and 16 macro enable
    nets not held low

Limits of these figures
-----------------------

The macro figures rest on the kit's typical-only Liberty, whose clock energy
does not depend on the enable, and the 0.44 mW per 256x64 is added in every
window as the sign-off configuration adds it. The idle macro power is
therefore an estimate, and a real SRAM that is not enabled would draw less.
The idle engine has been configured but has never taken a write. An engine
that goes idle after traffic holds other values in its flops and memories,
which changes leakage a little and the dynamic power not at all while nothing
moves, but that case was not run. The simulator is zero-delay, so glitches
are not counted, and the reset window starts with unknown flop values, whose
first transitions are counted. The bench's clock runs at 1.112 ns because its
half period is rounded to the picosecond, so every window holds 0.1% fewer
cycles than at 1.111 ns (1,998 in the virus window).
