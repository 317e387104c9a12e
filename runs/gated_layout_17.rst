First layout with the clock gates of release 1.1
=================================================

This run took the gated RTL of commit ``83e052b`` through the flow of that
commit (synthesis, placement with the gates moved to their sinks, clock tree,
routing, ECO, fill and GDS) in a build of its own, on 8 threads, and then
measured it with ``make power-split`` (run ``power_split_18``) and
``make gate-timing`` at the clock tree stage. It was the first look at the
layout, the enable paths and the power before the whole sign-off, and it
decided that no gate or enable needed a change before that run.

Placement
---------

Synthesis gave 61,439 cells, 12,767 flops and 279 clock gates (59,280 cells
and 10 gates in release 1.0.1). Of the 12,607 ``clk`` flops, 12,417 (98.5%) are
behind a gate, against 3,143 of 12,599 (24.9%) before. The 190 that are not are
the synchronizers, the reset logic, the phase toggles, valid flags and banks
under eight flops.

The placement step moved every gate to the centroid of the clock pins that it
drives. The four macro gates landed beside their quads' channels:

==============================  =====  ======  ================
gate                            sinks  macros  place (um)
==============================  =====  ======  ================
scoreboard quad 0               396    4       (78.9, 120.8)
scoreboard quad 1               396    4       (109.2, 119.6)
store quad                      141    4       (151.7, 103.1)
list-head pair                  74     2       (109.5, 51.2)
==============================  =====  ======  ================

The register gates drive 8 to 424 clock pins, 16 in the median. Timing-driven
global placement ended at -107.3 ps on ``u_scoreboard.forward_q`` from
``u_issue.inject_valid_q``, a path with a detour of 2.4 times its distance,
and repair brought the placed design to +3.6 ps (release 1.0.1: -28.6 and
-31.9 ps on the same reports). Utilization was 60% placed and 62% routed.

Clock tree
----------

The tree was built through the gates with the stock builder. Each SRAM was
hung on a leaf of its own gate's branch, 9.7 to 69.9 um from the leaf's
buffer (the scoreboard quad 0 ways are the farthest, because their scrub
queues are spread along the channel).

===========================  =============  ===============
figure                       release 1.0.1  this run
===========================  =============  ===============
clk latency at flops         248 to 278 ps  254 to 292 ps
clk skew at flops            29.4 ps        38.3 ps
setup slack at SS            +43.5 ps       +33.7 ps
hold slack at FF             +10.0 ps       +9.1 ps
routed setup slack at SS     +53.2 ps       +112.0 ps
routed hold slack at FF      +10.1 ps       +8.4 ps
router markers               0              0
===========================  =============  ===============

The ECO stage found no miss in any mode and left the routed database as it
was.

Enables, SRAM paths and hold
----------------------------

``make gate-timing GATE_TIMING_STAGE=cts`` reads the clock tree database with
estimated wires:

=======================  ========  ========  ============================================
path                     SS        FF        worst end
=======================  ========  ========  ============================================
enable setup             +33.7 ps  +371 ps   tagger bank 2 gate, from ``candidate_group_q``
enable hold              +64.5 ps  +20.5 ps  completion data gate, from ``cpl_valid``
SRAM read                +59.4 ps            ``u_scoreboard.s3_covered`` from way 0
SRAM input hold                    +8.5 ps   ``we_in`` of scoreboard way 4
=======================  ========  ========  ============================================

The worst enable is one of the ten gates of release 1.0 (the group contexts'
bank gate, whose enable includes the pick), and the placed design's worst path
overall. The two scoreboard quad gates follow at +44.8 and +57.2 ps, on the
write-back set compare of the scrub queues' cancel term. Each gate sits one or
two buffer levels nearer the root than its flops (the quad 0 gate's clock pin
at 159 ps against 265 ps at the write-back registers), and the flow sized the
gates with the worst enables up to ICGx3 and ICGx8DC. Hold on enables is
smallest on the input-register gates, which open on a port's valid and are
timed against its input delay. No enable needed a change.

Power
-----

``make power-split`` on this layout, beside the same measurement on the
release 1.0.1 layout (``power_split_16``), each window with 0.44 mW added to
each 256x64 macro. The tables are ``power_split_16.txt`` and
``power_split_18.txt``.

============================  ===========  ===========  ===========  ===========  ===========
mW, before / after            virus        MBIST        idle         scan shift   reset
============================  ===========  ===========  ===========  ===========  ===========
SRAM macros                   41.2 / 38.9  41.1 / 41.1  41.0 / 7.1   10.9 / 10.9  41.0 / 26.5
flops on gated clocks         1.0 / 3.6    0.0 / 1.8    0.0 / 0.0    0.7 / 2.7    2.7 / 7.5
flops on ungated clocks       10.8 / 0.5   9.6 / 0.3    9.6 / 0.4    2.1 / 0.1    9.4 / 0.4
clock tree                    5.2 / 3.6    4.7 / 2.8    4.7 / 1.7    0.7 / 1.1    6.0 / 5.1
other logic                   3.9 / 3.6    1.6 / 1.7    0.3 / 0.2    1.8 / 1.8    0.2 / 0.2
total                         62.1 / 50.1  57.1 / 47.7  55.6 / 9.3   16.2 / 16.4  59.2 / 39.5
total without the addition    56.8 / 44.8  51.8 / 42.5  50.3 / 4.1   10.9 / 11.2  54.0 / 34.3
============================  ===========  ===========  ===========  ===========  ===========

Idle falls from 55.6 to 9.3 mW, 19% of the virus, and to 4.1 mW without the
5.28 mW that the sign-off settings add to the macros. Two flops change in the
idle window, the phase toggles of the issue unit and the store. The virus
falls by 12 mW as well, because the register gates close for most banks in
most cycles and the macro gates close in the cycles in which a quad has no
access (the scoreboard quads are open in 88% of the virus window's cycles,
the store and list-head gates in all of them). MBIST keeps
its macro power, since the macro gates are open for the whole hold. The
virus therefore leads MBIST by 5.0% with the addition and by 5.6% without it,
which the power check counts, against 9.7% before. That is above the 5%
required, so the MBIST controller keeps the gates of this RTL, where its
data registers load only after a read.

Not checked here
----------------

The sign-off checks, the own checks other than the power split and the IR
drop were left to the whole sign-off run of the release build.
