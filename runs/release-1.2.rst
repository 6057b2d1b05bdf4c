===============================================
release-1.2: ECO 1 signed off at commit 8378c2b
===============================================

1 Release
=========

Release 1.2 is release 1.1 with ECO 1 (clear-on-read counters, ID
0x4252_5501), at commit ``8378c2b``. In run release-run-10, one ``make
signoff`` at that commit from a clean clone with an empty ``build/`` gave
SIGNOFF PASS for the partition (``bru_bank``, 30 passed), the top (``bru``,
31 passed) and the ECO'd top (``bru-eco1``, 32 passed, its frozen, goals,
rebuilt and record checks included), and every own check of both tops was
met: bench, four-state reset, model check at SS and FF, channels, SLVT,
latency, IR sum, scan shift through all 20 chains and flat timing in func
and shift mode at SS and FF. Release-run-9 had given the same figures over
release 1.1 layouts that its tree had built an hour before at ``9b2fa5d``.
CI runs of ``8378c2b`` and ``976b71c`` from a clean clone with an empty
HOME passed 10 of 10.

``signoff run --release`` on the same tree after release-run-10 gave
SIGNOFF PASS for ``bru-eco1``, ``bru_bank`` and ``bru``, run one at a time
(release-run-10, section 5). A ``--release`` run of ``bru-eco1`` started
after release-run-9 did not finish: that machine was stopped while it ran.

2 Contents
==========

Specification
   BRU specification, section 12, and BRU interface, section 10.4, give the
   change and its outcome wherever requests meet on one counter; the review
   of the plan before layout is BRU design review, section 5.1 (E1 to E12).

RTL and bench
   ``eco/rtl.patch`` and ``eco/tb.patch`` on the locked RTL and bench; 26
   bench runs of the patched copy (``make eco1-sim``), and the ECO's bench
   in sign-off on the RTL and the ECO'd netlist.

Layout
   The ECO stage on release 1.1's routed top (``eco/eco1.tcl``,
   ``eco/eco1_route.tcl``, ``eco/eco1_fix.tcl``): 1,182 cells added (eight
   scan flops stitched into chain 19), 120 removed, none moved, 3 resized,
   2,061 nets rerouted. Runs eco1-1 to eco1-8 record how it got there; the
   last two misses of eco1-6 (one slew pin, and ``u_bank1``'s early inputs
   from new nets beside its clock net) were mended in eco1-8.

Views
   ``views/eco1``: the ECO'd top's LEF and SS and FF models, held by the
   ``[[rebuilt]]`` check; the partition's views are release 1.1's.

3 Figures
=========

Release-run-10, section 3, sets the ECO'd top against release 1.1 for the
frozen check, setup, hold, power and IR.
