=================================================================
eco1-3: first layout of the registered counter read
=================================================================

1 Run
=====

The changed plan of ECO 1 (BRU specification, section 12; design review
E8) was laid out on release-run-7's routed top, which equals release 1.1's,
with the scripts of commit ``65c0073`` and the RTL patch of ``ceaf07c``. The
stage ran at four threads. Its result went through the final report with the
threshold-voltage swap, and ``signoff run signoff/bru-eco1.toml`` then ran on
a copy of the build cache, with the frozen table of this layout but without
committed views. It did not run inside a clean ``make signoff``.

2 Netlist patch and layout
==========================

The netlist patch, from 16,384 simulated vectors, added 586 cells (8 of them
the new scan flops) and removed 102, with 0 compare points differing after
it. The stage added 201 fanout buffers and 5 hold buffers, put the 8 flops on
the ``axi_clk`` leaves ``clknet_2_0`` and ``clknet_2_1`` (four on each), and
stitched them as one run ahead of ``u_axi.s_axi_rdata[30]``. The detailed
route stopped twice on a pin without access point (DRT-1231) on nets that
the ECO did not touch, and routed again each time. It left violations that
the route fix cleared in one round of 528 nets. Before the threshold-voltage
swap, setup at SS in func mode was -316.1 ps. After 98 swaps it was +8.1 ps,
and two hold misses in shift mode at FF were left that no swap could mend.

3 Sign-off
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen, goals
     - passed: cells added 792, removed 102 (as listed), moved 0, resized 27, nets rerouted 1,695; the 8 new flops on the clock tree as listed
   * - equiv, rtl
     - failed: 209 registers' next states differ from the synthesized patched RTL and from the RTL (``u_status.g_counter[13].value[1]`` first)
   * - gatesim
     - failed: 10 of 26, the counters' reads on the netlist (for example ``read_clear``: second read 4, expected 0)
   * - bench, coverage, mutants
     - passed on the RTL
   * - design
     - failed: 13 bench run groups, at most 12
   * - slack
     - failed: hold in shift mode -18.3 ps at FF and -11.8 ps at TT, ``s_axi_araddr[6]`` to ``u_axi.read_index[4]`` (D); setup and func hold met
   * - electrical
     - failed: 177 pins over the slew limit at SS, worst 502.7 ps at ``eco1_cell_167/B`` (limit 320 ps), and one capacitance miss
   * - clocks
     - failed: clock pin slew 129.8 ps at ``u_status.read_increment`` (limit 60 ps), 7 pins over; port skew met at 37.3 ps (eco1-1: 64.1 ps, limit 58.8 ps)
   * - routing, lvs, parasitics
     - passed, with a pending row left from eco1-1 that now fails as unneeded
   * - drc
     - passed (266 of 1,326 windows)
   * - power, ir
     - passed: 165.5 mW (release 1.1: 165.4 mW), IR 1.27% (1.27%)
   * - placement, grid, macros, corners, crossings, sdc
     - passed

Setup at SS in func mode was +8.1 ps (release 1.1: +25.1 ps), and hold in
func mode +6.3 ps at FF (+5.3 ps). The sign-off line was ``SIGNOFF FAIL
bru-eco1 (not signed off): 20 passed; failed: design, gatesim, equiv, rtl,
routing, lvs, parasitics; open: slack, clocks, electrical, rebuilt,
record``.

4 Diagnosis and fixes
=====================

The equivalence misses come from the netlist patch. Each counter restarts
only when ``read_taken`` is high, ``axi_phase`` low and the index matches,
which random vectors gave about 30 times for each counter, too few to tell
the counter's clear from a net that equals it elsewhere. The patch kept
routed gates with an input moved to such a net. ``eco/eco1_patch.py`` now
holds a restart in a quarter of 65,536 vectors and compares every point again
on vectors of their own seed. Run as before (16,384 vectors, no held
restart), the new check finds 182 differing points and the script exits 1.
With the change, the patch has 614 cells added and 120 removed, and 0 points
differ on either set of vectors.

The slew misses are on the decode's x1 gates, which reach counters across the
foot. The stage buffered only nets with more than ten loads. It now runs
``repair_design`` on the touched nets as well.

The clock pin slew comes from the new flops' placement. Each flop was placed
at its logic and wired to the nearest leaf of ``axi_clk``, up to tens of
micrometres away. The stage now moves each new flop next to its leaf's
buffer before legalization.

The shift-mode hold miss is on a path from an AR port straight to a new flop.
Shift mode bounds the inputs at the core clock's mean arrival, which is
earlier than ``axi_clk``'s, but the stage's hold repair saw only the
functional bound. The stage now tightens the AXI4-Lite inputs' minimum delay
for its repair by the difference of the two means. With both corners loaded
that difference reads about 115 ps, more than sign-off's, so the repair errs
towards more hold buffers on the touched nets.

The design check's limit of 12 bench run groups was broken by the new run
``read_axi_reset_fall``, which now shares a group with ``limits``.

5 Not checked
=============

The own checks of the ECO'd top were not run on this layout, and its views
were not written.
