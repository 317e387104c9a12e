Mutant draws on the bench of release 1.0.1
===========================================

Three draws were run on the testbench of commit ``67699bc`` with the RTL of
release 1.0, each as ``signoff run signoff/piculet_cgj.toml -j 4 --only
lock,design,bench,coverage,mutants`` with no seed, ``--seed 7`` and ``--seed
11``, side by side, in a clone whose working tree held that testbench. Each
took 7 to 9 minutes, and each passed its bars (26 of 30 and 14 of 20).
Coverage was 1,134 of 1,134 lines and 439 of 439 branches in each, with the
one unreachable branch of the issue control excluded.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - draw
     - before (bench of release 1.0)
     - after
     - survivors after
   * - default
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 12 and 18, argued in the README
   * - ``--seed 7``
     - 26 of 30, 19 of 20 (run ``mutants_seed7``, and again on this
       session's clone)
     - 28 of 30, 19 of 20
     - 18 and 105 (power only), 28
   * - ``--seed 11``
     - 27 of 30, 17 of 20
     - 29 of 30, 20 of 20
     - 19

What the new cases catch:

- Seed 7, mutant 21 (way 2 loses its pending scrubs of tag 2): the
  resources run holds one scrub in a busy way's queue across a release. With
  the mutant the epoch's slots are freed first, the group comes round to the
  same epoch value with the old entry still in place, and a later write
  meets it.
- Seed 7, mutant 26 (one slot's owns flag set by the write of another): the
  resources run writes a record into each of the 512 slots in turn, releases
  them, and checks that every region is new once the groups come round to the
  same epoch value.
- Seed 11, mutants 31, 99 and 104 (the engine's further closes for a short
  multi-region write): the random run fills the store and has the rotation
  close several one-record groups in turn. With the mutants the write never
  goes through.
- Seed 11, mutant 95 (a room cancel read as another reason): the same case
  with a busy group. The full store's close of that group is lost, and a
  later write lands in the old epoch.
- Seed 11, mutant 2 (one slot freed with the batch of another): two groups
  refill the store in alternate blocks of 128 slots, and the model reports
  the slot reused while its record is open.

The survivors that stay:

- Default 12 and 18 are argued in the README, as before.
- Seed 7, 18 and 105 change only power: a bank clock gate's test pin, which
  sign-off holds low, and the open list read in every idle cycle.
- Seed 7, 28 (slot 36's live flag set whenever the store's registered write
  slot names it) changes the flag only in a cycle with no store write in which
  slot 36's record is also killed. A coalesce kill always comes with a record
  write. A walk kill names a region predecessor, which was written before the
  record that points back to it, while in a cycle with no write the register
  holds either a prefetched free slot or the newest record, which no record
  points back to. A probe over all twelve runs, not committed, saw 4,650 kills
  and none in such a cycle. This is an argument, not a proof.
- Seed 11, 19 (one slot's live flag set by the reset) cannot be seen at the
  ports. The flag is read only by the release walk, for slots on a closing
  list, and every such slot was written after the reset, which sets the flag.

The new cases add about 11,700 cycles to the random run and several
thousand to the resources and throughput runs. The twelve runs took 2.8
seconds of simulation together (the bench check's ``rtl_simulation_s``, run
on the same tree), far inside the 40-second bound.
