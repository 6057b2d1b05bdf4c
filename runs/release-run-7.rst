=================================================================
release-run-7: make signoff from a clean clone of 9e6ca81
=================================================================

1 Run
=====

A clean clone of commit ``9e6ca81`` (the flow of ``4ffb195``, run
top-final-8, with the partition's flow keeping 800 ps on ``scan_in`` from
``42767bf``; ``9e6ca81`` adds only a paragraph of the specification) in its
own folder, with an empty ``build/``, ran ``make signoff`` from 18:11:09
UTC on a newly booted machine, with nothing else running beside it but a
CI run of the same commit in another clone (its first 21 minutes). Six
threads for the partition's flow and four for the top's, as pinned in the
flow. Both levels went from synthesis to GDS, ``make views`` ran,
``signoff run`` ran on both levels, then the bench and the own checks, all
inside the one target.

A first start of this run from ``42767bf``'s parent, with 860 ps on
``scan_in`` in the partition's flow, was stopped at placement, where its
partition's placement had left the one of the committed views (see the
specification, section 8.3). A second start from ``42767bf`` was ended by
the stop of the machine before the partition finished; its placement logs
gave the same database hashes as this run's.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to GDS
     - 6_final at 18:51:49 (41 min); detailed placement's database hashes equal release-run-6's
   * - Partition sign-off
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults`` (lock, rebuilt 3 of 3 and record 18 of 18 passed): the built LEF and SS and FF models equal the committed ones of bank-final-7, and the figures equal bank-final-7's (setup +7.2 ps at SS, hold +0.6 ps at FF, cell area 4,973.5 um2, 38.4 mW)
   * - Top, synthesis to GDS
     - 6_final at 19:48:55; the detailed router ended with 0 violations (its last rounds: 2, 3, then 0), so the route-fix hook had nothing to mend
   * - Top sign-off
     - ``SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, faults`` (lock, rebuilt 4 of 4, goals 5 of 5 and record 19 of 19 passed; ``drc`` took 1,420 s): the built LEF and SS and FF models equal the committed ones of top-final-8, and the figures equal top-final-8's (setup +25.1 ps at SS, hold +5.3 ps at FF, cell area 4,829.7 um2, 165.4 mW)
   * - ``make sim``
     - 15 of 15 runs pass
   * - Flat timing
     - FLAT TIMING MET in all four runs, with top-final-8's figures: func at SS setup +7.2 ps, hold +24.9 ps; func at FF hold +5.3 ps; shift hold +31.1 ps at SS and +7.4 ps at FF; no port of any copy over its budget (most used late 823.1 ps of ``scan_in``'s 860 ps in ``u_bank3``; least early use +8.2 ps at FF in func mode, +3.4 ps at FF in shift mode)
   * - Utilization, channels, SLVT share, latency
     - met: utilization 53.59%; every plain channel at most 12.0 um (west and east 11.52 um); SLVT 21.7% of the partition's cells and 4.9% of the top's; latency 11 cycles at most, equal for every bank
   * - Scan shift, four-state reset check, model check
     - SCAN SHIFT PASSED for the partition (4 chains, 6,845 flops, 3,488 cycles) and the top (20 chains, 33,120 flops, 3,488 cycles); XCHECK PASS for both levels (11 and 13 control outputs known for 600 cycles after reset); MODEL CHECK PASS for both levels at SS and FF
   * - IR sum
     - IR SUM MET: VDD partition 0.26% + top 1.2% = 1.46%, VSS 0.221% + 1.27% = 1.49% of 700 mV (limit 3%)

The target ended at 20:32:04 UTC (2 h 21 min) with exit status 0: every
step ran and passed. The partition's sign-off ended at 19:01:52, the top's
flow at 19:51:58 and the top's sign-off at 20:18:47.

3 Reading
=========

This is the first whole run of the current flow from a clean checkout, and
the first with SIGNOFF PASS at both levels and every own check met. It
reproduces both levels exactly: the partition of bank-final-7 (as rebuilt in
release-run-3) and the top of top-final-8, whose sign-off and flat timing
figures it repeats to the tenth of a ps; the committed LEF and Liberty
views of both levels equal the rebuilt ones. Top-final-8's netlist, which
had no scan shift or four-state reset check of its own, is thereby covered
by this run's checks of the same netlist. The run took 2 h 21 min, against
5 h 24 min for release-run-6, which ran beside another top flow and spent
51 min in the route-fix hook.

What this run did not exercise: the route-fix hook, since the router
ended clean. The hook's failure to clear the router's short inside the
route stage of release-run-6 stays a listed weakness.
