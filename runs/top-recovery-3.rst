========================================================================
top-recovery-3: balance counts chosen together, chains by the clock tree
========================================================================

1 Run
=====

``make top-cts`` and then ``make top-finish`` at ``06d9dd2``, from
top-recovery-1's placement, in the same clone: the tree with its hook, the
hold pass, global routing, detailed routing, fill, extraction, the
threshold-voltage ECO and the final report. Then flat timing in func mode
(``scripts/flat_timing.sh --modes func`` on this run's netlist and SPEF)
and ``make check-origins`` on its databases. Sign-off was not run.

Changes against top-recovery-2:

- The delay counts of the top's tree and of each copy are chosen together:
  the top's registers within 590 ps at SS, and the least mean offset at SS
  and FF plus half the largest single offset.
- Scan chains follow a walk of the clock tree from the port, the branches
  below each buffer or gate latest first.
- The leaves of registers that capture an input port may stay up to 30 ps
  early (``LEAF_PORT_EARLY_PS``).

2 Results
=========

.. code-block:: text

   [INFO FLW-1112] Balanced: top slow 578.8 ps, fast 354.4 ps; u_bank0 slow 589.3 ps, fast 363.3 ps; ...
   [INFO FLW-1113] Delay buffers: top 5, u_bank0 6, u_bank1 6.
   [INFO FLW-0956] 4 scan chains regrouped by clock leaf: 4280 hops between leaves before, 828 after;
                   hops 9500 um before, 29507 um after; 8 hop buffers removed.
   eco_vt: fast func: hold u_decode.spine_data[26]$_SDFF_PN0_/SI at -2.8 ps, no swap helps
   eco_vt: fast func: hold u_decode.spine_data[131]$_SDFF_PN0_/SI at -1.0 ps, no swap helps
   insertion top's registers on core_clk: 5696, mean 589.0 ps, 5th to 95th percentile 566.8 to 619.4 ps (limit 600 ps)
   insertion copies' flop-weighted mean offset -1.1 ps over 27380 registers (limit 10 ps)
   RESULT func fast MISSED: hold slack -2.8 ps

Routed flat timing, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Top's registers, mean (5th to 95th percentile)
     - 589.0 ps (566.8 to 619.4)
     - 371.4 ps (357.7 to 394.2)
   * - Clock pins of ``u_bank0`` to ``u_bank3``
     - 260.8, 260.9, 271.6, 271.1 ps
     - 162.4, 162.4, 195.8, 195.2 ps
   * - Copies' offsets
     - -6.4, -6.3, +4.6, +3.9 ps
     - -10.6, -10.6, +22.9, +22.2 ps
   * - Flop-weighted mean offset
     - -1.1 ps
     - +6.0 ps
   * - Worst slack, setup / hold
     - +7.2 / +24.9 ps
     - +279.7 / -2.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (top-recovery-0)
     - top-recovery-2 (before routing)
     - top-recovery-3 (routed)
   * - Hold buffers: after the tree, hold pass, after global route
     - 3,887, 5,202, 752
     - 3,146, 630, not routed
     - 2,455, 616, 333
   * - Hold buffers in all
     - 9,841
     - 3,776
     - 3,404
   * - of which on scan hops
     - 3,601
     - 321
     - 65
   * - Leaf delay buffers
     - 535
     - 179
     - 63
   * - Top cells, cell area
     - 33,009, 4,829.7 um2
     - 26,708, 4,309.8 um2
     - 26,181, 4,244.5 um2

3 Diagnosis
===========

The routed trunk meets every clock target in flat timing: the top's
registers at 589.0 ps at SS, each copy within 22.9 ps, and the mean offset
at -1.1 ps at SS and +6.0 ps at FF. Routed, the north pins came 30 ps later
at FF than at placement estimates, so the north copies' FF offsets grew to
+22 ps.

Two scan hops miss hold at FF by 2.8 and 1.0 ps. The chain runs from
``u_head.g_bank[0].u_fifo.count[0]``, the last leaf of the root's
ungated branch (clocked at 348.7 ps at FF), to ``u_decode.spine_data[26]``,
the first leaf of the gated branch (460.5 ps), through two repair buffers:
the walk of the tree joined the end of one branch of the root to the start
of the other, which is the case that the review's T9 describes. Detailed
routing lengthened the capture leaf's repeater wire (74 ps at FF), and the
threshold-voltage ECO found no swap. The next run keeps the 3 ps bins of
clock arrival and walks the tree only inside a bin, and gives hops longer
than 50 um 25 ps of hold uncertainty in the hold pass.

The hold buffers are 3,404, over the 2,000 of the target. Of them, 1,206
sit on paths between top cells, 1,525 on the input ports (``msg_*``,
``snap_*``, ``scan_in``), and 588 on partition outputs, 522 of those on
``ret_data``.
