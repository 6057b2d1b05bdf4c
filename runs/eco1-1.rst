=================================================================
eco1-1: ECO 1 on the routed top of release 1.1
=================================================================

1 Run
=====

ECO 1 (clear-on-read counters, BRU specification, section 12) was made on
the routed top of release-run-7, whose database equals release 1.1's
(commit ``9e6ca81``), in the working tree of commit ``cd6af70``. The RTL
patch of ``5a70dad`` was synthesized with the top's own settings, the netlist
patch was computed by ``eco/eco1_patch.py``, and the stage ran at four
threads. The stage as run lacked the two steps that ``eco/eco1.tcl`` gained
afterwards (buffers for old nets that gained new loads, and hold repair),
and its routing ran as two sessions, the route with fill and then the route
fix, which the committed stages also are. The sign-off command then ran on
the result as ``bru-eco1``. It did not run inside a clean ``make signoff``.

2 Netlist patch
===============

The patch was computed before any layout work, from 16,384 simulated
vectors on both netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Compare points (registers, clock gates, outputs, partition inputs)
     - 6,794
   * - Changed points
     - 1,354 (1,313 registers: 41 x 32 counter bits and ``s_axi_rdata[0]``; 41 clock gates)
   * - Routed gates kept with one input moved to a counter's new clear
     - 1,277
   * - Routed gates kept with their inputs moved
     - 25
   * - Cells added, removed
     - 434, 104
   * - Nets touched
     - 1,063
   * - Compare points differing after the patch, simulated again
     - 0

3 Layout
========

The stage added 170 BUFx4f for the new nets with more than ten loads. With
each new cell at the centre of its connections, 61 new cells fell in one
5 x 5 um bin of the spine, and the router stopped improving at 155
violations (run stopped at its 31st iteration). With the cells spread so
that new cells take at most a third of each bin's free area (the committed
stage), and in a trial at an eighth, it ended at 349 and 365 violations.
Nearly all were M2 and M3 shorts at x = 119 to 124 um, in the column of the
status counters, between old nets and rerouted ones. The route fix, which
takes the wires off both nets of each violation and routes them again,
brought 349 to 7, 9 and 11 over three rounds, all on one net: ``_12767_``,
a decode net of the AXI4-Lite slave that also feeds the new decode, on M6
into the edge of ``u_bank1`` at (145.9, 63.1) um. A further round that gave
that net a new global route with M6 and M7 closed around the violation still
had 12 violations after 15 iterations and was stopped for time. The stage's
database with the 11 violations went on to the final report, the
threshold-voltage swap and the GDS.

The picture ``doc/images/bru_eco1.png`` (``make doc/images/bru_eco1.png``)
shows the spine between the partitions, 55.4 x 195.5 um around every new
cell, with the old cells in grey and the ECO's 604 cells in red. The status
counters fill the spine above the foot, so the new cells lie there rather
than in the foot.

4 Sign-off
==========

``signoff run signoff/bru-eco1.toml`` on this layout ended with
``SIGNOFF FAIL bru-eco1 (not signed off): 24 passed; failed: routing, lvs,
parasitics, slack, clocks, electrical, rebuilt, record``. Every failure
stands in ``signoff/pending``. Release 1.1's figures come from
release-run-7's sign-off of the same database before the ECO.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - passed: cells added 604, removed 104, moved 0, resized 26 (threshold-voltage swaps), nets rerouted 794; goals met (at most 0, 1,250 and 2,200)
   * - equiv, rtl
     - passed: the ECO'd netlist equals the synthesized patched RTL, and matches the patched RTL
   * - bench, gatesim, coverage, mutants
     - passed: bench 15 of 15 on the RTL, gate-level runs 24 of 24, lines 100%, branches 99.7%, mutants 100% and 100%
   * - design, lock, sdc, exceptions, constrained, crossings
     - passed
   * - placement, size, structure, grid, macros, corners, levels
     - passed
   * - drc
     - passed (0 violations in 266 of 1,326 windows)
   * - power, ir
     - passed: 165.4 mW (165.4 in release 1.1), IR 1.27% (1.27%)
   * - routing, lvs, parasitics
     - failed: 604 new nets open, one short on M6
   * - slack
     - failed: setup +5.9 ps at SS (release 1.1: +25.1), hold -48.7 ps at FF (+5.3)
   * - electrical
     - failed: slew up to 574 ps at SS on one old decode net and its new loads
   * - clocks
     - failed: port skew 64.1 ps (release 1.1: 40.7 ps) against 58.8 ps
   * - rebuilt, record
     - failed: views and sign-off record not committed for this layout

The frozen check shows that only the ECO's cells and nets changed:
104 cells removed, 604 added, none moved, and 26 resized by the threshold-voltage swap, with 794 nets rerouted. The equivalence check proved the ECO'd netlist equal to the
synthesized patched RTL, register by register, and the bench passed on the
RTL and on the netlist.

5 Diagnosis
===========

Every one of the 604 new nets was left without wires: the routing check
and the LVS trace list them as open, and extraction gave them no
parasitics. The global router's incremental mode reroutes only the nets
that the netlist marks changed in its own session, and the netlist was
changed in the placement session before it, so the new nets got no guides,
and the old touched nets kept their old guides. The slew misses (up to
574 ps on ``_19810_/A`` at SS) are on a decode net of the AXI4-Lite slave,
driven by ``_33405_`` (AND2x2), which gained loads from the new decode
without a buffer, and the hold misses (-48.7 ps at FF) on the counters' bit
0, behind new cells without wires.

A second try (run eco1-2's first start) took each touched net's first load
off and put it back between the start and the end of the route session's
incremental global route, to mark the nets changed there. Its route stage
still left all 632 new nets without wires (counted on its database), so
the global router does not take nets that were made in an earlier session
at all. The committed placement stage therefore makes every edit, the
placement, the buffers and the hold repair inside one incremental global
route, as an ECO round is meant to run, and writes its database with the new
guides. The placement stage also puts the new loads of old nets with more
than ten loads behind buffers (28 buffers) and repairs hold on the touched
nets (21 buffers). Run eco1-2 was started with those stages at the end of
the session: its placement stage gave all 632 new nets guides (counted on
its database), and its routing had not finished.

The port skew is a fault of the plan, not of this layout. The AR ports now
reach the counters' flops, so the sign-off check counts the 1,312 counter
flops as port registers of the core clock, and their gated clocks arrive up
to 64 ps after the mean. A clock tree that is frozen cannot move them. The
next plan keeps the counters off the ports: a core register of the read
index beside the AXI4-Lite slave takes the AR decode at edge A, the read
returns the counter plus its increment of the read cycle through one shared
incrementer after the read multiplexer, and the counters restart one cycle
later from the registered index. That adds about seven scan flops to an
existing chain, which the frozen table must then list.

6 Not checked
=============

The own checks of the ECO'd top (flat timing, scan shift, model check,
channels, SLVT, IR sum) were not run on this layout, since its new nets are
open. The ECO'd top's views were written (``make eco1-views``) but are not
committed, and the rebuilt check fails for that reason.
