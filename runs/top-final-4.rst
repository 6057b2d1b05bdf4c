=================================================================
top-final-4 and top-trial-9: the top with the threshold-voltage ECO
=================================================================

1 Runs
======

Both runs build the top from synthesis to GDS on bank-final-7's routed
partition, four threads, each in a clean clone of its commit with its own
``build/`` (``make top-finish``), then ``make views`` and ``signoff run
signoff/bru.toml`` there (the committed top models of top-final-3 were in
place, so ``rebuilt`` was expected to fail).

- top-final-4: flow ``6e4b8f8``. Against top-final-3 it adds the
  threshold-voltage ECO before the final report (``final_pre.tcl``, which
  sources ``eco_vt.tcl``) and, in the shift pass of ``make top-hold``,
  48 ps of hold uncertainty on the AXI4-Lite registers' clock pins, taken
  from the 36 ps that top-final-3's AXI inputs lost between that pass and
  sign-off.
- top-trial-9: the same flow, changed in its clone only, with ``LEAF_SPLIT = 1`` (the split clock
  leaves with repeaters of top-trial-8) and 60 ps of hold uncertainty on
  the same pins in the func pass as well.

The sign-off run of top-trial-9 was limited to ``--only
slack,clocks,electrical,parasitics``.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Item
     - top-final-3
     - top-final-4
     - top-trial-9
   * - Setup at SS
     - +27.4 ps
     - +9.6 ps
     - +33.0 ps (``scan_in[4]`` to ``u_bank1/scan_in[0]``)
   * - Hold, func, FF and SS
     - -7.3 ps and -3.6 ps
     - +3.1 ps and +2.1 ps
     - -1.9 ps (3 endpoints) and -1.1 ps (2), partition outputs ``ret_data`` into ``u_head``
   * - Hold, shift, FF
     - -25.6 ps (11 endpoints, AXI4-Lite inputs)
     - -29.7 ps (19 endpoints, ``s_axi_awvalid`` to ``u_axi.aw_control``)
     - -1.9 ps (the same partition outputs)
   * - Clock-pin slew at TT
     - 93.2 ps (54 pins)
     - 92.7 ps (45 pins)
     - 32.3 ps, met
   * - Port-register skew at SS
     - 34.4 ps
     - 32.8 ps
     - 35.1 ps
   * - Slew at SS
     - 344 ps (10 pins)
     - 318.2 ps, met
     - 318.4 ps, met
   * - ECO swaps
     - 
     - 29 (8 for slew, the rest for hold)
     - 30
   * - IR drop, power
     - 1.20% and 1.24%, 164.9 mW
     - 1.20% and 1.24%, 164.9 mW
     - not run
   * - Sign-off
     - OPEN on slack, clocks, electrical, levels
     - FAIL: ``rebuilt`` (old models committed), and the pending rows of ``electrical`` and ``levels`` that nothing fails under any more; OPEN on slack (shift hold) and clocks
     - partial run

The ECO's slew swaps on top-final-4 (from its report):

.. code-block:: text

   slow func: slew  place4181 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, place4181/Y -21.8 -> none ps over, hold through it 330.2 -> 322.1 ps
   slow func: slew  place4184 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, place4184/Y -21.3 -> none ps over, hold through it 319.1 -> 311.0 ps
   slow func: slew  _30601_ INVx4_ASAP7_75t_R -> INVx4_ASAP7_75t_L, _30601_/Y -8.2 -> none ps over, hold through it 330.8 -> 320.6 ps

3 Reading
=========

The ECO closed the top's slew and its func-mode hold. The shift-mode
hold of the AXI4-Lite inputs got worse, although the shift pass carried
48 ps more uncertainty on those registers: the ECO's own fast shift
session read +3.5 ps where sign-off read -29.7 ps. A session with the
sign-off SDC of shift mode and the routed parasitics found the paths from
``s_axi_awvalid`` unconstrained, with the endpoint a flip-flop of no
clock: the kit's ICG states its CLK-to-GCLK falling arc only 'when (ENA) +
(!ENA * SE)', and with ``scan_en`` held at 1 OpenSTA passes no edge through
the divider's gate, so the AXI4-Lite registers had no clock in any of the
flow's shift sessions. Sign-off reads those arcs without the condition.
The 36 ps of top-final-3 was this, not routing. ``icg_timing.tcl`` (commit
``166a91c``) gives the flow's one-corner sessions copies of the kit's
sequential libraries without the condition, and the shift-mode
uncertainty is gone.

Splitting the leaves (top-trial-9) met the clock-pin slew (32.3 ps) and
kept the skew; the 60 ps of func uncertainty on the AXI4-Lite registers
kept their scan inputs clear of trial 8's -50.7 ps, and also repaired
their shift-mode input paths, which the func pass does time. What is left
is -1.9 ps on three partition outputs into ``u_head``, behind a placement
buffer already at RVT, which the ECO cannot slow further. The flow of
``246df6a`` takes the split leaves and the func uncertainty (run
top-final-5).
