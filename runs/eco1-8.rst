=================================================================
eco1-8: slew margin on new cells and clock wires kept clear
=================================================================

1 Run
=====

The ECO stages from placement to the views, on release-run-7's cache (the
base top there is equal byte for byte to release-run-9's), with the stage
of the commit that adds this record. Against eco1-6 the stage changed in
three ways:

- the buffer that carries an old register's new loads stands beside the
  register, as tried in eco1-7;
- after design repair, each new cell whose net reaches more than 240 ps of
  slew at SS by the placement estimate is swapped for the next larger size
  of its function and threshold voltage (24 cells in the first round, one
  in the second), since routed slew on the new nets of eco1-6 came out up to
  1.86 times the placement estimate (median 1.37, read on the 351 pins over
  230 ps);
- the fix stage closes, by an obstruction in the net's own place, each
  stretch of 3 um or more where a rerouted net runs within two tracks of a
  clock wire on the same layer, and routes those nets again, in the same
  router run as the nets with violations.

The third change answers the flat-timing miss of eco1-6. There, new nets
``eco1_net_216`` and ``eco1_net_385`` ran on the M5 tracks either side of
``clknet_leaf_10_clk`` (the top's clock net to ``u_bank1``) for 43 um, and
``eco1_net_260`` one track further out. Their coupling raised that net's
capacitance in the final report's SPEF from 8.5 to 16.3 fF and its
driver's delay from 41.5 to 49.8 ps at FF, and u_bank1's mean register
clock arrival from 471.4 to 493.2 ps, which moved ten of its inputs
earlier than the partition's budget. The first form of the fix stage made
the obstructions after a route-fix round; the router reads the design once
a session and did not see them, and 71 of 81 nets came back to the same
tracks (run on a copy of eco1-6's routed database, not kept).

2 Results
=========

The fix stage moved 79 nets off clock wires (97 stretches closed) with
the 503 nets that had router violations, in one router run that left no
violation; 27 rerouted nets are still within two tracks of a clock wire
for 3 um or more, on M2 (left alone, since the cells' pins are there) or
two tracks away. ``eco1_net_216`` now runs on M3 and ``eco1_net_385`` six
tracks from the clock net. The final report's threshold-voltage swap made
six swaps: setup at SS -37.1 to +8.1 ps, hold at FF +5.1 ps.

Sign-off, run with ``--only frozen,electrical,slack,clocks,goals,rebuilt``
(a partial run, not a sign-off):

- frozen passed: 1,182 cells added, 120 removed, 3 resized, 0 moved,
  2,061 nets rerouted; goals on those three figures passed;
- electrical passed on every item but the pending row, which nothing
  failed under any more (worst slew ``_30593_/Y``, an old cell, 315.4 ps at
  SS against 320 ps); the row was removed;
- slack passed (setup +8.1 ps at SS, hold +5.1 ps at FF), and clocks
  passed (port skew 39.7 ps at SS).

Flat timing (``make eco1-flat-timing``) was met in func and shift at SS
and FF: u_bank1's mean register clock arrival at FF is 479.5 ps (base
471.4 ps), and its least early input use +5.0 ps.

The committed views and frozen table of ECO 1 are this run's. The whole
sign-off of the ECO comes in release-run-9.
