=================================================================
release-run-5: make signoff from a clean clone of 6acc4da
=================================================================

1 Run
=====

A clean clone of commit ``6acc4da`` (the flow of ``88cdc9c``, the flow of
run top-final-6, with its records) in its own folder, with an empty
``build/``, ran ``make signoff`` from 03:17 UTC: six threads for the
partition and four for the top, beside run top-final-7 in another clone.
Both levels went from synthesis to GDS, ``make views`` ran, ``signoff
run`` ran on both levels, then ``make sim`` and the own checks, all inside
the one target.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to GDS, and its sign-off
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults`` (lock, rebuilt and record passed)
   * - Top, synthesis to GDS
     - the built LEF and SS and FF models equal the committed ones of top-final-6, byte for byte
   * - Top sign-off
     - ``SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, faults`` (lock, rebuilt and record passed; ``drc`` took 2,897 s)
   * - ``make sim``
     - 15 of 15 runs pass; spine 991 and bank 500 operations per 1,000 cycles, latency 11 cycles, spread 0
   * - Flat timing
     - FLAT TIMING MISSED with the figures of top-final-6 (func at SS: setup -35.3 ps and hold -36.1 ps at the top's ports, boundary setup +88.7 ps and hold +13.9 ps; func at FF: hold -33.9 ps at the top's ports and -4.8 ps inside ``u_bank3``; ports over the partition budget in both modes)
   * - Utilization, channels, SLVT share, latency, IR sum
     - met: utilization 53.59%; every channel at most 12.0 um; SLVT 21.7% of the partition's cells and 5.0% of the top's; latency 11 cycles for every bank; IR sum within 3%
   * - Scan shift
     - SCAN SHIFT PASSED for the partition (4 chains, 6,845 flops) and the top (20 chains, 33,120 flops, 3,488 cycles)
   * - Four-state reset check, model check
     - XCHECK PASS for both levels (11 and 13 control outputs known for 600 cycles after reset); MODEL CHECK PASS for both levels at SS and FF

The target ended at 09:58 UTC with exit status 2 from make: every step ran, and the only step that failed was flat timing.

3 Reading
=========

This is the first whole run from a clean checkout that gives SIGNOFF PASS
at both levels: the flow of ``88cdc9c`` reproduces top-final-6 exactly and
its top passes every check of the sign-off command, the lock, rebuilt and
record checks included. Flat timing, an own check, misses as in
top-final-6; the flow of ``48f120e`` (run top-final-7) meets every flat
path, and its own whole run is still to be made.
