Mutant draws on the gated RTL
=============================

Three draws were run on commit ``b4dfc47`` (the RTL of release 1.1 and the
gating testbench with its runs for the earlier survivors), each as
``signoff run signoff/piculet_cgj.toml -j 5 --only coverage,mutants`` with no
seed, ``--seed 7`` and ``--seed 11``, side by side, in a clone whose working
tree held that commit. The mutant stage took 8 to 12 minutes, and each draw
passed its bars (85% of all mutants, 70% of the control draw). Coverage was
1,178 of 1,178 lines and 432 of 437 branches in each.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - draw
     - all
     - control
     - survivors
   * - default
     - 29 of 30 (1 set aside)
     - 20 of 20
     - 12
   * - ``--seed 7``
     - 29 of 30 (1 equivalent)
     - 19 of 20 (1 equivalent, 1 set aside)
     - 15 (power only), 104 (power only)
   * - ``--seed 11``
     - 27 of 30 (3 equivalent)
     - 20 of 20 (mutant 94 hung the virus run, which counts as caught)
     - 24, 29 (power only), 32

The first draws on the packed RTL, before the gating testbench had its
scrub-cancel, store-written and group-enable runs, left default 12 and 13,
seed 7 0, 4, 15 and 104, and seed 11 24, 29, 30 and 32. Their logs were lost
with the build folder, so only the survivors are given here. Before the arrays
were packed, the seed 11 draw missed its bar, because the prover could not
model the memories with a write port per gated clock (the RTL check failed on
them in ``full_signoff_19``).

What the new runs catch:

- Default 13 (way 4's scrub at queue place 3 not cancelled by a write-back to
  its set): ``+test=scrub_cancel`` queues scrubs at every place of way 4's
  queue and overwrites their sets before they pop.
- Seed 7, 0 (slot 451's written term reads bit 4 of the slot as 0):
  ``+test=store_written`` kills the record in slot 451 and writes slot 467
  before the epoch is released. With the mutant the dead record goes out on
  the link.
- Seed 7, 4 (group 19's enable loads on every other group's set-up):
  ``+test=group_enable`` disables and enables each group in turn.
- Seed 11, 30 (slot 456's written term tied high):
  ``+test=store_written +slot=456``.

Two of those survivors stood after this round, 24 and 32 of seed 11, and the
first runs written for them caught only the patches that plant the fault in
every copy of its term. The draws on ``9dca3fd`` (``mutant_draws_26``, the
same command with ``-j 6``, one draw after another) left them standing, with every other count as above. The
prover's mutated netlist shows why: each mutant sits in one copy of a term
that the RTL writes once in a loop. Mutant 24 drops the valid of the
displace compare for slot 101 alone, and mutant 32 forces bit 6 of the set in
the push-time cancel at place 0 of way 4's queue alone. The runs were then
rewritten for those copies (commit ``71b2989``). The epoch-wrap run puts its
record in slot 101, where the probe of the next write hits its entry and
loads the hit pointer without a write-back. The scrub-push run pushes a
scrub at every place of way 4's queue while the way writes back the set 64
above, twice at each place with the completions one stream write apart,
because the push meets a write-back only when the release walk's read of the
store is not held by a record write. Each run was also run on the prover's
own netlist of the draw with and without the mutant's select, and failed and
passed as it should. Their bad cases plant the fault at slot 101, and at
places 0, 3 and 7.

The draws on ``71b2989`` (``mutant_draws_28``, run as ``mutant_draws_26``):

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - draw
     - all
     - control
     - survivors
   * - default
     - 29 of 30 (1 set aside)
     - 20 of 20
     - 12
   * - ``--seed 7``
     - 29 of 30 (1 equivalent)
     - 19 of 20 (1 equivalent, 1 set aside)
     - 15 (power only), 104 (power only)
   * - ``--seed 11``
     - 29 of 30 (3 equivalent)
     - 20 of 20
     - 29 (power only)

The survivors that stay:

- Default 12 is argued in the README, as before.
- Seed 7, 15 ties the test pin of a scoreboard quad's gate high, and 104
  reads the open list in every cycle. Both change only power.
- Seed 11, 29 holds the gate of the owns bank of slots 80 to 95 open in every
  cycle. The flops behind it keep their own load conditions, so only power
  changes.

On the design's own bench alone, which is what binds at a release, the
default draw catches 27 of 30 and 20 of 20, and seed 11 26 of 30 and 20 of 20.

The survivor lines of the first round's ``mutants.csv``:

.. code-block:: text

   12,all,survived,,"rtl/piculet_cgj.sv:209: 's1_op.kind == OP_PROBE' stuck at 1 in 's1_op.kind == OP_WRITE || s1_op.kind == OP_PROBE', in the logic of s1_lookup"
   15,all,survived,,rtl/clock_gate.sv:9: u_ingress.g_enable_bank[0].u_gate.test_en stuck at 1 at pin SE of u_scoreboard.g_quad[0].u_gate.u_icg
   104,control,survived,,rtl/piculet_cgj.sv:282: s1_list_read stuck at 1
   24,all,survived,,"rtl/descriptor_store.sv:315: u_store.displace_valid stuck at 1 in 'displace_valid && displace_slot == 9'(s)', in the logic of u_store.displaced"
   29,all,survived,,"rtl/descriptor_store.sv:322: u_store.written[83] stuck at 1 in 'written[s] || displaced[s]', in the logic of u_store.owns_load"
   32,all,survived,,"rtl/scoreboard_way.sv:125: u_scoreboard.g_way[0].u_way.scrub_set[6] stuck at 1 in 'write_set == scrub_set', in the logic of u_scoreboard.g_way[4].u_way.queue_live_q (Yosys's $eq, pin B, bit 6 of 8)"
