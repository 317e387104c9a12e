Metal-only changes
==================

A late fix to Piculet-CGJ is made in metal alone, on the spare cells that the base layout
carries. Each change stands in a folder of its own here and names its predecessor, either
``base`` (the released base layout, rebuilt by make) or an earlier change. Its start database
is the predecessor's final database, so changes form an ordered chain and a spare that one
change takes is seen as taken by every later one. The trial (``trial/``) is a branch off the
base that no change builds on.

A change may also alter the function. Its RTL, testbench and specification changes then stand
in the folder as patches, and ``make eco-sources CHANGE=eco/NAME`` applies them, predecessors
first, to copies in ``build/eco/NAME/src``, so that the committed files stay as they are. The
change's design descriptions (``build/eco/NAME/design.json`` and ``design_1g.json``) name the
copies, and ``make eco-synth`` synthesizes the patched RTL into the netlist that sign-off's
equivalence check takes for the change. ``make eco-synth-equiv`` proves that netlist against the
base's synthesized netlist, with the ports that the change drives tied low, before any spare
is mapped. The first such change is ``range_error`` (``err_status[5]``, release 1.5).

A folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``predecessor``
     - one word, ``base`` or the folder name of an earlier change
   * - ``change.txt``
     - the change, in the lines below
   * - ``piculet_cgj_NAME.toml``, ``piculet_cgj_1g_NAME.toml``
     - sign-off at each grade, written by ``make eco-configs CHANGE=eco/NAME`` from the
       grade's main configuration, with ``[frozen]`` against the predecessor's final DEF
   * - ``rtl.patch``, ``tb.patch``, ``spec.patch``
     - a functional change's patches of the RTL, the testbenches and reference model, and
       the interface specification, for ``patch -p1`` from the project's root
   * - ``fingerprint.txt``
     - the hashes of the change's released layout, written by ``make eco-fingerprint-change``;
       a change built on this one stops unless the rebuilt layout matches them

A sign-off configuration cannot include the main one, because an included file's
``[files]`` and ``[vars]`` cannot be set again, so it is written as a copy and must be
written again whenever the main configuration changes.

Change file
-----------

One item a line; ``#`` starts a comment. Names are stable names only: spare cells
(``spare_xNNN_yNNN_KIND_N``), ports, and registers and their pins as the RTL names them
(bus brackets with or without escapes). Flow-generated nets and buffers are never named.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``bound N``
     - most nets that the change may reroute; required, and also the sign-off goal
   * - ``insert S1 S2 .. before REGISTER/PIN``
     - the spares, in order, go between the pin and the net that drove it
   * - ``insert S1 .. before port NAME``
     - the same at an output port, on the input of the port buffer, which keeps its
       ``dont_touch``
   * - ``connect SPARE/PIN from SOURCE``
     - an input of a spare taken from ``net NAME`` (any net of the fingerprinted base, by its
       name in the final netlist), from ``INSTANCE/PIN`` (the net on an output pin of a base
       cell, such as a register's ``QN``) or from another spare of the change (its output);
       a spare flop's ``D`` may be named, never its ``CLK``, ``SI`` or ``SE``
   * - ``drive port NAME from SPARE``
     - an output port that the base ties to a constant: the tie cell's output is taken off the
       port's net, the tie cell stays with its output open, and the spare drives the net, so
       the port keeps its net and pin
   * - ``tie SPARE/PIN``
     - an input of a used spare that stays on its group's tie net

A spare in an insert may be written ``SPARE/PIN`` to name the input that the chain takes;
every other input of a used spare must stand on a ``tie`` line. For example, the trial's
inverter pair::

  insert spare_x114_y039_inv_0 spare_x114_y039_inv_1 before u_tagger.g_group[7].sequence_number_q[8]$_SDFFE_PP0P_/D

The new net behind each spare takes the spare's output name (``spare_x114_y039_inv_0_Y``).
A spare flop's output keeps its scan net, which a functional load then joins. A tapped base
net gains a branch to the spare and is routed again with the change, so it counts against the
bound like every other net that the change touches.

The stage
---------

``make eco-change CHANGE=eco/NAME`` builds the change into ``build/eco/NAME``:

1. For a change on the base, ``make eco-base`` rebuilds the base at the thread counts in
   ``base/fingerprint.txt`` and stops unless the rebuilt netlist, components, pins, supply
   nets and routed nets have the recorded hashes, the tool versions are the recorded ones
   and every layout stage log reports the recorded thread count. ``make eco-fingerprint``
   writes that file from a released base (give it the thread counts the base was built
   with), and ``ECO_BASE_REBUILD=0`` checks a base as it stands.
2. ``flow/change.tcl`` checks every name, reconnects the spares, takes the wires off the
   touched nets (the net that fed the pin, the new nets and the groups' tie nets) and
   routes them again, global then detailed, with every other net's wire held as
   ``FIXED``. It stops on a name that is not there, a cell that is not a spare, a spare
   that is taken, more nets than the bound, a router marker, a rule violation or open wire,
   an antenna violation, any cell added, removed, resized or moved, and any other net
   whose wire changed. It writes ``final.odb``, ``final.def`` and ``final.v`` before
   extracting, then times the touched endpoints, and lists it all in ``change.summary``.
3. ``scripts/def_compare.py`` compares ``final.def`` with the predecessor's (``make
   check-eco-def``): cells, pins, supply nets and header must be the same, every net that
   differs must have been reconnected, be listed in ``nets.txt`` and touch a spare of the
   change file, and no clock net may differ.
4. ``scripts/merge_gds.py`` writes ``final.gds``.

``make eco-windows CHANGE=eco/NAME`` lists the DRC windows that the rerouted nets cross and
fails unless the drc folders of the change's sign-off runs have checked each of them.

Taps
----

A functional change takes its inputs from nets of its start database, whose names are
generated (``_016636_``, ``net4649``). ``make eco-taps CHANGE=eco/NAME`` finds them by
function: ``scripts/net_functions.py`` reads the final netlist and the cells' Liberty
functions, takes every flop output, clock gate output, macro output and input port as a free
input, and simulates 1024 random vectors at once. Every net that equals a term of the
change's ``targets.txt``, or its complement, on all of them is then simulated again on its
own fan-in over every value of the term's inputs (up to 22 of them, and over 32 rounds of
biased random vectors above that), and the nets that still match are listed in
``build/eco/NAME/taps.rpt`` with their driver, fanout and place.

A term is a Python expression over registers as the RTL names them
(``u_ingress.command_q[127:124] == 1``) and input ports, and may use earlier terms by name.
A register reads as its flop's output, complemented where the cell's Liberty next state
inverts the data (QN on every flop of the base). The ``next`` lines check that the flops
hold their registers true on a few registers whose data input is known, and the ``reset``
lines on every flop with a synchronous reset. A register that a ``next`` line finds held
inverted is read the other way round. ``place`` and ``near`` lines name registers and pins whose places are
listed, and the spare groups nearest to the centroid of each ``near`` line are ranked.

Note that a net found this way is equal to the term for every value of the registers,
reachable or not, so a net that matches only in the states that the design can reach is
not found.

Bad cases
---------

``make eco-change-cases`` runs the changes in ``tests/cases/change_*.txt`` on the base.
Each must stop the stage with its own message: a register named as a spare, a spare taken
twice, a spare that does not exist, a route stopped before its first pass (markers),
a heavy change routed with the other wires left free (a neighbour moves), a tap on a net
that the base lacks, a spare flop's clock pin and its scan input, and a port that the base
drives from logic. The same heavy
change, held, must pass. ``make check-eco-def-bad`` moves one segment of an untouched net,
and of a clock net, in copies of the base DEF, which the comparison must reject, and
``make eco-base-bad`` builds a base at another layout thread count, which the fingerprint
check must reject. ``make eco-taps-bad`` gives the tap search a term on a register that the
netlist lacks (``u_ingress.enable_q[63]``), on which it must stop.
