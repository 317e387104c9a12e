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

The DRC check of the whole run ``full_signoff_8`` checked 66 windows and left
62,380 markers (the figure ``drc_stock_markers``) in 15 rules. The sign-off
command judges only rules that stock blocks of the kit do not break, so
these markers are counted but not judged. Its list of such rules covers the
kit's cells and their abutment, the vias onto cell pins, the wire spacing
rules that the technology LEF does not give the router, and the via arrays
that the platform's supply grid puts under wide straps. Every rule below is
in that list, and the check found no marker of any other rule.

The count below is from ``scripts/drc_markers.py``, run on the whole run's
``drc/violations.txt`` with the routed DEF. A marker is placed by its centre:
over a macro, at a crossing of the two supply straps that its via joins, on
a supply strap or cell rail of one of its layers, or elsewhere over the cell
rows.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - rule
     - markers
     - where they lie
   * - V7.M8.AUX.2
     - 32,717
     - 30,379 at crossings of M7 and M8 straps, the via arrays of the
       whole-core M8 mesh; 2,338 over macros, where the same arrays stand
   * - V4.M5.AUX.2
     - 8,504
     - 7,314 on M5 straps, 1,190 over macros
   * - V5.M6.AUX.2
     - 6,741
     - 808 at crossings of M5 and M6 straps, 409 on M1 rails, 266 over
       macros, and 5,258 on no supply strap of the DEF
   * - M1.S.2
     - 3,900
     - cell rows (the cells' own M1)
   * - LIG.S.4-5
     - 3,782
     - cell rows (the cells' local interconnect)
   * - V2.M3.AUX.2
     - 3,657
     - on the M2 rails under the M3 grid
   * - M4.S.5
     - 1,357
     - cell rows (1,308) and M1 rails (49)
   * - V6.M7.AUX.2
     - 1,334
     - 1,275 at crossings of M6 and M7 straps, 59 over macros
   * - M5.S.5
     - 242
     - cell rows (230), M1 rails (10), macros (2)
   * - LIG.LISD.S.7
     - 56
     - cell rows
   * - M4.S.3
     - 38
     - M1 rails (24) and cell rows (14)
   * - M4.S.4
     - 28
     - M1 rails (19) and cell rows (9)
   * - V0.S.1
     - 18
     - cell rows
   * - V1.S.4
     - 4
     - cell rows
   * - LIG.SDT.S.8
     - 2
     - cell rows

Over half of the markers are V7.M8.AUX.2 at the M7 to M8 via arrays, which
the whole-core M8 and M9 mesh multiplied. The whole run ``full_signoff_4``,
on the earlier mesh that was dense only under the bumps, counted 42,101
markers in 13 rules; its per-rule count was not kept.
