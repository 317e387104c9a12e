Piculet-CGJ interface
=====================

Piculet-CGJ takes write descriptors from the front end, tags each one with
the open epoch of its consistency group, sends the tagged descriptors to the
local media path and streams every closed epoch to the replication link once
all of its local writes have completed. This document specifies what is seen
at the ports of ``piculet_cgj``. The testbench and the reference model are
written from it.

Clocks and resets
-----------------

The block comes in two speed grades, 900 MHz and 1 GHz. Both are the same
netlist and layout and differ only in the ``clk`` period, so function, ports
and every cycle count in this specification hold at either grade.

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 900 MHz or 1 GHz by grade, 100 MHz in scan shift
   * - ``rclk``
     - replication link clock, 781.25 MHz at both grades, asynchronous to
       ``clk``; 100 MHz in scan shift
   * - ``rst_n``
     - active-low reset of the ``clk`` domain, asynchronous assertion
   * - ``rrst_n``
     - active-low reset of the ``rclk`` domain, asynchronous assertion

.. list-table::
   :header-rows: 1

   * - clock, mode
     - period, 900 MHz grade
     - period, 1 GHz grade
     - setup uncertainty
   * - ``clk``, functional and MBIST
     - 1.111 ns
     - 1.000 ns
     - 35 ps
   * - ``rclk``, functional and MBIST
     - 1.28 ns
     - 1.28 ns
     - 40 ps
   * - ``clk`` and ``rclk``, scan shift
     - 10 ns
     - 10 ns
     - 35 ps on ``clk``, 40 ps on ``rclk``

The hold uncertainty is 8 ps on both clocks in every mode.

Both clocks must run while either reset is asserted. ``rst_n`` must stay low
for at least 32 ``clk`` cycles and ``rrst_n`` for at least 32 ``rclk``
cycles. These lengths cover the synchronizer into the other domain and the
handshake that takes both halves of the link in and out of reset together.
The two resets may be asserted and released in any order and at any time.

A reset pin acts on its domain's ports at once and on the logic at an edge of
the domain's own clock. Counting the first edge after the pin changes as the
first, the logic enters reset at the third edge after the pin falls and leaves
it at the fifth edge after the pin rises. An edge that meets the pin's change
within the synchronizer's setup window may take it one edge later.

In simulation, the top-level testbench, the gating testbench and the release
1.2 testbench run ``clk`` at the grade's period, 1.111 ns or 1.000 ns, and
``rclk`` at 1.28 ns, so that the activity per ns and the link's share of
``clk`` cycles are those of the grade. The MBIST and unknown-after-reset
testbenches run ``clk`` at 1.111 ns for both grades. They check function in
zero-delay simulation, where the period enters only through the ratio of the
two clocks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - command stream (writes and configuration packets)
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - in, out, in
     - 1, 1, 32
     - clk
     - local completions from the media path
   * - ``jrn_valid``, ``jrn_ready``, ``jrn_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - tagged descriptors to the media path
   * - ``rep_valid``, ``rep_ready``, ``rep_data``
     - out, in, out
     - 1, 1, 128
     - rclk
     - replication stream to the link
   * - ``err_status``
     - out
     - 8
     - clk
     - sticky error flags
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - clk
     - scan controls, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk (chain 15 on rclk)
     - scan chains
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - in, out, out
     - 1, 1, 14
     - clk
     - memory BIST

Every stream is a valid/ready handshake: a word moves on a rising edge at
which both valid and ready are high. A source holds valid and the data until
the word moves. ``cmd_ready``, ``cpl_ready``, ``jrn_valid`` and
``rep_valid`` are driven from registers and are forced low asynchronously
while their domain's reset is asserted, so no word moves in any cycle in
which the logic behind the port is in reset. They stay low until the logic has
left reset. A word that the logic offered or took in the cycles between the
pin's fall and the logic's reset did not move, and the reset discards it.
``err_status`` is forced low in the same way (Error flags).

Port timing is the delay outside the block, counted from the mean clock
arrival at the registers, as input delay for the inputs and output delay for
the outputs. The four interfaces keep their budgets in ps at both grades,
because the neighbours' logic and wires take as long at either. The status,
test and reset ports are given half a period of their clock. The minimum
delay is 0 at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - 900 MHz grade (ps)
     - 1 GHz grade (ps)
   * - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - ``clk``
     - 500
     - 500
   * - ``cpl_valid``, ``cpl_data`` in, ``cpl_ready`` out
     - ``clk``
     - 445
     - 445
   * - ``jrn_ready`` in, ``jrn_valid``, ``jrn_data`` out
     - ``clk``
     - 555
     - 555
   * - ``rep_ready`` in, ``rep_valid``, ``rep_data`` out
     - ``rclk``
     - 575
     - 575
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``mbist_en``,
       ``scan_in[14:0]`` in, ``err_status``, ``mbist_done``,
       ``mbist_fail``, ``scan_out[14:0]`` out
     - ``clk``
     - 555.5
     - 500
   * - ``rrst_n``, ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``rclk``
     - 640
     - 640

In scan shift every port is given 5,000 ps, half the shift period.
``mbist_en`` has one register behind the pin, which the functional mode
times against the budget above.

Clock crossings
---------------

Every signal that passes between ``clk`` and ``rclk`` is a level held for
many cycles, a bit of a Gray-coded pointer or count, or a link FIFO word that
such a pointer qualifies. Levels and Gray bits pass a two-flop synchronizer.
Only the skew between the bits of one crossing matters, so every path between
the two clocks is bounded to the shorter period and has no hold check. The
bits of a Gray pointer that steps on consecutive edges then arrive within one
period of each other, and the other side never captures a value that the
pointer did not hold. The assertion path of each reset, from its pin to the
reset synchronizers and the ready gates, is bounded to two periods of its own
clock. The logic's reset is taken from the reset synchronizer through a
second two-flop synchronizer of the same clock, and is timed as any path of
that clock. Each bound follows the grade's periods.

.. list-table::
   :header-rows: 1

   * - path
     - 900 MHz grade (ps)
     - 1 GHz grade (ps)
     - scan shift (ps)
   * - between ``clk`` and ``rclk``, either way
     - 1,111
     - 1,000
     - 10,000
   * - ``rst_n`` assertion
     - 2,222
     - 2,000
     - 20,000
   * - ``rrst_n`` assertion
     - 2,560
     - 2,560
     - 20,000

The first flop of a synchronizer has one period, less its clock to Q and the
second flop's setup, to settle before the second flop samples it. The table
gives that settling time at SS (0.63 V, 100 C) from the kit's Liberty, with
40 ps of clock slew at both flops, 2.88 fF on the first flop's output and
30 ps of slew at the second flop's data input. The load covers the inverter
to the second flop, a scan input and a short wire. The pointer, count and
handshake synchronizers use the LVT scan flop ``SDFHx1_ASAP7_75t_L``. The
reset synchronizers use the RVT flop with asynchronous set and reset,
``DFFASRHQNx1_ASAP7_75t_R``, and the table takes both of their flops as RVT.
Clock to Q is the slower of the rising and falling output, and setup the
larger of the two data edges. The kit's flops have an inverted output only,
so an inverter sits between the two flops and takes about 24 ps more of the
period at SS, which the table does not subtract.

.. list-table::
   :header-rows: 1

   * - synchronizers
     - clock to Q (ps)
     - setup (ps)
     - into ``clk``, 900 MHz (ps)
     - into ``clk``, 1 GHz (ps)
     - into ``rclk``, both grades (ps)
   * - pointers, count and handshakes
     - 77.5
     - 24.0
     - 1,009.5
     - 898.5
     - 1,178.5
   * - resets
     - 116.4
     - 22.8
     - 971.8
     - 860.8
     - 1,140.8

At 1 GHz the synchronizers into ``clk`` lose 111 ps of settling time, and
those into ``rclk`` lose none.

Command word
------------

``cmd_data[127:124]`` is the opcode. Opcode 1 is a write and opcode 2 a
configuration packet. Any other opcode is dropped and sets ``err_status[0]``.

Write (opcode 1)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 41:0
     - ``lba``
     - first sector, in 512-byte sectors
   * - 50:42
     - ``count_m1``
     - sector count minus one (1 to 512 sectors)
   * - 56:51
     - ``group``
     - consistency group
   * - 88:57
     - ``dram``
     - DRAM journal address of the first sector, in 512-byte units
   * - 123:89
     - reserved
     - ignored

The engine holds ``NUM_GROUPS`` group contexts, 48 in this block, so groups
0 to 47 are valid. A write for a group at or above ``NUM_GROUPS`` (48 to
63) is dropped whole and sets ``err_status[1]`` and ``err_status[5]``. A write
for a disabled group below ``NUM_GROUPS`` is dropped whole and sets
``err_status[1]`` alone, so software can tell a corrupt group number from a
write to a group that it has fenced.

Configuration (opcode 2), selected by ``cmd_data[123:120]``

.. list-table::
   :header-rows: 1

   * - function
     - fields
     - action
   * - 0, group set-up
     - ``[5:0]`` group, ``[8]`` enable, ``[24:16]`` descriptor limit
     - sets the group's enable and limit; a limit of 0 means none
   * - 1, close
     - ``[5:0]`` group
     - closes the group's open epoch if it holds a record, else nothing
   * - 2, clear errors
     - ``[7:0]`` mask
     - clears the ``err_status`` bits that are set in the mask

A set-up or close for a group at or above ``NUM_GROUPS`` is dropped and sets
``err_status[1]`` and ``err_status[5]``. Any other function sets
``err_status[0]``. Bits that a function does not name are ignored, as are the
reserved bits of a write. After reset
every group is enabled with no limit, and its open epoch is 0. Packets take
effect in order with the writes around them. A close packet acts on a
disabled group as on any other.

Regions and sets
----------------

A region is 8 KiB, 16 sectors. A write is split at region boundaries into
region operations, each with a region number ``region = lba[41:4]`` and a
16-bit sector mask. A write of ``count`` sectors starting at ``lba`` touches
every region from ``lba >> 4`` to ``(lba + count - 1) >> 4``, and
``lba + count`` must not exceed 2^42. A write that runs past sector
2^42 - 1 wraps to sector 0, and its journal words are then not in ascending
region order. The operation
for each region covers the write's sectors in that region. Its journal word
gives the first of those sectors and their number, and a DRAM address
advanced by the sectors that come before it in the write.

Each region hashes to one of 256 sets. The tag is ``region[37:8]`` and the
set is ``region[7:0] ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {2'b0,
tag[29:24]}``.

Journal rules
-------------

Each group ``g`` has an open epoch, numbered 0 to 3 and advancing by one
(modulo 4) at each close. For one region operation of group ``g`` with mask
``m``, the scoreboard entry of interest is the one with the same region, group
``g`` and ``g``'s open epoch. Its mask is the union of the sectors written to
the region by the live records of that epoch.

.. list-table::
   :header-rows: 1

   * - decision
     - condition
     - result
   * - new
     - no such entry
     - the operation is recorded in the open epoch
   * - add
     - ``mask & m == 0``
     - recorded in the open epoch; the older records stay live
   * - coalesce
     - ``m & mask == mask``
     - recorded in the open epoch; every record that wrote the region in
       this epoch becomes dead and is never replicated
   * - partial
     - otherwise
     - the open epoch closes, and the write goes to the next epoch as new

Within an epoch, no two live records overlap, so the remote site may apply
an epoch's live records in any order. A write whose region operations span
more than one region is recorded whole in one epoch. If any of its regions
would close the open epoch (partial overlap, a full set of the group's own
entries, the descriptor limit or a full store), the epoch closes before the
first of its regions is recorded, and every region of the write is then new
in the next epoch. Such a write is looked up twice, so it takes two issue
slots per region. Its journal words come in ascending region order.

Two regions of one write can fall in one set where the write crosses from one
tag to the next. The later region is then tested against the set as it will be
once the earlier one is recorded, so an earlier region that has no entry
counts as one more open entry of the group in that set. For example, regions
0x7FFF and 0x8000 both fall in set 0x80. If that set holds seven open entries
of the write's group and neither region has an entry, region 0x7FFF would take
the last way and leave region 0x8000 a set full of its own group, so the epoch
closes before region 0x7FFF and both regions are new in the next epoch. If
region 0x7FFF already has one of the seven entries, it takes no way, and both
regions are recorded in the open epoch.

An open epoch also closes:

- on a close packet, if it holds a record;
- when a write would take it past the group's descriptor limit (the epoch
  closes first, and the write goes to the next epoch);
- when the 512-slot descriptor store is full: the engine closes the next
  non-empty open epoch in round-robin order over the groups, starting after
  the group last closed this way (at group 0 after a reset), and the waiting
  operation goes on once a slot is free. A multi-region write needs a free
  slot for each of its regions, and while fewer are free and no release is
  under way, the engine closes further non-empty open epochs in the same
  order. A release is under way while a closed epoch waits in a group's
  closing slot or in the pending queue. Sent epochs that wait for their
  commits do not count. If the waiting operation's own group is closed, its
  decision is redone and it is new in the next epoch;
- when all eight ways of the operation's set hold open-epoch entries and
  none matches: the entry in the lowest way whose group is not the
  operation's own is evicted, and its group's open epoch closes. If all
  eight belong to the operation's own group, that group's epoch closes and
  the operation is new in the next epoch. A new entry may take any free
  way.

A closed epoch is released to the link once the local completions of all of
its records, live and dead, have arrived. A group's epochs are released in the
order in which they closed, so a closed epoch waits in the pending queue while
an older epoch of its group is pending, even if the group's closing slot is
free. The group's closing slot is freed, and its next epoch may be released,
once the epoch has been sent and every scrub of its scoreboard entries is
done. The epoch's slots are freed later, once its commit has been counted back
(see Replication word), because a link reset sends it again. Up to seven sent
epochs can wait for their commits in this way, from several groups.

A group may hold at most two closed epochs whose commits have not been counted
back. These are its closing and pending epochs and its sent epochs whose
closing slot has been freed. At most eight groups may hold two at a time. A
sent epoch whose commit is counted back in the same cycle as its closing free
is not held. A close that would break either bound waits, and so does a close
into the pending queue while the queue is full. The command port can still
take up to two commands behind the one that waits, and then stops taking
commands, with ``cmd_ready`` low, until the release frees room. The bound
keeps each closed epoch of a group on a 2-bit epoch value of its own, apart
from the open one, and the second bound matches the queue's eight places. The
top-level testbench's reference model fails a run on a journal word taken
while either bound is broken.

For example, group 5 has epoch 0 sent with its closing slot freed, epoch 1
closing and epoch 2 open. A partial overlap in epoch 2 waits until epoch 0's
commit has been counted back. Once it has, the close goes ahead, epoch 2
becomes pending and epoch 3 opens. The open epoch can come round to the value
of an epoch that is still in the release's table only after that epoch's
commit has been counted back, and by then all its completions have arrived
and its scrubs are done, so the two never meet.

Journal word
------------

One journal word is sent for every recorded region operation, in the order
in which the operations were accepted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 41:0
     - ``lba``
     - first sector of the operation
   * - 45:42
     - ``count_m1``
     - sectors in the operation minus one
   * - 77:46
     - ``dram``
     - DRAM address of the operation's first sector
   * - 83:78
     - ``group``
     - consistency group
   * - 85:84
     - ``epoch``
     - epoch in which the operation is recorded
   * - 94:86
     - ``slot``
     - descriptor slot, 0 to 511
   * - 98:95
     - ``generation``
     - reset generation
   * - 100:99
     - ``decision``
     - 0 new, 1 add, 2 coalesce
   * - 127:101
     - zero
     -

A single-region write that is accepted while the engine is idle, with
``jrn_ready`` high, has its journal word move within 7 cycles: counted from
the edge at which the command moves to the edge at which the journal word
moves, it takes 5 or 6, as the write meets the engine's issue slot every
other cycle. The engine issues one region operation every two
cycles, so its sustained rate is one single-region write every two cycles.

That rate holds while the release keeps up with the epochs that close. When
every epoch holds one record, for example when each write partly overlaps its
group's write before it, the rate is bounded by the release's seven epochs in
flight, by the walk, and by each group's own loop from one epoch's release to
the next. The plan derives these bounds (Pipeline). The expected rates are
below, with the figures measured on the current RTL by the release 1.2
testbench, run ``throughput``. In turn, a figure is the lowest of eight
windows of 3,000 cycles, each starting 500 cycles after the engine has
drained. In bursts of four writes, the figure is the sustained rate, in
windows that start 6,000 cycles after the drain, once every group has
reached its bound of two closed epochs. A window that starts sooner catches
the groups filling up and reads a few percent higher (up to 105 over 48
groups). Each operation takes one link word, since the commit rides in the
record's word.

.. list-table::
   :header-rows: 1

   * - groups, one-record epochs
     - expected region operations per 1,000 cycles, in turn
     - measured at 900 MHz, in turn
     - measured at 900 MHz, in bursts of four writes
   * - 1
     - about 70
     - 62
     - 62
   * - 2
     - about 140
     - 125
     - 100
   * - 4
     - about 270
     - 274
     - 100
   * - 16
     - about 300
     - 313
     - 100
   * - 48
     - about 300
     - 314
     - 100

From four groups up that is above the front end's peak of 250 per 1,000 cycles
(225 M/s). One to three groups stay below it, because a group still releases
one epoch at a time. Writes that come to one group in bursts run slower than
in turns, because a close of the group waits while it holds two closed epochs
whose commits have not been counted back. The backpressure shows at the
command port, where a write whose close has no room waits with ``cmd_ready``
low. Every epoch still goes out whole and in order.

At 1 GHz ``rclk`` is 0.78 of ``clk`` rather than 0.87, so a commit's return
through the synchronizers takes about 0.6 more ``clk`` cycles and keeps table
places busy longer. The one-record rate at 1 GHz must stay at least 250 per
1,000 cycles over 16 groups and over four groups in turn. The same runs at
1 GHz give 63, 125, 265, 314 and 313 in turn and 62, 97, 97, 97 and 97 in
bursts. Four groups in turn at 1 GHz can lock into eight operations every 32
``clk`` cycles, which are exactly 25 ``rclk`` cycles, and then run at exactly
250, which a window of 3,000 cycles reads as 249 to 251. Over nine seeds of
32 windows the lock held in 5 of 288 windows, as the media path's delays
fell. The link is not the limit at either grade: the
one-record stream over 16 groups fills about 36% of its words at 900 MHz and
about 40% at 1 GHz.

Completion word
---------------

The media path returns one completion for each journal word, after the
word has moved, echoing its fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 8:0
     - ``slot``
     - from the journal word
   * - 14:9
     - ``group``
     - from the journal word
   * - 16:15
     - ``epoch``
     - from the journal word
   * - 20:17
     - ``generation``
     - from the journal word
   * - 23:21
     - ``status``
     - 0 written; any other value is a media error
   * - 31:24
     - reserved
     - ignored

``cpl_ready`` rises within 8 cycles after ``rst_n`` rises and then stays
high, so one completion is taken every cycle. The checks below are made in
this order, and only the first that fails sets its flag. A completion whose
generation differs from
the current one is dropped and sets ``err_status[2]``. A completion for a
slot that is not outstanding is dropped and sets ``err_status[3]``. A
completion with a non-zero status sets ``err_status[4]`` and leaves the slot
outstanding, so the media path must retry the write and send a good
completion for it later. The group and epoch fields must echo the journal
word, because they select the epoch that the completion is counted against.

Replication word
----------------

``rep_data[127:126]`` gives the kind of word.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - fields used
   * - 0
     - record
     - record fields
   * - 1
     - record and commit
     - record fields and commit fields
   * - 2
     - commit
     - group, epoch and commit fields
   * - 3
     - reset marker
     - none, all other bits zero

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 41:0, 45:42, 77:46
     - ``lba``, ``count_m1``, ``dram``
     - as in the journal word
   * - 83:78, 85:84, 94:86
     - ``group``, ``epoch``, ``slot``
     - as in the journal word
   * - 110:95
     - ``sequence``
     - the group's epoch sequence number (commit fields)
   * - 120:111
     - ``records``
     - live records sent in the epoch (commit fields)
   * - 125:121
     - zero
     -

Fields that a word's kind does not use carry no meaning. Words of kinds 1 to 3
are counted: the link counts each one that it takes and returns the count to
the ``clk`` domain, and a word is counted back once that count has arrived
there. The link counts a word one ``rclk`` edge after it moves, and only if
``rep_valid`` was still free of the reset at the falling ``rclk`` edge between
(``rrst_n`` high and no MBIST hold). A word that moved as ``rrst_n`` fell is
therefore not counted, and it is sent again after the link reset. An epoch goes out as its live records followed by its commit. The
commit rides in the last record's word (kind 1) where the release can, and is
a word of its own (kind 2) otherwise. The records of one epoch are sent
together, in any order, and no word of another epoch comes between them.
Epochs of one group go out in the order in which they closed. The order
between groups is free. The sequence number of a group starts at 0 after a
reset of the ``clk`` domain and rises by one with each epoch that closes.

Resets of one domain
--------------------

A reset of the ``rclk`` domain alone (``rrst_n``) empties the link in both
domains and stops the release. Every epoch whose commit had not been counted
back when the link went down, up to seven, is sent again from its first record
once the link is up again, oldest first, and so is a reset marker that had not
been counted back. A commit that the link took just before the reset may not
have been counted back, so the remote site can receive again up to two epochs
of one group that it has already applied (the bound in Journal rules), all
with sequence numbers below the one it expects. The remote site must drop a
partial epoch on a link reset, and must drop an epoch whose sequence number is
one to seven behind the one it expects, seven being the number of epochs that
the release can hold. A reset marker that the link took just before the reset
can come again in the same way. No epoch follows a marker until it has been
counted back, so the repeat finds the remote site as the first one left it.
Journal words, completions and commands are not affected.

A reset of the ``clk`` domain (``rst_n``, alone or with ``rrst_n``, and the
reset that follows MBIST) clears every epoch, the release's epochs in flight,
every slot and the scoreboard, empties the link through a synchronized copy of
the reset, and advances the reset generation (modulo 16). The first word that
the engine sends afterwards is a reset marker, which tells the remote site to
drop any partial epoch and to expect sequence numbers from 0. The marker goes
out once nothing else waits for the link, is held until it has been counted
back and is sent again first after every link reset until then. No epoch is
sent before the marker has been counted back, so after the marker moves
``rep_valid`` stays low for several ``rclk`` cycles (ten in the release 1.2
testbench, which requires at least six), and at most seven
counted words are ever waiting to be counted back. Epochs that close meanwhile
are still picked for release, up to seven. ``cmd_ready`` rises no later than
300 cycles after ``rst_n`` rises, once the scoreboard and list memories are
cleared. Completions of journal words sent before the reset carry the old
generation and are dropped. A ``rst_n`` pulse that starts within two ``clk``
cycles of the end of the one before continues that reset, and the generation
advances once for both. From a gap of three cycles each pulse is a reset of
its own.

``rst_n`` alone does not reset the ``rclk`` side's output. Words that the link
holds, and words of sent epochs that the release writes into it before its
logic enters reset, can still move in the first eight ``rclk`` cycles after
``rst_n`` falls (seven in simulation at either grade). The ``rclk`` side then stops, and a word that is on the port at that
point (``rep_valid`` high, not yet taken) stays there with its data unchanged,
through the reset and after it, until ``rep_ready`` takes it or ``rrst_n``
falls. The link stays down until then, and the words behind it are dropped.
Such a word therefore moves after the reset, ahead of the reset marker, and it
belongs to the state before the reset. A record joins the partial epoch that
the marker then drops. A commit completes its epoch, whose records came
before it, and the remote site applies that epoch as usual. An earlier marker
resets the remote site once more. For example, if the commit of group 2's
epoch 4 waits on a stalled port when ``rst_n`` falls, the remote site applies
that epoch when ``rep_ready`` rises, then takes the new marker. While the word
waits, commands and journal words go on as usual and epochs are picked, but
no epoch is sent.

A reset of the ``clk`` domain is a reset of both domains, and returns the
generation to 0, when the two pins overlap, in either order. It can also be one
when either pin falls less than 5 ns after the other rises, because each
domain's logic leaves reset some edges after its pin rises and the ``clk``
side sees the ``rclk`` domain's reset through a synchronizer. Otherwise it is
a reset of the ``clk`` domain alone. The media path must hold no completion
across a reset of both domains, nor across fifteen resets of the ``clk``
domain alone.

Memory BIST
-----------

``mbist_en`` is sampled on ``clk`` like the other ``clk``-domain inputs.
From the first rising edge at which it is high, the functional logic of both
domains is held in reset, and after that edge no word moves on a ``clk``-domain
port. The ``rclk`` domain follows through a synchronizer, so words that the
link already holds may still move in the first three ``rclk`` cycles. The
BIST runs March C- over every macro at the ``clk`` rate, with its first access
at the macros' second edge after the sampling edge. It raises ``mbist_done`` when it ends and holds it with ``mbist_fail`` until the
edge after the one that samples ``mbist_en`` low. Outside a run, and after a
reset, both read 0. A run takes less than 3,000 cycles (2,564 from the
sampling edge to ``mbist_done``). The engine must be reset (``rst_n`` and ``rrst_n``) before
functional use afterwards.

The functional registers sit behind clock gates. The gates of registers with
a reset are open for the first three ``clk`` edges after the edge that samples
``mbist_en`` high, so that those registers take their reset, and are closed
from the fourth edge through the edge that samples ``mbist_en`` low. The
registers keep their reset values meanwhile. The count of those edges
restarts while ``rst_n`` is held or ``test_mode`` is high, so the registers
are also reset when ``mbist_en`` is already high at the end of a reset or of
scan test. Registers without a reset (FIFO words, queue entries and write
data) load only on their own condition, which is low in the hold. The four
macro gates stay open for the whole hold, and the MBIST controller is clocked
only in the hold and in the ``rst_n`` reset. Only the synchronizers, the
reset logic and a few single flops stay clocked during MBIST. ``test_mode``
keeps every gate open.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bit
     - macro
   * - 0 to 7
     - scoreboard ways 0 to 7 (256x64)
   * - 8 to 11
     - descriptor store, bank 0 low, bank 0 high, bank 1 low, bank 1 high
       (256x64)
   * - 12
     - open list heads (64x28)
   * - 13
     - closing list heads (64x28)

Error flags
-----------

.. list-table::
   :header-rows: 1

   * - bit
     - set by
   * - 0
     - unknown opcode or configuration function
   * - 1
     - write, set-up or close for a group at or above ``NUM_GROUPS``, or a
       write to a disabled group
   * - 2
     - completion with a stale generation
   * - 3
     - completion for a slot that is not outstanding
   * - 4
     - completion with a failing status
   * - 5
     - write, set-up or close for a group at or above ``NUM_GROUPS`` (48 to
       63)
   * - 7:6
     - always zero

Each flag is a register, sticky until a clear-errors packet whose mask has its
bit set or a reset of the ``clk`` domain (``rst_n``, alone or with ``rrst_n``,
and the MBIST hold, which holds the domain in reset). ``err_status`` is
forced low with the ports' valid and ready, from the fall of ``rst_n`` (within
its assertion bound, Clock crossings) or from the edge that samples
``mbist_en`` high, and it reads 0 through the reset and in the first cycle
after it. The registers themselves clear at the third edge after ``rst_n``
falls (Clocks and resets) or at the edge after the one that samples
``mbist_en`` high. A reset of the ``rclk`` domain
alone leaves them as they are.

Bit 5 is set in the same cycle as bit 1, by the same dropped command, and
never without it. For example, a write to group 50 sets bits 1 and 5, a write
to group 10 while it is disabled sets bit 1 alone, and a clear-errors packet
with mask 0x20 then clears bit 5 and leaves bit 1 set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - consecutive operations on one set or one group
     - each is decided as if the one before had been applied in full
   * - completion and close of one group in one cycle
     - the completion counts against the epoch that it names, whether that
       epoch is open, pending or closing
   * - completion for an open epoch whose 2-bit value a sent epoch of the
       group also carries
     - the completion counts against the open epoch, since every completion
       of the sent epoch has already arrived
   * - release scrub against a lookup write-back on one set and way
     - the write-back wins and the scrub is dropped
   * - release walk against a record write
     - they never meet on one slot, because a slot is not reused before its
       epoch's commit has been counted back; a walk waits a cycle when its
       bank is being written
   * - close packet against a partial overlap
     - taken in command order: a packet after a write that closed the epoch
       closes the epoch that the write opened
   * - full store
     - round-robin close of another non-empty open epoch, as in the journal
       rules
   * - full set
     - eviction, as in the journal rules
   * - close of a group that holds two closed epochs awaiting their commits,
       or that would become the ninth group holding two
     - the close waits with ``cmd_ready`` low until a commit is counted
       back, as in the journal rules
   * - two regions of one write in one set
     - the later region is decided as if the earlier had been recorded, and
       the whole write lands in one epoch, as in the journal rules
   * - link reset during an epoch's release
     - the epoch is sent again from its first record
   * - link reset with seven epochs sent and none counted back
     - all seven are sent again, oldest first, and the remote site drops the
       ones that it has already applied
   * - ``rst_n`` with ``rrst_n`` held low across its end
     - epochs are picked while the link is down, and when ``rrst_n`` rises
       the marker goes first and no epoch follows until it is counted back
   * - ``rst_n`` while a word waits on the replication port
     - the word moves after the reset, ahead of the reset marker, as in
       Resets of one domain
   * - ``mbist_en`` during traffic
     - both domains are reset, and all epochs and slots are lost
