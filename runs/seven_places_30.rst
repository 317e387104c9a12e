First layouts with the table of seven epochs
=============================================

These runs took the release 1.2 RTL (the release's table of seven epochs in
flight, the early closing-slot free and the marker rule) through synthesis,
placement, the clock tree and routing in the project's build folder, on 8
threads, and then through the whole sign-off command. Each attempt changed the
RTL at the cause of the worst paths of the one before. Attempt f is the RTL of
commit ``8ef4588``; the two changes after it are at the end. The flow, the
constraints, the outline and the grid are those of release 1.1 until the port
buffer fix at the end.

Placement
---------

Timing-driven global placement reads slow-corner delays and placement
parasitics with ideal clocks, so its slack is a guide. Release 1.1's fresh
build of ``9dca3fd`` (``full_signoff_23``) gave -3.8 ps at synthesis and +7.2
ps at global placement. The release 1.1 column below is from that build.

=======  ==============================================  ==========  ==============================================
attempt  RTL                                             cells       worst path at global placement
=======  ==============================================  ==========  ==============================================
a        first RTL of the table of seven                 66,774      -90.3 ps, ``u_release.free_tag_q`` to
                                                                     ``u_store.scan_stale_q``: the free's tag fans
                                                                     out to 512 three-bit compares and a 512-wide OR
                                                                     (15 gates, 5 buffers, 265 um of wire)
b        scan marked stale by the free request itself;   67,289      -129.5 ps, ``u_tagger.doubled_full_q`` from a
         room split from the count of doubled groups                 group's ``pending_q``: the count of groups with
                                                                     two closed epochs was a chain of 48 adds
c        scrub pending flags registered with the push;   --          -113.9 ps on the same count (16 gates, 935 ps of
         free and tag banks open on any free request;                logic), and ``u_ingress.dram_q`` -112.2 ps
         the count summed by banks of eight                          (356 ps of wire)
d        bank counts registered, with the closes of      67,621      -81.5 ps, ``u_release.r2_low_q`` to the store
         this and the last cycle added; the closing                  macros' ``ce_in``: the walk's read enable, as in
         free at the lowest qualifying place                         release 1.1, now the worst
e        table reads as selects of constant entries      --          (not placed; see the sign-off below)
f        table membership from the oldest place and      67,978      -81 ps class, same walk path; clock tree +54.1
         the count, in place of a valid flag per entry               ps at SS and +9.1 ps at FF
=======  ==============================================  ==========  ==============================================

Attempt b's count was a loop that added one group's flag at a time, which
synthesis left as a chain. A registered count of eight-group banks, one cycle
old, is exact for this use because only a close adds a doubled group, and the
close of this cycle and of the cycle before are added to it before the compare
with eight (the next operation's room is read in the cycle after its close).
Later changes can only lower the count, so a stale bank count only holds back
a close for a cycle.

The closing-free choice went to a fixed priority by place in attempt d.
Each group has at most one epoch in the table whose closing slot is still
held, so the order among places changes no group's order, and the rotation by
the oldest place had put 26 gates in front of the free's group register.

With attempt f the paths that this change added all have margin at the clock
tree stage (ideal clocks, placement parasitics, slow corner):

===========================================  ===========  ==================================
end                                          worst setup  from
===========================================  ===========  ==================================
``u_release.entry_acked_q`` (ack)            +224.8 ps    ``u_release.oldest_q``
``u_release.freeing_q`` (table free)         +459.9 ps    ``u_release.oldest_q``
``u_release.free_tag_q``                     +712.7 ps    ``u_release.oldest_q``
``u_release.closing_held_q`` (closing free)  +89.3 ps     ``u_release.oldest_q``
``u_release.entry_group_q`` (pick)           +847.3 ps    ``u_release.pick_group_q``
``u_release.entry_list_q`` (pick)            +783.6 ps    closing-list SRAM read data
``u_store.tag_q`` (slot tags)                +100.8 ps    ``scan_in[14]``
``u_tagger.s3_room_q``                       +164.3 ps    ``u_tagger.pool_valid_q``
``u_tagger.doubled_full_q``                  +300.5 ps    ``u_tagger.doubled_bank_q``
``u_tagger`` sequence numbers                +87.1 ps     ``u_release.closing_group_q``
===========================================  ===========  ==================================

These figures are from attempt d's clock-tree database; attempt f changed only
the table's membership flags.

Layout and sign-off
-------------------

==================================  ==================  =================
figure                              release 1.1         attempt f
==================================  ==================  =================
synthesized cells                   61,439              67,978
flops                               12,767              13,718
clock gates                         279                 285
clock tree setup at SS, hold at FF  +40.1 ps, +10.0 ps  +54.1 ps, +9.1 ps
routed setup at SS, hold at FF      +119.5 ps, +7.2 ps  +51.4 ps, +7.4 ps
sign-off setup at SS                +142 ps             +67.3 ps
sign-off hold at FF                 +7.2 ps             +6.9 ps
clk skew at flops (route stage)     56.3 ps             53.7 ps
utilization, routed                 62.1%               65.3%
cell area                           10,235 um2          11,200 um2
wire length                         543,130 um          585,840 um
virus power                         49.85 mW            50.07 mW
router markers                      0                   0
==================================  ==================  =================

By unit, synthesis of attempt d gave the store 26,200 cells (22,583 in release 1.1), the
tagger 19,412 (17,990) and the release 3,838 (2,604). The store's share is the
third tag bit of 512 slots with its compare and load terms.

The in-tree sign-off of attempt d passed 26 checks and failed three. The RTL
check stopped because synthesis of the direct reads ``entry_valid_q[place]``
had left a memory cell (``$mem_v2``), which also kept the mutant prover from
running, so 25 of 30 mutants were caught with no survivor set aside. Reads of
the table as selects of constant entries (attempt e) removed it, and the draw
then caught 27 of 30, with 26 on the design's own bench and one address-bit
mutant of a list-head memory set aside by rule.

The RTL check of attempt e and of a build with per-entry valid flags found 54
registers of the release whose next states differ from the RTL, and attempt f
still 44 (the closing free, the acks, the table free and its tag and amount).
Synthesis simplifies their logic by the table's reachable states. The
equivalence check proves the synthesized netlist equal to the RTL from reset
(``EQUIVALENT``), so those registers are listed under ``[[retimed]]`` in the
sign-off configuration, and the RTL check then passes.

Attempt f's whole sign-off in the build folder passed 28 checks. The only
failure was the record, whose figures are release 1.1's until a run with
``--record`` writes them: one-record rate 313 (178), synthesized cells, cell
area, timed and excepted endpoints, setup slack and wire length. The own
checks were not run on it; the release build runs them.

After commit ``8ef4588``
------------------------

A fresh clone of ``8ef4588`` (run ``full_signoff_40``) built to GDS with
``+8.0`` ps at the clock tree and ``+120.1`` ps and ``+7.7`` ps routed, and its
sign-off failed the electrical check before it was stopped::

    FAIL  electrical   18 of 19 items passed, 708 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: jrn_data[25], jrn_data[29]

The repairs inside timing-driven placement had folded the buffers of those
two outputs into the logic that drives them (a ``NAND2x1`` and an ``OR2x2``
named ``remap*`` drive the ports in the placed netlist), and eleven more
outputs ended on inverter pairs. The builds of the attempts above had kept
every port buffer, so this depends on the placement. Placement now marks the
port buffers ``dont_touch`` right after ``buffer_ports``, and the next build
had no output port on a logic cell.

Two RTL changes followed, each from a test. The entry's sent flag is cleared by
a rewind for an epoch whose commit has not been taken, so that its closing slot
is freed only after its next walk, as the journal model has it. The lockstep
comparison with release 1.0.1 then showed, in seed 10 of its cycle-exact
class, the slots of an epoch freed a cycle later than release 1.0.1 frees them,
because the table free waited for the registered closing free. The table free
now reads the oldest epoch's scrub flags without the register and takes its
closing free along when that has not gone yet. The in-tree build of that RTL
gave ``+9.3`` ps at the clock tree and ``+120.7`` ps and ``+8.2`` ps routed. The
release build is ``full_signoff_47``.
