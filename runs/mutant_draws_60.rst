Mutant draws on the release 1.3 RTL with the survivors testbench (mutant_draws_60)
==================================================================================

The RTL of release 1.3 is release 1.2's, so the draws are those of ``mutant_draws_46``. The
three draws were run again with the survivors testbench (``tests/survivors/``) listed beside
the other extra benches, each with ``signoff run signoff/piculet_cgj.toml -j 4 --only mutants``
in a clone of 4fb0782 with the new bench added (the bench as committed in dbb3029).

==============  ====================  ====================  ==========================================
draw            all mutants           control mutants       survivors
==============  ====================  ====================  ==========================================
default         29 of 30 (was 27)     20 of 20              13
``--seed 7``    29 of 30 (was 28)     16 of 20              15; control 96, 98, 100, 104
``--seed 11``   29 of 30              20 of 20              28
==============  ====================  ====================  ==========================================

Default mutant 3 is caught by ``survivors_tb`` run ``+test=store_wait``, default mutant 7 by
``+test=scrub_order +place=4 +way=5 +keep=2`` and ``--seed 7`` mutant 26 by
``+test=scrub_order +place=4 +way=2 +keep=5``. Each run fails with its mutant planted from
the patch under ``tests/cases/`` (``make survivors-checks-bad``) and passes on the RTL:

::

   store-wait rejected table_empty_count_bit1: FAIL ... store wait, group 2 with two sent
     epochs in the table: write 485 was recorded as "1N", expected "0N"
   scrub-order-way5 rejected scrub_way5_entry3_tag5: FAIL ... epoch B of group 0 reached the
     link in cycle 1505, 223 cycles after A's commit and before the writes that hold A's
     scrubs ended in cycle 1785
   scrub-order-way2 rejected scrub_way2_entry1_bit2: FAIL ... epoch B of group 0 reached the
     link in cycle 1516, 222 cycles after A's commit

The survivors left keep their arguments in the README (default 13: no port can see it;
``--seed 7`` 15, 96, 98 and 104 and ``--seed 11`` 28: power only; ``--seed 7`` 100: no
change, undecided by the prover). With the bars bound on the own bench alone, as at a release,
the default draw gives 26 of 30 and 19 of 20, ``--seed 7`` 25 of 30 and 16 of 20.

The draws were not run with the 1 GHz configuration. Its default draw in ``full_signoff_1g_58``
caught 27 of 30 and 20 of 20 without the survivors testbench, as at 900 MHz.
