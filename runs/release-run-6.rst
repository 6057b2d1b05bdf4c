=================================================================
release-run-6: make signoff from a clean clone of f4d3262
=================================================================

1 Run
=====

A clean clone of commit ``f4d3262`` (the flow of ``48f120e``, run
top-final-7, with ``make signoff`` running its independent steps side by
side) in its own folder, with an empty ``build/``, ran ``make signoff``
from 10:55 UTC: six threads for the partition's flow and four for the
top's, beside run top-final-8 in another clone. Both levels went from
synthesis to GDS, ``make views`` ran, ``signoff run`` ran on both levels,
then the bench and the own checks, all inside the one target. The
partition's sign-off and the bench ran beside the top's flow, and the top's
sign-off beside the own checks.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to GDS, and its sign-off
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults`` (lock, rebuilt and record passed)
   * - Top, synthesis to GDS
     - the router ended with one short on M6 (``net4178``, ``req_data[143]``, against ``u_bank2`` at 108.85 to 109.08, 332.35 um), as in top-final-7; the route-fix hook unrouted that net and ran the router again twice (51 min in all), and the router's report still listed the short after each round. The built LEF and SS and FF models equal the committed ones of top-final-7, byte for byte
   * - Top sign-off
     - ``SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, faults`` (lock, rebuilt and record passed; sign-off's routing check found no violation; ``drc`` took 2,776 s)
   * - ``make sim``
     - 15 of 15 runs pass
   * - Flat timing
     - FLAT TIMING MISSED with the figures of top-final-7, to the tenth of a ps: every path met, ports over the partition budgets of ``f4d3262`` (func at SS 139, 52, 90, 19; at FF 95, 29, 1, 0; shift 4 to 7 a copy)
   * - Utilization, channels, SLVT share, latency
     - met: utilization 53.59%; every channel at most 12.0 um; SLVT 21.7% of the partition's cells and 5.3% of the top's; latency 11 cycles at most, equal for every bank
   * - Scan shift, four-state reset check, model check
     - XCHECK PASS for both levels (11 and 13 control outputs known for 600 cycles after reset); MODEL CHECK PASS for both levels at SS and FF; SCAN SHIFT PASSED for the partition (4 chains, 6,845 flops, 3,488 cycles) and the top (20 chains, 33,120 flops, 3,488 cycles; about 75 min)
   * - IR sum
     - IR SUM MET: VDD 1.46% and VSS 1.48% of 700 mV across both levels (limit 3%)

The target ended at 16:19 UTC (5 h 24 min) with exit status 2 from make:
every step ran, and the only step that failed was flat timing.

3 Reading
=========

This is the second whole run from a clean checkout with SIGNOFF PASS at
both levels, and the first of the flow of ``48f120e``, which clocks the
partitions with the top's registers. It reproduces top-final-7: the same
router short, the same models and the same flat figures, and the recorded
figures of top-final-7 held. Sign-off's
own routing check found no violation in the final layout, while the
router's report after the hook's second round still listed the short; the
hook, which in top-final-7 mended that short when run by hand on the
routed database, did not clear it from the router's report inside the
stage. The flow of ``4ffb195`` (run top-final-8) routes that net without
a violation and meets the partition budgets in flat timing; it has had no
whole run from a clean clone yet.
