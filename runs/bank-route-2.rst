=====================================================
bank-route-2: stitched partition to global route
=====================================================

1 Run
=====

``make bank-finish`` at the RTL of ``17302e5`` after ``make bank-place``
(chains stitched after global placement), six threads, stopped during
detailed routing once global routing had shown the cause below. Corners SS
and FF, hold margin 15 ps.

2 Findings
==========

The figures are from the run's log and from a separate OpenROAD session on
its global-route database.

1. Placement: 30,850 cells, 4,578.6 um2 of cells, utilization 50.2%, setup
   slack +127.9 ps with ideal clocks. The four chains hold 1,711 or 1,712
   flops each, with 9,925 um of hops.
2. Clock tree: setup skew 246 ps. Hold repair after the tree met every
   endpoint with its margin only after 9,437 buffers (+5.4% of cell area);
   the resizer's default limit of 20% of the instances had stopped the first
   attempt at 6,520 buffers (RSZ-0060).
3. Global routing: no overflow. Setup repaired to +3.9 ps, but hold stayed
   at -146 ps with the margin (TNS -10,109 ps) after 1,094 s of repair. The
   worst endpoint, ``u_return.held_data[69]`` SI, had its capture clock
   through three clock nets of 113 to 142 ps of wire delay each: leaf nets
   of 43 to 46 fF routed round an SRAM column.
4. The same database with the tree's non-default rule removed and clock
   nets allowed from M2, routed again, gave 13.5 fF on the worst leaf net
   and -15.8 ps of hold (TNS -279 ps).

3 Changes carried into the flow
===============================

The tree is built with ``-apply_ndr none`` and clock nets route from M2
(``MIN_CLK_ROUTING_LAYER``). The repair's buffer limit is raised to 50% of
the instances (``repair_limits.tcl``).
