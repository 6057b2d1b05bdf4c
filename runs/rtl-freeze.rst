=====================================
rtl-freeze: RTL freeze and outlines
=====================================

1 Freeze
========

The RTL of both levels is frozen at commit ``17302e5``. It holds the
changes that the second review of the plan called for (a CLEARED event
after every core reset, the AXI reset released one AXI cycle after the
divider divides, TOMB reuse in REPLAY), and the first routed runs of this
milestone called for no further RTL change: their misses are in the clock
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
   * - 40 (this milestone's runs)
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
     - This milestone's die (um)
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
