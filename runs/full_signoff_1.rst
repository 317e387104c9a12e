First full sign-off run
=======================

This was the first run of the whole sign-off on a routed ``piculet_cgj``. The layout
came from the back-end stages (clock tree, routing, fillers, GDS merge) run on the placed
database of the netlist with 13,121 ``clk`` flops, and the sign-off command ran with
``-j 8`` into ``build/signoff/full``. It ended in ``SIGNOFF FAIL``.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, SS)
     - hold WNS (ns, FF)
     - skew at flops (ps)
     - other
   * - clock tree, before repair
     - -0.151
     - -0.026
     - 65
     - 456 clock buffers, insertion delay 235 to 250 ps
   * - clock tree, repaired
     - +0.024
     - +0.010
     - 65
     - 938 hold buffers
   * - global route, repaired
     - +0.025
     - +0.010
     - 65
     - no overflow, 1,198 more hold buffers
   * - detailed route, extracted
     - +0.026
     - +0.007
     - 53
     - 9 router markers, no antenna or wiring faults, 19,335 um2 of cells (61%)

Timing passed at sign-off in every mode and corner (63 of 63 slack items). The worst
setup slack was 31 ps at SS in ``func`` and ``mbist``, and the narrowest hold check 6.3 ps
at FF, which agree with the 26 ps and 7.5 ps that the route stage read on its own
extraction.

What failed
-----------

The failures fall into four classes.

**Router markers at stacked SRAMs** (``routing``, 8 items). Each quad stacks two 42 um
macros with no gap, and the lowest pin of the upper macro (``rd_out[0]``, 48 nm above its
edge) can only be reached on M4 within spacing of the lower macro's obstruction::

    Metal Spacing/M4: _013396_ and inst:u_store.g_bank[0].u_low.u_ram at 182.070 104.328 um
    Metal Spacing/M4: _013644_ and inst:u_scoreboard.g_way[1].u_way.u_ram.u_ram at 17.788 104.328 um
    Short/M4: _013396_ and inst:u_store.g_bank[0].u_high.u_ram at 182.058 104.364 um

The floorplan must leave a gap between the two macros of a column. With 0.96 um (20 M4
tracks) in a trial build, the same stages routed with no marker.

**SRAM shapes in the GDS** (``drc``, ``M4.S.2``, 12 markers in the 66 windows checked).
The merge kept the SRAMs' LEF pin and rail shapes, because the kit has no layout for them.
The M4 rails stop 24 nm short of the signal pins at the macro edge, where the router's
wires land::

    M4.S.2 182.04 66.96 182.04 66.984
    M4.S.2 182.064 66.96 182.064 66.984

The merge now leaves the SRAM cells empty, as black boxes, and LVS takes them by their LEF
pins.

**Slew** (``clocks`` and ``electrical``). Clock slew at TT reached 89.6 ps against 60 ps
at 109 flops, behind the leaves on which the SRAM clock pins had been hung. Each SRAM clock
pin loads 25 fF, about as much as a leaf's 30 flops, and two leaves carried two SRAMs each.
Each SRAM now gets its own buffer, a twin of its leaf's buffer on the same input net. Data
slew at SS reached 0.433 ns against 0.32 ns at 24 pins on the ``mbist_en`` fan-out. The
layout holds ``mbist_en`` at 0 by case analysis, and the timer checks no limit on a
constant net, so the repair never saw it.

**Function and configuration, outside the layout.** These fail on the synthesized netlist
too, so they are not caused by the back end:

- ``gatesim``, ``power`` and ``ir``: the throughput, latency, virus, reset and MBIST tests
  fail on both netlists with a wrong journal word in the first few hundred cycles, and
  ``mutants`` reports the same on the RTL as Yosys reads it. Without a passing virus run
  there is no activity, so power and IR drop were not computed.
- ``bench`` and ``coverage``: ``test=mbist`` and ``test=mbist_fault`` see ``cpl_ready`` high
  while the ``clk`` domain is in reset.
- ``structure``: ``err_status[7:5]`` are constant and 39 reserved command bits are unread,
  and neither is listed under ``[[allow]]`` with its reason.
- ``equiv``: 1,811 of 13,322 registers differed from the synthesized netlist. Synthesis and
  placement were rebuilt from new RTL while this run was going, so the run compared the new
  netlist with a layout of the old one. This item says nothing about the layout, and it
  passed in both follow-up runs.
- ``rtl``: 1,900 of 13,247 registers and 6 SRAM address inputs of the synthesized netlist
  differed from the RTL. This was read across the same rebuild, but it fits the gate-level
  failures above and needs a run on one settled tree.
- ``record``: ``runs/signoff.csv`` has no row yet.

Not checked
-----------

Power and static IR drop were not computed, because the virus test failed on the final
netlist. The DRC deck ran on 66 of the die's 330 windows. Paths through the SRAMs rest on
their typical-only views and are estimates.

Follow-up runs
--------------

Two more runs covered timing, layout, decks and equivalence (``--only
timing,layout,decks,equiv``) on a new netlist (12,413 ``clk`` flops) from a consistent
synthesis and placement. The second run had the SRAM clock buffers, the cleared SRAM cells
and a slew repair with ``mbist_en`` freed. Its slew and DRC passed, but the faster
``mbist_en`` net then missed hold in ``shift``, where the port is live::

    fail hold/shift/SS: -0.0235 ns (at least 0), mbist_en to u_mbist.g_large[2].sel_q$_DFF_P_/D

For the third run the layout leaves ``mbist_en`` free like ``scan_en`` and ``test_mode``,
bounded by the shift period, so its paths get hold repair as well as slew repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - setup slack (ns)
     - 0.031
     - 0.044
     - 0.049
   * - hold slack (ns)
     - 0.006
     - -0.024 (shift)
     - 0.008
   * - clock skew (ps)
     - 45
     - 18
     - 17
   * - clock slew at TT (ps)
     - 89.6
     - 30.5
     - 30.6
   * - data slew misses
     - 24
     - 0
     - 0
   * - router markers
     - 8
     - 6
     - 6
   * - DRC rules beyond stock
     - 1 (M4.S.2)
     - 0
     - 0
   * - cell area (um2)
     - 10,599
     - 9,834
     - 9,832

In the third run only ``routing`` (the stacked SRAMs) and ``power`` and ``ir`` (no virus
activity) failed among the checks it ran. The function checks were not run again.
