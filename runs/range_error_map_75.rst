Mapping of the range error change (range_error_map_75)
======================================================

``err_status[5]`` is mapped by hand onto 13 spares of five groups on the release 1.4 base.
Every run below is ``make eco-change CHANGE=eco/range_error ECO_BASE_REBUILD=0
LAYOUT_THREADS=8`` on the release 1.4 build (fingerprint matched), 12 to 18 s a run.

Logic
-----

The tap search (``make eco-taps``) found no net for ``is_write and write group >= 48`` or
for the whole set term, but it found ``drop_group`` itself (``_046654_``, an AO33 by the
error register). For a set-up or a close, ``drop_group`` already means a group at or above 48,
and for a write it means a disabled group, so the set term is::

  set = drop_group and (not is_write or (command_q[56] and command_q[55]))

which needs only the register outputs of the group's top bits and the complement of
``is_write`` (``_016774_``). The clear term is ``clear_valid`` (``_046651_``) and
``command_q[5]`` (``_015917_``), and the reset is the complement of ``clk_reset`` nearest the
port (``net3895``, one of 329 nets of the reset tree).

==========================  ===========================  =====================================
spare                       function                     inputs
==========================  ===========================  =====================================
spare_x028_y064_nor2_0      write group >= 48            ``_000062_``, ``_000061_`` (QN)
spare_x028_y064_oai21_0     not set                      ``_016774_``, nor2_0, ``_046654_``
spare_x028_y064_and2_0      clear                        ``_046651_``, ``_015917_``
spare_x039_y039_buf_0/1     not set, clear               (repeaters)
spare_x114_y039_buf_0/1     not set, clear               (repeaters)
spare_x108_y089_buf_0/1     not set, clear               (repeaters)
spare_x108_y139_oai21_0     hold or set                  QN, clear, not set
spare_x108_y139_and2_0      D, with the reset            ``net3895``, oai21_0
spare_x108_y139_dff_0       bit 5 (QN is its complement) D
spare_x108_y139_inv_0       port driver of err_status[5] QN
==========================  ===========================  =====================================

Three attempts
--------------

==========================================  =====  ========  =========  ==========  ==================
attempt                                     nets   port SS   hold FF    windows     windows never drawn
==========================================  =====  ========  =========  ==========  ==================
flop by the command register, one 156 um    18     +140 ps   +69 ps     26          5 (SRAM top row)
wire over the SRAMs to a port buffer
same, the wire led south of the SRAMs and   24     +3.7 ps   +58 ps     40          0
north in the x 108 channel by 3 buffers
flop, hold and reset by the pin, both       25     +291 ps   +32 ps     43          0
terms carried south and north (released)
==========================================  =====  ========  =========  ==========  ==================

Port slack is the stage's figure at the 1 GHz grade. The first mapping timed well, but its
long wire ran along the SRAMs' top row, through windows (4,13), (5,13), (8,13) and (9,13)
that none of the 14 seeded draws of the base had drawn, since the draws favour windows with
logic. Leading the wire around the SRAM columns met the windows but left the port path
3.7 ps, because the flop's weak output and four buffers sat on it. The released mapping puts
the flop by the pin and carries the two terms instead, where a whole cycle is available.

Released mapping
----------------

Stage summary (1 GHz constraints)::

  nets rerouted          25 (bound 25)
  router markers         0
  rule violations        0
  antenna violations     0
  wiring faults          0
  cells added/removed/resized/moved  0 / 0 / 0 / 0
  other nets rewired     0
  ties taken off         _117463_
  clock arrival, late: spare_x108_y139_dff_0 274.2 ps, mean of 74 clk port registers 273.1 ps

Tapped nets keep their wire: of ``net3591`` (an earlier choice) all 96 pieces stayed, and of
the released taps every piece stayed but one or two near the new branch, except the short
``_046654_`` (3 of 11 kept). The wire grew from 220.7 to 726.6 um over the 25 nets; the
longest new nets are the repeated terms (35 to 79 um each).

Worst paths through the change's spares (``make eco-timing``, stage extraction)::

  grade  mode   setup SS (ps)               hold FF (ps)
  900    func   +223.6 (set term to D)      +32.3 (flop to port)
  900    mbist  +223.6                      +32.3
  1g     func   +112.6 (set term to D)      +32.3
  1g     mbist  +112.6                      +32.3
  both   shift  +4791 (flop to port)        +32.3
  flop to err_status[5]: +346.7 (900) and +291.2 (1g) setup at SS

The set term's path starts at the write group's bits, runs through the enable
multiplexer to ``drop_group`` (arriving at 712 ps at 1 GHz) and then over the three
repeaters (85, 81, 72 ps) to the flop. The design's worst ends do not move: setup +107.9 ps
at SS (``jrn_data[94]``) and hold +14.0 ps at FF, as on the base.
