=====================================================
release-1.1: both levels signed off at commit 9e6ca81
=====================================================

1 Release
=========

Release 1.1 is commit ``9e6ca81`` and is signed off at both levels. One
``make signoff`` from a clean clone of it (run release-run-7) gave SIGNOFF
PASS on the partition (``bru_bank``, 30 checks passed) and on the top
(``bru``, 31 passed), the lock, rebuilt and record checks included. The
bench passed (15 of 15), and every own check of the project met its target:
scan shift through all 20 chains, the four-state reset check, the model
check at SS and FF, utilization, channels, SLVT, latency, the IR sum, and
flat timing, which met every path and every partition port budget in func
and shift mode at SS and FF. The target took 2 h 21 min and ended with
exit status 0. A CI run of the same commit from a clean clone with an empty
HOME passed 8 of 8 in 1,244 s.

The run rebuilt both levels from synthesis and reproduced the partition of
bank-final-7 and the top of top-final-8 exactly, with both levels' LEF and
models equal to the committed ones. The release's figures are therefore
those runs' figures. The partition's come from bank-final-7 (RTL
``17302e5``, flow ``6e4b8f8``) and the top's from top-final-8 (flow
``4ffb195``, built on the partition of bank-final-7's flow as rebuilt in
release-run-3), unless a figure names another run.

2 Contents
==========

The release closes the work below.

Specification and RTL
   The specification, the interface, the review tables and the two Murphi
   models (``make model``) are written. The RTL of both levels is at full
   size and frozen at ``17302e5``. The testbench has fifteen runs with a
   reference model, all passing (``make sim``), and its ``replay_timing``
   run answers the last mutant survivors (run mutants-2).

Partition clock
   The partition's clock is planned from the floorplan and reviewed (BRU
   specification, section 7.1, and BRU design review, section 4). Clock
   gates are copied per side of the SRAM columns, the SRAMs are clocked
   ahead of their registers, the scan chains are regrouped by clock leaf,
   and early leaves are delayed to the mean.

Partition sign-off
   The partition gives SIGNOFF PASS (run bank-final-7). Its last ps of setup
   and hold were mended on the routed database by swapping cells between
   threshold-voltage flavours of one footprint (``flow/common/eco_vt.tcl``),
   judged one corner and one mode per OpenSTA session, as sign-off judges
   them. The partition IR fix of bank-final-6 (the M5 strap pair beside the
   pending column) stands. The outline was derived again from 53% once the
   clock lowered the cell area (run rtl-freeze).

Top
   The top has slotted bump pads within M9's width rules, M6 straps kept
   out of the partitions' pin edges, and the north scan ports on the north
   edge. The AXI divider is balanced as a clock gate. Hold is repaired one
   corner and one mode at a time (``make top-hold``, with the kit's ICG arcs
   read as sign-off reads them), and clock leaves are split at their
   register groups (clock-pin slew 32.3 ps). The same ECO also mends the
   slew of the placement buffers (run top-final-4). Top setup, clocks,
   slew, IR, DRC, LVS and routing pass.

Top hold at the partition outputs
   The hold pass after the tree gives the registers that capture partition
   outputs 20 ps of hold uncertainty (flow only), so the return paths that
   routing had left at -1.9 ps hold +6.1 ps at FF. The top's worst hold was
   then +5.2 ps at FF and +7.1 ps at SS, with every check of ``signoff run``
   met (run top-final-6), and its pending row was removed.

Top clock at the partitions
   The top's clock reaches the partitions' registers together with its own
   registers, through delay buffers ahead of each copy's clock pin, counted
   from the partition's mean register latency, which its views carry
   (``flow/common/partition_balance.tcl``). Every path of the flat netlist
   is met in both modes at SS and FF, the top's own ports and every copy's
   internal hold included (run top-final-7).

Partition port budgets
   The budgets are derived from flat timing (BRU specification, section
   8.3): 800 ps to the top and a minimum of 0 on every port in func mode,
   860 ps on ``scan_in``, and 4,300 ps in shift mode. The top's hold pass
   reads each copy at its budget, so the top's side holds every input until
   the copy's mean clock arrival and counts on no output after it. Flat
   timing of top-final-8 meets every path and every budget. The top's
   sign-off then passed every check but the recorded cell area (+3.4%),
   which was recorded.

Hand-off views
   ``make views`` builds LEF abstracts, SS and FF Liberty models with
   insertion delay, netlists, SPEF and SDC for both levels, and the
   committed LEF and Liberty under ``views/`` are held to the built ones.

Own checks
   The project's own checks are scan shift through every chain, the
   four-state reset check, flat timing, the model check, utilization,
   channels, SLVT share, latency equality and the IR sum. Release 1.0 and
   the whole runs after it are recorded in release-1.0. A CI dry run of
   ``299237e`` from a clean clone with an empty HOME passed (8 of 8).

Whole sign-off
   Run release-run-7 is the whole sign-off of the current flow from a clean
   checkout (section 1). Top-final-8's netlist had no scan shift or
   four-state reset check of its own, and this run's checks of the same
   netlist cover it.

3 Clock-gate enables
====================

The enable of the issue gate had 11 ps of setup slack at SS in the first
routed partition, and its copy had to cross both macro columns (BRU design
review, section 4, case K3). The partition's clock-tree log in
release-run-7 reports the copies:

.. code-block:: text

   [INFO FLW-0951] 7 clock gate copies added; 273 gates placed at the centre of their registers.

Sign-off times all 273 enables in func and shift mode at SS and FF. The
issue gate and its copy have the least setup slack of them, and a chain
gate the least hold slack. The lines below are from the partition's
sign-off timing tables of release-run-7 in func mode, the first two at SS
and the third at FF (slack in ns).

.. code-block:: text

   slack  max  setup  0  0.122754  u_issue.u_gate.u_gate/ENA             u_update.table_write$_SDFF_PP0_/QN
   slack  max  setup  0  0.137258  u_issue.u_gate.u_gate_side0/ENA       u_update.table_write$_SDFF_PP0_/QN
   slack  min  hold   0  0.124268  u_chain.g_set[116].u_gate.u_gate/ENA  u_update.update_set[0]$_DFFE_PP_/QN

No enable came near the 60 ps under which the review's fix would have left
a gate whole, so every gate whose registers lie on both sides of a column
is copied. The enable nets of the copies had up to 371 ps of slew after
routing in bank-final-3, and repair's 25% slew margin has kept them within
320 ps since bank-final-6.

4 Open and not checked
======================

``signoff/pending`` is empty, since release-run-7 met every check. The
route-fix hook did not clear the router's one short inside the route stage
of release-run-6 (two rounds, 51 min), though sign-off's own routing check
found no violation in its final layout. Top-final-8 and release-run-7
routed that net cleanly, so the hook has had nothing to do since. It is
untested on the current flow, and a router short that it cannot clear
would stop a later run.

No run of the release bars (``signoff run --release``) is recorded for
this commit.
