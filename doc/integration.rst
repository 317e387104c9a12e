Piculet-CGJ integration
=======================

Piculet-CGJ tags each front-end write with an epoch of its consistency
group, sends it to the local media path, and streams each closed epoch to the
replication link once its local writes have completed. It is one flat, hard
block of 216.324 x 144.990 um in ASAP7, with its own power mesh up to M9 and
flip-chip bumps over its whole area. The block comes in two speed grades,
900 MHz and 1 GHz, from one netlist, routed database and GDS, and the grades
differ only in the ``clk`` period. This note tells the controller team and
the chip team what they must do for the block to work as specified, and how
to use the hand-off views. Port names, word formats and error flags are
defined in the interface specification, and the block's design in the plan.

Figures below name the run that made them. The release 1.6 layout's figures
are in the sections on port slack, supplies and power, from its sign-off runs
``full_signoff_87`` and ``full_signoff_1g_87``, the power split
``power_split_91`` and the hand-off run ``handoff_90``. Older figures come from the whole
sign-off run ``full_signoff_47`` of release 1.2, which built the block from a
fresh clone of commit 62c0873 with an empty build folder and gave SIGNOFF PASS,
from the project's own checks on that build, or from the hand-off run
``handoff_49``, which wrote and checked the views of the same layout.
Figures at 1 GHz marked ``path_classes_55`` timed that same layout with the
1 GHz grade's constraints. The release 1.3 layout, closed at 1 GHz, has its
figures in the sections on port slack and on supplies, from its sign-off runs
``full_signoff_58`` (900 MHz) and ``full_signoff_1g_58`` (1 GHz) and the
hand-off run ``handoff_63``. Release 1.0's figures (``full_signoff_8``) are
given where they help.

Outline and pins
----------------

The die is 216.324 x 144.990 um, and the core inside it 214.164 x 142.830
um. The block must be placed in R0 only. Its bump map, described below,
alternates the rails, so a mirrored block would put VDD under a VSS bump.

Signals route on M1 to M7 inside the block, and M8 and M9 carry only its
power mesh. The abstract therefore blocks M1 to M7 over the whole die, and
the chip must not route over the block on any layer.

.. list-table::
   :header-rows: 1
   :widths: 42 10 10 12 26

   * - ports
     - edge
     - layer
     - clock
     - note
   * - ``cmd_*``, ``cpl_*``
     - west
     - M4
     - ``clk``
     - completion pins at the bottom of the edge, command pins above
   * - ``jrn_*``
     - south
     - M5
     - ``clk``
     - the media path lies across the die
   * - ``rep_*``, ``rclk``, ``rrst_n``
     - east
     - M4
     - ``rclk``
     - next to the link
   * - ``clk``, ``rst_n``, ``err_status``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``mbist_*``
     - north
     - M5
     - ``clk``
     - ``scan_in[15]`` and ``scan_out[15]`` are timed to ``rclk``

There are 486 signal pins, 164 west, 130 south, 132 east and 60 north. Each
pin is a shape 0.024 um wide that reaches 0.084 um in from the die edge, on
the track that the layout placed it on. The west pins lie between y = 2.0 and
56.9 um and the east pins between y = 31.3 and 56.9 um, below the memory
quads. The south pins lie between x = 41.7 and 115.1 um.

The block was timed with a BUFx2 driving each input and a load of 4 fF on
each output (10 fF on ``jrn_valid`` and ``jrn_data``). The chip's drivers and
wires at the pins must stay within those.

Supply and bumps
----------------

Flip-chip bumps at 50 um pitch cover the block in a checkerboard, centred at
(25 + 50i, 25 + 50j) um from the die origin. A bump is VDD where i + j is
even and VSS where it is odd. The die holds four columns and three rows, six
bumps a rail, and no bump is clipped at this outline.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - row
     - j
     - x = 25 and 125 um
     - x = 75 and 175 um
   * - y = 125 um
     - 2
     - VDD
     - VSS
   * - y = 75 um
     - 1
     - VSS
     - VDD
   * - y = 25 um
     - 0
     - VDD
     - VSS

Each bump lands on a 20 um square patch of its own net on M9, centred on the
bump. The block's M9 straps run north to south and its M8 straps east to
west, and both are pins of VDD or VSS in the abstract. The mesh covers the
whole core with straps 1.6 um wide that alternate VDD and VSS every 2.6 um,
placed so that every patch holds at least three straps of its own net. The
layout of ``full_signoff_47`` has 137 straps, VDD 28 on M8 and 41 on M9, VSS 27
on M8 and 41 on M9. The bump and its via to M9 are the chip's.

Sign-off analyses the block's drop with an ideal supply at the feed points
of each patch. Every M9 strap of the bump's net that crosses the patch is fed
level with the bump centre and 8 um above and below it, for example at y = 17, 25 and
33 um for the bottom row. A patch holds four straps of its net, except the VSS
patch at (125, 75) um, which holds three. That gives 72 VDD and 69 VSS points
in ``full_signoff_47``, and the sign-off configuration lists them.

The static drop limit of the specification is 3% of the supply per rail at
1.25 times the power of the virus. Static drop is linear in current, so we
check 2.4% at the virus power, at the typical corner (0.7 V), which is 16.8
mV. The chip's own drop, in the package, the bumps and whatever lies between
them and the block's M9, adds to the block's figures below. The chip must
budget for it on top of the block's 3%.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (typical corner, 0.7 V, run ``full_signoff_47``)
     - VDD
     - VSS
   * - power at the virus
     - 50.28 mW
     - 50.28 mW
   * - current per rail at the virus, and per bump on average
     - 71.8 and 12.0 mA
     - 71.8 and 12.0 mA
   * - worst static drop at the virus power
     - 12.9 mV, 1.85%
     - 13.6 mV, 1.94%
   * - worst static drop at 1.25 times that power, scaled
     - 16.2 mV, 2.31%
     - 16.9 mV, 2.42%
   * - limit at 1.25 times the virus power
     - 21.0 mV, 3%
     - 21.0 mV, 3%

Both worst points lie on the two 64x28 list-head memories below the centre
quad, between the bump columns. The VDD point is on the open list heads at
(127.6, 56.1) um and the VSS point on the closing list heads at (88.7, 55.7)
um. At 1.25 times the virus power each rail carries 90 mA, 15.0 mA a bump on
average. Release 1.0 dropped 13.7 and 14.1 mV at the same points at 61.78 mW.

At 1 GHz the same layout draws 55.06 mW at the virus and drops 2.141%
(14.99 mV) at its worst point, with 0.44 mW added to each 256x64 as at
900 MHz (``path_classes_55``). The 1 GHz grade's sign-off adds 0.489 mW to
each, which brings a 256x64 to the specified 3.333 mW at one access per cycle
at 1 GHz and raises the virus power by about 0.6 mW.

The release 1.3 layout draws 55.48 mW at the 1 GHz virus, with 0.489 mW
added to each 256x64, and drops 2.04% (14.3 mV) on VDD and 2.14% (15.0 mV) on
VSS at the same two points (``full_signoff_1g_58``). At 900 MHz it draws
50.13 mW and drops 1.85% and 1.93% (``full_signoff_58``). The release 1.6
layout draws 55.70 mW and drops 2.05% and 2.14% at 1 GHz
(``full_signoff_1g_87``), and 50.32 mW with 1.85% and 1.93% at 900 MHz
(``full_signoff_87``), at the same two points.

The hand-off holds an IR map of each rail, drawn from the 1 GHz run. It shows
the drop in 2 um bins on the die, the bump patches and their feed points, and
marks the worst point.

Power and clock gates
---------------------

The block gates its own clocks, and the chip drives no enable for them. Each
macro branch (every scoreboard quad, the store quad and the two list-head
memories) has a clock gate that opens while its unit has work in flight, and
nearly every register bank of 8 flops or more with one load condition has one
of its own, 283 gates in all. They hold 13,254 of the 13,591 ``clk`` flops
(97.5%, ``power_split_91``), the spare flops among the ungated ones. The ``rclk`` domain, the synchronizers, the phase toggles and single
flops run on ungated clocks. ``test_mode`` high opens every gate. The gates are
timed inside the block, setup and hold of each enable in every mode, and the
Liberty views already hold their effect. The gates add no cycle of latency: a
single-region write is journaled 6 cycles after it is accepted by an idle
engine, as before.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - state (typical corner, 0.7 V, 256x64 macros at 3 mW)
     - mW
     - run
   * - power virus, whole workload, sign-off power run
     - 50.32
     - ``full_signoff_87``
   * - power virus, middle 2,000 cycles
     - 50.77
     - ``power_split_91``
   * - MBIST
     - 48.34
     - ``power_split_91``
   * - idle, both clocks running and no traffic
     - 9.72
     - ``power_split_91``
   * - scan shift at 100 MHz
     - 16.96
     - ``power_split_91``
   * - first 40 ns of ``rst_n``
     - 41.57
     - ``power_split_91``

The chip should budget the virus figure as the block's peak and the idle
figure for an engine at rest. Of the idle figure, about 7 mW is in the
macros: their leakage and the 5.28 mW that sign-off adds to bring the twelve
256x64 macros to their specified 3 mW, which it adds whether or not a macro
is clocked. By the kit's Liberty alone the idle block draws 4.44 mW. These
figures are of the release 1.6 layout at 900 MHz; at 1 GHz it idles at
10.56 mW. Release
1.0.1, without most of the gates, drew 61.78 mW at the virus and 55.55 mW at
rest by the same runs.

Clocks
------

``clk`` runs at 900 MHz or 1 GHz, by grade, and ``rclk`` at 781.25 MHz from
the link at both grades, asynchronous to each other. Both must run while either
reset is asserted. In scan shift both run at 100 MHz. No clock is generated or
divided inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock, mode
     - 900 MHz grade
     - 1 GHz grade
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
     - 35 and 40 ps

Hold uncertainty is 8 ps on both clocks in every mode, with 5% derates on
cells and nets, early and late (10% on the SRAM macros). Each grade has its
own constraints file that sets the two periods. The chip reads it ahead of the
mode's constraints, which derive every bound that depends on a period from it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - grade
     - functional mode
     - MBIST mode
     - scan shift
   * - 900 MHz
     - ``constraints/grade_900.sdc``, then ``constraints/func.sdc``
     - ``constraints/grade_900.sdc``, then ``constraints/mbist.sdc``
     - ``constraints/shift.sdc``
   * - 1 GHz
     - ``constraints/grade_1g.sdc``, then ``constraints/func.sdc``
     - ``constraints/grade_1g.sdc``, then ``constraints/mbist.sdc``
     - ``constraints/shift.sdc``

The functional and MBIST constraints stop with an error if no grade has been
read.

``clk`` enters at the north edge (x = 122.3 um) and has one tree, and
``rclk`` enters at the east edge and has a small tree there.

The table gives the arrival of the rising edge at the block's registers,
counted from an ideal edge at the clock pin, in ps. The mean is taken midway
between the early and the late arrival of each flop, which is the point that
the port budgets count from. Skew is the spread of the late arrivals over the
flops, which the project's skew check holds to the 80 ps limit. The SRAM
clock pins hang on the register tree and are listed apart.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 14 18 12

   * - clock, corner
     - flops
     - earliest early
     - mean
     - latest late
     - SRAM pins, late
     - skew
   * - ``clk``, SS
     - 13,558
     - 207.58
     - 236.65
     - 275.46
     - 263.97 to 290.98
     - 35.16
   * - ``clk``, TT
     - 13,558
     - 156.24
     - 179.05
     - 208.83
     - 197.95 to 215.73
     - 28.88
   * - ``clk``, FF
     - 13,558
     - 127.66
     - 147.16
     - 174.40
     - 159.61 to 175.06
     - 27.68
   * - ``rclk``, SS
     - 160
     - 109.83
     - 121.03
     - 131.46
     -
     - 6.15
   * - ``rclk``, TT
     - 160
     - 84.87
     - 93.24
     - 101.61
     -
     - 4.97
   * - ``rclk``, FF
     - 160
     - 70.62
     - 77.73
     - 84.94
     -
     - 4.30

These come from run ``handoff_49``, with the 5% timing derates of the
constraints and the extracted wires of each corner. The clock tree does not
depend on the period, so they hold at both grades. The project's own skew
check on the same layout gave 35.2, 28.9 and 27.7 ps for ``clk``. That check
drives the pin with a BUFx2, as the sign-off constraints do, which moves every
arrival later by the buffer's delay. The skew is larger than
release 1.0's 25.4 ps at SS because the gated branches end one or two buffer
levels lower than the free ones. The Liberty views give the
insertion delay as a minimum and maximum clock-tree path on each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - view insertion delay (ps), min and max
     - SS
     - TT
     - FF
   * - ``clk``
     - 218.50, 277.12
     - 164.47, 205.46
     - 134.38, 166.72
   * - ``rclk``
     - 115.61, 125.20
     - 89.33, 96.77
     - 74.34, 80.89

The port budgets of the interface specification count from the mean arrival
at the block's registers, not from the clock pin. The chip must therefore
balance the block's clock pins so that the mean arrival above lines up with
its own registers on the other side of each interface. For example, at SS
the chip's ``clk`` tree must reach the block's ``clk`` pin about 237 ps before
it reaches the registers that drive ``cmd_data``. A chip timed with the
Liberty views sees this directly, because their arcs hold the insertion
delay.

Port timing
-----------

Each interface has its budget of the interface specification, outside the
block, as input delay for the inputs and output delay for the outputs. The
four interfaces keep their budgets in ps at both grades, and status, test and
reset ports have half a period of their clock.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - 900 MHz grade (ps)
     - 1 GHz grade (ps)
   * - command (``cmd_*``)
     - ``clk``
     - 500
     - 500
   * - completion (``cpl_*``)
     - ``clk``
     - 445
     - 445
   * - journal (``jrn_*``)
     - ``clk``
     - 555
     - 555
   * - replication (``rep_*``)
     - ``rclk``
     - 575
     - 575
   * - status, test and reset ports on ``clk``
     - ``clk``
     - 555.5
     - 500
   * - ``rrst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``rclk``
     - 640
     - 640

Paths between the clocks and the reset assertion paths carry bounds of their
own, without a hold check, and the chip must keep them when it times the block
flat. Every path between ``clk`` and ``rclk`` is bounded to the shorter period,
so that the bits of a Gray pointer that steps on consecutive edges arrive
within one period of each other. Each reset's path from its pin to the
synchronizers and ready gates is bounded to two periods of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - bound
     - 900 MHz grade (ps)
     - 1 GHz grade (ps)
   * - every path between ``clk`` and ``rclk``
     - 1,111
     - 1,000
   * - ``rst_n`` assertion
     - 2,222
     - 2,000
   * - ``rrst_n`` assertion
     - 2,560
     - 2,560

The interface specification gives the synchronizers' settling time at both
grades.

The flat and view figures below are those of the 900 MHz grade.

We timed one port path of each interface through each Liberty view and flat
on the routed block, at each corner, with the same constraints and the port
delays counted from the clock pin. The table gives the flat slack in ps and
the difference of the view from it. Counted from the clock pin rather than
from the mean arrival, every input gains the mean insertion delay on setup
and loses it on hold, and every output the reverse. That is why the inputs
show negative hold slack here, and ``jrn_data[0]`` negative setup slack at SS,
while sign-off, which counts from the mean arrival, finds every port path
meeting setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 12 10 12 12

   * - port
     - check
     - SS flat
     - SS view
     - TT flat
     - TT view
     - FF flat
     - FF view
   * - ``cmd_data[0]`` in
     - setup
     - 643.80
     - 0.00
     - 641.22
     - 0.00
     - 637.22
     - 0.00
   * -
     - hold
     - -220.49
     - 0.00
     - -168.68
     - 0.00
     - -140.81
     - 0.00
   * - ``cmd_ready`` out
     - setup
     - 2.07
     - -0.06
     - 168.51
     - -0.04
     - 260.10
     - -0.06
   * -
     - hold
     - 378.35
     - -0.33
     - 275.89
     - -0.10
     - 216.70
     - -0.10
   * - ``cpl_data[0]`` in
     - setup
     - 679.66
     - 0.00
     - 688.84
     - 0.00
     - 690.27
     - 0.00
   * -
     - hold
     - -141.79
     - 0.00
     - -122.83
     - 0.00
     - -113.40
     - 0.00
   * - ``cpl_ready`` out
     - setup
     - 55.85
     - -0.06
     - 222.39
     - -0.03
     - 313.92
     - -0.06
   * -
     - hold
     - 389.39
     - -0.33
     - 282.16
     - -0.11
     - 220.26
     - -0.11
   * - ``jrn_data[0]`` out
     - setup
     - -56.97
     - -0.34
     - 103.22
     - -0.24
     - 193.83
     - -0.22
   * -
     - hold
     - 379.36
     - -0.09
     - 271.14
     - -0.09
     - 210.33
     - -0.05
   * - ``jrn_ready`` in
     - setup
     - 432.61
     - 0.00
     - 479.95
     - 0.00
     - 504.49
     - 0.00
   * -
     - hold
     - -159.34
     - 0.00
     - -129.65
     - 0.00
     - -115.20
     - 0.00
   * - ``rep_data[0]`` out
     - setup
     - 380.94
     - -0.17
     - 463.13
     - -0.10
     - 509.11
     - -0.12
   * -
     - hold
     - 229.90
     - -0.01
     - 163.68
     - -0.01
     - 126.00
     - 0.00
   * - ``rep_ready`` in
     - setup
     - 394.94
     - 0.00
     - 478.54
     - -0.01
     - 519.23
     - 0.00
   * -
     - hold
     - -81.02
     - 0.00
     - -68.52
     - 0.00
     - -61.92
     - 0.00
   * - ``err_status[0]`` out
     - setup
     - 79.74
     - -0.25
     - 204.54
     - -0.08
     - 274.68
     - -0.20
   * -
     - hold
     - 361.01
     - -0.12
     - 261.13
     - -0.10
     - 203.59
     - -0.05
   * - ``mbist_done`` out
     - setup
     - 46.69
     - -0.17
     - 183.92
     - -0.16
     - 260.07
     - -0.24
   * -
     - hold
     - 392.46
     - -0.01
     - 281.01
     - -0.02
     - 216.69
     - -0.12

These figures come from run ``handoff_49``. Every view is within 0.34 ps of
flat timing (``jrn_data[0]`` setup at SS), and ``make handoff`` fails if one
differs by more than 5 ps. The check also rejects a view that is timed
against another corner (the SS view against FF flat timing differs by up to
249 ps).

``err_status[0]`` stands for the status outputs. Up to release 1.4,
``err_status[7:5]`` are driven from tie cells and have no timing path. From
release 1.5 ``err_status[5]`` is a register output like bits 0 to 4, with the
status ports' budget of half a ``clk`` period. In release 1.5 its register was
a spare ``clk`` flop, with its port driven through a spare inverter or buffer,
and its slack came from the sign-off runs of that layout; in release 1.6 it is
a register of the RTL.

Port slack and clock arrivals at each grade
-------------------------------------------

The table gives sign-off's figures for the release 1.6 layout at both grades,
``full_signoff_87`` at 900 MHz and ``full_signoff_1g_87`` at 1 GHz, on one
build. The clock arrival is the mean of each register's early and late
arrival, from which the port budgets count. The worst port path comes from the
path report on the same layout at SS (``path_classes_93``, ``make
path-classes``), which reads the port budgets before the parasitics and the
flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - 900 MHz
     - 1 GHz
   * - ``clk`` arrival at the registers, SS, TT, FF (ns)
     - 0.2376, 0.1790, 0.1463
     - 0.2376, 0.1790, 0.1463
   * - ``rclk`` arrival at the registers, SS, TT, FF (ns)
     - 0.0954, 0.0706, 0.0567
     - 0.0954, 0.0706, 0.0567
   * - port skew, sign-off's figure (ps)
     - 14.9
     - 14.9
   * - worst setup slack, SS (ps)
     - +163.5
     - +53.6
   * - worst hold slack, FF (ps)
     - +13.6
     - +13.6
   * - worst port path setup slack, SS, path report (ps)
     - +169.9 (``jrn_data``)
     - +58.9 (``jrn_data``)

The arrivals and port skew belong to the clock tree, not to the period, and the
two runs give the same figures. A chip that runs the block at either grade
balances its clock pins by the same arrivals. The hand-off folder's port timing
tables (``piculet_cgj_port_timing.txt`` at 1 GHz and
``piculet_cgj_port_timing_900.txt`` at 900 MHz) give each interface's slack
flat and through the Liberty views at SS, TT and FF (``handoff_90``, within
0.32 ps of flat timing).

Start-up and resets
-------------------

At power-up the controller brings the engine up as follows.

1. Start both clocks, hold ``test_mode``, ``scan_en`` and ``mbist_en`` low,
   and hold ``rst_n`` low for at least 32 ``clk`` cycles (35.6 ns at 900 MHz,
   32 ns at 1 GHz) and ``rrst_n`` for at least 32 ``rclk`` cycles (41 ns).
   The two resets must overlap, so that the reset generation starts at 0.
2. Wait for ``cmd_ready``. It rises within 300 ``clk`` cycles of ``rst_n``
   rising, once the scoreboard and list memories are cleared.
   ``cpl_ready`` rises within 8 cycles. The first word on the link is a reset
   marker.
3. All groups start enabled with no descriptor limit. Send a group set-up
   packet (configuration function 0) for each group that must be disabled or
   limited. The block holds 48 groups, so groups 0 to 47 are valid, and a
   packet for a group at or above 48 sets ``err_status[1]`` and
   ``err_status[5]``.
4. Send a clear-errors packet (function 2) with mask 0xFF, then start the
   writes. Packets take effect in order with the writes around them.

Both resets are active low with asynchronous assertion, and after start-up
they may be asserted and released in any order and at any time, each for at
least the same 32 cycles. The minimum lengths cover the synchronizer into the
other domain and the handshake that takes both halves of the link in and out
of reset together. A pin forces its domain's valid and ready outputs low at
once (and ``rst_n`` also ``err_status``), while the logic behind them takes
the reset at the third edge of its clock after the pin falls and leaves it at
the fifth after the pin rises. No word moves on ``cmd``, ``cpl``, ``jrn`` or
``rep`` while the pin is low or the logic behind the port is in reset. A
reset of one domain alone behaves as the interface specification, Resets of
one domain, describes. In short, ``rrst_n`` alone makes the engine send again
every epoch and reset marker that had not been counted back, and ``rst_n``
alone loses the epochs not yet sent and starts the link with a reset marker.
A ``rst_n`` pulse that starts within two ``clk`` cycles of the end of the one
before continues that reset.

``err_status[5]`` tells the two causes of ``err_status[1]``
apart, so the controller can tell a corrupt descriptor from a write that it
dropped on purpose. Bit 5 is set, always together with bit 1, only by a write,
set-up or close for a group at or above 48, which points to a fault in the
front end. A write to a group below 48 that the controller has disabled (for
example, a group fenced during failover) sets bit 1 alone. Bit 5 stays set
until a clear-errors packet with mask bit 5 or a reset of the ``clk`` domain,
the MBIST hold included. Like every flag it reads 0 from the fall of
``rst_n`` (or the edge that samples ``mbist_en`` high) through the reset and
in the first cycle after it. A reset of the ``rclk`` domain alone leaves it
set. Release 1.4's layout keeps bit 5 at zero, so firmware that runs on
release 1.4 as well must not read a clear bit 5 as a write to a disabled
group.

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
but if the failing group has to close a third time meanwhile, the command
port stops (interface specification, Journal rules) until the epoch can be
released. A second completion
for a slot is dropped and sets ``err_status[3]``.

After a reset of the ``clk`` domain alone, completions of words sent before
it carry the old generation and are dropped with ``err_status[2]``. That is
expected, and the controller clears the flag once they have drained. The
generation has 4 bits, advances by one at each such reset and returns to 0
at a reset of both domains. A ``rst_n`` reset counts as one when the two
resets overlap, in either order, and can count as one when either pin falls
less than 5 ns after the other rises (interface specification, Resets of one
domain). The media path must therefore hold no completion across a ``rst_n``
reset that overlaps an ``rrst_n`` reset, that starts less than 5 ns after one
ends or that ends less than 5 ns before one starts, nor across fifteen resets
of the ``clk`` domain alone,
because such a completion could match the current generation again and be
counted against the wrong write.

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
its first record, each epoch whose commit had not been counted back, so the
remote site can see an epoch twice. A commit that moved in the ``rclk`` cycle
in which ``rrst_n`` fell is never counted, and its epoch always comes again.
The remote site drops a repeated epoch by its sequence number, which for each
group is 16 bits and rises by one per epoch. A sequence number one to seven
behind the one that it expects for that group, compared modulo 65,536, is a
repeat. Any other gap means a lost epoch.

A reset of the ``clk`` domain loses the epochs that had not been sent,
although its writes are on local media. The first word on the link afterwards
is a reset marker. The remote site then drops any partial epoch and expects
sequence numbers from 0 for all groups. The controller must resynchronize
each group from its record of the writes since the last applied epoch,
because the remote copy is no longer a state of the primary until it does.
The marker is held until it has been counted back and is sent first again
after each link reset until then, and no epoch goes out before it. The remote
site can therefore receive the same marker twice in a row, with a link reset
between, and the second changes nothing.

Memory BIST
-----------

MBIST tests all 14 macros at speed with March C-, in parallel, at the ``clk``
rate. The chip's test controller runs it as follows.

1. Raise ``mbist_en`` with both clocks running. From the first ``clk`` edge
   that samples it high, the functional logic of both domains is held in
   reset, the ports behave as in reset, and all epochs and slots are lost.
   Words that the link already holds may still move in the first three
   ``rclk`` cycles.
2. Wait for ``mbist_done``, which rises in under 3,000 ``clk`` cycles
   (2,564 cycles after the sampling edge, for 2,560 of March C- on a
   256-word macro).
3. Read ``mbist_fail``. A set bit names a failing macro. Both outputs hold
   until the edge after the one that samples ``mbist_en`` low, and read 0
   outside a run.
4. Lower ``mbist_en`` and reset both domains together, as at power-up, before
   functional use.

.. list-table::
   :header-rows: 1
   :widths: 24 76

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

The reset of step 4 returns the generation to 0 and starts the link with a
reset marker, so the controller treats an MBIST run like a power-up. The
chip times the BIST with the ``mbist`` constraints and the netlist, because
the Liberty views are of the functional mode. ``mbist_en`` itself is timed
in the functional mode and has its setup and hold arcs in the views, against
half a ``clk`` period outside the block like the other ``clk``-domain inputs.

During the hold, every register gate of the functional logic closes from the
fourth ``clk`` edge, once the registers behind it have taken their reset, and
the four macro gates and the MBIST controller's gates are open (interface
specification, Memory BIST). The steps above do not change. MBIST then draws
42.9 mW in the project's power check, against 45.5 mW in the virus and
11.6 mW in scan shift (run ``full_signoff_47``). That check takes each macro at its
Liberty power, while sign-off raises the 256x64 macros to the specified 3 mW.

Scan
----

``test_mode`` high opens the clock gates through their test pins and lets the
internal resets follow ``rst_n`` and ``rrst_n`` directly. ``scan_en`` high
shifts the 16 chains from ``scan_in[i]`` to ``scan_out[i]``, at 100 MHz at
most on both clocks. In functional use ``test_mode`` and ``scan_en`` are tied
low.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flops each
     - flops in all
   * - 0
     - ``clk``
     - 905
     - 905
   * - 1 to 14
     - ``clk``
     - 906
     - 12,684
   * - 15
     - ``rclk``
     - 179
     - 179

The chains hold 13,768 flops, 102 of them spare flops (84 ``clk``, 18
``rclk``), as stitched at placement in the release 1.6 build
(``full_signoff_87``). A load takes 906 shift cycles, 9.06 us at 100 MHz.
Five flops are on no chain: the two flops of each reset chain, which the reset
pins clear asynchronously, and the link's falling-edge sample of the port
gate (``u_link.port_open_q``). The kit's scan flops have an inverted
output only, and each flop takes its scan input from the inverted output of
the one before, so the pattern generator must take each flop's polarity from
the netlist. The chain file of the hand-off lists each chain's flops from
``scan_in`` to ``scan_out``. The project's scan check flushes every chain in
simulation of the final netlist.

Spare cells
-----------

The layout holds 858 spare cells in 42 groups for metal-only changes, placed
before the rest of the layout and never moved. Each group holds two ``clk``
scan flops (SDFHx1), two each of INVx3, BUFx4, NAND2x1, NOR2x1, AOI21x1,
OAI21x1 and AOI22x1, one each of AND2x2, OR2x2 and XOR2x1, and a TIELOx1, all
RVT. The nine groups of the two east columns also hold two ``rclk`` scan flops.
Every gate input and each flop's D is on the group's tie net
``spare_xXXX_yYYY_lo``, and the gate outputs are open. A spare flop's clock pin
hangs on an ungated leaf of its clock's tree and its scan pins are in the chain
given below, so a change that uses it adds no clock sink and keeps scan whole.
Instance names are ``spare_xXXX_yYYY_KIND_N``, with the group's centre in um.
The picture at the head of the README marks the groups in green.

The table gives each group's lower-left corner, its cells and flops (``clk``,
plus ``rclk`` where there are two figures) and the chains of its flops. It is
written by ``scripts/spare_map.py`` from the release 1.6 layout's DEF and chain
file. No spare is taken in release 1.6.

===============  ======  ======  =====  =====  =========  ===========
group            x (um)  y (um)  cells  flops  clocks     scan chains
===============  ======  ======  =====  =====  =========  ===========
spare_x014_y014  11.6    13.2    20     2      clk        0
spare_x039_y014  36.6    13.2    20     2      clk        2
spare_x064_y014  61.6    13.2    20     2      clk        3
spare_x089_y014  86.6    13.2    20     2      clk        5
spare_x114_y014  111.6   13.2    20     2      clk        7
spare_x139_y014  136.6   13.2    20     2      clk        8, 9
spare_x164_y014  161.6   13.2    20     2      clk        11
spare_x189_y014  186.6   13.2    22     2 + 2  clk, rclk  13, 15
spare_x212_y014  210.3   13.2    22     2 + 2  clk, rclk  14, 15
spare_x014_y039  11.6    38.3    20     2      clk        0
spare_x039_y039  36.6    38.3    20     2      clk        2
spare_x064_y039  61.6    38.3    20     2      clk        3
spare_x089_y039  86.6    38.3    20     2      clk        5
spare_x114_y039  111.6   38.3    20     2      clk        7
spare_x139_y039  136.6   38.3    20     2      clk        8, 9
spare_x164_y039  161.6   38.3    20     2      clk        11
spare_x189_y039  186.6   38.1    22     2 + 2  clk, rclk  13, 15
spare_x212_y039  210.3   38.1    22     2 + 2  clk, rclk  14, 15
spare_x008_y047  5.8     47.2    20     2      clk        0
spare_x043_y047  41.4    47.2    20     2      clk        2
spare_x167_y047  164.8   47.2    20     2      clk        11
spare_x209_y047  207.1   47.0    22     2 + 2  clk, rclk  14, 15
spare_x028_y064  25.8    63.2    20     2      clk        1
spare_x068_y064  66.0    63.2    20     2      clk        3
spare_x108_y064  106.2   63.2    20     2      clk        7
spare_x148_y064  146.3   63.2    20     2      clk        9, 10
spare_x189_y064  186.6   63.2    22     2 + 2  clk, rclk  13, 15
spare_x028_y089  25.8    88.3    20     2      clk        1
spare_x068_y089  66.0    88.3    20     2      clk        3
spare_x108_y089  106.2   88.3    20     2      clk        7
spare_x148_y089  146.3   88.3    20     2      clk        9, 10
spare_x189_y089  186.6   88.3    22     2 + 2  clk, rclk  13, 15
spare_x028_y114  25.8    113.4   20     2      clk        1
spare_x068_y114  66.0    113.4   20     2      clk        3
spare_x108_y114  106.2   113.4   20     2      clk        7
spare_x148_y114  146.3   113.4   20     2      clk        9, 10
spare_x189_y114  186.6   113.1   22     2 + 2  clk, rclk  13, 15
spare_x028_y139  25.8    138.2   20     2      clk        1
spare_x068_y139  66.0    138.2   20     2      clk        3, 4
spare_x108_y139  106.2   138.2   20     2      clk        7
spare_x148_y139  146.3   138.2   20     2      clk        9, 10
spare_x189_y139  186.6   138.2   22     2 + 2  clk, rclk  13, 15
===============  ======  ======  =====  =====  =========  ===========

A change to the block after release is made in metal alone on these cells.
The chip team receives the changed GDS, netlist, routed database and views,
and the same base layers. Release 1.5 made ``err_status[5]`` so on release
1.4's layout; release 1.6 has it in the RTL, and its layout has no base
fingerprint for the metal-only change flow yet (README, Known misses and
weaknesses).

Hand-off views
--------------

``make handoff`` builds the block from its RTL to the routed database and
GDS where that has not been done, writes the views, checks them, and copies
everything into ``build/piculet_cgj/handoff/`` with a manifest. None of these
files is committed. The manifest lists each file with its size, its SHA-256,
the stage that made it and its source in the build, the git commit of the
checkout, the virus workload and window, the IR figures, and the result of
each check. The power and IR figures come from the whole sign-off run of
``make signoff`` where there is one, else from a run of the sign-off power
and IR checks alone, and the hand-off stops if that run read another layout.
Which tool runs each step is listed in the tools' notes.

The views and the constraints of the hand-off are written with the 1 GHz
grade's file, the grade that the layout is closed to. A chip that runs the
block at 900 MHz times it with the 900 MHz grade's constraints.

Release 1.4's hand-off is run ``handoff_71``: ``make handoff`` in the release
clone (commit e5c0cd8) on the ``full_signoff_66`` build wrote 22 files, with the
views within 0.36 ps of flat timing at every corner and both bad cases
rejected, and took the power and IR results from ``full_signoff_1g_66``. The
port tables of the sections above keep the figures of the runs that they name.
Run ``handoff_49`` built and checked the views of the ``full_signoff_47``
layout in 58 seconds, in the same clone as that run (commit 62c0873, with the
figures that the run recorded and the layout picture as its only uncommitted
changes), and took the routed database and the power and IR results from that
whole run. Release 1.1's views came from run ``handoff_25`` and release 1.0's
from run ``handoff_2``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and use
   * - ``piculet_cgj.gds``
     - The final layout merged with the kit's cell layouts. The kit ships no
       layout for its SRAMs, so each macro stands as an empty cell of its name
       that the chip team replaces with the real memory.
   * - ``piculet_cgj.def``, ``piculet_cgj.odb``
     - The routed database, with fill. The DEF is read with the kit's
       technology and cell LEFs and the two SRAM LEFs. The ``.odb`` file is
       the layout tool's own database, for that tool only.
   * - ``piculet_cgj.lef``
     - The abstract: outline, signal pins as placed, M1 to M7 blocked over
       the die, and every M8 and M9 strap as a shape of the ``VDD`` or ``VSS``
       pin. M8 and M9 carry no obstruction, so that the chip's bump vias can
       reach the pins. ``make handoff`` checks the abstract against the
       routed DEF: every signal pin in place, and every M8 and M9 strap of
       each rail among its pin shapes.
   * - ``piculet_cgj_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C). Each is written in a session with only its
       corner loaded, from the extracted layout, with the functional
       constraints without driving cells, so that each view holds only its
       own corner's delays. The arcs hold the clock insertion delay. The
       setup and hold arcs already hold the block's 5% derates, while the
       clock-to-output arcs do not, so the chip applies its usual 5% cell
       and net delay derates to the block as to any cell, and no derate on
       checks. That is how the port table above was timed. ``mbist_en`` has
       setup and hold arcs to ``clk``. The scan controls (``test_mode``,
       ``scan_en``) have no arcs, and neither do the reserved command and
       completion bits and ``err_status[7:6]``.
       The SRAM paths rest on the kit's typical-only views with a 10% derate,
       so the models are estimates at SS and FF.
   * - ``piculet_cgj.v``
     - The final netlist with scan, without tap and filler cells, the SRAMs
       as instances of ``fakeram_256x64`` and ``fakeram7_64x28``.
   * - ``piculet_cgj_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - The extraction that each corner's Liberty view was timed with. ASAP7
       has one set of extraction rules, so the three come from the same rules,
       but the files are not identical: the SS and FF files differ in 261 of
       their 3.2 million lines, in some small values (``handoff_25``, release 1.1). With the
       netlist they give flat timing of the block inside the chip.
   * - ``piculet_cgj_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - The constraints of each mode as signed off, resolved on the routed
       clock tree at SS. Each port delay names the register at the mean clock
       arrival as its reference pin, so these files hold only for this
       netlist. They set the BUFx2 drivers and the output loads given above.
   * - ``piculet_cgj_scan_chains.txt``
     - Each chain's length and its flops in shift order.
   * - ``piculet_cgj_virus_activity.tcl``
     - The switching activity of every pin and port of the final netlist in
       the power virus (``test=virus``), as the sign-off power check counted
       it, over the window that the manifest gives (42 to 31,574 ns of the
       run in ``full_signoff_47``). Each entry is a rate
       of transitions per second and the share of time high, keyed by the
       block's own names. Sourced into a timing session that has the block
       as its top, it sets the activity for a power report.
   * - ``piculet_cgj_ir_VDD.png``, ``_VSS.png``
     - The static IR maps of both rails at the virus power, from the same
       sign-off run.
   * - ``piculet_cgj_port_timing.txt``
     - The port paths of each view against flat timing, and the clock
       arrival at each corner, as in the tables above.
   * - ``MANIFEST.txt``
     - The list of files and the figures described above.
