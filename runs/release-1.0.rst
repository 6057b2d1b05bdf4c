============================================
release-1.0: make signoff from a clean clone
============================================

1 Run
=====

A clean clone of commit ``ea3987e`` (tagged ``v1.0``) in its own folder,
with an empty ``build/``, ran ``make signoff``: both levels from synthesis
to GDS, ``make views``, ``signoff run`` on each level, the bench, and the
project's own checks. It took 1 h 48 min (08:28 to 10:16 UTC), with six
threads for the partition and four for the top, beside other runs.

The target stopped at the first own check that missed (flat timing), so
the checks after it in the same make call did not run. They were run in
the same clone right after, with ``make -k check-utilization
check-channels check-slvt check-latency check-ir-sum scan-shift xcheck
check-model``. The Makefile now passes ``-k`` to that call.

Neither level is signed off. The partition ends SIGNOFF OPEN and the top
SIGNOFF FAIL, with the misses below.

2 Partition
===========

The partition reproduced bank-final-3 exactly (same cell area of
4,973.7 um2, same power of 38.451 mW, same slacks), and its rebuilt views
equal the committed ones.

.. code-block:: text

   OPEN  electrical   slew/func/SS: 19 pins over; worst u_return.u_gate.u_gate/ENA 0.3714 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.004972 ns, u_return.held_data[135] to u_return.ret_data[135]; 14 of 14671 endpoints
   OPEN  ir           drop/VDD: 0.77814 % (at most 0.5); drop/VSS: 0.81086 % (at most 0.5), at clkbuf_1_0_0_clk_regs
   SIGNOFF OPEN bru_bank (not signed off): 26 passed; open: ir, slack, electrical

The lock check was not applicable in the clone, because the locked limits
are not in reach of a clone outside the project's folder. Every other run
of this project compares them and passes.

3 Top
=====

The top did not reproduce top-final-2. That run had been built with the
flows of two commits (placement of ``73ca26f``, the later steps of
``919f35d``) and the committed top views came from it. The release top is
the first that one ``make`` call built from one commit.

.. code-block:: text

   FAIL  rebuilt      views/bru_ss.lib: 3362 entries differ; views/bru_ff.lib: 3320 entries differ
   OPEN  electrical   slew/func/SS: 8 pins over; worst place4194/Y 0.3457 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.006667 ns, u_axi.join_request to u_axi.join_command; 8 of 12319 endpoints
                      hold/func/SS: -0.00244 ns, u_bank1/ret_data[1] to u_head.g_bank[1].u_fifo; 2 endpoints
                      hold/shift/FF: -0.019668 ns, s_axi_rready to u_axi.s_axi_rvalid; 15 endpoints
   OPEN  clocks       slew/func/TT: 72.788 ps (at most 60), u_decode.spine_data[51]/CLK; 42 of 5740 pins over
   OPEN  levels       bru_bank: build/signoff/bru_bank/report.json says OPEN
   FAIL  record       power_mw not in runs/signoff.csv; cell_area_um2 4445.3, recorded as 4549.7
   SIGNOFF FAIL bru (not signed off): 24 passed; failed: rebuilt, record; open: slack, clocks, electrical, levels

Setup is met at every corner (+22.0 ps at SS). DRC, LVS, routing, power
(164.49 mW), IR, equivalence, gate-level simulation, mutants and coverage
pass.

4 Own checks and bench
======================

The table below gives the project's own checks of the release.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench (15 runs)
     - pass; 991 spine and 500 bank operations per 1,000 cycles, latency 11 cycles, spread 0
   * - Flat timing
     - MISSED: func at SS setup -84.0 ps and hold -105.6 ps at the ports, -8.4 ps of hold across a boundary; at FF hold -88.4 ps at the ports and -4.3 to -10.4 ps inside the copies; shift hold -52.3 ps (SS) and -33.1 ps (FF); 120 to 145 ports of each copy over the partition budget
   * - Utilization
     - met, 53.59% (target 53%)
   * - Channels
     - pass, 11.52 um both sides, 2.05 um to the spine rows
   * - SLVT share
     - met, 21.9% of cells (partition) and 5.5% (top), limit 35%
   * - Latency
     - pass, 9 to 11 cycles at every bank
   * - IR sum
     - pass, VDD 1.98% and VSS 1.88% (limit 3%)
   * - Scan shift
     - pass, 4 chains of 6,845 flops (partition), 20 chains of 33,120 flops (top)
   * - Reset X check
     - pass at both levels
   * - Model check
     - MISSED: 11 and 10 arcs of the partition's SS and FF models, 237 and 232 of the top's, outside 3 ps

5 Not checked
=============

The release bars (``signoff run --release``) were not run, since both
levels have open items. The figures of top-final-2 differ from the release
top's (clock-pin slew 125 against 72.8 ps, shift hold -36.2 against
-19.7 ps, setup +5.8 against +22.0 ps), and the figures above are the
release's.

6 Whole runs after the release
==============================

Release 1.0 is commit ``ea3987e`` and is not signed off. Five more whole
runs of ``make signoff``, each from a clean clone, led to release 1.1
(commit ``9e6ca81``, record release-1.1, run release-run-7). The table
below gives their verdicts, and each run's record gives the tool's lines.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Run
     - Commit
     - Sign-off
     - Bench and own checks
   * - release-run-2
     - ``246df6a``
     - Partition, rebuilt from synthesis, SIGNOFF PASS (30 checks passed, the lock check included), with the same threshold-voltage swaps as bank-final-7. The top came out with the LEF and models of top-final-5 byte for byte. Its sign-off was cut off by a stop of the clone's processes, with no result.
     - Not run. The target did not end.
   * - release-run-3
     - ``5563dc8``, on a new machine
     - Partition SIGNOFF PASS (30 passed). Top SIGNOFF OPEN on slack only (30 passed, the hold misses of top-final-5 on its pending row). The top's LEF and models equal top-final-5's.
     - The bench passed, and every own check met its target except flat timing. The top's scan shift, the four-state reset check and the model check had no result when the target was cut off.
   * - release-run-4
     - ``88cdc9c``
     - Stopped in the top's detailed routing, with no result.
     - Not reached.
   * - release-run-5
     - ``6acc4da`` (the flow of top-final-6)
     - The first whole run with SIGNOFF PASS at both levels: partition 30 checks passed, top 31, the lock, rebuilt and record checks included. The top's LEF and models equal top-final-6's.
     - The bench passed (15 of 15). Every own check met its target (scan shift through all 20 chains, the four-state reset check, the model check at SS and FF, utilization, channels, SLVT, latency, IR sum) except flat timing, which missed with top-final-6's figures.
   * - release-run-6
     - ``f4d3262`` (the flow of top-final-7, with the sign-off steps run side by side)
     - SIGNOFF PASS at both levels: partition 30 checks passed, top 31, the lock, rebuilt and record checks included. Both levels' LEF and models equal the committed ones of top-final-7.
     - The bench passed (15 of 15). Every own check met its target (the same list as release-run-5) except flat timing, which missed the partition budgets of that commit with top-final-7's figures. The target took 5 h 24 min.

The flow of ``88cdc9c`` mends the hold misses that release-run-3 reproduced
(run top-final-6). In release-run-6 the route-fix hook did not clear the
router's one short inside the route stage (two rounds, 51 min), though
sign-off's own routing check found no violation in the final layout.
