=========================================================
top-recovery-0: release 1.1's top measured (the baseline)
=========================================================

1 Run
=====

Measurements on release 1.1's routed top as release-run-10 rebuilt it from
``8378c2b`` (the top before ECO 1; its databases are equal to release-run-9's
and their figures to release-run-7's), with the partition of that run. No
layout was built. The scripts were run at ``19ab916`` and ``3318263`` on the
build folder of release-run-10:

- ``scripts/top_origins.tcl``: every cell of the top by origin, from the
  names that each step gives its cells and from the databases that the flow
  saved after the tree (``4_1_cts``), after the hold pass (``4_cts``) and
  after global routing (``5_1_grt``); threshold-voltage swaps from the ECO's
  swap list.
- ``scripts/flat_timing.sh`` (``make flat-timing``), in func mode at SS and
  FF: clock insertion of the top's registers on ``core_clk`` (mean, 5th and
  95th percentile), each copy's clock pin and its registers' mean, and the
  copies' flop-weighted mean offset.
- ``scripts/power_split.py`` on the per-instance power table of
  release-run-10's sign-off of the top (``signoff run signoff/bru.toml``,
  the sign-off workload at TT).
- ``scripts/hold_map.tcl``: every chain of hold buffers by the path it sits
  on and the step that added it.

The ECO'd top of release 1.2 (``bru-eco1`` of release-run-10) adds 1,182
cells and removes 120 on this layout; its cell area is 4,948.8 um2 and its
unit power 165.5 mW (release-run-10).

2 Cells by origin
=================

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
   * - Synthesis (without clock gates)
     - 19,120
     - 3,457.7
   * - Clock gates (synthesized ICG cells)
     - 69
     - 18.1
   * - Placement and design repair (port buffers, repair buffers, ties)
     - 2,141
     - 253.2
   * - Clock tree: the tree builder's buffers (607, of which 111 delay buffers
       that balance the register tree against the partitions' model), 469
       dummy loads, 84 leaf buffers and splits, 535 leaf delay buffers
     - 1,815
     - 377.9
   * - Delay chains at the partitions' clock pins (BUFx12)
     - 23
     - 5.4
   * - Hold buffers, repair after the tree
     - 3,887
     - 283.4
   * - Hold buffers, hold pass
     - 5,202
     - 379.2
   * - Hold buffers, repair after global routing
     - 752
     - 54.8
   * - Hold buffers, later steps
     - 0
     - 0
   * - **Top (``cell_area_um2`` of sign-off: 33,009 cells, 4,829.7 um2)**
     - **33,009**
     - **4,829.7**
   * - Taps, fill and decaps, counted apart
     - 89,245
     - 18,558.7
   * - Threshold-voltage swaps on the routed database (counted in their origin)
     - 7
     - 

The hold buffers are 9,841 cells, 717.4 um2. The flow's logs give fewer
insertions (3,887 after the tree, 3,268 in the hold pass's four sessions,
752 after global routing, 7,907 in all); the count above is of the cells
named ``hold*`` in each saved database, which is what the layout holds.
The figure of 4,020 in issue 23 counted the hold pass's and the global
route's insertions only.

3 Clock insertion
=================

Flat timing of both levels' routed netlists with their SPEF, func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Top's registers on ``core_clk`` (5,696), mean
     - 759.5
     - 469.6
   * - Top's registers, 5th to 95th percentile
     - 725.9 to 816.8
     - 447.2 to 497.3
   * - Clock pins of ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``
       (after the delay chains)
     - 414.9, 417.5, 431.9, 439.4
     - 262.7, 272.9, 282.7, 287.0
   * - Copies' registers (6,845 each), mean
     - 737.1, 739.5, 754.1, 761.8
     - 461.2, 471.4, 481.2, 485.6
   * - Copies' offset against the top's registers
     - -22.4, -20.0, -5.3, +2.3
     - -8.4, +1.8, +11.6, +16.0
   * - Copies' flop-weighted mean offset
     - -11.3
     - +5.2

Against the targets of release 1.3 (BRU specification, section 7.2) the
mean at SS is 159.5 ps over 600 ps, every copy lies within 40 ps, and the
flop-weighted mean offset is 1.3 ps over 10 ps at SS.

4 Power at the sign-off workload
================================

Release-run-10's sign-off of release 1.1's top: unit 165.429 mW, of which
the four partitions 153.581 mW and the top's cells 11.848 mW.

.. list-table::
   :header-rows: 1

   * - Part of the top
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock network (tree, delay chains, clock gates)
     - 3.283
     - 1.668
     - 0.011
     - 4.962
   * - Registers
     - 2.739
     - 0.244
     - 0.016
     - 2.999
   * - Hold buffers
     - 0.374
     - 0.340
     - 0.001
     - 0.715
   * - Other logic (synthesis and placement repair)
     - 0.973
     - 2.179
     - 0.019
     - 3.171

The leakage of all the top's cells is 0.047 mW. The clock network and the
hold buffers together take **5.677 mW**; release 1.3's target is at least
25% less, at most 4.258 mW. Within the clock network, by the instance
table: the tree builder's 601 BUFx12 take 1.431 mW, the 535 leaf delay
buffers 1.225 mW, the 84 leaf buffers 0.881 mW, the 111 delay buffers of
the tree 0.761 mW, the 23 BUFx12 of the delay chains 0.160 mW, the dummy
loads about 0.3 mW and the 69 clock gates 0.041 mW.

5 Where the hold buffers sit
============================

Each row counts the buffers of the chains on one kind of path, by the step
that added them.

.. list-table::
   :header-rows: 1

   * - Path
     - After the tree
     - Hold pass
     - After global route
     - Rule that put them there
   * - Partition ``ret_data``, ``ret_valid`` into the head
     - 6
     - 1,980
     - 0
     - the hold pass's budget: each copy's outputs taken to change at its
       mean latency (the minimum output delay of 0), with the flow-only
       20 ps of hold uncertainty on their capture registers
   * - Partition ``sts_*``, ``cnt_*``, ``req_credit`` into the top
     - 15
     - 113
     - 0
     - the same budget
   * - Top into partition ``req_*`` and ``scan_in``
     - 0
     - 35
     - 0
     - the budget's input minimum of 0
   * - Into the AXI4-Lite registers
     - 6
     - 221
     - 0
     - the flow-only 60 ps of hold uncertainty on their clock pins
   * - Top flop to the next one's scan input (a scan hop)
     - 1,209
     - 2,304
     - 88
     - real need with the flow's 10 ps margin: hops between clock leaves of
       different latency, and on-chip variation on their clock paths
   * - Other paths between top cells
     - 1,352
     - 220
     - 242
     - real need with the flow's margin
   * - Top ports ``msg_*`` and ``snap_*`` into the top
     - 1,278
     - 307
     - 417
     - the top's port budgets (minimum input delay 0 from the mean) against
       capture registers clocked at or after the mean, with on-chip
       variation on their clock
   * - Other top ports (``s_axi_*``, ``scan_in``, ``scan_en``)
     - 21
     - 22
     - 5
     - the same
