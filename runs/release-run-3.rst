=================================================================
release-run-3: make signoff from a clean clone of 5563dc8
=================================================================

1 Run
=====

A clean clone of commit ``5563dc8`` (the flow of ``246df6a``, with the
records of top-final-5 and release-run-2) in its own folder, with an
empty ``build/`` on a new machine, ran ``make signoff`` from 21:01 UTC:
six threads for the partition and four for the top, beside the runs
top-final-6 and release-run-4. Both levels went from synthesis to GDS,
``make views`` ran, ``signoff run`` ran on both levels, then ``make sim``
and the own checks, all inside the one target.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to GDS
     - 45 threshold-voltage swaps, as bank-final-7
   * - Partition sign-off
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - Top, synthesis to GDS
     - 30 swaps, hold -1.9 ps at FF and -1.1 ps at SS after the ECO, as top-final-5; the built LEF and SS and FF models equal the committed ones of top-final-5 (``rebuilt`` passed)
   * - Top sign-off
     - ``SIGNOFF OPEN bru (not signed off): 30 passed; open: slack; not applicable: frozen, antenna, faults``; the open item is the pending row ``bru:slack`` of that commit; the record check passed against top-final-5's figures
   * - ``make sim``
     - 15 of 15 runs pass; spine 991 and bank 500 operations per 1,000 cycles, latency 11 cycles, spread 0
   * - Flat timing
     - FLAT TIMING MISSED, with the figures of top-final-5 (func at SS: setup -66.0 ps, hold -30.6 ps at the top's ports; func at FF: hold -32.9 ps, -5.3 ps inside ``u_bank3``)
   * - Utilization, channels, SLVT share, latency, IR sum
     - met: 53.59%; every channel at most 12.0 um; SLVT 21.7% of the partition's cells and 5.4% of the top's; latency 11 cycles for every bank; IR sum within 3%
   * - Scan shift
     - partition: SCAN SHIFT PASSED, 4 chains, 6,845 flops; top (20 chains): still simulating when the session ended, no result
   * - Four-state reset check, model check
     - not reached: the target had not come to them when the session ended, so no result

The top's ``drc`` group took 4,125 s of its run beside the other runs. The
target ran from 21:01 UTC; at 02:40 UTC its last step, the top's scan
shift in Icarus Verilog, had run for 35 minutes, and the session's end
stopped it. So ``make signoff`` did not end and gave no exit status: the
top's scan shift, the four-state reset check and the model check of this
clone have no result. Run top-final-6 ran the model check on its own
models (MODEL CHECK PASS at both levels, SS and FF).

3 Reading
=========

The flow of ``246df6a`` is reproduced from a clean checkout at both
levels, the lock, rebuilt and record checks included. The top's last
hold misses, which this run reproduces, are mended by the flow of
``88cdc9c`` (run top-final-6); its own whole run is release-run-4.
