=====================================================================
release-run-16: release 1.6 laid out and signed off
=====================================================================

1 Run
=====

Release 1.6 mends the ADD that takes its own order's marked TOMB
(``0c948e5``) and gives the top's hold pass the partitions' late budgets
(``de528fe``). The run was made in one working tree, each level at its
pinned thread count (six for the partition, four for the top), and each
retry started again from the stage that changed. It is not a ``make
signoff`` from a clean checkout (section 5).

The partition took three tries:

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Restarted from
     - Result
   * - 1
     - ``de528fe``
     - synthesis
     - hold -2.2 ps at FF after both buffer ECO rounds: 20 input registers of ``u_request.held_data`` at -2.1 to -4.3 ps, each with setup for one delay cell but not for the two of the 8 ps target
   * - 2
     - ``cde287b``, the ECO takes the cells that setup pays for
     - detailed routing
     - hold +6.4 ps, setup +5.1 ps; sign-off failed on port skew (96 of 356 port registers over 58.8 ps) and slew, from one BUFx8 branch that drove 17 leaf buffers over 80 um
   * - 3
     - ``b147d9b``, branch split
     - clock tree
     - SIGNOFF PASS

The top was laid out from synthesis at ``dd9ae50`` (the hold pass of ``de528fe`` with its log naming each copy's worst input) on the views of the
partition's second try, while its third ran. Its first sign-off, on the
third try's views, failed on port skew alone (59.4 ps at SS against
58.8 ps, ``u_decode.spine_data[22]``), so its final stage ran again at
``d632d3d`` with that register's leaf buffer one flavour faster. The third try changed only
the clock tree: five leaf buffers moved to a copy of their branch driver,
and the LEF stayed the same. The partition's views of the third try and
the top's views from its routed database are committed, and sign-off,
flat timing and the model check read them. A second top laid out on the
third try's views (section 4) is not the release's.

2 Causes and fixes
==================

The marked TOMB. ``insert_entry`` wrote every inserted ADD as LIVE, also
over its own order's marked TOMB, so a later use of the ID left an
unmarked TOMB that a record of another order could take. The ADD now
writes SEEN there. The bench run ``add_keeps_mark`` (issue 40's input (a))
fails on release 1.5's RTL with 20 failed checks, among them:

.. code-block:: text

   BENCH FAIL add_keeps_mark: event mismatch: expected type 5 status 3 id 3f1dd92f5e94236e side 1 instrument 8 price 540 shares 100, seen type 5 status 0 id 3f1dd92f5e94236e side 1 instrument 8 price 540 shares 100 (seed 1, cycle 914)
   BENCH FAIL add_keeps_mark: EPISODE after the episode (register 028): expected 00000001, read 00000000 (seed 1, cycle 5053)

The north copies' ``scan_in`` budgets. The hold pass held the copies'
``scan_in`` pins 40 ps past their budget, and with the north copies
clocked 32 ps after the top's registers each path from ``scan_in[8]`` to
``scan_in[15]`` needed about 90 ps of minimum delay at FF, which took the
same cells up to 40.4 ps past the late budget at SS. The margin is now
15 ps, and the pass gives every partition input a setup check at its late
budget less 15 ps. Its log after the slow-corner pass of the release's top:

.. code-block:: text

   Partition late budget after: u_bank2, worst input scan_in[0] at -27.4 ps from its budget, 0 inside the guard
   Partition late budget after: u_bank3, worst input scan_in[0] at -15.9 ps from its budget, 0 inside the guard

The partition's hold. Try 1 left inputs that the ECO's 40 ps guard a
cell would not pay for twice. One cell now goes in where setup pays for it
and it lifts the pin to zero:

.. code-block:: text

   eco_buffers: hold  u_request.held_data[29]$_DFF_P_/D at -4.3 ps: setup at SS 52.8 ps pays for 1 of 2 cells

The top's port skew. ``u_decode.spine_data[22]`` heads scan chain 17,
whose order puts the latest leaf first, so ``scan_in[17]`` makes it a port
register, and it sits alone behind a split copy of its leaf buffer:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.059431 ns (at most 0.0588), u_decode.spine_data[22]$_SDFF_PN0_/CLK at 0.6338, mean 0.5743; 1 of 1080 port registers over
   [INFO FLW-0979] Clock buffer clkbuf_4_4__f_u_decode.event_clk_split1: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL.

The threshold-voltage ECO of the same stage times the database from
before the swap, since its child sessions read the filled database from
disk.

The partition's clock tree. Try 2's tree builder hung 17 leaf buffers on
one BUFx8 at the west side, five of them 42 to 54 um east of it across an
SRAM column:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.12995 ns (at most 0.0588), u_update.incomplete$_SDFFE_PP0P_/CLK at 0.4625, mean 0.3325; 96 of 356 port registers over

Those leaves now take a copy of the driver on its input net, at their
centre:

.. code-block:: text

   [INFO FLW-0976] Branch clknet_1_0_0_clk_regs: 5 of 17 loads to clkbuf_1_0_0_clk_regs_across at 76.0 80.8 um.

3 Results
=========

The sign-off runs and the own checks read the third try's partition and
the release's top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bru_bank`` sign-off
     - SIGNOFF PASS, 29 passed with ``--record``, and 30 passed at ``07f261d`` with the record judged: setup +13.4 ps at SS, hold +8.0 ps at FF, cell area 5,085.8 um2, 38.36 mW, port skew 47.0 ps, clock-pin slew 39.3 ps at TT, IR drop 0.22%
   * - ``bru`` sign-off
     - SIGNOFF PASS, 30 passed with ``--record``: setup +34.6 ps at SS, hold +8.2 ps at FF and +28.9 ps at SS, port skew 52.3 ps, clock-pin slew 36.2 ps at TT, top cell area 4,321.9 um2, unit power 163.67 mW, IR drop 1.18%; 31 passed with the record judged, at ``8cd8ae1``. Before the clock buffer swap the same top failed on port skew alone (30 passed)
   * - Flat timing
     - met in func and shift mode at SS and FF: no partition port over its budget (most used late 826.1 ps of 860 ps in func mode and 4,241.0 ps of 4,300 ps in shift mode, both at ``u_bank3``); setup +17.2 ps at SS; hold +16.5 ps at SS and +8.1 ps at FF; the top's registers at 574.3 ps at SS; copies -6.7 to -2.4 ps at SS and -5.6 to +17.8 ps at FF, weighted -4.4 and +6.3 ps
   * - Bench (``make sim``)
     - 47 of 47 runs pass; latency 11 cycles, spread 0; 992 and 500 operations per 1,000 cycles
   * - Utilization, channels, SLVT, latency
     - met: 52.79%; 11.52 um; 15.5% and 5.1%; 11 cycles, every bank equal
   * - Model check, four-state reset check
     - MODEL CHECK PASS at both levels and corners (2,386 arcs and edges of the top at SS); XCHECK PASS at both levels
   * - Scan shift
     - SCAN SHIFT PASSED: ``bru_bank``, 4 chains, 6,991 flops; ``bru``, 20 chains, 33,711 flops; 3,560 cycles each
   * - Hold buffers at the top
     - 3,192 (1,905 from the tree step, 1,139 from the hold pass, 125 after global routing, 23 from the buffer ECO), missed against 2,000 and on the pending list (release-run-15: 3,531)
   * - IR sum, clock and hold power
     - IR SUM MET (VDD 1.40%, VSS 1.27% across both levels, limit 3%); clock network and hold buffers 3.824 mW, RESULT power split MET (limit 4.258 mW)

4 The top on the final partition's views
========================================

A second top was laid out from synthesis at ``e616d58`` on the third
try's views, in a clone of its own. Its trunk balance clocked ``u_bank0``
9.5 ps before the top's registers at FF, where the release's top had it
3.7 ps before, and the hold pass gave the partitions' returns 668 buffers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release's top
     - Second top
   * - Setup at SS, hold at FF (flow's final report)
     - +34.6 ps, +8.2 ps
     - +39.5 ps, +5.2 ps
   * - Hold buffers
     - 3,192
     - 3,875
   * - Hold buffers of the hold pass
     - 1,139
     - 1,656

The second top's hold buffers exceed release-run-15's 3,531, so it is not
the release's top. Its sign-off, stopped after the clock checks, failed on
the same port skew as the release's top (59.4 ps at
``u_decode.spine_data[22]``; the top's own tree is the same in both), and
its flat timing, stopped after the FF corner in func mode, missed the
copies' weighted offset there (14.0 ps against 10 ps).

5 Weaknesses
============

- The release's top was laid out on the partition views of try 2, not on
  those it is signed off with. ``make`` at the release commit lays out
  the second top of section 4 instead, with 3,875 hold buffers.
- No ``make signoff`` ran from a clean checkout. Its partition would match
  try 3, whose views are committed, but its top would be the second top,
  whose views are not.
- Sign-off's draw of mutants left the same two survivors as release 1.5,
  both equivalent to the design: ``u_update.hit_any`` stuck at 1 inside
  ``hit_live``, and bit 111 of the sweep's FREE entry inverted. The design
  is not changed for them.
- The partition's setup slack (+13.4 ps) is below release 1.5's
  (+14.1 ps), and the top's (+34.6 ps) below release 1.5's (+41.8 ps) and
  release 1.3's (+53.8 ps), inside their targets.
