========================================================================
release-1.3: the top's clock and hold budgets redesigned, not signed off
========================================================================

1 Release
=========

Release 1.3 is release 1.2's function with ECO 1 folded into the RTL
(``1898590``), release 1.1's partition, and the top rebuilt with a clock
trunk designed from the floorplan and with the partition's revised hold
budgets (BRU specification, sections 7.2 and 8.3). Its flow is at
``9b175f6``, and its views and pictures at ``9bda7e3``.

It is not signed off. In run release-run-11, one ``make signoff`` from a
clean clone gave SIGNOFF PASS for ``bru_bank`` and SIGNOFF FAIL for ``bru``
on the figure record alone (``runs/signoff.csv`` held release 1.1's top),
and flat timing missed at FF by 0.5 ps of hold in func mode and by 2.5 ps
of ``scan_in`` budget in shift mode. Every other own check passed. Two of
the release's own targets are missed and stand in ``signoff/pending``: the
hold buffers (3,853 against 2,000) and the top's hold at FF (+3.3 ps
against +5.0 ps).

2 Contents
==========

RTL and bench
   Release 1.2's, equal to the lock: ``eco/rtl.patch`` and ``eco/tb.patch``
   applied, 26 bench runs. The ECO flow left main; release 1.2 is rebuilt
   from ``8378c2b``.

Partition
   Release 1.1's flow and layout, with its flow reading release 1.1's
   budgets (``constraints/bru_bank_base_*.sdc``). Its sign-off reads the
   revised budgets: every output changes no earlier than 40 ps after the
   copy's mean clock arrival (minimum output delay -40 ps in func and shift
   mode). No partition ECO was needed.

Top
   The partitions' clock pins off the tree builder's net, a BUFx12f trunk
   every 120 um at most with a BUFx12f driver beside each pin, the top's
   tree hung on the south tap, and the delay counts of the top's tree and
   of each copy chosen together (``flow/common/partition_trunk.tcl``). The
   pin delay chains and the tree builder's balancing against the
   partitions' model are gone. Scan chains run through the leaves in 3 ps
   bins of clock arrival, each bin by a walk of the tree. The hold pass
   reads the revised budgets; its flow-only margins are listed in BRU
   specification, section 10.

Checks
   ``make flat-timing`` measures and judges the clock targets,
   ``make check-origins`` the cells by origin and the hold buffers, and
   ``make check-power-split`` the clock network's and hold buffers' power;
   sign-off's goals hold the cell area, unit power and mean clock arrival.
   Each was seen to fail on release 1.1's top (run top-recovery-0): flat
   timing on 759.5 ps and -11.3 ps, the origins on 9,841 hold buffers, the
   power split on 5.677 mW; a cell of no known origin and a name that the
   power table and the database spell differently stopped them with exit
   status 2 while they were written.

3 Figures
=========

Before and after, from runs top-recovery-0 (release 1.1's top), release-run-10
(release 1.2's ECO'd top) and release-run-11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Top cells, cell area
     - 33,009, 4,829.7 um2
     - 34,071, 4,948.8 um2
     - 26,751, 4,311.2 um2
   * - Synthesis cells (clock gates apart)
     - 19,120
     - 
     - 19,255
   * - Placement and design repair
     - 2,141
     - 
     - 2,291
   * - Clock tree (with the trunk and its drivers), clock gates
     - 1,815, 69
     - 
     - 1,266, 69
   * - Delay at the partitions' pins or the top's tree
     - 23 (pin chains)
     - 
     - 17 (5 ahead of the top's tree, 6 at each south copy)
   * - Hold buffers: after the tree, hold pass, after global route
     - 3,887, 5,202, 752 (9,841)
     - 
     - 2,452, 968, 433 (3,853)
   * - Threshold-voltage swaps
     - 7
     - 
     - 25
   * - Top's registers at SS (flat, routed)
     - 759.5 ps
     - 
     - 599.0 ps
   * - Copies' flop-weighted mean offset, SS / FF
     - -11.3 / +5.2 ps
     - 
     - +0.1 / +6.8 ps
   * - Clock network and hold buffers, power
     - 5.677 mW (4.962 and 0.715)
     - 
     - 3.738 mW (3.363 and 0.374)
   * - Unit power
     - 165.4 mW
     - 165.5 mW
     - 163.7 mW
   * - Top setup at SS, hold at FF
     - +25.1, +5.3 ps
     - +8.1, +5.1 ps
     - +53.8, +3.3 ps
   * - Port-register skew, clock-pin slew (top)
     - 40.7, 31.9 ps
     - 39.7, 32.1 ps
     - 56.5, 33.9 ps
   * - Static IR drop, top's worst rail
     - 1.27%
     - 1.27%
     - 1.20%
