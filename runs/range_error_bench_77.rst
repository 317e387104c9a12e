Bench of the range error change (range_error_bench_77)
======================================================

The test patch (``eco/range_error/tb.patch``) changes the reference model and the patched copy
of the top-level testbench only. The model sets ``err_expected[5]`` beside bit 1 for a write,
set-up or close whose group is 48 or above, and a write to a disabled group below 48 still
sets bit 1 alone. Its clear handling already takes any mask bit. The errors run's existing
loop over groups 48, 56 and 63 now expects bit 5 as well; no check was removed or loosened.

Cases added, inside the existing runs:

==================  ============  ========================================================
case                run           checked
==================  ============  ========================================================
write_48, write_63  errors        flags 0x22 in one cycle, write dropped, the valid group
                                  that shares the low bits still written
setup_high          errors        set-up of group 50 sets both flags, group 2 stays enabled
close_high          errors        close of group 61 sets both flags and closes nothing
disabled_low        errors        disabled group 47: flags exactly 0x02
clear_masks         errors        0x2b, clear 0x20 gives 0x0b; 0x2b, clear 0xdf gives 0x20,
                                  still set 200 cycles later
first_after_reset   errors        flags 0 after rst_n until a group 48 write taken in the
                                  first ready cycle, which sets both
rst_n in traffic    reset_clk     bit 5 set by group 55 in traffic, cleared by the reset
rrst_n alone        reset_rclk    bit 5 from a close of group 62 stays through 14 link resets
MBIST hold          mbist         bit 5 from a set-up of group 49, flags 0x00 at mbist_done
==================  ============  ========================================================

Runs (``signoff run --only lock,design,bench`` on configurations that name the change's
design description, 2026-12-25):

- Patched RTL: 16 of 16 items at 900 MHz and at 1 GHz; the gating (12 runs), release 1.2
  (12) and survivors (3) benches pass with the patched model. Coverage 100% of lines and
  branches. On the released configuration, ``r15_bench``: lock, design and bench pass
  (16 of 16, 74 s).
- Unpatched RTL with the patched bench, one case at a time (``+range_case=NAME``): every case
  that needs bit 5 set fails, with ``BENCH FAIL: err_status 00000010: bits 1 and 5 not set
  in one cycle by an out-of-range command`` (write_48, write_63, setup_high, close_high,
  first_after_reset, reset_clk, reset_rclk, mbist) or ``err_status 00001011, expected
  00101011`` (clear_masks). disabled_low passes there, as it must.
- The unpatched bench on the change's layout (``range_error_dev_1g``) fails the errors run:
  ``err_status 00100010, expected at most 00000010``.

Mutants of the patched RTL (``--only bench,coverage,mutants -j 4``):

=========  ===========  ==========  ================================
draw       all          control     survivors
=========  ===========  ==========  ================================
default    29 of 30     20 of 20    13
seed 7     29 of 30     16 of 20    15; control 96, 98, 100, 104
seed 11    29 of 30     20 of 20    28
=========  ===========  ==========  ================================

The survivors are those of the base's record (``mutant_draws_60``). Only one drawn mutant
touched the new lines, so hand-made faults of the patched RTL were run as well, and the
bench caught each: no reset of bit 5, a clear that ignores mask bit 5 and one that always
clears it, bit 5 cleared by rrst_n, bit 5 set by a disabled write, bit 5 one cycle late, a
range bound of 32, a close or a write that does not set bit 5, and err_status[6] high.

Not checked: the flags during a reset (the interface specification gives no cycle), and
``+range_case`` is used by no configured run.
