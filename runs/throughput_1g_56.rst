One-record throughput and journal latency at both speed grades
==============================================================

The release 1.2 testbench's ``throughput`` run keeps the command source full of
one-record epochs, in which each write partly overlaps its group's previous write
and so closes the group's epoch. The groups write in turn, or in bursts of four
writes to a group before the next. The figure is the lowest of eight windows of
3,000 ``clk`` cycles, in region operations per 1,000 cycles, seed 1, as in the
900 MHz record (run ``throughput_41``). Run ``throughput_1g_56`` made the same
runs with ``+period_ns=1.000`` and again at the default 1.111 ns, on the release
1.2 RTL, which later commits have not changed. ``rclk`` stays at 1.28 ns, so it
is now 0.78 of ``clk`` instead of 0.87.

======  ================  ==============  ===============  =============
groups  in turn, 900 MHz  in turn, 1 GHz  bursts, 900 MHz  bursts, 1 GHz
======  ================  ==============  ===============  =============
1       62                62              62               62
2       125               125             98               96
4       267               266             98               96
16      312               310             98               96
48      313               312             102              100
======  ================  ==============  ===============  =============

The 900 MHz column is the same as in ``throughput_41``. Both release targets
hold at 1 GHz: 310 over 16 groups and 266 over four groups in turn, each at
least 250.

Where the rate goes
-------------------

The release probe's counts, averaged over the eight windows (in turn, 1 GHz, with
the 900 MHz figure in parentheses where it differs):

======  =========  ==============  ==========  ================
groups  walk busy  bank conflicts  full table  link busy (rclk)
======  =========  ==============  ==========  ================
1       19%        0%              0%          8% (7%)
2       38%        0%              0%          16% (14%)
4       82% (83%)  2%              0%          34% (31%)
16      100%       6%              23% (27%)   40% (36%)
48      100%       6%              23% (26%)   40% (36%)
======  =========  ==============  ==========  ================

From four groups up the walk still binds at three cycles per one-record epoch,
less about 6% for store bank conflicts, so the grade changes these figures by
one or two. The link carries one word per one-record epoch and is busy in 40% of
the ``rclk`` cycles over 16 groups, so it does not bind. A commit takes about
0.6 more ``clk`` cycles to come back through the synchronizers at 1 GHz. That
costs the bursts two operations per 1,000 cycles, because a group in a burst
waits for a commit to be counted back before its third close.

Bounds at each grade
--------------------

The testbench chooses its bounds by the ``clk`` period: one table at 1.111 ns,
unchanged, and one at 1.000 ns, about 3% under the 1 GHz figures above. A
throughput run at any other period fails for lack of bounds.

======  ================  ==============  ===============  =============
groups  in turn, 900 MHz  in turn, 1 GHz  bursts, 900 MHz  bursts, 1 GHz
======  ================  ==============  ===============  =============
1       60                60              60               60
2       120               120             95               93
4       258               258             95               93
16      302               300             95               93
48      303               302             98               97
======  ================  ==============  ===============  =============

The 1 GHz runs are the make targets ``release12-throughput-GROUPS-PATTERN-1g``
(with ``-bad``), which are part of ``release12-checks``. The sign-off
configuration of the 1 GHz grade passes ``+period_ns=1.000`` to its three
throughput runs. The planted faults are still rejected at 1 GHz: the table of
three places gives 168 over four and 16 groups and 167 over 48, and freeing the
closing slot only at the commit gives 47 and 93 over one and two groups in turn
and 78 to 86 in bursts.

Seeds 2 to 10 at 1.111 ns gave the figures above to within 1. At 1.000 ns seeds
3 to 10 did too, but seed 2 over four groups in turn gave 250 in its first
window. Sixteen windows each of seeds 1 to 6 over four groups in turn (96
windows) gave 266 to 268 at 1.000 ns except in two, seed 2's first and seed 5's
fourteenth, which both settled at exactly 750 operations in 3,000 cycles, one
every four cycles:

.. code-block:: text

   one-record epochs, 4 groups in turns, window 13: 750 region operations and 751 link words in 3000 cycles, 1.001 words per operation
   one-record epochs, 4 groups in turns, window 13: walk busy in 78% of the cycles, waiting on a store bank in 3%, an epoch waiting on a full table of 7 in 0%
   one-record epochs, 4 groups in turns: windows of 267 268 267 266 266 267 267 266 267 267 267 267 267 250 267 267, lowest 250, bound 258 at 1.000 ns

The same 96 windows at 1.111 ns gave 267 or 268 in every one. So at 1 GHz the
four groups can fall into a steady pattern of one operation every four cycles,
which meets the release target of 250 exactly and misses the 1 GHz bound of
258. The bound holds for seed 1, which every make target and sign-off run uses,
and the cause of that pattern has not been traced.

Journal latency
---------------

Latency from an accepted single-region write to its journal word, in ``clk``
cycles, on the RTL with ``+period_ns=1.000`` for the 1 GHz column:

==============================================  =======  =====
run                                             900 MHz  1 GHz
==============================================  =======  =====
locked testbench ``+test=latency``              6        6
wake-up probe, 12 probes from an idle engine    5 to 6   5 to 6
==============================================  =======  =====

The wake-up probe (gating testbench ``+test=wakeup``) accepts each probe after an
idle spell, with only the ingress command and cursor gates open at the accepting
edge, and its result line is the same at both grades ("285 clock gates closed
in 576 idle cycles"). The limit is 7 cycles.

The locked testbench's one-record run (``+test=throughput``, 16 groups in turn) on
the RTL gave 314 at 1.111 ns and 313 at 1.000 ns, and 500 for long epochs at
both. Gate-level throughput was not run at either grade.
