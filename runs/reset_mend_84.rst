Resets at an edge of their own clock (reset_mend_84)
===================================================

Cause
-----

Each reset pin cleared its two-flop chain asynchronously, and the chain's output was the
logic's reset. The assertion therefore reached every register through its own wire and
gates, bounded only to two periods from the pin, and a register that sampled it at the edge
could go metastable. That is harmless for a register that the reset clears, but not for one
that keeps state across the reset or counts a transfer. The reset generation and its reset
flag could take the fall at different edges (the generation then stayed put or stepped
twice), the link's write pointer and the FIFO word's gate could split at the edge (a stale or
torn word went out), and the count of taken commits read the gated ``rep_valid`` through a
longer path than the port, so a commit that the port had dropped as ``rrst_n`` fell could
still be counted, and its epoch was never sent again. ``mbist_en`` drove the BIST controller
and every bundle directly and was held constant by case analysis in both modes, so its
half-period budget was never timed.

Fix
---

- Each domain's logic takes its reset from a second two-flop synchronizer of the chain
  (``u_clk_reset_sync``, ``u_rclk_reset_sync``). Only the ports' gates follow the pin at
  once, and ``err_status`` is gated with them.
- The link takes words on ``rep_valid_q`` without the gate, and counts a commit one
  ``rclk`` edge after its take, only if the gate was still open at the falling edge between
  (``port_open_q``, a falling-edge flop out of scan).
- ``mbist_q`` is the pin's only load, and the functional mode leaves the pin free.
- To win back the count's extra edge, a write that waits for room reissues as the tagger
  shows room (no registered copy), and a counted-back commit reaches the tagger's per-group
  count in the cycle of its ack.

The race testbench (``make resets-checks``) runs two copies of the block whose pins change
20 ps before and after an edge, and gives the first copy's listed registers the second's
values after that edge. On the earlier RTL it reports, for example, ``journal word carries
generation 6, 7 expected``, ``group 2 sent sequence 5 while the remote site expected 4
(epoch lost)`` and ``mbist_fail 00000100000000 with good memories``. On this RTL only the
reset synchronizers differ between the copies, and all 26 runs pass; the 18 planted cases
of the earlier RTL are rejected (run ``resets_84``).

Throughput
----------

One-record epochs, release 1.2 testbench, four groups in turn (region operations per 1,000
cycles):

=================================================  ============  ===============================
RTL                                                900 MHz       1 GHz, 288 windows (seeds 1-9)
=================================================  ============  ===============================
release 1.5 (range error folded in)                267           mean 266.6, 3 locked, lowest 250
count three edges after the take                   237           not run
count one edge after the take                      266           mean 253.2 over 96 windows
                                                                 (seeds 1-3), 66 locked, lowest 249
the same, with the room and ack cycles taken out   274           mean 265.2, 5 locked, lowest 249
=================================================  ============  ===============================

"Locked" is the phase in which four groups run at eight operations every 32 ``clk`` cycles,
exactly 25 ``rclk`` cycles at 1 GHz, which a window of 3,000 cycles reads as 249 to 251.
Both the release 1.5 RTL and this one fall into it now and then; the lowest window is one
operation apart. The bursts rate, taken in windows that start 6,000 cycles after a drain
once every group is at its bound (``+settle=6000``, run ``throughput_86``), is 100 at 900 MHz
and 97 at 1 GHz over 2, 4, 16 and 48 groups, and 62 for one group.

Layout
------

A new layout from synthesis with the flow and settings of release 1.5. In the flow the
routed layout had +48.4 ps of setup at SS and +14.0 ps of hold at FF, with 54.6 ps of skew
at the ``clk`` flops (43.4 ps in release 1.5). Sign-off's figures are in the release record.

Not checked
-----------

- The race testbench moves a whole register by one edge; a runt pulse of a clock gate and a
  value that is neither copy's are not modelled.
- No run reverts the ``rclk`` domain's synchronizer alone, since the new count does not
  depend on it, and ``both_q`` is not raced.
- The falling-edge sample's half period is a timed path (640 ps); its metastability
  settling is not simulated.
