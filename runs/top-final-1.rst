==================================
top-final-1: first top to GDS
==================================

1 Run
=====

The top of ``make top-place`` (RTL of ``17302e5``, placed with views of the
placed partition), then the ORFS steps ``do-cts``, ``do-route``,
``do-finish`` and ``do-gds`` with the routed partition's views (one corner a
session, clock-tree path 649 ps at SS and 462 ps at FF), four threads, flow
of ``857bbe1`` with the bump layout added for the GDS merge. Sign-off:
``signoff run signoff/bru.toml --record`` on its results, started before
the GDS was merged, then ``--only structure,crossings,drc,lvs`` once the
GDS was there and the constant outputs, unread inputs and reset crossings
were entered. Flat timing: ``make flat-timing``.

2 Results
=========

The figures below are from the run's logs, the sign-off reports and the
flat timing report.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 20,410 (the four partitions are black boxes)
   * - Standard cells after routing
     - 44,616, with 5,562.5 um2 of cell area
   * - Scan chains of the top
     - 4 chains of 1,435 flops, 9,652 um of hops
   * - Clock tree
     - hold repair after the tree stopped at the buffer limit of 50% of
       the instances, at -330 ps; the delay-chain step removed 6 buffers
       ahead of the AXI divider
   * - Global routing
     - no overflow; hold -93.7 ps with the margin after 2,169 more buffers
   * - Detailed routing
     - 16 violations left after 64 iterations: VSS straps on M6 against the
       ``ret_data`` pins of the east partitions at x = 143.09 um
   * - Setup slack
     - -410.7 ps at SS, 34 endpoints: ``scan_in`` ports at the foot to the
       north partitions' scan inputs
   * - Hold slack
     - -314.6 ps at SS in functional mode (core to AXI scan hops such as
       ``u_clocks.axi_release[2]`` to ``u_axi.s_axi_rdata[27]``), -345.3 ps in
       shift mode
   * - Static IR drop
     - 1.19% VDD, 1.05% VSS (top limit 2.5%), with each partition at the
       38.65 mW of its own run and the feed points on the bump pads' straps
   * - Power
     - 165.8 mW
   * - Mutants
     - 28 of 30, and 20 of 20 in control logic
   * - Sign-off checks passed
     - lock, rebuilt, placement, size, grid, structure, crossings, design,
       equiv, macros, bench, parasitics, corners, coverage, rtl, gatesim,
       power, mutants, ir, exceptions, constrained, sdc, goals
   * - Sign-off checks failed
     - slack, clocks, electrical, routing, levels, and lvs (one short from
       VSS through three ``ret_data`` pins, the router's shorts), and drc
       (M9.W.5 at 75 bump pads, whose solid 16 um M9 breaks the maximum
       width of 2 um, and M6.AUX.3 at the 14 places of the router's shorts)
   * - Scan shift simulation
     - all 20 chains, 33,120 flops, through the routed netlists of both
       levels (``make scan-shift``)

3 Flat timing
=============

``scripts/flat_timing.sh`` read both levels' routed netlists, the top's
SPEF and the partition's SPEF once for each of the four copies, with no
driver left without parasitics. The table below gives its results.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst hold inside each copy (ps)
   * - func, SS
     - -262.9
     - -314.0
     - -7.2 in ``u_bank3`` only
   * - func, FF
     - +60.2
     - -204.9
     - -64.2, -63.3, -67.6, -74.3
   * - shift, SS
     - +5,181.0
     - -204.6
     - met
   * - shift, FF
     - +5,471.3
     - -104.9
     - -2.8 in each

Inside the partitions the four placed contexts agree within 11 ps of hold,
and the partition alone read -64.1 ps at FF: one set of partition
constraints gives the same picture in every context. At the ports the
top-side delays do not fit the partition's budget of 800 ps with a minimum
of 0: at SS the top used up to 953.6 ps into the partitions (68 of 772
input ports over) and up to 1,037.6 ps out of them (16 of 644), and at FF
the top's registers captured partition outputs up to 106 ps before the
partitions' mean clock arrival (434 of 644 outputs below the minimum). The
budgets are not revised yet: the top's tree, whose registers sit about
110 ps off the partitions' mean arrival, moves these figures more than a
revision would, so the revision waits for the next tree.
