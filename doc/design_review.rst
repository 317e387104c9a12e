Piculet-CGJ design review
=========================

The plan of Piculet-CGJ was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
Findings DR-1 to DR-16 come from that review. A second review of the plan
found cases R2-1 to R2-6 in the journal protocol, and each of those is
settled in the interface specification. The fixes below are in the plan or the
interface specification.

The last column names the testbench run, or the journal or pipeline model,
that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two operations of one group issued back to back (a 12 KiB write, or
       two one-sector writes) both read the open-list tail before the first
       writes it. The second links to the old tail, and the first record
       drops off the list and is never replicated.
     - serious
     - The previous operation's list update (head, tail, count and any
       close) is forwarded into cycle 2 when the group matches. A close
       forced by evicting another group's entry stalls two cycles for its
       list accesses.
     - rules, pipeline model
   * - DR-2
     - A scrub reads entry (set 17, way 2). A lookup then rewrites that entry
       for a new write of the open epoch, and the scrub's write erases it. A
       later partial write finds no entry and is taken as new, so two
       overlapping live records share an epoch.
     - serious
     - A scrub is dropped when a lookup write-back hits its set and way
       between its read and its write.
     - rules (scrub race swept over the window), pipeline model
   * - DR-3
     - With all 512 slots in the open epochs of groups 0 to 39, a write for
       idle group 50 finds the store full. Closing the requester's own empty
       epoch frees nothing, close packets wait behind the stalled write, and
       the engine deadlocks.
     - serious
     - A full store closes the next non-empty open epoch in round-robin order
       over the groups, never an empty one.
     - resources, journal model
   * - DR-4
     - Accesses sat at fixed offsets from acceptance, which can fall on any
       cycle. A command accepted three cycles after another reads the ways
       while the other writes back, and a single-port macro loses one
       access.
     - serious
     - Operations issue on one phase of a free-running toggle, a command
       accepted on the other phase waits a cycle (latency 5 or 6 cycles), and
       stalls last an even number of cycles.
     - latency, throughput, pipeline model
   * - DR-5
     - A group with one closing slot meets a second partial overlap before
       its first closed epoch is released (90 cycles or more of media
       latency). All groups stall for the round trip, missing the
       throughput and the 7-cycle latency.
     - serious
     - A shared queue of eight pending epochs in flops. The pipeline stalls
       only when the group already has a pending epoch or the queue is full.
       Three live epoch values still fit the 2-bit epoch.
     - resources, throughput
   * - DR-6
     - After a reset of the ``clk`` domain alone, closed epochs that were
       never sent are lost and sequence numbers restart. The remote site
       either drops new epochs as repeats or applies later writes without the
       earlier epoch.
     - serious
     - The first link word after a ``clk`` reset is a reset marker. The
       remote site drops partial epochs and restarts its sequence state, and
       the controller resynchronizes the groups.
     - reset_clk, journal model
   * - DR-7
     - Completions counted per group and epoch let a stale completion after
       a reset, or a duplicate from the media path, release an epoch before
       its writes are on media, or underflow the count so that the epoch is
       never released.
     - serious
     - 512 outstanding flags, set when the journal word is sent and cleared
       by its completion, and a reset generation in the journal word that the
       completion echoes. A completion that does not match is dropped and
       flagged in ``err_status``.
     - errors, reset_clk, journal model
   * - DR-8
     - ``rrst_n`` reached only the ``rclk`` half of the FIFO and of the commit
       count. After a link reset in mid-epoch the read side replays stale
       words, and the ``clk`` side reads the count's jump as taken commits,
       frees unsent epochs and resends nothing.
     - serious
     - Each reset reaches the other domain through a synchronizer, both
       halves leave reset together through a handshake, the minimum
       ``rrst_n`` length covers the round trip, and slots and the closing
       slot are held until the commit is counted as taken.
     - reset_rclk, reset_both, journal model
   * - DR-9
     - ``mbist_en`` rising during traffic lets March writes corrupt the list
       and store macros. The release sends zeroed records under a real
       commit, and lookups match March data.
     - serious
     - ``mbist_en`` holds the functional logic of both domains in reset, the
       ports behave as in reset, and MBIST owns all macro ports.
     - mbist
   * - DR-10
     - With the walk at one record every two cycles and one closing slot per
       group, throughput is N/(2N + L + 16) for epochs of N records and media
       latency L, which is 373 M/s at N = 256 and L = 90.
     - serious
     - The walk reads one record per cycle, which fits the cycle by the
       plan's budget. Each way has a short scrub queue, and the plan states
       the epoch sizes and traffic at which full rate holds.
     - throughput, virus
   * - DR-11
     - Scaled from the kit's measured drop (1.3% at 1.6 W/mm2 with each
       rail's bumps 50 um apart), a 50 um checkerboard with about 13 mA per
       VDD bump and extra straps only on M5 to M7 over the macros lands at
       2.5 to 3.8% against the 2.4% limit. Straps over the macros do not feed
       the channel cells, whose rails end at the macros.
     - serious
     - The plan splits the drop budget by layer, lands each bump on a 20 um
       patch of its own net, makes M8 and M9 densest within 25 um of each
       bump, and gives each channel separate M5 and M6 straps.
     - IR check of the whole sign-off run ``full_signoff_4``: 2.61% on VDD
       and 2.44% on VSS at the list-head memories, still open
   * - DR-12
     - The kit's Liberty already gives about 2.4 mW of clock power per macro
       at 900 MHz. Adding 3 mW and 0.6 mW per macro on top counted macro
       power twice, about 79 mW against the specified 37 mW.
     - serious
     - Nothing is added on top of what is specified. The kit's Liberty gives
       a flat 2.56 mW per macro, so each 256x64 gets the missing 0.44 mW and
       a 64x28 nothing. The own power check lists each macro beside its
       specified figure.
     - power and IR checks of ``full_signoff_4``, own power check
   * - DR-13
     - Epochs of one record need two link words per operation (record and
       commit), 900 M words/s against 781 M on ``rclk``.
     - minor
     - The commit rides in the last record's word where the walk allows.
     - rules (commit words); throughput, one-record epochs over 16 groups:
       178 region operations per 1,000 cycles, one link word each, the
       command port held back by the release's three epochs in flight.
       Release 1.2 (R12-1, R12-2) measures 314 over 16 groups (``full_signoff_47``) and 267 over
       four, and one to three groups stay below 250 (62 and 125 for one and
       two) and listed here
   * - DR-14
     - A ready output registered behind a synchronous reset stays high for
       one edge after the reset is asserted, so one transfer is taken and
       lost.
     - minor
     - Each ready is forced low by the asynchronously asserted reset.
     - reset_clk, reset_rclk
   * - DR-15
     - Sixteen one-sector writes to one region put all their scrubs on one way,
       which has only every other cycle free, so the walk falls behind.
     - minor
     - Each way has a scrub queue, and the walk pauses while the queue
       that it needs is full.
     - resources (six entries of one way kept busy by covering writes while
       epochs close), pipeline model
   * - DR-16
     - Two stacked 42 um macros do not fit the north half of a 134 um core,
       and the north row's 20 um bump patches pass the die edge.
     - minor
     - The quads stand flush with the north edge from y = 51 um up, and bump
       patches are clipped at the die edge.
     - floorplan check in CI, sign-off placement and grid checks
   * - R2-1
     - A write over two regions whose second region overlaps the open epoch
       partially, or needs an eviction, the limit or a full-store close
       there, had its first region recorded in one epoch and its second in
       the next. The remote site could apply half of the write.
     - serious
     - All regions of a multi-region write are looked up before any is
       recorded (the probe), and the epoch closes first where needed. The
       whole write lands in one epoch, at two issue slots per region.
     - rules (second region overlaps partially), journal model
   * - R2-2
     - A store-full close that picks the waiting operation's group left
       that operation's coalesce decision pointing into the epoch that had
       just closed, so it would mark a record of that epoch dead.
     - serious
     - The decision is redone, and the operation is new in the next epoch.
     - resources (full store of the requester's own group), journal model
   * - R2-3
     - A link reset before the link had taken the reset marker destroyed it,
       so the remote site kept a partial epoch and its old sequence state.
     - serious
     - The marker is held until the link takes it and is sent first again
       after each link reset. No epoch goes before it.
     - reset_rclk (marker held through two link resets), journal model
   * - R2-4
     - Clearing the Gray commit count on a link reset could be sampled
       half-way on the ``clk`` side and read as taken commits, freeing an
       epoch that was never sent.
     - serious
     - The ``rclk`` count is held until the ``clk`` side acknowledges that it
       ignores it, within the minimum reset length.
     - reset_rclk (reset while commits are counted back), reset_both,
       journal model
   * - R2-5
     - A 1-bit reset generation repeats after two ``clk`` resets, so a slow
       completion from before both matches again and is counted.
     - serious
     - A 4-bit generation that returns to 0 only when both domains reset
       together. The media path holds no completion across such a reset or
       across fifteen ``clk`` resets.
     - reset_clk (slow completion across two resets), reset_both, journal
       model
   * - R2-6
     - The effect of a completion with a failing status was undefined, so an
       epoch could be released with a write that never reached media.
     - serious
     - The slot stays outstanding, ``err_status[4]`` is set and the media
       path retries. Other groups go on unless the failing group must close
       a third time.
     - errors (failing status and retry), resources (third close)
   * - M-1
     - Found by the journal model. Group 1's second closed epoch waits in the
       pending queue while group 0 closes twice. When group 0's closing slot
       frees, its newer epoch could take the slot ahead of its own older
       pending epoch, and the remote site would see a sequence gap.
     - serious
     - An epoch takes its group's closing slot only when the group has no
       epoch pending, so a group's epochs are released in close order.
     - resources (two groups with pending epochs), journal model
   * - M-2
     - Found by the journal model. An epoch's slots were freed as soon as its
       commit was taken, while a scrub of one of its entries was still queued.
       After the 2-bit epoch value came round, the stale scrub could erase a
       new entry with the same group and epoch.
     - serious
     - Slots are freed once the commit is taken and every scrub of the epoch
       is done.
     - resources (scrub queue of one way kept busy), journal model
   * - M-3
     - Two regions of one write can hash to one set (regions 0x7FFF and
       0x8000 both fall in set 0x80). If that set holds seven open entries
       of the write's own group, the probe pass does not count the write's
       own first region, so the second region finds the set full of its own
       group and closes the epoch between the two regions. The remote site
       can then hold half of the write, as in R2-1.
     - serious
     - The probe pass records which regions of the write's first tag found
       no entry. A probe in the next tag looks up its partner region in the
       same set and counts it as one more open entry of the group, so the
       epoch closes before the first region and the whole write is new in
       the next epoch.
     - rules (regions 0x7FFF and 0x8000 over seven entries of group 12,
       regions 0x7FFE and 0x8001, a 33-region write ending at region
       0x8000), pipeline model (pipeline_probe)

The first review also worked through several cases and found them sound:
eviction of a group's own entry, long backpressure on either output (a stall
without deadlock), scrubs against entries that a later epoch has overwritten,
the area and 3:2 outline, the pin counts per edge, the port budgets, the
cycle-2 SRAM read path and the hold buffers' area in the channels. It showed
no fault in the 80 ps skew target or the 35% SLVT share.

Changes after RTL freeze
------------------------

Two RTL changes were made after RTL freeze: the fix of M-3 above, and six
clock gates of the epoch tagger's group contexts that close during the MBIST
hold, so that the MBIST run no longer draws as much power as the virus. Both
got the same review as the plan, by a reviewer who had no part in them. It
worked directed and random cases through the changed RTL and found the faults
below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF-1
     - ``mbist_en`` is high at power-up, or when ``test_mode`` falls after
       scan test. The count of reset edges before the gates close starts from
       its power-up or scan value, so the gates can close before the group
       contexts take any reset. A random start state left group 0 with a
       closing epoch that waited for completions that never came.
     - serious
     - The count restarts while the ``clk`` reset synchronizer is asserted
       and while ``test_mode`` is high.
     - mbist (``mbist_en`` high from power-up, reset with it still high). The
       fault shows only from a random start state, which the sign-off gate
       simulation gives and the RTL bench does not
   * - RF-2
     - The specification said that every functional clock gate closes in
       MBIST, but only the 2,544 flops of the group contexts are behind the
       gates that close. About three quarters of the functional flops stay
       clocked.
     - minor
     - The interface specification states which flops stop.
     - none needed
   * - RF-3
     - The count of the ways that hold own entries (seven or more) is a
       chain of six AND gates after synthesis, which costs about 100 ps of
       slack on a cycle-2 path.
     - minor
     - None. The path is not in the decision cone and keeps a positive slack
       after routing.
     - sign-off timing
   * - RF-4
     - The reference model allows 16 slots of margin before it accepts a
       store-full close, but a write can take 33 regions, so a correct close
       for a write of 17 to 33 regions is reported as a close without cause.
     - minor (testbench)
     - The model allows as margin the region count of the largest write
       still waiting, at least 16.
     - resources (a 33-region write against a nearly full store)

The cases that the reviewer found sound: partners one, three and 32 regions
apart, writes of 33 regions ending at a tag boundary, a partner that already
holds one of the seven entries, six own entries and one of another group,
a partner that hits, a first probe replayed behind another group's eviction,
twelve random seeds of multi-region writes over four groups (the RTL before
the fix splits writes in three of them), the wrap of the region number, MBIST
pulses of one to five cycles, ``rst_n`` during MBIST, and ``test_mode`` held
high.

Release 1.1: clock gates for power at rest
------------------------------------------

The plan of release 1.1 (the clock gates of the Clocks, Power and IR drop and
Resets sections of the plan) was reviewed before its RTL was written, by the
same method as the plan. The findings and their fixes are below. Each fix is
in the plan, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The list-head gate's enable named lookups, list updates, walks and
       MBIST, but not the closing-list read that the release makes when it
       picks an epoch. After a quiet spell the pick's read gets no clock
       edge, so the release loads the head, tail and count of an earlier
       pick, walks a freed chain under the new group's commit and frees
       slots of live records.
     - serious
     - Each macro gate's enable is the OR of every chip-enable source of its
       macros, each formed from ``clk`` flops.
     - gating testbench ``test=close_quiet`` (16 closes whose last
       completion comes after 60 to 260 quiet cycles), and the gating intent
       check, whose monitor on every SRAM wrapper fails if a chip enable is
       high at an edge that its clock does not see. Both reject the RTL with
       the pick's read left out of the list-head gate
   * - PR-2
     - Opening every gate for the first reset edges also clocks banks
       without a reset. With the load mux gone, every link FIFO word loads
       the release's next word (the commit) while the ``rclk`` side still
       reads for two more edges, so the remote site applies an epoch with
       records missing. The MBIST hold opens the same window.
     - serious
     - Only banks with a synchronous reset open in reset. FIFO words, queue
       entries and write data keep exactly their load condition.
     - gating testbench ``test=reset_stall`` and ``test=mbist_stall``
       (``rst_n``, and separately the MBIST hold at swept phases of ``rclk``,
       with the link FIFO full and ``rep_ready`` low). Both reject the RTL whose
       FIFO word gates open in reset
   * - PR-3
     - A count of the first four reset edges cannot be kept from power-up,
       because only the reset synchronizers clear asynchronously. The
       counter powers up saturated or unknown, no gate opens, and the group
       contexts, slot flags and pending-queue bits keep their power-up
       values, so ``rep_valid`` is unknown after reset and a random start
       leaks slots.
     - serious
     - Gates of banks with a reset stay open for the whole ``rst_n`` reset.
       The four-edge count is used only in the MBIST hold, cleared by the
       reset and restarted while ``mbist_en`` is low.
     - the gating start check (four-state runs with ``mbist_en`` high at
       power-up and from scan mode, and 48 random register starts), the
       project's four-state reset check, and sign-off's gate simulation from
       random starts. The start check rejects the RTL whose hold count is not
       cleared in reset
   * - PR-4
     - With every gate closed, 7.1 mW of idle power stays in the macros, so
       the 15 mW target needs about 85% of the flops gated even with no
       saving in the clock tree.
     - minor
     - The plan states the budget and the 85% share as a target.
     - power split by part before and after (``power_split_16`` and
       ``power_split_18``): 98.5% of the ``clk`` flops gated, idle 9.3 mW,
       and 9.56 mW on the release build (``power_split_24``)
   * - PR-5
     - The slot-flag arrays alone need 96 gates in banks of 16, so there are
       about 150 gates, not 60. At 0.277 um2 each, utilization still holds.
     - minor
     - The plan's count.
     - ``gated_layout_17``: 279 gates (160 of them on the store's five flag
       arrays), 62% utilization routed. The plan gives the count
   * - PR-6
     - The ceiling on the virus power mixed the whole-run sign-off figure
       (61.78 mW) with the power split's window figure (62.07 mW).
     - minor
     - Before and after come from the same measurement, and both are given.
     - the power split's windows and the sign-off power run, both given in
       the README for each release

Release 1.2: one-record epochs at the front end's peak
------------------------------------------------------

The plan of release 1.2 (seven epochs in flight and the early closing-slot
free, in the Pipeline, Epoch life cycle and Resets sections of the plan) was
reviewed before its RTL was written, by the same method as the plan. Its
journal protocol was then model-checked. The findings and their fixes are
below, with M-5 from the first RTL. Each fix is in the plan or the interface
specification, and the last column names the test or run that covers it.
Figures of release 1.2 are expected values until its build has been
measured, apart from the one-record rates, which were measured on its RTL
(release 1.2 testbench, run throughput): 62, 125, 267, 312 and 313 region
operations per 1,000 cycles over 1, 2, 4, 16 and 48 groups in turn, and 314
over 16 groups in the top-level testbench's one-record run (``full_signoff_47``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12-1
     - With closes from fewer than about six groups, seven places gain
       nothing. The plan still freed a group's closing slot with its table
       place, about 15.5 cycles after the pick, so each group picked at most
       once in about 21 cycles: 48 per 1,000 cycles for one group, about 190
       for four in turn and about 60 for sixteen in bursts, where a group's
       third partial write finds its pending place taken and the command port
       stops while the tagger replays it.
     - serious
     - The group's closing slot is freed, its sequence number stepped and its
       pending epoch allowed to move up once its epoch has been walked and
       sent and its scrubs are done. Only the slots and the table place wait
       for the commit count. The group's loop drops to about 14 cycles, and
       four groups are expected to reach about 270. One to three groups stay
       below 250 and stay listed under DR-13.
     - release 1.2 testbench, run throughput (``+groups=1,2,4,16,48``,
       ``+pattern=turns`` and ``bursts``), runs held_scrub and
       group_two_in_table_rewind; journal model, run ``journal_wrap`` (one
       group with two epochs in the table, counted back, and its open epoch
       at the older one's 2-bit value). With the closing free ahead of the
       scrubs the run fails on a scoreboard entry that carries the new open
       epoch, also under the bound of M-5
   * - R12-2
     - The walk takes three cycles for a one-record epoch (start, read and
       hold), which caps the rate at 333 per 1,000 cycles, and store bank
       conflicts take it lower, so the plan's 350 to 400 was above the
       ceiling.
     - minor
     - The plan expects about 300 over 16 groups. The new tests' bounds come
       from the measured figures.
     - release 1.2 testbench, runs throughput and occupancy (one to seven
       epochs in the table)
   * - R12-3
     - The table need not be empty when the reset marker goes out. If
       ``rrst_n`` is still low when ``rst_n`` ends, seven epochs are picked
       before the link comes up, and the marker with their seven commits
       makes eight counted words, the whole range of the 3-bit count. Only
       the rates kept the count from lapping, since the ``clk`` side takes
       back one count a cycle.
     - minor
     - Walks start only after the marker has been counted back, so at most
       seven counted words are outstanding. The marker goes out only with the
       release's output queue empty and again after a fall of ``link_up``
       until it is counted back.
     - release 1.2 testbench, runs marker_full_table and rrst_across_rst;
       journal model, runs ``journal_marker`` (a full table while the marker
       is out, against a 2-bit count) and ``journal_range`` (seven places
       and the 3-bit count). With walks after the marker is merely sent,
       ``journal_marker`` fails on a lapped count. ``journal_range`` passes
       under the bound of M-5, which keeps its one group to two commits
       outstanding
   * - R12-4
     - The locked testbench holds a scrub at the place given by the release
       count modulo three. With seven places, places 3 to 6, the ones whose
       tags need the new third bit, never hold a scrub in any test.
     - minor
     - A held-scrub case at each place from 0 to 6, in a new file.
     - release 1.2 testbench, run held_scrub (``+place=0`` to ``6``);
       journal model, run ``journal_range`` (tags up to 7)
   * - M-4
     - Found by the journal model. A rewind resends every epoch in the table
       not yet counted back, and with the early closing free one group can
       have up to seven of them, some of which the remote site has already
       applied. A remote site that drops only an epoch one behind the
       sequence number it expects reports a gap.
     - serious
     - The interface specification makes the remote site drop an epoch one to
       seven behind the number it expects.
     - release 1.2 testbench, runs rewind_seven and
       group_two_in_table_rewind; journal model, run ``journal_range`` (a
       link reset with seven epochs in the table). Under the bound of M-5 a
       group resends at most two, and seven remains the table's size
   * - M-5
     - Found by the top-level testbench on the first release 1.2 RTL. With
       the early closing free a group could keep closing while its sent
       epochs still waited for their commits, so one group held its open
       epoch and three or more closed epochs not yet counted back, and the
       2-bit epoch value could come round to one that a rewind sends again.
       The testbench's reference model fails a run on a journal word taken
       while a group has three closed epochs whose commits the link has not
       taken, or while more than eight groups have two. Runs reset_rclk and
       random failed with ``journal word ... taken while a group held four
       epochs``.
     - serious
     - Each group counts its sent epochs whose closing slot was freed before
       their commit was counted back (0 to 2). A close has room only if the
       group then holds at most two closed epochs awaiting their commits
       (held, closing and pending), and a close that leaves a group with two
       also needs fewer than eight such groups, the pending queue's size.
       The interface specification states both bounds.
     - top-level testbench, runs reset_rclk and random; journal model, every
       run (the bound's switch brings back the testbench's failure in
       ``journal_wrap``)

The review also worked through, and found sound: the in-order free of slot
tags and the reuse of a place, the insert position when a pick and a free
fall in one cycle, a rewind with seven entries (acknowledged entries keep
their read flag, and a second walk queues no second scrub), ``rst_n``,
``rrst_n``, both together and the MBIST hold clearing the table, the seven-way
selects on registered places and the walk's head compare, the free from a
register against the gate enables' slack, the area (about 800 flops, 63.5 to
63.7% utilization) and the power (the virus closes epochs at its descriptor
limit, and three places already keep up with it). The journal model added
three switches, one for each new rule (walks after the marker is counted
back, the closing free after the scrubs, and the closing free once per
entry), and each brings back a counterexample that the release 1.2
testbench repeats: held_scrub, marker_full_table and
group_two_in_table_rewind respectively. A fourth switch takes out the bound
of M-5, and the model then fails on the same count as the top-level
testbench. It also covers the case that release
1.1 left open, a word held on the replication port when ``rst_n`` falls,
which moves after the reset and ahead of the marker (release 1.2 testbench,
run reset_seven; journal model, run ``journal_range``).

Release 1.3: a 1 GHz speed grade
--------------------------------

The plan of release 1.3 (the 1 GHz grade, in the Release 1.3 section of the
plan) was reviewed before its layout was built, by the same method as the
plan, with the built design's documents and constraints and the limits
proposed for the grade. The findings and their fixes are below. Each fix is
in the plan, the constraints or the grade's sign-off configuration, and the
last column names the test or run that covers it. The release 1.3 sign-off
runs are ``full_signoff_58`` at 900 MHz and ``full_signoff_1g_58`` at 1 GHz,
both on the same build.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13-1
     - The functional constraints bounded every path between ``clk`` and
       ``rclk`` to 1,111 ps, the shorter period at 900 MHz, and the plan
       changed only the ``clk`` period. At 1 GHz the walk can write the link
       FIFO on consecutive edges, so the Gray write pointer steps every
       1,000 ps. One bit's path could take 1,100 ps and the next bit's 50 ps,
       and ``rclk`` could capture a pointer value that never existed and send
       a stale word. No limit caps this delay, so sign-off would pass it.
     - serious
     - Each grade's constraints file sets the two periods, and the functional
       and MBIST constraints derive the bounds from them: the shorter period
       for the crossings (1,000 ps at 1 GHz) and two ``clk`` periods for the
       ``rst_n`` assertion path (2,000 ps). The layout is closed to the 1 GHz
       bounds.
     - the project's bound check (``make check-bounds``) and its bad case,
       1 GHz constraints that keep 1,111 ps, which it must reject
       (``make check-bounds-bad``); the crossings and exceptions checks of
       ``full_signoff_1g_58``
   * - R13-2
     - The plan sent the IR fix to the compare cone, with straps over it and
       its cells spread. The worst drops are at the two list-head memories
       (12.9 mV VDD and 13.6 mV VSS in ``full_signoff_47``), about 10 mV of
       each in the macro's own path from M4 to M7, while the compare cone
       sits near bumps at about 1.1%. Straps over the cone would take the M5
       to M7 tracks that the cycle-3 logic needs with about 11 ps left, and
       would not lower the worst drop.
     - serious
     - If the drop at 1 GHz passes 2.3%, vias and short M5 to M7 straps go
       over the two list-head memories, within their halos, and none over the
       cone. Timing is rerun after each change to the grid. Release 1.2's
       layout drops 2.141% at the 1 GHz virus (``path_classes_55``), so the
       grid is unchanged so far.
     - the IR maps of ``full_signoff_1g_58``, with the worst point of each
       rail named
   * - R13-3
     - The plan counted two link words per one-record operation. The commit
       rides in the record's word, so the link load is about 40% at 1 GHz
       (36% at 900 MHz), not 80%, and the clock ratio at 900 MHz is 0.87. The
       link binds in neither count.
     - minor
     - The plan's figures: one link word per one-record epoch, about 40% of
       the link at 1 GHz and 36% at 900 MHz, ``rclk`` at 0.78 of ``clk`` at
       1 GHz and 0.87 at 900 MHz.
     - the one-record throughput at 1 GHz, release 1.2 testbench run
       throughput with ``+period_ns=1.000`` (``throughput_1g_56``)
   * - R13-4
     - The plan's slack figures came from release 1.0 and from runs at the
       clock-tree stage. It took the derate on the period (116 ps lost)
       rather than on the logic (106 ps of logic for 111 ps of period), it
       offered as a fallback the move of group-only terms to cycle 2, which
       release 1.0 had already made, and it gave the hold as +7.3 ps where
       the project's flat timing gives +2.6 ps.
     - minor
     - The budget is taken from release 1.2's path report at 1.000 ns by
       class, with about 785 ps of logic in the cycle-3 cone against 891 ps
       at 900 MHz, and SLVT expected well under 5% of cells. The only
       fallback is an RTL change that keeps every cycle count. The plan gives
       both hold figures.
     - that report, committed as an excerpt (``path_classes_55``,
       ``make path-classes``)
   * - R13-5
     - The locked MBIST and unknown-after-reset testbenches fix ``clk`` at
       1.111 ns with no period argument, sign-off takes the top-level
       testbench's period from the design description, and the release 1.2
       testbench's rate bounds sit just under its 900 MHz results.
     - minor
     - A design description of the 1 GHz grade with ``clk`` at 1.000 ns. The
       two locked testbenches stay at 1.111 ns, because they check function
       in zero-delay simulation, where the period enters only through the
       ratio of the two clocks, and the plan says so. The power check's MBIST
       figure at 1 GHz comes from an MBIST run at 1.000 ns in a new file, so
       that the virus's lead is compared at one clock. The 1 GHz throughput
       runs get bounds of their own, at least 250 over 16 groups and over
       four groups in turn, and the 900 MHz runs keep theirs.
     - the top-level testbench at 1.000 ns in ``full_signoff_1g_58``; the
       power check at 1 GHz (``power_1g_57``); the one-record throughput
       runs at 1 GHz (``throughput_1g_56``)

The review also found that the proposed limits state the grade's clock modes,
the port budgets in ps, the half-period test and status ports, the
uncertainties and the IR share correctly. It suggested a locked goal for the
one-record rate. That rate is a target of a late change, so it stays a target
of the release and a figure of the locked testbench, and is not locked.

Review of the ECO-ready base (release 1.4)
------------------------------------------

The plan of release 1.4 (spare cells and a scripted metal-only ECO stage, in
the Release 1.4 section of the plan) was reviewed in one round before its
layout was built, with the requirements, the plan, the built design's
documents and flow, and the sign-off command's help. The findings and their
fixes are below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14-1
     - The base database is rebuilt by make, not committed, and the flow
       repeats exactly only at the same thread counts and tool versions (the
       releases were built with 8 threads, the Makefile defaults to 4). A
       change applied to a base rebuilt with other settings lands on another
       placement with other generated names, and ``[frozen]`` still passes,
       because it compares with that same rebuilt base, so the new metal
       would not fit the released base layers.
     - serious
     - The release records a fingerprint of the base (netlist, DEF components
       and pins, routed nets) with the thread counts and tool versions. The
       ECO target builds the base with those settings and stops unless it
       matches. Thread counts are part of every stage's inputs. Change files
       use stable names only.
     - the ECO target from a fresh clone, and its bad case, a base built at
       another thread count, which must be rejected
   * - R14-2
     - An incremental detailed route on a routed block can move neighbouring
       wires and clock routing, and the flow's answer to a pin-access stop
       is to destroy every signal wire. Clock branches in the crowded
       cycle-3 channel would be rerouted while hold at FF is +7.1 ps, and a
       metal-only change can add no delay cell. The ``clock_tree`` keep
       compares cells, places and sinks, not wires, so ``[frozen]`` would
       pass a whole-die reroute.
     - serious
     - The stage routes only the change's nets with every other net held and
       never falls back to a full reroute. The nets rerouted are bounded as a
       target of the change. The project's DEF comparison fails unless
       exactly the change's nets differ and the clock nets are untouched.
       The base keeps at least 10 ps of hold at FF in every mode.
     - the trial's DEF comparison and its bad case (a predecessor DEF with
       one other net moved); hold in the base's whole sign-off at both grades
   * - R14-3
     - Applying every change to the base alone fails at the second change. It
       loses the first change's wiring, can take the same spare, and proves
       equivalence against RTL without the first change's patch.
     - serious
     - Changes form an ordered chain, each naming its predecessor, with
       patches stacked and spares recorded by name. The trial is a branch
       that nothing builds on.
     - no test until a second change; the trial's folder names the base as
       its predecessor
   * - R14-4
     - The plan told sign-off's structure and equivalence checks about the
       spares by name. Structure findings concern ports, and spares that
       nothing reads are not observable in functional mode, so such entries
       match nothing, and an entry that matches nothing fails.
     - serious
     - No entry for the spares unless a check reports them, and then the
       narrowest names.
     - the base's whole sign-off at both grades
   * - R14-5
     - The sampled DRC deck draws 66 of the 330 windows and both grades draw
       the same ones, so a change's new metal may never be checked.
     - serious
     - The change's record lists every window that a rerouted net crosses,
       and the change passes only once seeded draws have covered each of
       them.
     - the trial's DRC draws

Minor findings, taken into the plan: the east groups hold ``clk`` flops as
well as ``rclk`` ones; each group holds gates enough to copy two gated flops
with a synchronous reset (AOI22 added); a change at a port respects the port
buffer's ``dont_touch``; the stage writes its outputs before extraction; the
spare grid is offset from the tap columns; the clocked spares cost some tenths
of a mW, carried by the virus and MBIST alike; the trial also keeps
``logic``.

Review of range errors in metal (release 1.5)
---------------------------------------------

The plan of release 1.5 (``err_status[5]`` made as a functional change in
metal on the release 1.4 base, in the Release 1.5 section of the plan) was
reviewed in one round by one independent review, given the requirements, the
plan, the built design's documents, RTL, flow and change stage, and the
sign-off command's help. The findings and their fixes are below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15-1
     - The plan moved the input of ``err_status[5]``'s port buffer from the
       tie net to the new register. There is no such buffer. Synthesis drives
       each constant output straight from a tie cell, and the placer buffers
       no port whose driver is constant, so the stage would stop with "no
       port buffer". Moving the port onto a new net would also change its DEF
       pin entry, which the DEF comparison rejects.
     - serious
     - The change keeps the port's net, takes the tie cell's output off it
       (the tie cell stays, with its output open) and drives the net from a
       spare inverter or buffer, which is the buffer that a switching port
       needs.
     - ``make eco-change CHANGE=eco/range_error`` with the line kind
       ``drive port NAME from SPARE``; its bad case ``port_logic`` in
       ``make eco-change-cases`` (a port that the base drives from logic,
       ``err_status[0]``); ``make check-eco-def`` with the port's pin entry
       unchanged
   * - R15-2
     - The clear and reset terms (``clear_valid`` and ``clk_reset``) are
       combinational nets, not register outputs. Rebuilt from registers they
       take about 20 to 25 gates over two groups, and the reset term must
       keep its ``test_mode`` input.
     - minor
     - The base's fingerprint fixes every net name of its final netlist, so
       a change may name base nets, and the stage stops on a name that the
       base lacks. A term that must be rebuilt keeps ``test_mode``.
     - the line kind ``connect SPARE/PIN from SOURCE``, where the source is
       a base net (``net NAME``), a cell's output pin (``INSTANCE/PIN``) or
       another spare; its bad case ``missing_net`` (a net name that the base
       lacks)
   * - R15-3
     - A spare flop's QN is also its scan output to the next flop, so a rule
       that forbids its scan pins would forbid its only output.
     - minor
     - The clock, scan-in and scan-enable pins are forbidden. QN may take a
       functional load, and the D pin is named by a ``connect`` line.
     - the spare flop's D pin named by ``connect``; the bad cases
       ``flop_clock`` (a spare flop's CLK named) and ``flop_scan`` (its SI or
       SE named)
   * - R15-4
     - The test list had no reset of ``rclk`` alone (bit 5 stays) and no
       MBIST hold (bit 5 clears). It asked for a drop in the first cycle
       after reset, which cannot happen while ``cmd_ready`` is low.
     - minor
     - Those two cases, and an out-of-range write as the first command
       accepted after reset, in a bench of the change.
     - the change's bench cases in ``eco/range_error/tb.patch``, run by
       ``signoff run`` on the change's configuration (``bench``), each of
       which must fail on the unpatched RTL
   * - R15-5
     - The interface specification (error flags 7 to 5 always zero) and the
       reason of the allowed constant outputs were left unchanged.
     - minor
     - The specification is patched in the change's folder and named by the
       change's design description. The change's configurations no longer
       allow ``err_status[5]`` as a constant output.
     - ``eco/range_error/spec.patch`` on the interface specification; the
       change's configurations without ``err_status[5]`` among the allowed
       constant outputs
   * - R15-6
     - The change's final database, which is the released layout and the
       start of every later change, had no fingerprint.
     - minor
     - It gets one, and a change on it stops unless the rebuilt database
       matches.
     - ``eco/range_error/fingerprint.txt``, checked by ``make eco-change
       CHANGE=eco/range_pair``; its bad case ``range_taken`` (a change on
       ``range_error`` that names a spare ``range_error`` took)
   * - R15-7
     - The spares were chosen by setup and wire length alone. The used flop
       becomes a port register, held within 50 ps at 1 GHz of the port
       registers' mean arrival, and the new path launches from a gated leaf
       into an ungated one.
     - minor
     - Hold and the flop's clock arrival join the choice and the record.
     - the change summary's clock arrival and slack of every new path at
       both grades; sign-off's port-skew figure on the change's layout
   * - R15-8
     - Equivalence now spans two synthesis runs, and the retimed release
       registers are excused from an undecided verdict only in the RTL
       check, so a difference from resynthesis could hide there.
     - minor
     - The patched RTL's netlist is proved against the base's synthesized
       netlist, with ``err_status[5]`` tied off, before anything is mapped.
     - ``make eco-synth-equiv CHANGE=eco/range_error``; its bad case
       ``make eco-synth-equiv-bad``, without the tie, which must find the
       difference at bit 5
   * - R15-9
     - A tapped net that is rerouted whole can cross many DRC windows, and
       each draw covers 66 of the 330.
     - minor
     - A tapped net keeps its wire where the router allows it, taps are
       taken on short nets near the spares, and the record gives the windows
       and the draws that covered them.
     - ``make eco-windows CHANGE=eco/range_error`` and the record of windows
       and draws

The review also worked writes to groups 48, 50 and 63, a close for group 63,
a write to disabled group 10, a clear with mask 0x20, the resets and the MBIST
hold through the plan and found them sound. It found at least about 100 ps of
margin on the new paths at 1 GHz.
