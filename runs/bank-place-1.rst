=======================================
bank-place-1: first partition placement
=======================================

1 Run
=====

``make bank-place`` at commit ``fa22350`` (bank RTL with forwarding at t+1),
six threads. It synthesizes the partition, swaps every flip-flop for its scan
twin, builds the floorplan of three macro columns with the NIC's M6 bands,
places the pins on the west edge and the power grid, and places the cells.
Clocks are ideal. Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on
the macros and 28 ps of setup uncertainty.

2 Results
=========

The figures below are from the run's own reports.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 26,894 (6 macros among them)
   * - Placed logic cells
     - 26,719, beside 4,016 tap and end cells
   * - Standard-cell area
     - 4,545.0 um2, with 7,724.6 um2 of macros
   * - Utilization of the core
     - 50.0% (target 53% after the clock tree and hold repair)
   * - Setup WNS / TNS
     - +83.9 ps / 0
   * - Hold WNS (ideal clock)
     - +11.9 ps
   * - SLVT share
     - 15.0% (limit 35%)

The worst path runs from the request FIFO's occupancy to the walk's scan
pointer::

   u_request.occupied[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)    77.3
   _29870_/Y (NAND2x2_ASAP7_75t_SL)                           344.9
   place3538/Y (BUFx5_ASAP7_75t_L)                            597.4
   u_walk.scan_set[5]$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_L)    1026.9
   slack (MET)                                                 83.9

The live/walk choice fans out to about 100 loads through three buffers, which
costs about 250 ps. It passes with margin at placement.

3 Not checked
=============

The clock tree, routing, hold at FF and extracted parasitics were not part
of this run; the routed runs that followed (bank-route-1 and after) read
them. ``signoff run --early`` on the placed database passed lock,
placement (taps), sdc, constrained and exceptions.
