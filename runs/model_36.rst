Journal model runs for release 1.2
==================================

The journal model was brought to release 1.2 before its RTL (commit
``3cd1100``) and then to the RTL's bound on closed epochs (commit
``d056ad3``). Each was run with ``make model`` at four threads, and the runs
below decided the rules that the interface specification now states. The
model's own record (``model/README.rst``) gives the sizes, the boundaries that
each run reaches and the counterexamples in full.

Runs
----

===============  ==========================  ===========================
run              ``3cd1100`` (run model_36)  ``d056ad3`` (run model_39)
===============  ==========================  ===========================
journal          5,718,970 states, 96 s      5,718,970 states, 134 s
journal_link     2,900,758 states, 45 s      2,900,758 states, 61 s
journal_store    7,423,190 states, 142 s     7,011,935 states, 169 s
journal_wrap     3,831,534 states, 71 s      2,674,077 states, 61 s
journal_marker   2,167,959 states, 66 s      2,152,080 states, 82 s
journal_range    3,108,743 states, 144 s     491,686 states, 25 s
===============  ==========================  ===========================

Every run passed within the five-minute bound. The times of ``d056ad3`` are
from a machine loaded with other runs. Release 1.1's run with two resets of
each kind had grown to 17.8 million states and 172 s at the seven-place
table, so it was split into ``journal`` and ``journal_link``. Numbering the
slots afresh after every step took ``journal_range`` from far beyond five
minutes to 3.1 million states.

What the runs decided
---------------------

- With the closing free ahead of the scrubs, ``journal_wrap`` ends on a
  scoreboard entry of an older epoch that carries the group's new open epoch,
  also under the bound of two closed epochs. The closing free therefore waits
  for every scrub with the epoch's tag.
- With walks allowed before the marker is counted back, ``journal_marker``
  (three places against a 2-bit count) laps the count of taken words. Under
  the bound, ``journal_range`` at one group no longer reaches seven commits
  outstanding, so that run passes with the rule switched off.
- With a second closing free after a rewind, ``journal`` and ``journal_wrap``
  free a closing slot twice. The closing free goes out once per entry, and an
  entry rewound before its free frees after its next walk.
- A rewind can send again epochs of one group that the remote site has
  applied, so the interface specification has the remote site drop an epoch
  one to seven sequence numbers behind (finding M-4).
- The model of ``3cd1100`` let a group hold four closed epochs, as the plan
  did. The RTL holds it to two, for the locked testbench (finding M-5), and the
  model of ``d056ad3`` has the same bound, checked by two invariants that fail
  with the bound switched off.

The model leaves out the lookup pipeline's timing (the pipeline model, which
is unchanged, covers it), the walk's cycles and bank conflicts, store-full and
eviction closes beyond its small store, and the design's 48 groups: its runs
use one to three groups, two to seven places and a pending queue of one.
