Whole sign-off on the settled tree
==================================

This run rebuilt every stage from synthesis of commit ``6c02be4`` (48 groups,
the shortened tagger and store paths, the 0.96 um gap between stacked SRAMs)
and ran the whole sign-off with ``-j 8`` into ``build/signoff/full`` (``make
signoff-full``, about 22 minutes). The verdict line was ``SIGNOFF FAIL``, but
every failure except the IR drop came from rows of the open-item list that an
earlier run had needed and this one no longer did, so the list was rewritten
after the run.

What changed since the first run
--------------------------------

The first run (``full_signoff_1``) failed its function checks on both
netlists. The cause was the testbench, not the RTL or synthesis: the bench
still sent traffic to groups 48 to 63 after ``NUM_GROUPS`` had become 48,
and it drove some inputs in the same time step as the clock edge. With the
bench fixed, gatesim passes on the synthesized and the final netlist from
three random starts and from all ones, and the mutant run passes its
baseline. The router markers at the stacked SRAMs are gone with the gap
between the two macros of a column.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack, SS (ns)
     - +0.031
     - +0.070
   * - hold slack, FF (ns)
     - +0.006
     - +0.010
   * - clk skew at flops (ps)
     - 45
     - 19.6
   * - router markers
     - 8
     - 0
   * - DRC beyond a stock block's
     - 12 (M4.S.2)
     - 0
   * - gatesim items
     - 8 of 24
     - 24 of 24
   * - power at the virus (mW)
     - not computed
     - 61.0
   * - IR drop, VDD and VSS (%)
     - not computed
     - 2.61 and 2.44

Report lines::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 3 items passed
            fail drop/VDD: 2.6126 % (at most 2.4), 18.3 mV at u_list_heads.u_open.u_ram (127.557, 56.064)
            fail drop/VSS: 2.4409 % (at most 2.4), 17.1 mV at u_list_heads.u_closing.u_ram (88.747, 55.68)

The full list of verdicts is in ``full_signoff_4_report.txt``.

Diagnosis of the IR drop
------------------------

Both worst points lie on the two 64x28 list-head memories, which stand below
the centre quad at y = 56 um, between the bump columns at x = 75 and 125 um.
Each draws Liberty's flat 2.56 mW, as much as a 256x64, in a footprint of
14.6 x 6 um, and the nearest bump of each rail is 31 um or more away. The
mesh on M8 and M9 follows the bump diagonals, so the current of these two
macros reaches it through the M5 to M7 straps of the channel. The fix is a
denser strap set on M5 to M7 over and beside the two memories, or moving them
under a bump of each rail. Neither was tried in this run.

Own checks on this layout
-------------------------

``make checks`` on the same layout: scan shift through all 16 chains (12,704
flops) passes, the four-state runs of the RTL and the synthesized netlist
pass, clk skew at flops is 20.6, 18.3 and 20.2 ps at SS, TT and FF, the SLVT
share is 0.1% of cells and the core utilization 60.9%. The power check fails:
the virus draws 56.0 mW by its own count against 56.6 mW for MBIST, because
MBIST holds the functional logic in reset with every clock gate open.

We then changed the virus, not the design: its writes now take random tags
and DRAM addresses, and the media path model completes them after 1 to 6
cycles instead of 4 to 24. A descriptor limit of 2 (55.0 mW) and of 16 (56.0
mW) were tried first and drew less. With the change the own check gives
56.7 mW for the virus against 56.6 mW for MBIST on this layout, so the virus
is the highest, by a thin margin. The sign-off's power and IR figures above
are from the earlier virus. A run of the sign-off's power and IR checks alone
on the same layout with the new virus (``power_ir_5``, ``--only power,ir``)
gives 61.7 mW, and 2.62% on VDD and 2.45% on VSS at the same two points.

Not checked
-----------

The DRC deck ran on 66 of the die's 330 windows. Timing and power of paths
through the SRAMs rest on typical-only views and are estimates.
