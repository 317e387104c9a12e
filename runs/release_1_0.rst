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
