Release 1.0
===========

This run is ``signoff run signoff/piculet_cgj.toml -j 8 --release --out
build/signoff/release`` on the build of ``full_signoff_8`` (the RTL and flow of
commit ``1b39cc3``, built from a fresh clone), with that run's figures
committed as ``runs/signoff.csv`` at ``aa4b198``. It applies the release bars,
under which an open item fails, and compares the main figures with the
recorded ones. It took 26 minutes and ended in ``SIGNOFF PASS``: 29 checks
passed, the record check among them (20 of 20 figures within 2%), and frozen,
antenna, rebuilt, levels and faults had nothing to judge. The report excerpt
is ``release_1_0_report.txt``.

During the run the clone was brought forward to ``c9cfae0``, whose changes
are the own checks' make include and a new script for clock slack, which the
sign-off command does not read. The figures of the release are those of
``full_signoff_8``, and the README's table gives them with their runs.

Stock DRC markers
-----------------

The DRC check of ``full_signoff_8`` ran the flow's KLayout deck on 66 of the
die's 330 windows and left 62,380 markers (the figure ``drc_stock_markers``)
in 15 rules. The release run drew the same windows and wrote the same list.
ASAP7 has no sign-off deck, so the sign-off command fails only on a rule that
the kit's stock blocks never break, and counts the markers of the rules that
they do break without judging them (``signoff help decks``, ASAP7). Its list
of such rules has three groups: the kit's cells, where they abut and the vias
onto their pins; wire rules that the technology LEF does not pass to the
router; and the via arrays that the platform's supply grid puts under wide
straps. Every rule below is on that list, and no marker of any other rule was
found.

We counted the markers with ``scripts/drc_markers.py``, which reads the
run's ``violations.txt`` and every window's marker database, and places each
marker by the supply via, signal via or supply strap of the routed DEF that
it touches and by the area it lies in::

    python3 scripts/drc_markers.py --drc build/signoff/full/drc \
        --def build/piculet_cgj/final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
        $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
        $FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef

The windows' databases hold 78,916 markers, because each window is cut out
with a margin. The sign-off counts only the markers inside the window, and
each of those was found in a database.

.. list-table::
   :header-rows: 1
   :widths: 16 9 53 22

   * - rule
     - markers
     - where they lie
     - group in the sign-off's list
   * - V7.M8.AUX.2
     - 32,717
     - Every cut of the M7 to M8 via arrays of the whole-core mesh (21 by 7
       cuts, so up to 147 markers an array, in 249 arrays), in all 66 windows:
       20,731 over the logic below the macros, 9,277 in the channels and
       the gaps between quads, 2,338 over macros and 371 within 1 um of a
       macro or 2 um of the die edge.
     - supply grid
   * - V4.M5.AUX.2
     - 8,504
     - The two-cut supply vias from M4 up to the M5 straps, in all 66
       windows, 1,190 of them over macros.
     - supply grid
   * - V5.M6.AUX.2
     - 6,741
     - 5,771 at the router's single-cut vias from M5 to M6 and 970 at the
       two-cut supply vias from M5 to M6, in all 66 windows.
     - supply grid
   * - M1.S.2
     - 3,900
     - The cells' own M1 in the cell rows, 64 windows.
     - kit cells
   * - LIG.S.4-5
     - 3,782
     - The cells' local interconnect, 63 windows.
     - kit cells
   * - V2.M3.AUX.2
     - 3,657
     - The three-cut supply vias from the M2 rails to M3, 62 windows.
     - supply grid
   * - M4.S.5
     - 1,357
     - Short parallel runs of signal M4 over the cell rows, 61 windows.
     - router rules
   * - V6.M7.AUX.2
     - 1,334
     - The M6 to M7 supply via arrays (3 by 2 cuts), all 66 windows, 59 of
       them over macros.
     - supply grid
   * - M5.S.5
     - 242
     - Short parallel runs of signal M5, 37 windows, 22 of them at a macro
       edge or over a macro.
     - router rules
   * - LIG.LISD.S.7
     - 56
     - Cell rows, 3 windows.
     - kit cells
   * - M4.S.3
     - 38
     - Line ends of signal M4, 18 windows.
     - router rules
   * - M4.S.4
     - 28
     - Line ends of signal M4, 15 windows.
     - router rules
   * - V0.S.1
     - 18
     - Cell rows, 4 windows.
     - kit cells
   * - V1.S.4
     - 4
     - Cuts that are no via of the DEF, so the cells' own, 1 window.
     - kit cells
   * - LIG.SDT.S.8
     - 2
     - Cell rows, 1 window.
     - kit cells

Over half of the markers are V7.M8.AUX.2 at the M7 to M8 via arrays. The
rule asks a cut to be exactly as wide as the M8 wire across it, which no cut
under a 1.6 um strap can be, so every cut of every array is flagged and the
whole-core M8 and M9 mesh multiplied them. The whole run ``full_signoff_4``,
on the earlier mesh that was dense only under the bumps, counted 42,101
markers in 13 rules, and its per-rule count was not kept. Note that the
V5.M6.AUX.2 markers on signal vias go unjudged as well, because the
sign-off's list names the rule and not the place.

The count covers the 66 windows of this run only. The twelve further draws of
``drc_sample_10`` each passed with stock markers alone, but their markers are
not counted here, and 103 of the 330 windows were never drawn.
