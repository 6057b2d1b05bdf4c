=================================================================
eco1-6: ECO 1 in the clean release-run-8, SIGNOFF OPEN on one pin
=================================================================

1 Run
=====

ECO 1 with the stage of commit ``26f85fc`` and the final-report fix of
``6e8ad52`` ran twice on equal inputs: on release-run-7's cache, and in
release-run-8's clean tree on the top that run had just rebuilt (its
``6_final.odb`` equals release-run-7's byte for byte). Both gave the same
placed and routed databases (equal checksums) and the same 29
threshold-voltage swaps. Release-run-8's views of the ECO'd top and its
frozen table were committed in ``9b4cd43``, and ``signoff run
signoff/bru-eco1.toml --record`` then ran in that tree with the own checks
of the ECO'd top beside it. The record's 17 figures are the rows of
``bru-eco1`` in ``runs/signoff.csv``.

2 Layout
========

The netlist patch added 614 cells (8 scan flops) and removed 120, with 0
points differing on either set of vectors. The stage added 440 BUFx4f for
fanout and for the new loads of old registers, 106 cells from design repair
and 15 hold buffers. The detailed route stopped twice on pins without access
point (DRT-1231) on nets that the ECO had not touched, and routed again each
time. The route fix cleared the 709 violations left in one round of 520
nets. The threshold-voltage swap took setup at SS from -99.0 ps to +8.0 ps
(24 swaps on the clears of counters 35 and 36 and on the read increment) and
fast-corner hold from +3.5 ps to +5.1 ps (5 swaps on the launch register's
inputs). The picture ``doc/images/bru_eco1.png`` shows the spine with the
1,046 cells named by the ECO in red.

3 Sign-off
==========

``SIGNOFF OPEN bru-eco1 (not signed off): 30 passed; open: electrical; not
applicable: antenna, faults, record``. The record check is not applicable in
a ``--record`` run, which writes the figures instead of comparing them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO'd top (eco1-6)
     - Release 1.1 (release-run-7, release-run-8)
   * - Cells added, removed, moved, resized
     - 1,175, 120, 0, 11
     -
   * - Nets rerouted
     - 2,073
     -
   * - Setup at SS, func
     - +8.0 ps
     - +25.1 ps
   * - Hold at FF, func and shift
     - +5.1 ps
     - +5.3 ps
   * - Port-register skew
     - 39.6 ps
     - 40.7 ps
   * - Cell area
     - 4,947.3 um2
     - 4,829.7 um2
   * - Power at the sign-off workload
     - 165.5 mW
     - 165.4 mW
   * - Static IR drop at the top
     - 1.27%
     - 1.27%

Frozen (goals of at most 0 moved, 1,250 added and 2,200 rerouted met),
equivalence with the synthesized patched RTL and with the RTL, the bench
(15 of 15), the gate-level runs (24 of 24), coverage, mutants (100% and 100%),
slack, clocks, routing, LVS, parasitics, DRC (266 of 1,326 windows), power,
IR and rebuilt passed. The open check:

* electrical: ``slew/func/SS`` and ``slew/shift/SS``, one pin over,
  ``eco1_buffer_370/A`` at 331.3 ps against 320 ps. The pin is the input of
  the buffer that carries the new loads of counter 26's bit 0, whose flop
  (SDFHx1, already SLVT) now drives a longer rerouted net. It stands after
  three attempts (eco1-4, eco1-5 and this run) and is a pending row.

4 Own checks of the ECO'd top
=============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench of the patched RTL (``make eco1-sim``)
     - 26 of 26 runs pass
   * - Four-state reset check
     - passed (11 control outputs known for 600 cycles)
   * - Model check of the views
     - passed at SS and FF
   * - Channels, SLVT, latency, IR sum
     - met (SLVT 4.9% of cells; latency 11 cycles at most, equal for every bank; IR 1.46% VDD and 1.49% VSS across both levels)
   * - Flat timing across both levels
     - missed: every path met (func hold +26.0 ps across the boundary at FF), but 10 inputs of ``u_bank1`` (``req_data[85]`` to ``[97]``) arrive up to 5.3 ps earlier than the partition's budget allows at FF in func mode, and one in shift mode. Release 1.1's least early use was +8.2 ps
   * - Scan shift through the 20 chains
     - passed: 33,128 flops (release 1.1: 33,120); chain 19 has 1,443 flops with the eight new ones, odd inversions, the pattern back after 1,443 cycles

The IR sum script rejected the ECO'd top's report at first, since it asked
for the report of ``bru`` by name. It now takes a variant of a level (its
ECO'd top) as that level, and still fails when given the partition's
report for the top's.

The early inputs of ``u_bank1`` come with its clock. The flat timing check
measures a port's early use against the mean clock arrival at the copy's
registers, and that mean rose at FF from 471.4 ps (release-run-8's top
before the ECO) to 493.2 ps, while ``req_data[93]`` arrives only about 8 ps
later than before (used early +8.4 ps before, -5.3 ps after). The other three
copies moved by less and stayed within budget. The route fix took the wires
off clock nets with violations (``clknet_leaf_12_clk_regs``, leaves of the
status counters' gated clocks and ``delaynet_71_core_clk``), but none of them
lies on ``u_bank1``'s clock path as traced through the buffer names
(``clknet_leaf_10_clk`` and ``partdelay_net_4`` to ``10``). The cause was not
found in this session.

5 Not run
=========

No whole ``make signoff`` from one commit has run with this ECO (see
release-run-8). The early partition inputs and the slew pin would need
another layout run of the ECO.
