One-record throughput by group count, before and after
======================================================

The release 1.2 testbench's ``throughput`` run (``tests/release12``) keeps the
command source full of one-record epochs: each write partly overlaps its
group's previous write, so it closes the group's epoch. The groups write in
turn, or in bursts of four writes to a group before the next. The figure is the
lowest of eight windows of 3,000 cycles, in region operations per 1,000
``clk`` cycles, seed 1. Seeds 2 to 6 gave the same to within 1. The remote side
of the reference model checks that every epoch is applied whole and in its
group's order.

The same runs were made on release 1.1's RTL (commit ``9dca3fd``) and on the
release 1.2 RTL (commit ``8ef4588``, run ``throughput_41``). The table free
changed once more after that (commit ``198611c``), and the runs of that RTL,
in ``make signoff`` of the release build, gave the same figures.

======  ================  ================  ===========  ===========
groups  in turn, 1.1      in turn, 1.2      bursts, 1.1  bursts, 1.2
======  ================  ================  ===========  ===========
1       47                62                47           62
2       93                125               79           98
4       177               267               79           98
16      178               312               80           98
48      177               313               87           102
======  ================  ================  ===========  ===========

The locked testbench's one-record run (16 groups in turn) gave 178 on release
1.1 (``full_signoff_23``), 313 on commit ``8ef4588`` and 314 on the release
build (``full_signoff_47``).

Where the rate goes
-------------------

The testbench's probe of the release counts the cycles in which the walk is
busy, those in which a record write to the same store bank holds it, and those
in which a closed epoch waits for a place in the table (release 1.2, in turn):

======  =========  ==============  ==========
groups  walk busy  bank conflicts  full table
======  =========  ==============  ==========
1       19%        0%              0%
2       38%        0%              0%
4       83%        2%              0%
16      100%       6%              27%
48      100%       6%              27%
======  =========  ==============  ==========

From four groups up the walk binds. Its three cycles per one-record epoch cap
the rate at 333, and bank conflicts take about 6% of that, which leaves the
313 measured. Below four groups each group's own loop binds: a group holds at
most two closed epochs whose commits have not been counted back, so one group
reaches 62 and two groups 125. In bursts the walk is busy only 27 to 29% of the
cycles, with no bank conflict and no full table, because each group's bound
holds the command port while a burst's third close waits for a commit. These
figures stay below the front end's peak of 250 and are listed under review
finding DR-13.

The tests' bounds sit about 3% under these figures. Planting the release 1.1
table of three places gives 178 over four groups and more, and freeing the
closing slot only at the commit gives 47 to 93, and each is rejected.
