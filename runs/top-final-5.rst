==============================================================
top-final-5: split leaves, ICG arcs as sign-off reads them
==============================================================

1 Run
=====

The top of flow ``246df6a`` on bank-final-7, four threads, in a clean
clone with its own ``build/``: top-trial-9's synthesis, floorplan and
placement (the same flow up to there), then ``make top-finish`` from the
clock tree on: the tree with the split leaves, ``make top-hold`` with the
kit's ICG arcs read without their conditions (``icg_timing.tcl``) and 60 ps
of func hold uncertainty on the AXI4-Lite registers, routing, and the
threshold-voltage ECO before the final report. Then ``make views``,
``make images``, ``make flat-timing``, ``make check-model`` and ``signoff
run signoff/bru.toml`` in that clone, and ``signoff run signoff/bru.toml
--record`` on a copy of its folder in the project's folder. Its models are the committed ones
under ``views/`` from this run on.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Item
     - top-final-5
   * - Hold repair after the tree (``make top-hold``)
     - fast func: -57.3 ps before, 677 buffers, +10.0 ps after; fast shift: +10.0 ps with the AXI4-Lite inputs timed, no buffer; slow func: 12 buffers
   * - Setup at SS
     - +33.0 ps
   * - Hold at FF and SS
     - -1.9 ps (3 of 12,319 endpoints, ``u_bank1/ret_data[1]`` to ``u_head.g_bank[1].u_fifo.g_entry[1].value[1]``) and -1.1 ps (2), in func and shift mode
   * - Clock-pin slew at TT, port-register skew at SS
     - 32.3 ps, 35.1 ps
   * - Slew at SS
     - 318.4 ps, met
   * - ECO swaps
     - 30
   * - Flat timing, func at SS
     - across a partition boundary: setup +89.5 ps, hold +2.6 ps; at the top's ports against the flat mean: setup -66.0 ps, hold -30.6 ps
   * - Flat timing, func at FF
     - boundary hold +1.7 ps; ports -32.9 ps; inside the copies +5.4, +1.6, +2.2 and -5.3 ps (``u_bank3/u_control.sweep_set[0]``)
   * - Flat timing, shift
     - setup and hold met (hold +5.9 ps at FF); 4 to 12 ports of each copy over the partition budget
   * - Model check (``make check-model``)
     - MODEL CHECK PASS for both levels at SS and FF
   * - Power, IR drop
     - 165.2 mW; 1.20% VDD and 1.26% VSS
   * - Sign-off
     - in the clone: 28 passed, ``rebuilt`` failed against top-final-3's committed models, ``record`` against top-final-3's recorded hold; in the project's folder with this run's models committed, ``--record``: SIGNOFF OPEN, 29 passed, open on slack only

The missed hold path, from the sign-off report:

.. code-block:: text

   Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_head.g_bank[1].u_fifo.g_entry[1].value[1]$_DFF_P_
        0.0934    0.0276    0.1811 ^ u_bank1/clk (bru_bank)
   7.1120    0.0216    0.2648    0.4459 v u_bank1/ret_data[1] (bru_bank)
   13.0614   0.0237    0.0288    0.4747 v place4574/Y (BUFx3_ASAP7_75t_R)
        0.0774    0.0224    0.4972 v u_head.g_bank[1].u_fifo.g_entry[1].value[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                   -0.0019   slack (VIOLATED)

3 Reading
=========

Reading the ICG arcs as sign-off reads them made the shift pass time the
AXI4-Lite inputs, which the func pass had already repaired; the sign-off
figures equal top-trial-9's, so the 60 ps func uncertainty, not the ICG
copies, carried the AXI4-Lite hold in both runs.
The clock, slew and setup items are met. The last hold misses are three
partition outputs whose only top cell is a placement buffer already at
RVT: the flavour ECO has nothing left to slow there. A delay cell on those
three nets after routing, or a slower flavour of the capture register,
is the next attempt. Flat timing shows the same partition-output paths
met across the boundary (+1.7 ps at FF), and one copy's internal hold of
-5.3 ps, 5.9 ps worse than the partition alone, as the sign-off command's
notes on closing (section 'asap7, at 20,000 cells and more') report for a
block in its context.
