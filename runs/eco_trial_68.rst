Trial metal-only change (eco_trial_68)
======================================

The trial puts an inverter pair from the spare group ``spare_x114_y039`` in front of
``u_tagger.g_group[7].sequence_number_q[8]`` (a group context register under the centre
quad, 6 um from the group) and the buffer ``spare_x209_y047_buf_0`` in front of the port
buffer of ``rep_data[112]`` at the east edge. Both are functionally neutral. The stage was first developed on a copy of the first base
with spares. The run recorded here applied it with ``make eco-change CHANGE=eco/trial
SYNTH_THREADS=8 LAYOUT_THREADS=8`` in the release clone, on the release 1.4 base
(``full_signoff_66``). The target reran only synthesis, whose inputs had changed in the
tool settings alone (the same netlist came out), and the fingerprint check passed::

  netlist      bb16b3b7cba37531 matches
  components   df288a6b17e6363a matches
  pins         66cff313137f9c74 matches
  specialnets  7e85f2951b48ea4d matches
  nets         e90e6033040ccc19 matches
  base_fingerprint: PASS, build/piculet_cgj is the released base

Holding the other wires
-----------------------

The first experiments ran on the release 1.3 database, which has no spares, with 20 pairs
of register inputs swapped in the centre channel (38 nets, 6 s for the whole run, 1.6 s of
detailed routing). Each attempt was judged with ``scripts/def_compare.py``:

=============================================  ============================  ===========
how the other nets were held                   other nets with new wiring    markers
=============================================  ============================  ===========
not at all (wires ``ROUTED``)                  1 (``_005189_``)              0
``dont_touch`` on every other net              1 (``_005189_``)              0
``-first_nets`` on the changed nets            1 (``_005189_``)              0
wire type ``FIXED`` on every other net         0                             0
=============================================  ============================  ===========

The stage uses ``FIXED``. On the base, the 18 inserts of
``tests/cases/change_channel_heavy.txt`` (48 nets) move ``_014471_``, an SRAM read data
net, when the wires are left free, and move nothing when they are held (3 violations after
the first pass, 0 at the end, 40 s at 2 threads).

Result
------

The stage took 17 s, the whole target about 4 minutes (synthesis again, the fingerprint
check, the stage, the DEF comparison and the GDS).

=================================  ========  ========
net                                before    after
=================================  ========  ========
``_034837_`` (into the register)   1.03 um   6.32 um
``spare_x114_y039_inv_0_Y``        new       0.05 um
``spare_x114_y039_inv_1_Y``        new       7.48 um
``spare_x114_y039_lo`` (tie)       8.21 um   7.36 um
``net312`` (into the port buffer)  1.46 um   7.10 um
``spare_x209_y047_buf_0_Y``        new       5.90 um
``spare_x209_y047_lo`` (tie)       8.82 um   8.82 um
total of the 7 nets                19.5 um   43.0 um
=================================  ========  ========

The router's total went from 563,084 um to 563,108 um. There were no router markers, no
rule violations (``drt::check_drc``), no wiring faults and no antenna violations, and no
cell was added, removed, resized or moved. The DEF comparison passed: 7 nets differ, each
reconnected and touching a spare of the change, and none of the 965 clock nets.

Slack on the touched paths in our own timing, extracted, with a 5% derate in place of
sign-off's OCV (ps):

=================  =======  =============  ==============  ============  =============
endpoint           grade    setup SS base  setup SS trial  hold FF base  hold FF trial
=================  =======  =============  ==============  ============  =============
register D         1 GHz    351.3          305.8           49.0          64.0
register D         900 MHz  462.3          416.8           49.0          64.0
``rep_data[112]``  both     500.5          453.3           48.1          68.9
=================  =======  =============  ==============  ============  =============

DRC windows
-----------

The rerouted nets cross five of the 330 windows: (10,3), (11,3), (11,4), (21,4) and (21,5).
The default draw (that of the whole runs) covers none of them. On release 1.3's GDS, seed
1 had drawn (10,3), (21,4) and (21,5), and seed 9 (11,3), (11,4) and (21,4), so both seeds
were drawn on the trial's own GDS in the release clone (``trial_drc_seed1`` and
``trial_drc_seed9``, ``signoff run eco/trial/piculet_cgj_trial.toml --only drc --seed N``,
each passing 3 of 3 items, in 30 and 44 minutes at ``-j 2`` under load). With them ``make
eco-windows`` lists all five windows as checked. Given either draw alone it fails, naming
the windows left unchecked:

=========  =========================  ==========================================
window     checked by                 nets
=========  =========================  ==========================================
(10,3)     seed 1                     ``spare_x114_y039_inv_1_Y``
(11,3)     seed 9                     the register's net, both inverters, tie
(11,4)     seed 9                     the register's net, both inverters, tie
(21,4)     seeds 1 and 9              ``net312``, the buffer, tie
(21,5)     seed 1                     ``net312``, the buffer
=========  =========================  ==========================================


Sign-off of the trial
---------------------

The trial's whole sign-off ran on the release build at both grades, each with ``--record``
in a clone of its own so that the two runs did not write ``runs/signoff.csv`` at once:
``trial_signoff_68`` (900 MHz, 22:28 to 23:37) and ``trial_signoff_1g_68`` (1 GHz, 22:49
to 23:54). A first 1 GHz run without ``--record`` failed only its record check, because
the configuration had no row in the file, and a second was ended by the kernel's
out-of-memory killer while five runs shared the machine; both are left out here.

======================================  ==========================  ==========================
figure                                  ``trial_signoff_68``        ``trial_signoff_1g_68``
======================================  ==========================  ==========================
verdict                                 SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
frozen: every keep                      0 changes                   0 changes
cells added, removed, resized, moved    0, 0, 0, 0                  0, 0, 0, 0
nets rerouted (goal at most 7)          7                           7
equiv and rtl                           13,775 registers proved     13,775 registers proved
setup at SS, hold at FF                 +0.2316, +0.0117 ns         +0.1206, +0.0117 ns
virus power, IR drop                    50.33 mW, 1.93%             55.70 mW, 2.14%
router wire length                      563,108 um                  563,108 um
======================================  ==========================  ==========================

The worst setup and hold paths are those of the base (an SRAM read into
``u_scoreboard.s3_free_any`` and ``cmd_data[11]`` into ``u_ingress``), so the slack of the
touched paths is given by the own timing above, well clear of both.
