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

4 The four placed contexts
=========================

Each copy in its own placed context, from ``build/flat_timing`` of this
run, in ps: the most used of the late budget, the least margin over the
early budget (a minimum of 0), and the copy's mean register clock from
``clk``; then the number of ports over budget in the four runs. Func mode has 354 timed ports a copy, shift mode 22; the
late budget is 800 ps (860 ps on ``scan_in``) in func mode and 4,300 ps in
shift mode.

.. list-table::
   :header-rows: 1

   * - Copy
     - func SS: late / early / clock
     - func FF: late / early / clock
     - shift SS: late / early / clock
     - shift FF: late / early / clock
     - Over budget
   * - ``u_bank0``
     - 782.6 / 46.0 / 737.1
     - 717.1 / 11.4 / 461.2
     - 4174.7 / 34.3 / 763.4
     - 4115.7 / 3.4 / 479.3
     - 0
   * - ``u_bank1``
     - 782.3 / 42.0 / 739.5
     - 734.3 / 8.2 / 471.4
     - 4174.4 / 37.7 / 765.8
     - 4132.9 / 11.7 / 489.4
     - 0
   * - ``u_bank2``
     - 797.1 / 47.4 / 754.1
     - 708.7 / 27.4 / 481.2
     - 4189.2 / 29.8 / 780.4
     - 4107.3 / 11.5 / 499.3
     - 0
   * - ``u_bank3``
     - 823.1 / 75.0 / 761.8
     - 711.6 / 29.1 / 485.6
     - 4215.2 / 49.7 / 788.0
     - 4110.2 / 11.0 / 503.7
     - 0

The farthest copy is ``u_bank3`` (its registers clocked latest, 761.8 ps at
SS). Its crossing paths are the worst of the unit in func mode at SS: setup
across the boundary +90.4 ps into ``u_bank3/u_control.sts_idle`` (scan
input) and 823.1 ps used of ``scan_in``'s 860 ps. The worst boundary hold
is +82.4 ps at SS (into the top's ``u_head.g_bank[1].u_fifo``) and +34.4 ps at
FF (into ``u_bank0/u_request.held_valid``).

The bench's latency in the same run (``make check-latency``): 9 cycles for
add, cancel, delete, duplicate, execute, orphan, a replace's delete half and
snapshot order, 10 for a replace's add half in another bank and 11 in the
same bank, each the same at every bank (limit 11).
