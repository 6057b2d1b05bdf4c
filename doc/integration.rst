=======================
BRU integration notes
=======================

1 Design
========

The BRU is the order-book rehydration unit of one feed port of the NIC, which
carries two of them. Each unit is delivered as one hard macro, the top
``bru``, which holds the spine and four copies of the hardened partition
``bru_bank``. It is built in ASAP7 at 850 MHz. The top's GDS and netlists
contain the partitions, so chip integration needs only the top's views, and
the partition's views serve flat timing and reuse. The ports and registers
are specified in BRU interface, and the floorplan and clocking in BRU
specification, sections 7 and 9.

2 Outline
=========

The unit is a rectangle of 252.288 x 504.576 um (127,298 um2), twice as tall
as it is wide. The spine runs up the vertical centre line, with the input
registers in a foot along the south edge and the event merge in a head along
the north edge, and the partitions stand on either side of it. The parts lie
as follows, in um from the unit's origin.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Part
     - Orientation
     - x (um)
     - y (um)
   * - ``u_bank0``
     - MY
     - 0 to 109.08
     - 11.52 to 241.92
   * - ``u_bank1``
     - R0
     - 143.208 to 252.288
     - 11.52 to 241.92
   * - ``u_bank2``
     - MY
     - 0 to 109.08
     - 253.44 to 483.84
   * - ``u_bank3``
     - R0
     - 143.208 to 252.288
     - 253.44 to 483.84
   * - Spine, centre line at 126.144
     - 
     - 109.08 to 143.208
     - 0 to 504.576
   * - Channels between the partitions
     - 
     - 0 to 109.08 and 143.208 to 252.288
     - 241.92 to 253.44

The NIC must place the unit's origin on a multiple of 5.76 um in y of its own
band grid (section 4), in orientation R0 or MY. The unit's height is not a
multiple of 5.76 um, so any other orientation moves the bands.

3 Pins
======

Every signal pin of the top is on M5 (abstract of run top-final-2), on the
south or the north edge. The flow places the pins in the windows below, given
in um from the unit's origin.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Ports
     - Edge
     - x (um)
   * - ``clk``, ``rst_n``, ``s_axi_aresetn``, ``scan_en``
     - south
     - 124.644 to 127.644
   * - ``msg_valid``, ``msg_ready``, ``msg_data``
     - south
     - 64.644 to 124.644
   * - ``snap_valid``, ``snap_ready``, ``snap_data``
     - south
     - 127.644 to 167.644
   * - ``s_axi_*`` (except the reset), ``axi_phase``
     - south
     - 167.644 to 197.644
   * - ``scan_in``, ``scan_out`` of chains 0 to 7 and 16 to 19
     - south
     - 54.644 to 64.644
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - north
     - 86.144 to 166.144
   * - ``scan_in``, ``scan_out`` of chains 8 to 11
     - north
     - 76.144 to 86.144
   * - ``scan_in``, ``scan_out`` of chains 12 to 15
     - north
     - 166.144 to 176.144

The scan ports of the chains through the north partitions sit on the north
edge beside those partitions, so that no scan hop crosses the die. The
requirements fix only the message, snapshot and AXI4-Lite ports to the south
edge and the event ports to the north edge.

4 Routing layers and NIC bands
==============================

The unit routes signals on M2 to M7 and its supply mesh on M8 and M9. The
NIC's own buses may cross it on M6 only, in horizontal bands of 30 tracks
(1.92 um) every 90 tracks (5.76 um), which is one third of the M6 tracks.
Band k runs from y = 5.76 k + 1.92 um to 5.76 k + 3.84 um for k = 0 to 87,
across the whole width, and the unit's north edge cuts band 87 at
504.576 um. Neither level places an M6 shape in a band, and the top's
abstract obstructs every layer over the whole outline except these bands on
M6.

5 Power
=======

Power arrives from supply bumps, which are 16 um pads on M9. Each pad is
drawn slotted, as four bars of 1.6 um over the four M8 straps of its rail
joined by a bar at each side, because the kit's M9 is at most 2 um wide. Rows
are 25 um apart with the rails alternating, so each rail's bumps are 50 um
apart along a column, and a column stands over each table column of every
partition. On this outline the flow's rules give the grid below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Columns, x of the pad centres (um)
     - 8.920, 53.740, 102.009, 150.279, 198.548, 243.368
   * - Rows, y of the pad centres (um)
     - 14.788 + 25 k for k = 0 to 19, VDD at even k and VSS at odd k
   * - Bumps
     - 120, of which 60 VDD and 60 VSS (cells ``bru_bump_vdd`` and ``bru_bump_vss``)

Below the pads, M8 straps run under the pad rows, M9 straps between the pad
columns and M7 straps every 5.4 um across the die, down to the partitions'
M6 supply pins. BRU specification, section 9.4, gives the grid in full. The
abstract of run top-final-2 shows the supply only where the straps meet the
outline, not at the pads, so the pad positions are those of the table above.

The power of the last routed runs is given below, on the sign-off workload
at 1,176 ps and the TT corner. The SRAMs count with 3.0 mW per 256x128 macro
and 2.0 mW per 256x64 macro at full load, so both figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Scope
     - Power (mW)
     - Run
   * - One partition
     - 38.4
     - bank-final-7
   * - The unit, four partitions included
     - 165.4
     - top-final-8 and release-run-7, with the partitions of bank-final-7's flow

The static IR-drop limit of 3% per rail covers the unit from its bumps to
the cell rails and is shared between the levels, because their drops add.
The NIC's supply network above the bumps is not part of it. The shares and
the last measured drops are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Top, bumps to partition pins
     - 2.5%
     - 1.20%
     - 1.27%
     - release-run-7
   * - Partition, pins to rails
     - 0.5%
     - 0.26%
     - 0.22%
     - bank-final-7 and release-run-7
   * - Sum
     - 3%
     - 1.46%
     - 1.49%
     - release-run-7

The partition was over its share in bank-final-3 (0.78% and 0.81%), at the
clock buffers of its interface band, because the M5 strap pair beside the
pending column had been cut by the macro halo. With that pair moved onto the
rows' ends, bank-final-6 measures 0.26% and 0.22%, and bank-final-7 the same.
The top's analysis is fed with ideal supplies on the M8 straps under the pads
and counts each partition at the power of its own run, which was 38.4 mW
(bank-final-7) in top-final-8 and release-run-7.

6 Clocks
========

The unit takes one clock, ``clk``, and divides it by two internally for its
AXI4-Lite slave. The clocks are the following.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - Port ``clk``
     - 1,176 ps (850 MHz)
     - func
   * - ``axi_clk``
     - ``clk`` divided by two in the foot, by a clock gate whose enable toggles
     - 2,352 ps (425 MHz)
     - func
   * - ``scan_clk``
     - Port ``clk``
     - 10 ns (100 MHz)
     - shift

``axi_clk`` is synchronous to ``core_clk`` and rises with a rising edge of
``clk``. The clock tree balances the divider's gate as one more clock gate of
``core_clk``, so the AXI4-Lite registers have the same insertion delay as
the core's. The NIC's AXI4-Lite master runs from ``clk`` and uses
``axi_phase``, a register output that is high in each core cycle that ends
at a rising edge of ``axi_clk``. The master launches its AXI4-Lite outputs
and samples the unit's at those edges only, and its paths to and from the
unit then have one ``axi_clk`` period, with 1,176 ps outside the unit in each
direction. While both resets are asserted, ``axi_clk`` follows every edge of
``clk`` and ``axi_phase`` is high. The port budgets are given in BRU
specification, section 8.2.

The timing models carry the clock insertion delay from ``clk`` to the earliest
and the latest register at each corner. The committed models are release
1.6's, from run release-run-16. The partition follows the clock plan of
BRU specification, section 7.1, which aims at a mean insertion delay of 270
to 350 ps at SS. The routed partition's registers have a mean of 333.0 ps
at SS and 197.9 ps at FF from its clock pin. The top delays each copy's
clock pin so that the copies' registers are clocked with the top's own (BRU
specification, section 7.2). In the flat timing of release-run-16 the top's
registers have a mean of 574.3 ps at SS and 355.1 ps at FF from ``clk``, and
the copies' means lie from 6.7 to 2.4 ps before it at SS and from 5.6 ps
before to 17.8 ps after it at FF. The committed models give the
delays below, for the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - ``bru_bank``
     - 139.2
     - 349.3
     - 98.8
     - 230.7
   * - ``bru``
     - 395.0
     - 630.1
     - 256.5
     - 415.7

7 Resets
========

Both resets are active low and may be asserted and released asynchronously,
with ``clk`` running.

#. At power-on, assert ``rst_n`` and ``s_axi_aresetn`` together and hold them
   for at least 10 cycles of ``clk``. While both are asserted the divider
   passes every edge, so both domains are reset. Hold ``msg_valid`` and
   ``snap_valid`` low until the reset is released.
#. Release both. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
   rise within a few cycles, and AXI4-Lite accesses may start.
#. The banks sweep their tables, and the sweep ends with one CLEARED event
   (type SNAPSHOT, status 7), which is the first event after every core
   reset. ``msg_ready`` and ``snap_ready`` rise once that event has been
   merged into the output register of the event stream, about 268 cycles
   after the release with ``evt_ready`` high. The sources simply wait for
   ready.

Either reset may later be asserted alone, ``rst_n`` for at least 8 cycles of
``clk`` and ``s_axi_aresetn`` for at least 10. ``s_axi_bvalid`` and
``s_axi_rvalid`` are low while ``s_axi_aresetn`` is low, and a response
pending at its fall is dropped.
The ports close before the logic behind them enters reset. The AXI4-Lite
readies fall at the next ``axi_clk`` edge after the core reset asserts, or at
the sixth or seventh ``clk`` edge after ``s_axi_aresetn`` falls, and
``msg_ready``, ``snap_ready`` and ``evt_valid`` about five cycles after
``rst_n`` falls. A core reset alone
keeps ``axi_clk`` and ``axi_phase`` at their cadence, and an AXI reset alone
leaves the core running. What each reset does at the ports is stated in BRU
interface, section 9.

8 Scan
======

Every flop is a scan flop. The unit has 20 chains, shifted by ``clk`` at
100 MHz with ``scan_en`` at 1, which also opens every clock gate, the AXI
divider's included. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In
functional mode ``scan_en`` must be held at 0. The chains are the following.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Through
     - Ports
   * - 0 to 3
     - ``u_bank0``
     - south edge
   * - 4 to 7
     - ``u_bank1``
     - south edge
   * - 8 to 11
     - ``u_bank2``
     - north edge, west of the event ports
   * - 12 to 15
     - ``u_bank3``
     - north edge, east of the event ports
   * - 16 to 19
     - the spine
     - south edge

The chains hold 33,120 flops in all, and the scan shift simulation passed
through every chain of the routed netlists of run top-final-2. Their order is
that of the hand-off netlist. Every scan port has 4,000 ps outside the unit
in shift mode.

9 Latency and throughput
========================

Latency is counted from the ``clk`` edge of the input transfer to the edge at
which ``evt_valid`` rises with the operation's event. Without contention it
is 9 cycles for an operation of either input stream and equal for every
bank. The events of a REPLACE leave at 9 and 10 cycles, or at 9 and 11 when
both halves go to one bank. The spine accepts one message per cycle, and a
REPLACE takes two. Each bank retires one operation every two cycles. BRU
interface, section 11, states what counts as contention. The testbench
measured the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Figure
     - Limit
     - Measured
     - Run
   * - Latency (cycles)
     - at most 11
     - 11
     - bank-final-3, top-final-2
   * - Latency spread between banks (cycles)
     - 0
     - 0
     - bank-final-3, top-final-2
   * - Spine operations per 1,000 cycles
     - at least 950
     - 991
     - bank-final-3, top-final-2
   * - Bank operations per 1,000 cycles
     - at least 495
     - 500
     - bank-final-3, top-final-2

10 Views
========

``make views`` builds the hand-off views of both levels from their routed
databases, and ``make signoff`` builds them as well. They are written to
``build/bru/views`` and ``build/bru_bank/views``, and the partition's files
carry the prefix ``bru_bank`` in place of ``bru``. The top's views are the
following.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Files
     - Corners or modes
     - Kept
   * - GDS
     - ``bru.gds``
     - 
     - Built only
   * - LEF
     - ``bru.lef``
     - 
     - Committed in ``views/``
   * - Liberty
     - ``bru_ss.lib``, ``bru_ff.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - Committed in ``views/``
   * - Netlist
     - ``bru.v``, ``bru_power.v``
     - Without and with supply pins
     - Built only
   * - SPEF
     - ``bru_ss.spef``, ``bru_ff.spef``
     - SS, FF
     - Built only
   * - SDC
     - ``bru_func.sdc``, ``bru_shift.sdc``
     - func, shift
     - Copies of the constraints

The GDS holds the partitions' layouts and the bump cells. The LEF abstract
has every pin on its track and layer and obstructions on every layer in use,
with the NIC bands left open on M6. The Liberty models are written from the
routed netlist and its extracted parasitics, one corner a session, and carry
the clock insertion delay. The top's model is written from the flat netlist,
with the four partitions' netlists and parasitics in it. The model can refer
only to the clock at its ports, so its AXI4-Lite arcs count from the rising
edge of ``clk`` at which ``axi_clk`` rises. ASAP7 has one set of RC rules, so
one extraction serves both corners and the two SPEF files are the same.

Sign-off holds the committed LEF and Liberty equal to the rebuilt ones.
``make check-model`` compares every timing arc of each model with the full
netlist and SPEF, within 3 ps. It times each kind of arc alone, as the model
was written: the setup and hold margins of each input at registers and
macros, the delay of each input to an output that it reaches through no
register (``s_axi_aresetn`` to ``s_axi_bvalid`` and ``s_axi_rvalid``), the
clock-to-output of each output and the clock insertion. An arc of the model
that the check cannot time, or a path of the netlist that the model lacks,
fails the check. A model with scaled arcs is kept as its failing case.
The earliest clock-to-output of each output is shown beside the latest but
not judged, because the model holds one clock-to-output per edge, the latest.
The model's earliest clock-to-output therefore equals its latest, so a hold
check against the model at the outputs is optimistic by the spread between
them. The committed views are those of run release-run-16, on the
partition of 109.08 x 230.40 um with the north partitions at y = 253.44 um,
and they pass the check at both levels and corners (``make check-model``).
The models of release 1.0, whose buffers lay up to 103 um from
their pins, missed it.

11 Estimates and status
=======================

The figures below rest on a typical-only SRAM model or on an abstract and
are estimates:

* every timing figure on a path through an SRAM, since the kit's fakeram
  macros have one typical timing view, used at SS and FF with a 10% derate;
* the power and IR figures of section 5, which count each SRAM at the
  specification's 3.0 or 2.0 mW;
* the top's own figures, which see each partition through its abstract and
  timing model, except flat timing, which reads both levels' netlists and
  parasitics.

Release 1.6 is signed off at both levels in run release-run-16
(runs/release-run-16.rst): SIGNOFF PASS for ``bru_bank`` and for ``bru``.
Flat timing meets setup, hold, the partition budgets and the clock goals
in func and shift mode. The run was not a ``make signoff`` from a clean
checkout, and its top was laid out on the views of an earlier try of the
partition, which differs from the signed-off one in its clock tree only.
Every figure in these notes names its run. The open misses
stand in the sign-off pending list, and the README's table sets every
target against its last measured figure.

12 Release 1.2
==============

Release 1.2 is release 1.1 with ECO 1 on the routed top. Every counter is
cleared by its read and ID reads 0x4252_5501, so software can tell the
releases apart. The ports, the partitions and their views, the latency,
throughput and events, and every other register are release 1.1's. BRU
interface, section 10.4, gives the edge at which a read takes a counter's
value and restarts the counter, and the outcome wherever a read meets an
increment, COUNTER_CLEAR, a second read or a reset. Software that reads a
counter twice to take a difference must read it once and add the values
instead, and counts taken by a read whose R response is lost to an AXI reset
are lost.

The read is registered at the AR handshake by eight new ``axi_clk`` scan
flops, and the counter restarts in the next core cycle (BRU specification,
section 12). The ECO adds no timing exception, so the functional SDC view of
release 1.2 equals release 1.1's. One scan chain grows by eight flops, and the
design keeps its 20 chains.

Release 1.2 is signed off at commit ``8378c2b``: in run release-run-10,
one ``make signoff`` from a clean clone gave SIGNOFF PASS for the partition, the top and the ECO'd
top, and every own check of the ECO'd top was met, flat timing across both
levels in func and shift mode at SS and FF included. Against release 1.1,
setup at SS is +8.1 ps (was +25.1 ps), hold at FF +5.1 ps (was +5.3 ps),
power 165.5 mW (was 165.4 mW) and the top's static IR drop unchanged
(1.20% VDD, 1.27% VSS). ``u_bank1``'s clock arrives 8.1 ps later at FF than
in release 1.1, within the partition's budget. Chip integration takes
release 1.2's views of the top and release 1.1's partition views: at
``8378c2b`` the ECO'd top's LEF and SS and FF models are in ``views/eco1``
(equal to the ones that ``make eco1-views`` writes there, with the GDS,
netlist, SPEF and SDC, to ``build/eco1/views``), and its functional and
shift SDC equal release 1.1's. From release 1.3 the ECO is part of the RTL
and main holds no ECO flow.

13 Release 1.3
==============

Release 1.3 has release 1.2's ports, registers and function: ECO 1 is
folded into the RTL, and the top is built from it by the flow. The
partition is release 1.1's layout, rebuilt by its own flow and equal to
release-run-10's database. What changed is the top's clock tree and hold
repair, and the partition's hold budget.

- The top's clock is planned from the floorplan (BRU specification,
  section 7.2). A trunk of BUFx12f up the spine drives one buffer beside
  each partition's clock pin, the top's own tree hangs on the trunk, and
  delay is added only where a part is early: at the south copies and ahead
  of the top's tree. The top's registers are clocked 599.0 ps after ``clk``
  at SS and 380.1 ps at FF, 160.5 ps earlier at SS than in release 1.1
  and 1.2, and the copies' registers within 24 ps of them; the clock
  network and hold buffers take 3.738 mW, 34% less (release-run-11).
- The partition now guarantees that no output changes before 40 ps after
  the mean clock arrival at its registers (minimum output delay -40 ps in
  func and shift mode, BRU specification, section 8.3). Its sign-off checks
  the guarantee and the top's hold repair relies on it. The inputs' minimum
  stays 0.

The views that changed are the top's: its LEF and SS and FF models
(``views/bru.lef``, ``views/bru_ss.lib``, ``views/bru_ff.lib``) are
release 1.3's, and the models carry the new clock insertion. The partition's
views are release 1.1's, unchanged byte for byte, and its SDC views differ
only in the minimum output delay. The top's functional and shift SDC are
release 1.2's. Release 1.2 stays buildable from ``8378c2b``.


14 Release 1.4
==============

Release 1.4 keeps release 1.3's ports, register map and latency, and
changes what the unit does in five cases that release 1.3 got wrong. BRU
interface states the rules as they now are.

- Sequence numbers wrap. Every order of two sequence numbers is taken
  modulo 2^48 (BRU interface, section 1), so a feed may pass 2^48 - 1 with
  no CLEAR, and the numbers of one episode must lie less than 2^47 apart.
- Outside NORMAL an ADD whose set's chain holds an operation parks behind
  it and gives its event when the walk replays it, so an add's event can
  now come after the snapshot's END. A replayed ADD that inserts counts in
  ``cnt_replayed``. Order IDs may be used again, a REPLACE may keep its ID,
  and an ADD takes its own order's TOMB.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated low by the
  ``s_axi_aresetn`` port, with no register between, so a response pending
  at the fall is dropped. ``s_axi_aresetn`` must be held low for at least
  10 ``clk`` cycles. The functional SDC view bounds the new path from the
  port to the two outputs to 3,528 ps and leaves it out of hold analysis,
  with the reason written there.

Both levels are laid out again from the new RTL. The partition's flow now
repairs hold against the revised budgets of release 1.3 (minimum output
delay -40 ps), which its sign-off has checked since then. Its LEF keeps
release 1.3's pins, and its timing models and the top's are new.
Release 1.3 stays buildable from ``0bcda40``.


15 Release 1.5
==============

Release 1.5 keeps release 1.4's ports, register map, latency and
throughput. An ADD at or below S that misses is now covered in every state,
so it takes no way that a snapshot record needs. A removal at or below S
leaves a TOMB in REPLAY and NORMAL too, and a snapshot record that finds
its own order's TOMB with such a removal takes that way. A record dropped on
a LIVE entry marks it. The mark stays with the order's way, in its TOMB and in
each later ADD of the same order that takes the TOMB, until the way is freed
or taken by another order, and in LOADING a record does not take another
order's marked TOMB. BRU interface, sections 7.2 to 7.4, states the rules.

The partition is one band pitch taller, 109.08 x 230.40 um, with its pins
spread over the new height (BRU specification, section 9.3), and the north
partitions stand at y = 253.44 um. The top's outline is unchanged. The
partition's LEF, unchanged from its first layout at this outline, and its
timing models and the top's views are from run release-run-15. The routed
partition's registers have a mean clock latency of 325.2 ps at SS and
204.4 ps at FF from its clock pin (release 1.4: 331.6 and 203.9 ps).
Release 1.4 stays buildable from ``a13705e``.

16 Release 1.6
==============

Release 1.6 keeps release 1.5's ports, register map, latency and
throughput. An ADD that takes its own order's marked TOMB writes SEEN, so
the mark stays with the order's way as section 15 states. The partition
keeps its outline and its LEF. Its tree gives leaf buffers more than 40 um
east or west of their branch driver a copy of that driver (BRU
specification, section 7.1), and its registers have a mean clock latency of
333.0 ps at SS and 197.9 ps at FF from its clock pin. The top's hold pass
holds every partition input to its late budget, so the north copies'
``scan_in`` pins now arrive within their budget in flat timing (BRU
specification, section 10). The committed views are from run
release-run-16.

