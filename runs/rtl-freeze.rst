=====================================
rtl-freeze: RTL freeze and outlines
=====================================

1 Freeze
========

The RTL of both levels is frozen at commit ``17302e5``. It holds the
changes that the second review of the plan called for (a CLEARED event
after every core reset, the AXI reset released one AXI cycle after the
divider divides, TOMB reuse in REPLAY), and the first routed runs at that
commit (bank-final-1 and top-route-1) called for no further RTL change: their misses are in the clock
tree, the hold repair and the top's port paths, not in the logic. A later
RTL change needs a reason from a report, a review or a failing test.

2 Outlines
==========

The requirements set the partition's utilization at 53%. The routed
partition of run bank-final-1 holds 5,767.7 um2 of standard cells, 117.1
um2 of taps and 7,724.6 um2 of macros, 13,609.4 um2 in all. At 53% that
needs 25,678 um2 of core. The core keeps its width of 107.46 um, set by
the three macro columns and the pin edge, so 53% exactly needs a core
height of 238.96 um. The die's height moves in steps of the NIC's M6 band
pitch of 5.76 um, with 1.08 um and 1.17 um of margin below and above the
core, and the frozen height is the step whose utilization lies nearest
53%.

The table below gives the two candidate heights and the utilization that
each gives with this run's cell area.

.. list-table::
   :header-rows: 1

   * - Band pitches
     - Die (um)
     - Core (um2)
     - Utilization
   * - 40 (the die of bank-final-1 and top-route-1)
     - 109.08 x 230.40
     - 24,517
     - 55.5%
   * - 41
     - 109.08 x 236.16
     - 25,136
     - 54.1%
   * - 42 (frozen)
     - 109.08 x 241.92
     - 25,755
     - 52.8%

The top's outline follows from the partition's size by the rules of the
floorplan (spine of at least 34 um, channels of at most 12 um, height twice
the width, widths on a 0.216 um step), as ``flow/bru/outline.tcl`` computes
them. The table below gives both levels' outlines.

.. list-table::
   :header-rows: 1

   * - Level
     - Frozen die (um)
     - Area (um2)
     - Die of bank-final-1 and top-route-1 (um)
     - Area (um2)
   * - ``bru_bank``
     - 109.08 x 241.92
     - 26,389
     - 109.08 x 230.40
     - 25,132
   * - ``bru``
     - 259.632 x 519.264
     - 134,818
     - 252.288 x 504.576
     - 127,298

At the frozen outline the top has a spine of 41.472 um, channels of
11.52 um and a head row of 12.384 um. The hold buffers that the current
clock tree needs make up most of the growth over placement, so a better
tree lowers the cell area; the outline is derived again only if a run
moves the routed cell area by more than one band pitch's worth (about
620 um2).

3 Outline derived again
=======================

The planned clock of run bank-final-2 (specification, section 7.1) took
the hold buffers after the tree from 9,437 to 2,366 and the routed cell
area from 5,884.8 um2 (cells and taps of bank-final-1) to 5,078.5 um2,
806 um2 less, which is more than the 620 um2 of one band pitch. By the
rule above, the outline was derived again from 53%, with the project's
utilization script (``make check-utilization``) on bank-final-2's routed
database: 4,956.3 um2 of cells, 122.2 um2 of taps and 7,724.6 um2 of
macros, 12,803.1 um2 in all, gave 49.69% of the 241.92 um outline's core,
outside the window of 53% plus or minus 0.64 points.

At 53% the area needs 24,157 um2 of core, a core height of 224.80 um. The
table below gives the two nearest band steps, with 1.08 um of margin below
and above the core.

.. list-table::
   :header-rows: 1

   * - Band pitches
     - Die (um)
     - Core (um2)
     - Utilization
   * - 39 (derived)
     - 109.08 x 224.64
     - 23,908
     - 53.6%
   * - 40
     - 109.08 x 230.40
     - 24,517
     - 52.2%

The partition's outline is now 109.08 x 224.64 um (24,504 um2, 824 rows),
and the top's follows from it by ``flow/bru/outline.tcl``: 252.288 x
504.576 um (127,298 um2), with a spine of 34.128 um, channels of 11.52 um
and a head row of 32.256 um. Both lie within the goals that the lock holds
(26,389 and 134,818 um2). The RTL is unchanged.
