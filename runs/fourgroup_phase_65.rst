Four groups in turn at 1 GHz: the round of 250
==============================================

The release 1.2 testbench's one-record run over four groups in turn
(``+test=throughput +groups=4 +pattern=turns``) gave 266 to 268 operations per
1,000 cycles at ``+period_ns=1.000`` in 94 of 96 windows, but exactly 250 in
seed 2's first window and seed 5's fourteenth (run ``throughput_1g_56``). Run
``fourgroup_phase_65`` traces those two windows on commit ``f7209cd``, whose RTL
is that of release 1.2. The four groups are 5, 42, 31 and 20 in that order, and
``rclk`` stays at 1.28 ns. Both windows turn out to be the same round of 32
``clk`` cycles, repeated for the whole window. We found no fault in the RTL.
The round is a phase of the two clocks, and it holds because 32 ``clk`` cycles
are exactly 25 ``rclk`` cycles at 1.000 ns.

The round
---------

In the round, group 5 is the only group whose close is cancelled, twice per
round, and every other close goes through. Each cancel finds group 5 with one
epoch sent but not yet counted back and the next one waiting in the pending
queue. A third close must then wait, because a group holds at most two closed
epochs whose commits have not been counted back. The issue control keeps the
replay (``u_issue.wait_room_q``) until the older commit is counted, and the next
round starts from group 5 again. The table below is taken from the waveform of
seed 2's first window, one round from cycle 2002 to cycle 2034. Group 5's state
is ``u_tagger.g_group[5]``, and the link signals are those of ``u_link``.

=====  ==========================================================================
cycle  what happens
=====  ==========================================================================
2002   group 5 closes, its epoch goes to the pending queue (``pending_q``)
2004   group 5's previous epoch is written to the link FIFO (``write``)
2007   that epoch has left the closing slot, ``held_q`` goes to 1
2009   ``rclk`` edge at 2009.25 ns: the link takes the word, ``count_gray_q`` steps
2010   group 5's next write is cancelled (room, one held and one pending at s2)
2011   ``commit_taken``, 7 cycles after the write
2012   ``held_taken_q`` for group 5, and ``wait_room_q`` holds the replay
2013   ``held_q`` back to 0
2014   the replay issues (``s1_issue``) on the lookup phase
2016   group 5 closes, then 42, 31 and 20 every two cycles
2021   group 5's epoch of cycle 2002 is written to the link FIFO
2023   it has left the closing slot, ``held_q`` 1 and the epoch of 2016 pending
2024   group 5's next write is cancelled
2026   ``rclk`` edge at 2025.89 ns: the link takes the word
2028   ``commit_taken``, 7 cycles after the write
2029   ``held_taken_q``, with ``wait_room_q`` high from 2026 to 2032
2032   the replay issues
2034   group 5 closes, as at 2002
=====  ==========================================================================

Group 5 closes twice in a round, and so does every group: 8 operations in 32
cycles, 250 per 1,000. The cancelled write comes back after 6 and after 10
cycles. In a window of 266 the replays mostly come back after 4 cycles, the
shortest the issue allows, because the commit that they wait for is usually
counted by then.

Everything else is far from its limit in the round. The release table holds 3
to 5 epochs (never 7), the walk is busy in 78% of the cycles and waits on a
store bank in 3%, the link FIFO holds at most two words, and ``rep_valid`` is
high in 32% of the ``rclk`` cycles. Every closing epoch has all of its
completions in by the time it is promoted, so the media path's random delays do
not reach the round.

Why it holds
------------

A commit comes back through the FIFO's write pointer synchronizer (two ``rclk``
edges), the output register, the take and the count's synchronizer into ``clk``
(two ``clk`` edges). If ``a`` is the time from the write's ``clk`` edge to the
next ``rclk`` edge (0 to 1.28 ns), ``commit_taken`` is high
``1 + ceil(a + 3 x 1.28 ns)`` cycles after the write's cycle. That is 6 cycles
for ``a`` up to 0.16 ns, 7 up to 1.16 ns and 8 above.

At 1.000 ns a round of 32 ``clk`` cycles is exactly 25 ``rclk`` cycles, so each
group's words meet ``rclk`` at the same two values of ``a`` in every round. Both
250 windows show the same values, and group 5's words always come back in 7
cycles:

=====  ==================  ==============
group  ``a`` in the round  return, cycles
=====  ==================  ==============
5      0.55, 0.91 ns       7, 7
42     0.11, 0.47 ns       6, 7
31     0.07, 0.71 ns       6, 7
20     0.03, 0.95 ns       6, 7
=====  ==================  ==============

In seed 2's second window (266) the rounds are not a whole number of ``rclk``
cycles, ``a`` runs through all of its values in steps of 40 ps, and the returns
are 6, 7 and 8 cycles in 18%, 71% and 12% of the words. The cancels then fall
on every group (254 in 2,700 cycles, against 169 on group 5 alone in the round).

At 1.111 ns, 32 cycles are 27.8 ``rclk`` cycles, so ``a`` moves by 0.29 ns from
one round to the next and the round cannot form. For a check of the lock we ran
seeds 2 and 5 from a copy of the testbench with a time precision of 1 fs and
the grade check widened (not committed):

===========  ================================  ================================
clk period   seed 2, lowest (window)           seed 5, lowest (window)
===========  ================================  ================================
1.000 ns     250 (0)                           250 (13)
1.00001 ns   252 (0)                           265
1.0001 ns    266                               266
0.9999 ns    264 (0)                           266
1.002 ns     266                               266
0.998 ns     267                               266
===========  ================================  ================================

At 10 ppm (1.00001 ns) seed 2's first window still reads 252, so the round
formed and broke within the window, while the phase moved by 30 ps. At 100 ppm
no window came near 250. Note that
the committed testbench has a precision of 1 ps, so any ``+period_ns`` from
0.999 to 1.001 gives a half period of exactly 0.500 ns and the same results as
1.000.

Fault or phase
--------------

Every wait in the round is one that the design requires. The cancel is the
two-epoch rule of release 1.2 (the ``held_ignored`` bad case shows what breaks
without it). The 6 to 8 cycle return is the link's Gray pointer and count
synchronizers and the registered replication port. The 5 or 6 cycles from
``commit_taken`` to the replay in stage 3 are the registered ``held_taken``,
the group's held count, the issue control's copy of the room flags, the wait
for the lookup phase and stages 1 and 2. No RTL change was made or is
proposed. In silicon the round needs ``clk`` and ``rclk`` within about 10 ppm of
25:32. Two clocks from separate references will pass through it only briefly,
but two clocks derived from one reference can hold it for good, so we treat
250 as a rate that the 1 GHz grade can sustain.

Seeds at both grades
--------------------

Sixteen windows each of seeds 1 to 6 (``+windows=16``), 96 windows at each
grade:

=====  =============  ==============  =============  ==============
seed   1.000 ns       windows at 250  1.111 ns       windows at 250
       lowest                         lowest
=====  =============  ==============  =============  ==============
1      266            0               267            0
2      250            1 (window 0)    267            0
3      266            0               267            0
4      266            0               267            0
5      250            1 (window 13)   267            0
6      266            0               267            0
=====  =============  ==============  =============  ==============

At 1.000 ns the 96 windows gave 250 twice, 266 in 22, 267 in 66 and 268 in 6.
At 1.111 ns they gave 267 in 25 and 268 in 71.

Bound
-----

The round's long-run rate is exactly 250, so the 1 GHz bound over four groups
in turn is now the specification's 250 instead of 258. The 900 MHz bound
stays at 258. With it every seed above passes at both grades, the make target
``release12-throughput-4-turns-1g`` gives 266 and passes, and its bad case
(``table_of_three``) is still rejected at 168. The 900 MHz target and its bad
case (178) and the period bad case were rerun and behave as before.

Not checked
-----------

A window of 3,000 cycles holds 93.75 rounds, so the same round counts 748 to
752 operations depending on where the window starts, which reads as 249 to 251.
In 4 of the 32 starting phases it would read 249 and fail the bound of 250.
The two windows seen both counted 750. A window of 3,008 cycles (94 rounds)
would remove this, at the price of measuring every figure again. Gate-level
runs, other ``rclk`` start offsets and group counts other than four were not
traced.
