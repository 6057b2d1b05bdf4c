====
Runs
====

Each row is a run that decided something. The record of each run gives the
tool's own lines, the diagnosis and the fix. Timing is at SS (0.63 V, 100 C)
with 5% derates, 10% on the macros and 28 ps of setup uncertainty, with ideal
clocks before the clock tree and built trees after it, at SS for setup
and FF for hold. Overflow and DRC counts come with routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - bank-place-1
     - fa22350
     - bru_bank
     - detailed placement
     - +83.9
     - 0
     - +11.9
     - not routed
     - not routed
     - 4,545.0
   * - top-place-1
     - c3ad900
     - bru
     - detailed placement
     - +157.8
     - 0
     - +13.6
     - not routed
     - not routed
     - 3,664.5
   * - bank-route-1
     - working tree on 00a1a57
     - bru_bank
     - global route (trial)
     - +2.1
     - 0
     - -84.8
     - 0
     - not routed
     - not recorded
   * - bank-route-2
     - 17302e5
     - bru_bank
     - global route, stopped in detailed route
     - +3.9
     - 0
     - -146.0
     - 0
     - not routed
     - not recorded
   * - bank-final-1
     - 17302e5 (flow 59e22b8)
     - bru_bank
     - GDS, signed off in full
     - -91.7
     - -2,511
     - -64.1
     - 0
     - 0
     - 5,767.7
   * - top-route-1
     - 17302e5
     - bru
     - global route (trials)
     - -45.7
     - see record
     - met after the tree
     - 0
     - not routed
     - not recorded
   * - top-final-1
     - 17302e5 (flow 857bbe1)
     - bru
     - GDS, signed off in full
     - -410.7
     - -4,634
     - -314.6
     - 0
     - 16
     - 5,562.5
   * - bank-final-2
     - 17302e5 (flow 1a3b950)
     - bru_bank
     - GDS (outline 241.92 um)
     - -5.3
     - -9.6
     - -4.4
     - 0
     - 0
     - 4,956.3
   * - bank-final-3
     - 17302e5 (flow 73ca26f)
     - bru_bank
     - GDS, signed off in full
     - +3.3
     - 0
     - -5.0
     - 0
     - 0
     - 4,973.7
   * - bank-final-4
     - 17302e5 (flow d044d13)
     - bru_bank
     - GDS, IR only
     - -6.9
     - -19.0
     - -8.6
     - 0
     - 0
     - 5,006.0
   * - bank-final-5
     - 17302e5 (flow 1228f8a)
     - bru_bank
     - GDS
     - -44.0
     - -175.7
     - -24.2
     - 0
     - 0
     - not recorded
   * - bank-final-3b
     - 17302e5 (flow 1228f8a)
     - bru_bank
     - GDS, signed off in full
     - +3.6
     - 0
     - +3.1
     - 0
     - 18,000 and more in sign-off's routing check
     - 4,975.6
   * - release-1.0
     - ea3987e (tag v1.0)
     - both
     - GDS, sign-off, own checks
     - +3.3 (bru_bank), +22.0 (bru)
     - 0
     - -5.0 (bru_bank), -19.7 (bru, shift)
     - 0
     - 0
     - 4,973.7 and 4,445.3
   * - bank-final-6
     - 17302e5 (flow b3f0395)
     - bru_bank
     - GDS (runs 6, 6b, 6c stopped in the tree step, 6d)
     - -8.6 (6d)
     - -16.6
     - -5.3
     - 0
     - 0
     - 4,973.5
   * - bank-final-7
     - 17302e5 (flow 6e4b8f8)
     - bru_bank
     - GDS, sign-off (SIGNOFF PASS); bank-final-6's routing with 45 threshold-voltage swaps
     - +7.2
     - 0
     - +0.6
     - 0
     - 0
     - 4,973.5
   * - top-trial-7, top-trial-8
     - 17302e5 (flow b3f0395 with LEAF_SPLIT = 1)
     - bru
     - GDS
     - -9.5, -13.3
     - -9.5, -13.3
     - -19.0, -50.7
     - 0
     - 0
     - not recorded
   * - top-final-3
     - 17302e5 (flow 0b4afad)
     - bru
     - GDS, sign-off, flat timing
     - +27.4
     - 0
     - -7.3 (func), -25.6 (shift)
     - 0
     - 0
     - 4,556.3
   * - top-final-4
     - 17302e5 (flow 6e4b8f8)
     - bru
     - GDS, sign-off
     - +9.6
     - 0
     - -29.7 (shift; func met)
     - 0
     - 0
     - 4,558.0
   * - top-trial-9
     - 17302e5 (flow 6e4b8f8 with LEAF_SPLIT = 1 and func AXI uncertainty)
     - bru
     - GDS, sign-off of slack, clocks, electrical
     - +33.0
     - 0
     - -1.9
     - 0
     - 0
     - not recorded
   * - top-final-5
     - 17302e5 (flow 246df6a)
     - bru
     - GDS, sign-off, flat timing
     - +33.0
     - 0
     - -1.9
     - 0
     - 0
     - see the record
   * - release-run-2
     - 246df6a
     - both
     - both levels to GDS and views; partition sign-off (SIGNOFF PASS); top sign-off cut off; stopped
     - +7.2 (bru_bank)
     - 0
     - +0.6 (bru_bank)
     - 0
     - 0
     - 4,973.5 (bru_bank)
   * - release-run-3
     - 5563dc8 (flow 246df6a)
     - both
     - make signoff from a clean clone: partition SIGNOFF PASS, top SIGNOFF OPEN on slack, bench and own checks (flat timing missed)
     - +33.0 (bru)
     - 0
     - -1.9 (bru)
     - 0
     - 0
     - 4,624.0 (bru)
   * - top-final-6
     - 88cdc9c
     - bru
     - GDS, sign-off (every check met; the stale pending row failed), flat timing, model check
     - +31.8
     - 0
     - +5.2
     - 0
     - 0
     - 4,795.4
   * - release-run-4
     - 88cdc9c, pulled to 0c3a3f6
     - both
     - make signoff from a clean clone; stopped by the session's end in the top's detailed routing, no result
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - top-final-7
     - 48f120e
     - bru
     - GDS, sign-off (failed on one router short and the recorded area), route fix, flat timing (every path met), model check
     - +15.6
     - 0
     - +6.4
     - 0
     - 1, then 0
     - 4,670.1
   * - release-run-5
     - 6acc4da
     - both
     - make signoff from a clean clone: SIGNOFF PASS at both levels, bench and every own check passed except flat timing
     - +31.8
     - 0
     - +5.2
     - 0
     - 0
     - 4,795.4
   * - top-final-8
     - 4ffb195
     - bru
     - GDS from top-final-7's tree, hold pass at the partition budgets; sign-off (failed on the recorded area only, then recorded), flat timing met with the budgets of 4ffb195, model check
     - +25.1
     - 0
     - +5.3
     - 0
     - 0
     - 4,829.7
   * - release-run-6
     - f4d3262
     - both
     - make signoff from a clean clone: SIGNOFF PASS at both levels; bench and every own check met except flat timing (partition budgets of f4d3262)
     - +15.6
     - 0
     - +6.4
     - 0
     - 0 (sign-off's check)
     - 4,670.1
   * - release-run-7
     - 9e6ca81
     - both
     - make signoff from a clean clone: SIGNOFF PASS at both levels; bench and every own check met, flat timing included (2 h 21 min)
     - +7.2 (partition), +25.1 (top)
     - 0
     - +0.6 (partition), +5.3 (top)
     - 0
     - 0
     - 4,973.5 (partition), 4,829.7 (top)
   * - eco1-1
     - cd6af70
     - bru with ECO 1
     - ECO on release 1.1's routed top to GDS and sign-off: SIGNOFF FAIL, 24 passed (frozen, equiv, rtl, bench and drc among them); the 604 new nets left without wires
     - +5.9
     - not read
     - -48.7
     - not read
     - 11 (router), 0 (sign-off's deck)
     - 4,881.7
   * - eco1-3
     - 65c0073
     - bru with ECO 1
     - registered read, first layout and sign-off: equiv and gatesim failed (weak net matching), slew, clock pin slew and shift hold failed; port skew met
     - +8.1
     - not read
     - -18.3 (shift)
     - not read
     - 0 (router), 0 (sign-off's deck)
     - not read
   * - eco1-4
     - 8920182
     - bru with ECO 1
     - sign-off on a cache copy: equiv, gatesim, slack and clocks passed; slew (4 pins, 338.2 ps) and the port buffer rule failed
     - +5.4
     - not read
     - +5.2
     - not read
     - 0 (router), 0 (sign-off's deck)
     - not read
   * - eco1-5
     - b156786 to 04d6ca3
     - bru with ECO 1
     - three starts of the placement stage with repair margins, stopped before routing
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - release-run-8
     - 65c0073
     - both
     - make signoff from a clean clone: release 1.1 reproduced (SIGNOFF PASS at both levels, own checks met); stopped at the ECO's first rule
     - +7.2 (partition), +25.1 (top)
     - 0
     - +0.6 (partition), +5.3 (top)
     - 0
     - 0
     - 4,973.5 (partition), 4,829.7 (top)
   * - eco1-6
     - 9b4cd43
     - bru with ECO 1
     - ECO in release-run-8's tree: SIGNOFF OPEN, 30 passed, one slew pin open (331.3 ps); flat timing missed 10 budgets of u_bank1 by up to 5.3 ps
     - +8.0
     - 0
     - +5.1
     - not read
     - 0 (router), 0 (sign-off's deck)
     - 4,947.3
   * - eco1-7
     - b030441 with an uncommitted stage change
     - bru with ECO 1
     - trial of the slew fix, to the final report only: counter 26's pin mended, another new net 10.5 ps over; not committed
     - +5.2
     - not read
     - +5.0
     - not read
     - 0 (router)
     - not read
   * - eco1-8
     - 8378c2b
     - bru with ECO 1
     - slew margin on new cells, nets kept off clock wires; partial sign-off: frozen, electrical, slack, clocks passed; flat timing met
     - +8.1
     - not read
     - +5.1
     - not read
     - 0 (router)
     - not read
   * - release-run-9
     - 9b2fa5d, then 8378c2b
     - all three
     - make signoff at 8378c2b over the release 1.1 layouts built in the same tree at 9b2fa5d: SIGNOFF PASS for bru_bank, bru and bru-eco1; every own check met
     - +7.2 (partition), +25.1 (top), +8.1 (ECO'd top)
     - 0
     - +0.6 (partition), +5.3 (top), +5.1 (ECO'd top)
     - 0
     - 0
     - 4,973.5 (partition), 4,829.7 (top), 4,948.8 (ECO'd top)
   * - release-run-10
     - 8378c2b
     - all three
     - one make signoff from a clean clone with an empty build folder: SIGNOFF PASS for bru_bank, bru and bru-eco1; every own check met; figures equal release-run-9's
     - +7.2 (partition), +25.1 (top), +8.1 (ECO'd top)
     - 0
     - +0.6 (partition), +5.3 (top), +5.1 (ECO'd top)
     - 0
     - 0
     - 4,973.5 (partition), 4,829.7 (top), 4,948.8 (ECO'd top)
   * - top-recovery-1
     - 19ab916
     - bru
     - hold pass (first trunk, BUFx12 every 60 um)
     - 
     - 
     - 
     - not routed
     - not routed
     - 4,588.0 after the hold pass
   * - top-recovery-2
     - 3318263
     - bru
     - hold pass (BUFx12f trunk, chains by clock arrival)
     - 
     - 
     - 
     - not routed
     - not routed
     - 4,309.8 after the hold pass
   * - top-recovery-3
     - 06d9dd2
     - bru
     - GDS (chains by the clock tree)
     - +46.8 (SS, final report)
     - 0
     - -2.8 (FF, two scan hops)
     - 0
     - 0
     - 4,244.5
   * - top-recovery-4
     - 42560e6
     - bru
     - GDS (chains by arrival bins, long hops with margin)
     - +9.2 (SS, final report)
     - 0
     - -3.8 (FF, shift mode, AXI4-Lite port inputs)
     - 0
     - 0
     - 4,318.6
   * - top-recovery-5
     - 9b175f6
     - bru
     - GDS (the release flow's top, ahead of release-run-11)
     - +53.8 (SS)
     - 0
     - +3.3 (FF, shift); flat -0.5 (FF)
     - 0
     - 0
     - 4,311.2
   * - release-run-11
     - 9b175f6 (clone fast-forwarded to 9bda7e3 for the top's views)
     - both
     - one make signoff from a clean clone: SIGNOFF PASS for bru_bank, SIGNOFF FAIL for bru on the figure record alone; flat timing missed at FF
     - +7.2 (partition), +53.8 (top)
     - 0
     - +0.6 (partition), +3.3 (top)
     - 0
     - 0
     - 4,973.5 (partition), 4,311.2 (top)

   * - bank-route-3
     - f9cea55 (working tree)
     - bru_bank
     - GDS (release 1.4's RTL; hold lost at global route to two long delay-buffer nets)
     - +5.4 (SS)
     - 0
     - -66.4 (FF)
     - 0
     - 0
     - not recorded
   * - bank-final-8
     - ccb09a8
     - bru_bank
     - GDS and sign-off (release 1.4's partition): 27 passed, two misses pending
     - +8.3
     - 0
     - +4.7 (FF); -0.5 (SS, one endpoint)
     - 0
     - 0
     - 5,055.9

   * - release-run-12
     - ccb09a8 (clone brought forward to 796b40b in steps)
     - both
     - one make signoff from a clean clone, restarted once: SIGNOFF OPEN for bru_bank; bru SIGNOFF FAIL on views, record and the clock-arrival goal, then OPEN on a --record run of the same tree; flat timing missed
     - +8.3 (partition), +70.3 (top)
     - 0
     - +4.7 (partition, FF), -3.2 (top, FF)
     - 0
     - 0
     - 5,055.9 (partition), 4,383.5 (top)

   * - bank-final-9
     - a13705e (working tree)
     - bru_bank
     - GDS (release 1.4's RTL on 40 band pitches; no sign-off)
     - +35.7
     - 0
     - +5.5 (FF), +8.6 (SS)
     - 0
     - 0
     - 5,045.6
   * - bank-eco-2
     - 81c66a9 (working tree)
     - bru_bank
     - buffer ECO on release-run-12's routed partition, by hand
     - not recorded
     - 0
     - no input under 8 ps
     - 0
     - 0
     - about +6 over release-run-12
   * - top-trunk-1
     - a13705e (working tree)
     - bru
     - detailed routing (wide trunk wires, not kept)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - top-final-9
     - 81c66a9
     - bru
     - GDS and flat timing (on bank-final-9; M3 estimates in the balance)
     - +5.8
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 4,357.7
   * - release-run-13
     - e4c4529 (clone brought forward to 7786f3e in steps)
     - both
     - stopped in the top's flow after three partition layouts from one placement
     - +5.0 (partition, third layout)
     - 0
     - +2.1 (partition, FF)
     - 0
     - 0
     - not recorded
   * - bank-final-10
     - b7e2648 (M4 estimates by setting; 02965c0 sets them)
     - bru_bank
     - GDS and sign-off (release 1.5's partition): SIGNOFF OPEN, clock-pin slew at TT pending
     - +8.6
     - 0
     - +5.4 (FF), +10.7 (SS)
     - 0
     - 0
     - 5,156.6
   * - top-final-10
     - 02965c0
     - bru
     - GDS, sign-off and flat timing (release 1.5's top on bank-final-10)
     - +27.0
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 4,356.7
   * - release-run-14
     - 9967439 (brought forward to 54a3e46)
     - both
     - GDS, sign-off and flat timing (marked-TOMB RTL, split partition leaves); the partition missed hold on one pin
     - +14.6 (partition), +43.5 (top)
     - 0
     - -20.1 (partition, SS, one pin), +8.0 (top, FF)
     - 0
     - 0
     - 5,067.1 (partition), 4,389.9 (top)
   * - bank-final-11
     - 8767ace (from release-run-14's global routing)
     - bru_bank
     - GDS (release 1.5's partition, routed again with the ECO's 40 ps guard)
     - +14.1
     - 0
     - +5.8 (FF), +7.7 (SS)
     - 0
     - 0
     - 5,067.3
   * - release-run-15
     - b0ed910 (partition seeded from bank-final-11; brought forward to e09e1ac)
     - both
     - GDS, sign-off at both levels (SIGNOFF PASS), flat timing and own checks (release 1.5)
     - +14.1 (partition), +41.8 (top)
     - 0
     - +5.8 (partition), +8.0 (top, FF)
     - 0
     - 0
     - 5,067.3 (partition), 4,365.6 (top)
   * - release-run-16
     - b147d9b (partition), dd9ae50 (top, final stage at d632d3d)
     - both
     - GDS, sign-off at both levels, flat timing and own checks (release 1.6); the partition in three tries, the top on the second try's views
     - +13.4 (partition), +34.6 (top)
     - 0
     - +8.0 (partition, FF), +8.2 (top, FF)
     - 0
     - 0
     - 5,085.8 (partition), 4,321.9 (top)

The runs without layout are these.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - What it decided
   * - sizing
     - sizing.rst
     - ``WAYS`` stays at 4
   * - bench-1
     - bench-1.rst
     - four points of the specification, settled with the Murphi results
   * - mutants-1
     - mutants-1.rst
     - the limits run gets TOMB-choice and CLEAR-behind-park stimulus
   * - rtl-freeze
     - rtl-freeze.rst
     - RTL frozen at 17302e5; outlines of both levels from 53% utilization, derived again after bank-final-2
   * - mutants-2
     - mutants-2.rst
     - ``test=replay_timing`` answers the last survivors; one argued equivalent
   * - top-recovery-0
     - top-recovery-0.rst
     - release 1.1's top measured: cells and area by origin, clock insertion, power split and the map of its 9,841 hold buffers, the baseline of release 1.3
   * - bench-2
     - bench-2.rst
     - release 1.4's five function faults and the review's four, each with a bench run that fails on release 1.3
   * - bank-budget-1
     - top-recovery-1.rst (section 1) and BRU specification, section 8.3
     - the partition of release-run-10 meets the revised budgets (minimum output delay -40 ps): its earliest output, ``ret_data[51]``, holds by +7.4 ps at FF and +63.1 ps at SS in func and shift mode, and its timing views do not change
   * - flat-order-1
     - commit message of ``e44df42``
     - flat timing at func and FF on the layouts of top-final-10, with the SPEF read before the SDC so that the port budgets' reference register is picked on the wires, as sign-off picks it: worst hold -15.1 ps before, +0.3 ps after, on the same netlists

The release records are these.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Record
     - State
   * - 1.0
     - ea3987e
     - release-1.0.rst, with the whole runs release-run-2 to release-run-6 after it
     - not signed off
   * - 1.1
     - 9e6ca81
     - release-1.1.rst, on run release-run-7
     - signed off at both levels
   * - 1.2
     - 8378c2b
     - release-1.2.rst, on run release-run-10 (and release-run-9); eco1-1.rst, eco1-3.rst to eco1-8.rst, release-run-8.rst
     - signed off at all three levels
   * - 1.3
     - 9b175f6 (flow), 9bda7e3 (views)
     - release-1.3.rst, on run release-run-11; top-recovery-0 to top-recovery-5
     - not signed off: the top's figure record and flat timing at FF
   * - 1.4
     - 258de3f (flow), 796b40b (views)
     - release-1.4.rst, on run release-run-12; bank-route-3, bank-final-8, bench-2
     - not signed off: both levels SIGNOFF OPEN with small hold and slew misses, the top's clock-arrival goal, and flat timing
   * - 1.5
     - 72f25c8 (flow), 7eb3df6 and 78f9e2a (views)
     - release-1.5.rst, on run release-run-15; release-run-14, bank-final-11, bank-final-10, top-final-10, release-run-13, bank-final-9, bank-eco-2, top-trunk-1, top-final-9
     - signed off at both levels (SIGNOFF PASS); flat timing misses the north copies' ``scan_in`` budgets at SS, and the top's hold buffers miss their own target
   * - 1.6
     - b147d9b (partition flow), d632d3d (top's final stage), 07f261d and 8cd8ae1 (views)
     - release-run-16.rst
     - signed off at both levels (SIGNOFF PASS); flat timing met; the top's hold buffers miss their own target; no ``make signoff`` from a clean checkout
