=======================
BRU integration notes
=======================

1 Hand-off views
================

The unit is delivered as the top ``bru`` with its four copies of the
partition ``bru_bank`` inside. The top's GDS and netlist will contain the
partitions, so chip integration needs only the top's views, and the
partition's views serve flat timing and reuse. The make targets that write
the views below for each level come with the routed flow in the next
milestone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout, the fakeram macros merged from the kit
   * - LEF
     - Abstract with signal and power pins, and obstructions up to the level's top routing layer (M7 for the top, M6 for the partition)
   * - Liberty
     - Timing model at SS (0.63 V, 100 C) and at FF, each written in a session with one corner loaded
   * - Netlist
     - Final netlist with scan chains and clock tree
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints of the func and shift modes. The partition's SDC holds its port budgets

Today ``make top-synth`` writes the placed partition's LEF and its Liberty
views at SS, FF and TT to ``build/bru/bank_views/``, from which the top is
synthesized and placed. These views come from a placed partition without a
clock tree or routing, and are not for hand-off. For flat timing, each
level's netlist is linked under the top and each level's SPEF is read, a
partition's with the path of its instance. The constraints of the top's SDC
apply unchanged.

2 Outline and pins
==================

The unit's outline is 252.288 x 504.576 um, twice as tall as it is wide. The
partitions sit on either side of the spine, the 34.128 um strip on the
vertical centre line, with their origins at y = 11.52 um (south) and
y = 253.44 um (north). The west pair is mirrored and the east pair starts at
x = 143.208 um, so that every partition has its pins on the edge that faces
the spine. BRU specification, section 9, gives the layout and the rules
from which the outline follows.

The event ports ``evt_valid``, ``evt_ready`` and ``evt_data`` leave on the
north edge within 40 um of the centre line. Every other port enters on the
south edge within 72 um of it. The clock, both resets and ``scan_en`` sit
within 1.5 um of the centre line, the message stream and the scan chains to
the west, and the snapshot stream, AXI4-Lite and ``axi_phase`` to the east.

The NIC's own buses cross the unit on M6 in horizontal bands of 30 tracks
(1.92 um) every 90 tracks (5.76 um), each starting 1.92 um above a multiple
of 5.76 um from the unit's origin. The unit places no M6 shape in a band, at
either level, so one third of the M6 tracks over the whole unit is free for
the NIC. The NIC must therefore place the unit's origin on a multiple of
5.76 um in y of its own band grid.

The unit routes signals on M2 to M7. Power arrives from bump cells on M9,
16 um pads with each rail's bumps 50 um apart along a column and no two
columns more than 50 um apart, through M8 straps under the pad rows and M9
straps between the pad columns, to M7 straps. The IR-drop limit of 3% per
rail is shared as 2.5% for the top and 0.5% for the partition (BRU
specification, section 9.5), and the NIC's supply above the bumps is not
part of it.

3 Clocks
========

The unit takes one clock, ``clk`` at 850 MHz (1,176 ps), which also serves as
the scan shift clock at 100 MHz. It divides ``clk`` by two internally for its
AXI4-Lite slave (``axi_clk``, 425 MHz). The NIC's AXI4-Lite master runs from
``clk`` and uses ``axi_phase``, which is high in each core cycle that ends at
a rising edge of ``axi_clk``. The master launches its AXI4-Lite outputs and
samples the unit's at those edges only, and its paths to and from the unit
then have one ``axi_clk`` period, with 1,176 ps outside the unit in each
direction. ``axi_phase`` is high throughout the interval in which both
resets are asserted, since ``axi_clk`` then follows every edge of ``clk``.
The port budgets and the other clock facts are in BRU specification,
sections 7 and 8.

4 Reset sequence
================

Both resets are active low and may be asserted and released asynchronously,
with ``clk`` running.

#. At power-on, assert ``rst_n`` and ``s_axi_aresetn`` together and hold them
   for at least 8 cycles of ``clk``. While both are asserted the divider
   passes every edge, so both domains are reset.
#. Release both. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
   rise within a few cycles, and AXI4-Lite accesses may start.
#. The banks sweep their tables, and the sweep ends with one CLEARED event
   (type SNAPSHOT, status 7), which is the first event after every core
   reset. ``msg_ready`` and ``snap_ready`` rise once that event has been
   merged into the output register of the event stream, about 268 cycles
   after the release with ``evt_ready`` high. The sources simply wait for
   ready.

Either reset may later be asserted alone, for at least 8 cycles of ``clk``.
The ports close before the logic behind them enters reset. The AXI4-Lite
readies fall at the next ``axi_clk`` edge, and ``msg_ready``, ``snap_ready``
and ``evt_valid`` about five cycles after ``rst_n``. What each reset does at
the ports is stated in BRU interface, section 9.

5 Scan
======

Every flop is a scan flop. The unit has 20 chains, shifted by ``clk`` with
``scan_en`` at 1, which also opens every clock gate. Chain 4b+c is chain c of
``u_bank``\ b (chains 0 to 15), and chains 16 to 19 are the top's own. The
scan ports are on the south edge. In functional mode ``scan_en`` must be held
at 0. The chains are stitched by location in the next milestone, and their
order and lengths will be those of the hand-off netlist. Until then each
``scan_out`` is 0.

6 Status
========

The status of every target, and whether each level is signed off, is given
in the table of targets against measured results in the README.
