=================================================================
eco1-4: registered counter read with the mended patch and stage
=================================================================

1 Run
=====

ECO 1 was laid out again on release-run-7's routed top, which equals
release 1.1's, with the scripts of commit ``8920182``: the netlist patch with
restarts held in a quarter of 65,536 vectors and a check on vectors of their
own seed, and the stage with ``repair_design`` on the touched nets, the new
flops moved to their clock leaves and shift mode's input bound in its hold
repair. The stage ran at four threads, and ``signoff run
signoff/bru-eco1.toml`` then ran on a copy of the build cache with this
layout's frozen table and views in the working tree, not committed. It did
not run inside a clean ``make signoff``.

2 Layout
========

The patch added 614 cells (8 scan flops) and removed 120, with 0 points
differing on either set of vectors. The stage added about 200 fanout
buffers, 119 cells from design repair and 15 hold buffers. The detailed route
stopped once on a pin without access point (DRT-1231) and routed again, and
the route fix cleared the 717 violations left in one round of 517 nets. The
threshold-voltage swap took setup at SS from -91.4 ps to +5.4 ps with 34
swaps, and left three slew misses whose drivers were already SLVT.

3 Sign-off
==========

``SIGNOFF FAIL bru-eco1 (not signed off): 24 passed; failed: routing, lvs,
parasitics, slack, clocks, rebuilt; open: electrical, record``. Routing,
LVS, parasitics, slack, clocks and rebuilt failed only because their pending
rows from run eco1-1 no longer had anything to cover.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-4
     - Release 1.1 (release-run-7)
   * - Cells added, removed, moved, resized
     - 969, 120, 0, 14
     -
   * - Nets rerouted
     - 1,860
     -
   * - Setup at SS, func
     - +5.4 ps
     - +25.1 ps
   * - Hold at FF, func and shift
     - +5.2 ps
     - +5.3 ps
   * - Port-register skew
     - 36.8 ps
     - 40.7 ps
   * - Power
     - 165.5 mW
     - 165.4 mW
   * - Static IR drop
     - 1.27%
     - 1.27%

Equivalence with the synthesized patched RTL and with the RTL, the
gate-level runs (24 of 24), the bench, coverage, mutants, DRC (266 of 1,326
windows), power and IR passed.

Electrical failed on two counts:

* slew at SS: 4 pins over 320 ps, worst 338.2 ps at ``eco1_cell_395/B``, on
  the bit-0 nets of counters 26, 30 and 35, which gained the restart logic's
  loads. ``repair_design`` judged them on placement estimates, and the routed
  wires took them over. The stage now repairs with 20% margins on slew and
  capacitance.
* port buffers: the patch wired new gates to ``s_axi_araddr[7]`` to ``[11]``
  ahead of their input buffers. ``eco/eco1_patch.py`` now takes every input
  port that enters through one buffer after that buffer.
