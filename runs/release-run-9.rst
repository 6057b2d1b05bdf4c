====================================================================
release-run-9: make signoff with ECO 1, SIGNOFF PASS at three levels
====================================================================

1 Run
=====

A clean clone of the project in its own folder, with an empty ``build/``.

- At commit ``9b2fa5d`` (12:57:17 to 14:31:22 UTC) the first two steps of
  the ``signoff`` target ran by hand: ``make bank-finish``, then ``make -k
  -j3 signoff-top-flow signoff-bank-run sim``, so that the release 1.1
  layouts were built while the ECO's stage was being mended in another
  tree.
- The tree was then fast-forwarded to ``8378c2b`` and ``make signoff`` ran
  in it from 14:38:30 to 16:23:40 UTC (1 h 45 min), with exit status 0.
  Between the two commits only the ECO's stage scripts, its make rule, its
  committed views and frozen table, the pending list and run records
  changed (``git diff --stat 9b2fa5d 8378c2b``), none of which feeds the
  release 1.1 flows. The second invocation found the layouts of both
  levels up to date; the stock flow's rules made the two GDS merges and the
  top's placement report again. It ran the partition's sign-off and the
  bench again, then the top's sign-off, the ECO from synthesis of the
  patched RTL to its views and sign-off, and every own check.

This is therefore one ``make signoff`` at ``8378c2b`` over layouts that the
same tree had built at ``9b2fa5d`` from the same inputs, not one run from an
empty folder. Release-run-8 and this run each rebuilt the top's database
equal byte for byte to release-run-7's; the ECO'd top's database of this
run equals run eco1-8's byte for byte.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to GDS
     - 6_final at 13:33, its database equal byte for byte to release-run-7's
   * - Partition sign-off
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults`` (setup +7.2 ps at SS, hold +0.6 ps at FF, 38.4 mW)
   * - Top, synthesis to GDS
     - 6_final at 14:26, equal byte for byte to release-run-7's
   * - Top sign-off
     - ``SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, faults`` (setup +25.1 ps at SS, hold +5.3 ps at FF, 165.43 mW)
   * - ECO 1 sign-off
     - ``SIGNOFF PASS bru-eco1: 32 passed; not applicable: antenna, faults``; rebuilt 4 of 4 and record 19 of 19 passed
   * - Bench and own checks of release 1.1
     - met: 15 of 15 bench runs, latency, utilization 53.59%, SLVT, channels, four-state reset, model check, scan shift of both levels (20 chains at the top, 33,120 flops), flat timing and the IR sum
   * - Own checks of the ECO'd top
     - met: bench of the patched RTL, four-state reset, model check at SS and FF, channels, SLVT 4.9%, latency 11 cycles (equal for every bank), IR sum, scan shift (20 chains, 33,128 flops) and flat timing

3 The ECO'd top against release 1.1
===================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run's top)
     - Release 1.2 (this run's ECO'd top)
   * - Cells added, removed, moved, resized
     -
     - 1,182, 120, 0, 3 (goals: at most 1,250 added and 0 moved)
   * - Nets rerouted
     -
     - 2,061 (goal: at most 2,200)
   * - Setup at SS, func
     - +25.1 ps
     - +8.1 ps (``u_axi.read_index[2]`` to counter 36's clock-gate enable)
   * - Hold at FF, func and shift
     - +5.3 ps
     - +5.1 ps
   * - Port-register skew at SS
     - 40.7 ps
     - 39.7 ps
   * - Worst slew at SS
     - within 320 ps
     - 315.4 ps (``_30593_/Y``, an old cell)
   * - Cell area
     - 4,829.7 um2
     - 4,948.8 um2
   * - Power at the sign-off workload
     - 165.4 mW
     - 165.5 mW
   * - Static IR drop at the top, VDD and VSS
     - 1.20%, 1.27%
     - 1.20%, 1.27%
   * - IR sum across both levels, VDD and VSS
     - 1.46%, 1.49%
     - 1.46%, 1.49%
   * - Flat timing: least early use of a partition input at FF (func)
     - +8.2 ps (``u_bank1``)
     - +5.0 ps (``u_bank1``)
   * - Mean register clock arrival of ``u_bank1`` at FF (func)
     - 471.4 ps
     - 479.5 ps

The bench of the ECO'd design ran on the RTL and on the ECO'd netlist in
sign-off (15 of 15 groups, 24 of 24 gate-level runs), with mutants at 100%
and 100% and coverage of 100% of lines and 99.7% of branches.

4 Not run
=========

The ECO'd top's sign-off was not run with ``--release`` inside this
target; see release-1.2.
