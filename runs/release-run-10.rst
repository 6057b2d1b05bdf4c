=============================================================================
release-run-10: make signoff from a clean clone, SIGNOFF PASS at three levels
=============================================================================

1 Run
=====

A clean clone of the project at commit ``8378c2b`` on a new machine of the
same kind (15 cores, 48 GiB), with ``build/`` a link to an empty folder.
One ``make signoff`` ran from 16:53:36 to 20:37:37 UTC on 2026-12-25 (3 h 44
min) and ended with exit status 0. It built both levels of release 1.1
from synthesis to GDS, applied ECO 1 (patched RTL and bench, synthesis of
the patched RTL, the ECO stage on the routed top, final report, GDS and
views), and ran ``signoff run`` on ``bru_bank``, ``bru`` and ``bru-eco1``,
the bench and every own check. Nothing was built before it in that folder
and nothing was run by hand inside it. This is the run that the issue's
"done when" asks for; release-run-9 reached the same figures over layouts
built earlier in its tree.

The previous machine and its folders are gone, so the databases could not
be compared with release-run-9's byte for byte. Every sign-off figure below
equals release-run-9's. The MD5 sums of this run's final databases are
kept for later runs to compare with:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5
   * - partition, ``bru_bank/base/6_final.odb``
     - ``74e3129ff83376415cfd7e1fc1e0ec53``
   * - top, ``bru/base/6_final.odb``
     - ``00b37001a245f2210f7ad9edbf484ec1``
   * - ECO'd top, ``bru/eco1/6_final.odb``
     - ``b6c53cb8b56ea56eecd926a174c1002f``

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults`` (setup +7.2 ps at SS, hold +0.6 ps at FF, 38.4 mW, cell area 4,973.5 um2)
   * - Top sign-off
     - ``SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, faults`` (setup +25.1 ps at SS, hold +5.3 ps at FF, 165.43 mW, cell area 4,829.7 um2)
   * - ECO 1 sign-off
     - ``SIGNOFF PASS bru-eco1: 32 passed; not applicable: antenna, faults``; frozen 7 of 7, goals 8 of 8, rebuilt 4 of 4 and record 19 of 19 passed
   * - Bench of release 1.1 (``make sim``)
     - 15 of 15 runs passed
   * - Bench of the patched copy (``make eco1-sim``)
     - 26 of 26 runs passed (the 15 of release 1.1 and 11 for clear-on-read)
   * - Own checks of release 1.1
     - met: latency 11 cycles (every bank equal), utilization 53.59%, SLVT 21.7% (partition) and 4.9% (top), channels at most 12.0 um, four-state reset of both levels, model check of both levels at SS and FF, scan shift of the partition (4 chains, 6,845 flops) and the top (20 chains, 33,120 flops), flat timing in func and shift at SS and FF, and the IR sum
   * - Own checks of the ECO'd top
     - met: four-state reset, model check at SS and FF, channels, SLVT 4.9%, latency, IR sum, scan shift (20 chains, 33,128 flops) and flat timing in func and shift at SS and FF

3 The ECO'd top against release 1.1
===================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run's top)
     - Release 1.2 (this run's ECO'd top)
   * - Cells added, removed, moved, resized
     -
     - 1,182, 120, 0, 3 (goals: at most 1,250 added and 0 moved)
   * - Nets rerouted
     -
     - 2,061 (goal: at most 2,200)
   * - Setup at SS, func
     - +25.1 ps
     - +8.1 ps
   * - Hold at FF, func and shift
     - +5.3 ps
     - +5.1 ps
   * - Hold at SS, func and shift
     - +31.3 ps
     - +31.6 ps
   * - Port-register skew at SS
     - 40.7 ps
     - 39.7 ps
   * - Clock-pin slew at TT
     - 31.9 ps
     - 32.1 ps
   * - Cell area
     - 4,829.7 um2
     - 4,948.8 um2
   * - Power at the sign-off workload
     - 165.4 mW
     - 165.5 mW
   * - Static IR drop at the top, worst rail
     - 1.27%
     - 1.27%
   * - IR sum across both levels, VDD and VSS
     - 1.46%, 1.49%
     - 1.46%, 1.49%
   * - Flat timing at FF, func: least early use of a partition input
     - +8.2 ps (``u_bank1``)
     - +5.0 ps (``u_bank1``)
   * - Mean register clock arrival of ``u_bank1`` at FF (func)
     - 471.4 ps
     - 479.5 ps
   * - Mutants, all and control
     - 
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     -
     - 100%, 99.7% (360 of 361; the ``else`` at ``bru_foot_decode.sv`` line 302)

4 What was read in the logs
===========================

Each flat timing log of both tops holds 2,029 lines ``Warning 101: ...
object 'NULL' not found``. They come from the check's count of unannotated
drivers: of the 2,330 drivers without parasitics, 2,029 are outputs of the
clock tree's dummy loads (``clkload*/Y``), which have no net. OpenSTA gives
``NULL`` for their net, and asking for that net's loads warns and returns
none, so the check counts them as drivers without loads, which is what they
are (0 loaded drivers without parasitics in every session). The figures are
therefore right; the check was changed after this run to treat ``NULL`` as
no net (see section 6).

The notes of ``bru-eco1``'s sign-off in this run that say what its checks
leave out were read; each stands for ``bru`` as well:

- equiv: "not a full proof: 4 of 18237 compare points rest on 20000 random
  cycles" (``u_head.u_merge.output_data[26]``, ``[33]``, ``[63]`` and one
  more; 4 of 18,213 at the top of release 1.1), compared only with
  ``scan_en`` at 0, scan outputs not compared;
- lvs: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted; the partitions and bump
  cells were traced to their pins and not checked inside;
- drc: the deck ran on 266 of the die's 1,326 windows, and 155,695 markers
  lie in 17 rules that stock blocks break too and are not judged;
- power: the activity comes from a run without cell delays, so glitch
  power is left out; IR is static, with ideal supplies at the 960 points of
  ``power.sources``;
- timing: the partitions are timed by their Liberty views at this level
  (flat timing, an own check, times them flat); ``rst_n`` and
  ``s_axi_aresetn`` are timed by ``set_max_delay`` alone.

5 Release bar
=============

``signoff run signoff/bru-eco1.toml --release`` in the same tree after the
run: ``SIGNOFF PASS bru-eco1: 32 passed; not applicable: antenna, faults``,
20:39:37 to 20:59:36 UTC, with every figure equal to the run's own
sign-off. Its DRC also ran on 266 of the 1,326 windows.
Then, one after the other in the same tree, ``signoff run
signoff/bru_bank.toml --release`` (21:01:28 to 21:07:44 UTC) gave
``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels,
faults`` and ``signoff run signoff/bru.toml --release`` (21:07:44 to
21:28:27) gave ``SIGNOFF PASS bru: 31 passed; not applicable: frozen,
antenna, faults``, each with the figures of the run's own sign-off. Run
one at a time, none of the three stopped as in the issue's first side by
side attempt ("Text file busy").

6 After the run
===============

The flat timing check (``scripts/flat_timing.tcl``) now takes a pin's
``NULL`` net as no net before it asks for the net's loads. Run with that
change on this run's databases of both tops (func and shift, SS and FF,
eight sessions), it wrote no ``Warning 101`` line, still counted 0 loaded
drivers without parasitics of 2,330, and gave summaries equal byte for
byte to those of the run: FLAT TIMING MET for both tops, with
``u_bank1``'s least early input use at FF +8.2 ps (release 1.1) and +5.0 ps
(release 1.2).

``make doc/images/bru_eco1.png`` in the run's tree then drew the ECO'd top
of this run; the picture equals byte for byte the one committed from run
eco1-8's database.
