================================
top-place-1: first top placement
================================

1 Run
=====

``make bank-place top-place check-floorplan`` at commit ``c3ad900``, with
six threads for the partition and four for the top. The top reads the
partition as a LEF abstract and Liberty views written from the placed
partition of the same run (one corner a session). Clocks are ideal. Timing is
at SS with 5% derates and 28 ps of setup uncertainty, and the port budgets
are the specification's.

2 Results
=========

The figures below are from the run's own reports.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 252.288 x 504.576 um, partitions at y = 11.52 and 253.44 um
   * - Synthesized cells of the top
     - 20,327
   * - Placed cells of the top
     - 21,119 (5,806 registers), 3,664.5 um2
   * - Setup WNS / TNS, core_clk
     - +157.8 ps / 0
   * - Setup WNS, axi_clk
     - +247.4 ps
   * - Reset bounds, worst slack
     - +506.7 ps
   * - Hold WNS (ideal clock)
     - +13.6 ps
   * - SLVT share
     - 9.2% (limit 35%)
   * - Floorplan check
     - passed at both levels

The five worst core_clk endpoints are the head's FIFO counters and merge
grant, all fed from the ``evt_ready`` port::

   u_head.g_bank[0].u_fifo.count[1]$_SDFFE_PN0P_/D   1119.3   961.6   157.8 (MET)
   u_head.u_merge.grant[3]$_SDFF_PN0_/D              1112.5   953.5   159.1 (MET)
   u_head.g_bank[1].u_fifo.count[1]$_SDFFE_PN0P_/D   1119.6   954.5   165.1 (MET)
   u_head.u_merge.grant[4]$_SDFF_PN0_/D              1117.7   944.6   173.1 (MET)
   u_head.g_bank[0].u_fifo.count[2]$_SDFFE_PN0P_/D   1118.5   933.0   185.4 (MET)

The ready arrives 470 ps into the cycle from the north edge and crosses
about 200 um to the head's logic, which the placer puts near the return pins
in the middle of the north half. A skid register at the output would take the
port budget off these paths if the clock tree eats the margin.

3 Before and after
==================

The first top placement with the real RTL (spine before the CLEARED event and
the early grant) read +40.9 ps into ``u_head.u_merge.grant[2]``. The head
rework of commit ``0659de2`` moved the grant decision a cycle early, and this
run reads +157.8 ps.

4 Not checked
=============

The clock tree, routing, hold at FF, extracted parasitics, the power grid's
drop and flat timing across the levels were not checked here. The top's
first clock trees were built in run top-route-1, and run top-final-1 took
the top to GDS with its sign-off (hold at FF, extracted parasitics, static
IR drop) and the first flat timing. Flat timing first met in run
top-final-8, and run release-run-7 repeated all of these checks. OpenSTA
leaves the registers behind clock gates untimed in shift mode, because a
gate whose test enable is held at 1 passes no edge there; sign-off times them.
