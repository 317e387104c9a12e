Piculet-CGJ integration
=======================

Piculet-CGJ tags each front-end write with an epoch of its consistency
group, sends it to the local media path, and streams each closed epoch to the
replication link once its local writes have completed. This note says what
the controller around it and the chip team must do for that to hold. Port
names, word formats and error flags are defined in the interface
specification, and the block's design in the plan.

Clocks, pins and timing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 42 10 12 36

   * - ports
     - edge
     - clock
     - note
   * - ``cmd_*``, ``cpl_*``
     - west
     - ``clk``
     - completion pins at the bottom of the edge, command pins above
   * - ``jrn_*``
     - south
     - ``clk``
     - the media path lies across the die
   * - ``rep_*``, ``rclk``, ``rrst_n``
     - east
     - ``rclk``
     - next to the link
   * - ``clk``, ``rst_n``, ``err_status``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``mbist_*``
     - north
     - ``clk``
     - ``scan_in[15]`` and ``scan_out[15]`` are timed to ``rclk``

``clk`` runs at 900 MHz and ``rclk`` at 781.25 MHz from the link,
asynchronous to each other. Both must run while either reset is asserted. In
scan shift both run at 100 MHz. No clock is generated or divided inside the
block.

The port budgets of the interface specification, Ports, count from the mean
clock arrival at the block's registers. The block's Liberty views carry its
clock insertion delay, so the chip team balances the ``clk`` and ``rclk``
pins against its own registers with that delay included. The block was timed
with a BUFx2 driving each input and a 4 fF load on each output (10 fF on the
journal outputs), and the chip must stay within those.

Start-up
--------

At power-up the controller brings the engine up as follows.

1. Start both clocks, hold ``test_mode``, ``scan_en`` and ``mbist_en`` low,
   and hold ``rst_n`` low for at least 32 ``clk`` cycles and ``rrst_n`` for
   at least 32 ``rclk`` cycles. The two resets must overlap, so that the reset
   generation starts at 0.
2. Wait for ``cmd_ready``. It rises within 300 ``clk`` cycles of ``rst_n``
   rising, once the scoreboard and list memories are cleared. The first word
   on the link is a reset marker.
3. All groups start enabled with no descriptor limit. Send a group set-up
   packet (configuration function 0) for each group that must be disabled or
   limited. The block's ``NUM_GROUPS`` is given with the hand-off views, and
   a packet for a group at or above it sets ``err_status[1]``.
4. Send a clear-errors packet (function 2) with mask 0xFF, then start the
   writes. Packets take effect in order with the writes around them.

The engine closes an epoch only on a partial overlap, its limit, a full
descriptor store, an eviction or a close packet, never on time. The
controller therefore sends close packets (function 1) as often as it wants the
remote copy to advance. For example, closing each active group every 100 us
keeps the remote copy within about that time plus the media and link latency
of the primary.

Media path
----------

The media path returns one completion for each journal word, after the word
has moved. The completion echoes four fields of the journal word, and the
engine counts the completion against the epoch that they name.

=================  ==================  ====================
field              journal word bits   completion bits
=================  ==================  ====================
``slot``           94:86               8:0
``group``          83:78               14:9
``epoch``          85:84               16:15
``generation``     98:95               20:17
=================  ==================  ====================

Completions may come back in any order, at most one per cycle. A write that
fails on media is answered with a non-zero status. The engine sets
``err_status[4]`` and leaves the slot outstanding, so the media path must
retry the write and then send a good completion for the same slot with the
same fields. Until it does, that epoch is not released. Other groups go on,
but if the failing group has to close a third time meanwhile, the engine
stops taking commands until the epoch can be released. A second completion
for a slot is dropped and sets ``err_status[3]``.

After a reset of the ``clk`` domain alone, completions of words sent before
it carry the old generation and are dropped with ``err_status[2]``. That is
expected, and the controller clears the flag once they have drained. The
generation has 4 bits, advances by one at each such reset and returns to 0
when both domains are reset together. The media path must therefore hold no
completion across a reset of both domains, nor across fifteen resets of the
``clk`` domain alone, because such a completion could match the current
generation again and be counted against the wrong write.

Replication link and remote site
--------------------------------

An epoch arrives as its live records followed by its commit, which may ride
in the last record's word. The records of one epoch arrive together in any
order, and the commit gives the group, the sequence number and the number of
live records sent. The remote site applies an epoch only when its commit has
arrived. Epochs of one group arrive in the order in which they closed, and
groups interleave only between epochs.

A reset of the link (``rrst_n``) can cut an epoch short. The remote site must
drop any records that have no commit yet. The engine then sends again, from
its first record, each epoch whose commit the link had not taken, so the
remote site can see an epoch twice. It drops a repeated epoch by its sequence
number, which for each group is 16 bits and rises by one per epoch. A
sequence number at or below the last one applied for that group, compared
modulo 65,536, is a repeat. Journal words, completions and commands are not
affected by a link reset.

A reset of the ``clk`` domain loses the epochs that had not been sent,
although its writes are on local media. The first word on the link afterwards
is a reset marker. The remote site then drops any partial epoch and expects
sequence numbers from 0 for all groups. The controller must resynchronize
each group from its record of the writes since the last applied epoch,
because the remote copy is no longer a state of the primary until it does.
The marker is held until the link has taken it and is sent first again after
each link reset, and no epoch goes out before it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rrst_n`` the ``rclk`` domain. Both
are active low with asynchronous assertion, and may be asserted and released
in any order and at any time. ``rst_n`` must stay low for at least 32 ``clk``
cycles (35.6 ns) and ``rrst_n`` for at least 32 ``rclk`` cycles (41 ns). No
word moves on ``cmd``, ``cpl`` or ``rep`` while the logic behind the port is
in reset. The effect of each reset on the journal, the link and the
generation is given in the interface specification, Resets of one domain.

Memory BIST
-----------

MBIST tests all 14 macros at speed with March C-. The chip's test controller
runs it as follows.

1. Raise ``mbist_en`` with both clocks running. The functional logic of both
   domains is held in reset, the ports behave as in reset, and all epochs
   and slots are lost.
2. Wait for ``mbist_done``, which rises in under 3,000 ``clk`` cycles.
3. Read ``mbist_fail``. A set bit names a failing macro, as listed in the
   interface specification, Memory BIST. Both outputs hold until
   ``mbist_en`` falls.
4. Lower ``mbist_en`` and reset both domains together before functional use.

That last reset returns the generation to 0 and starts the link with a reset
marker, so the controller treats an MBIST run like a power-up.

Scan
----

``test_mode`` high opens the clock gates through their test pins and lets the
internal resets follow ``rst_n`` and ``rrst_n`` directly. ``scan_en`` high
shifts the 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
are clocked by ``clk`` and chain 15 by ``rclk``, both at 100 MHz at most in
shift. The chain lengths and order come with the final netlist. The kit's
scan flops have an inverted output only, so the pattern generator must take
each flop's polarity from the netlist. The two reset synchronizers are not on
any chain. In functional use ``test_mode`` and ``scan_en`` are tied low.

Hand-off views
--------------

``make`` builds the block from its RTL to the routed database and GDS, and
``make views`` then writes the hand-off views into ``build/views/``. None of
them is committed. ``make signoff`` rebuilds everything from a clean checkout
and runs the sign-off checks. Which tool runs each step is listed in
``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents and how it is made
   * - GDS
     - The final layout merged with the kit's cell layouts. The kit ships no
       layout for its SRAMs, so each macro stands as an empty cell of its name
       that the chip team replaces with the real memory.
   * - LEF
     - An abstract of the routed block with its outline, its pins by edge and
       layer, an obstruction over M1 to M7, and the supply on the M9 bump
       patches.
   * - Liberty
     - One timing model per corner (SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77
       V 0 C), each written from the routed database with extracted
       parasitics in a separate session, so that each view carries only its
       corner's delays. The constraints used for it set no driving cell.
       The SRAM arcs inside rest on the kit's typical-only views with a 10%
       derate, so the models are estimates at SS and FF.
   * - netlist
     - The final Verilog netlist with scan, the SRAMs as instances of their
       kit names.
   * - SPEF
     - Parasitics extracted from the final layout. ASAP7 has one set of RC
       rules.
   * - SDC
     - The block's constraints for the ``func``, ``shift`` and ``mbist``
       modes, as signed off.
   * - routed database
     - The final layout as DEF, for the chip team's extraction and
       timing.
   * - virus activity and IR maps
     - The switching activity of the power virus run on the final netlist,
       and the static IR map of each rail computed from it.
