=================
BRU specification
=================

1 Design
========

The BRU is the order-book rehydration unit of a market-by-order feed handler.
It keeps the book of one feed port and rebuilds it after a sequence gap or a
late join, when the feed still brings executes, cancels, deletes and replaces
for orders that the unit has never seen. It takes decoded messages and
snapshot records, maps each 64-bit order ID through an invertible mix, splits
each replace into a delete and an add, and sends every operation through a
crossbar to one of four banks. Each bank holds a 4-way order table and a
pending store for operations on orders that it has not seen yet. Book events
leave on one stream, and configuration and counters sit on AXI4-Lite. The NIC
carries two units, and this document describes one at full size.

The unit is built in ASAP7 at 850 MHz (1,176 ps) in two levels, which keep
the names below in every file, configuration and limit.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 22 20

   * - Level
     - Module
     - Instances
     - Planned cells (placed)
     - SRAM macros
   * - top
     - ``bru``
     - 1
     - 16,000 of its own
     - none
   * - partition
     - ``bru_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - 22,000 each
     - 6 each

The partition is hardened once and placed four times, two of them mirrored.
The plan puts the unit at about 104,000 cells and 24 macros. The placed cell
counts of both levels are those of runs bank-place-1 and top-place-1, and the
README's table sets them against the plan. The spine, which is the top's
own logic, runs from a foot at the south edge, which holds the input
registers, sequence check, mix, arbiter, crossbar launch registers, AXI4-Lite
slave and counters, to a head at the north edge, which holds the event merge,
the inverse mix and the output register.

2 Functional outline
====================

2.1 Streams
-----------

All streams are valid/ready. The message stream (288 bits) brings ADD,
EXECUTE, CANCEL, DELETE and REPLACE with a 48-bit sequence number. The
snapshot stream (192 bits) brings a START record with the snapshot sequence
S, ORDER records and an END record. The event stream (160 bits) carries one
event per operation that is applied or refused, with the original order ID.
Inside the unit the spine sends operations to the banks on a 186-bit request
bus, and each bank returns events on a 160-bit return bus. Every port, bit
map and code is given in BRU interface, sections 2 to 4.

2.2 Mix and banks
-----------------

The mix (BRU interface, section 5) is linear over GF(2), so each mixed bit is
an XOR of input bits. The forward map needs at most 8 inputs per bit (three
levels of two-input XOR) and the inverse at most 49 (six levels), so each
fits in well under half a cycle at SS. Mixed bits [1:0] select the bank, bits
[9:2] the set and bits [63:10] the 54-bit tag. The spine mixes both IDs of a
replace in the same cycle with two mix units. The inverse mix sits in the
head, so events carry the original ID.

2.3 Table entry
---------------

Each bank has 256 sets of 4 ways, one 256x128 SRAM per way, for 1,024 orders
per bank and 4,096 in the unit. An entry has the layout below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Contents
   * - [1:0]
     - state
     - 0 FREE, or TOMB when bit [127] is set, 1 LIVE (added from the messages), 2 SNAP (inserted from the snapshot), 3 SEEN (a LIVE order whose snapshot record was dropped on it or on an earlier use of its ID, section 3)
   * - [55:2]
     - tag
     - Mixed ID bits [63:10]
   * - [56]
     - side
     - 
   * - [71:57]
     - instrument
     - 
   * - [103:72]
     - price
     - Price
   * - [127:104]
     - shares
     - Shares

A TOMB is a LIVE order removed in RECOVERING or LOADING, or removed at or
below S in REPLAY or NORMAL (section 3). It stays in the table to block the
order's snapshot record, which may still arrive, and to hold the way for a
later add of the same order. It keeps the 48-bit sequence of its removal in
bits [119:72], the price field and the low part of the shares field, so that
it can be freed once the snapshot covers it. Bit [120] of a TOMB is set when
the removed entry was SEEN, bit [127] is set, and bits [126:121] are written
0. A LIVE entry uses every bit, so the TOMB shares state 0 with FREE, which
has bit [127] clear. SEEN acts as LIVE in every rule.

2.4 Pending store
-----------------

The pending store of a bank has 256 slots. A 256x128 SRAM holds the parked
operation of each slot, and a 256x64 SRAM holds its link word, so that
appending to a chain is one write of the new payload and one write of the old
tail's link word, in different macros, in one cycle. The link word written by
an append carries the new slot and the side, instrument and price of the
operation parked there. An ADD parks only behind another operation, so these
fields of a parked ADD are always in the link word of the slot before it, and
the walk keeps them from the pop of that slot until the ADD issues (section
4.2). The two words have the layouts below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Word
     - Bits
     - Contents
   * - payload
     - [1:0]
     - 0 ADD, 1 EXECUTE, 2 CANCEL, 3 DELETE
   * - payload
     - [55:2]
     - tag
   * - payload
     - [79:56]
     - shares
   * - payload
     - [127:80]
     - seq
   * - link
     - [7:0]
     - Next slot of the chain
   * - link
     - [8]
     - Side of the operation in the next slot
   * - link
     - [23:9]
     - Instrument of the operation in the next slot
   * - link
     - [55:24]
     - Price of the operation in the next slot
   * - link
     - [63:56]
     - Written 0

Each of the 256 sets has one chain. Head, tail and a non-empty bit of every
chain are flops, and so is a 256-bit map of the free slots. A park takes the
lowest free slot. Link words are not reset. The walk uses a slot's link word
only when the slot is not its chain's tail, so only after an append has
written it.

3 Recovery
==========

In NORMAL every operation applies to the table or is an orphan. A gap in the
message sequence, or a join command written to CONTROL, makes the spine
broadcast CLEAR, and every bank sweeps its table and enters RECOVERING.
Messages then keep flowing. Operations on orders that the bank has not seen
are parked in arrival order on the chain of their set. An add goes into the
table, unless its set's chain holds an operation, behind which it parks so
that every order keeps arrival order. The spine accepts a snapshot whose
sequence S is at least R minus 1, so that the snapshot and the messages
overlap. Sequence numbers wrap at 2^48 and are compared in serial order (BRU
interface, section 1). After a gap, R is the message that found the gap, and
after a join or a restart it is the next message expected before the CLEAR.
Each CLEAR, and the sweep after every core reset, puts a CLEARED event on the
event stream, between the events of the operations before it and those after
it, so that a consumer that keeps its own book can tell a second report of an
order from a duplicate and knows when the unit's book was emptied. START(S),
the records and END reach the banks in-band on the request bus, so each bank
sees them in order with its own operations. After END each bank walks its
chains. It drops what S already covers, applies the rest in arrival order, and
reports orphans. When every chain is empty the bank returns to NORMAL, and the
spine follows when all four have.

Every operation compares tags, adds included, and S stays valid until the next
CLEAR, so an execute that the snapshot already contains is covered and
dropped, even when it arrives after the bank is back in NORMAL. An add at or
below S that finds the order's snapshot entry, or misses, is covered too. The
order's snapshot record inserts the order, or S shows it removed, so such an
add never takes a way that a record or a later add needs. An add that finds
its own order's TOMB takes that way at any seq. This matters when an order ID
is used again at or below S, for example by a replace that keeps its ID. The
snapshot record of the later use may have been dropped on the LIVE entry of
the earlier use before that entry was removed, and the add is then the order's
only copy. A LIVE order removed at or below S therefore leaves a TOMB in every
state. A record dropped on a LIVE entry marks it SEEN, and its TOMB keeps the
mark. An add of the same order that takes a marked TOMB writes SEEN again,
because the dropped record may belong to a use after this one, whose add, also
at or below S, is still to come. The mark therefore stays with the order's way
through each later use until the way is freed or taken by another order. A
snapshot record in LOADING takes no marked TOMB of another order, so that the
TOMB still holds the way when the add arrives. An unmarked TOMB removed at or
below S holds no order's way, and a record may take it. A record that finds
its own order's TOMB removed at or below S takes that way, because the
snapshot then holds a later use of the ID. An execute, cancel or
delete at or below S parks behind
a chain that holds an operation, whatever it finds, because a parked add of
its order may be ahead of it. Messages reach a bank in sequence order, so once
the bank has taken one above S, S covers no later arrival, which keeps S from
covering again 2^47 messages after it, beyond a wrap (BRU interface, section
7.1). A LIVE order removed in RECOVERING or LOADING becomes a TOMB, which
keeps its snapshot record out, and a later add of the same order takes the
TOMB's way, so an order ID can be used again. No record arrives after END, so
in REPLAY a removal above S frees its way and an insert may take any TOMB, as
in NORMAL. Sets full of TOMB entries, a full pending store and a snapshot that
restarts in the middle are handled without stalling, and an episode that had
to drop state is flagged incomplete.

The complete rules (the spine's sequence check and framing, the bank's
operations, inserts, parking and replay, the event contents and the outcome
where requests meet) are stated once, in BRU interface, sections 6 to 12.

4 Bank pipeline
===============

4.1 Stages
----------

A bank starts at most one operation every two cycles, for live and walk
operations alike, because each operation reads the SRAMs and then writes
them, and the SRAMs are single-port. An operation issues once the one before
it has left stage t+1, in a cycle in which no table write is under way and
the walk is not picking a chain. The steps of one operation are these.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - t
     - Issue. The set's address and enable go to the four ways, whose macros capture them. The chain's head, tail and non-empty bit are read from the chain flops, and the set is compared with the previous operation's set into a one-bit register
   * - t+1
     - The read data arrive. When the previous operation writes the same set, its table write, which is under way in this cycle, replaces the way that it goes to. Tags, shares and removal sequences are compared in every way on that row, and the row and the compares are registered. A chain change of the previous operation is taken from the chain-update register
   * - t+2
     - The rules are applied, the insert way is chosen, and the shares left are selected by the hit from a subtraction made in every way. The write data, the event, and the chain-update register are registered, and the free map changes
   * - t+3
     - One table way is written, or the pending payload and the old tail's link word. The chain flops take the chain-update register, and the return register captures the event

Forwarding thus takes place at t+1, and no path runs from one operation's
stage t+2 to the next one's. The chain-update register holds the last chain
change until the next one, and the chain read port at issue and stage t+1 both
compare against it, so an operation always sees the chains as its
predecessor left them. SRAM read data are used only in the cycle after an
enabled read, since the macro drives unknown data after a cycle without one
and after a write.

The free map is one 256-bit map for the bank, changed at the end of t+2. Its
lowest free slot is looked up into a register one cycle later. Operations
reach t+2 at least two cycles apart, so that register is always current when
a park uses it, and the map is never forwarded by set. This meets case C2 of
BRU protocol models.

4.2 Walk
--------

In REPLAY the walk scans the chains' non-empty bits, 16 sets a cycle, from set
0 after END, and wraps until every chain is empty. Picking a chain takes the
chain read port for one cycle, in which no operation issues. The walk then
reads the head slot's payload and link word into its prefetch register, in a
cycle with no pending-store write, and its operation issues from that
register like a live one. The walk finishes each chain before it leaves it.
The next entry of the same chain follows about five cycles later, and the
scan resumes from the next set only once the chain is empty. A CLEAR or reset
ends the walk, which then holds no slot.

Every link write is snooped into the prefetch register, the whole link word
with the next slot and the fields of an ADD parked there, because an append
writes the link word of the old tail, which may be the slot that the walk
holds. Payload writes need no snoop, since a held slot is allocated and no
park can take it. When a walk operation pops its slot, the side, instrument
and price that the prefetch register holds for the next slot move into a
48-bit register of kept fields, and a walk operation of type ADD takes its
fields from there. The kept fields are not snooped, because the popped slot
is free again and a later park may take it and rewrite its link word. An ADD
parks only behind another operation and the walk finishes each chain, so an
ADD is never the first operation walked in a chain, and the fields kept at
the pop before it are its own. Assertions check at every walk operation that
its slot is the head of its chain, and that it is not an ADD when it is the
first one walked in its chain. This meets cases C1 and C12 of BRU protocol
models and findings R1 and R1.4-3 of BRU design review.

Live and walk operations alternate when both wait. A walk operation that
follows another one waits for a cycle in which no live operation waits, which
delays it by one cycle at most and lets the choice depend on registers only.
The bank leaves REPLAY for NORMAL when no chain is non-empty, the
chain-update register holds no change, the walk holds no slot, and no live
add, execute, cancel or delete is at t+2.

4.3 Credits, markers and clock gates
------------------------------------

Every operation that is not a marker reserves a return credit at issue and
gives it back at t+2 when it sends no event. Markers need none. The event
register is loaded at t+2 and the return register at t+3. The return register
drives a port and is never clock-gated.

A CLEAR blocks every later issue until its sweep ends. An operation ahead of
a CLEAR has its event on ``ret_valid`` by the time the CLEAR reaches t+2, so
every earlier event has left the bank before the sweep starts. During a sweep,
operations wait in the request FIFO. Request codes that the spine never sends
are taken without error (BRU interface, section 4.4).

The bank has 266 clock gates. There is one for the flops of each chain set,
four on the request FIFO entries, and one each on the free map and on the
operation, probe, write-data, event and prefetch registers.

5 Latency
=========

Latency runs from the top's input register (edge 0) to its output register.
It is equal for every bank by construction. Inputs enter in the south and
events leave in the north, so the request and return wires of every bank
together span the height of the die, and each wire has one cycle. All four
banks are copies of one hardened partition. The edges are the following.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Place
     - Registered at this edge, main path
   * - 0
     - foot
     - Input register, from the port (619 ps for messages and 501 ps for snapshots after the input delay)
   * - 1
     - foot
     - Choice between the streams, sequence check (48-bit serial compares), framing decision, mix of both IDs, operation register
   * - 2
     - foot
     - Credit check, replace half, crossbar launch register
   * - 3
     - bank
     - Request wire up to about 370 um, bank request register (FIFO bypassed when empty)
   * - 4
     - bank
     - Issue (t), live or walk choice, address and enable to the SRAMs, chain flop read by set (256 to 1)
   * - 5
     - bank
     - SRAM read (218 ps, 240 with its 10% derate), write forwarding, tag, shares and removal compares
   * - 6
     - bank
     - Rules, insert way, shares update, write data, event and chain-update registers
   * - 7
     - bank
     - SRAM write, return register in the interface band
   * - 8
     - head
     - Return wire up to about 370 um, merge FIFO entry (every return is written), one-hot grant register
   * - 9
     - head
     - Merge select from flops, inverse mix, output register, then 678 ps to the port after the output delay

Without contention an operation takes 9 cycles to every bank. The add half of
a replace follows its delete half one cycle later, or two when both go to one
bank, so its events leave at 9 and at 10 or 11 cycles, within the limit of 11.
The grant of the merge is decided a cycle early from registered state, and
``evt_ready`` only picks between the grant that stalls and the one that
advances. Flat timing across both levels covers the wires of edges 3 and 8
(section 8.3). The testbench measures 11 cycles at most and the same latency
to every bank (``latency_cycles`` 11, ``latency_spread_cycles`` 0, in the
sign-off runs of bank-final-3 and top-final-2). The rules for latency at the
ports are in BRU interface, section 11.

6 Throughput
============

The spine accepts one message per cycle, and a replace takes two. Each bank
retires one operation every two cycles, including back-to-back operations on
one order, which the forwarding of section 4 makes possible.

The request FIFO of each bank has 4 entries, and so does each bank's merge
FIFO in the head. A request credit returns to the spine five cycles after the
spine used it (launch, request register, issue, credit register, counter). A
return credit is reserved at issue and comes back about six cycles later,
when the event leaves the merge FIFO, or at t+2 when the operation sends no
event. At one operation every two cycles a bank needs three credits of each
kind in flight, so four entries keep it busy and absorb the spine's bursts.

The testbench measures these figures, which the specification limits as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Measured by
   * - ``spine_ops_per_kcycle``
     - at least 950
     - ``test=workload``
   * - ``bank_ops_per_kcycle``
     - at least 495
     - ``test=bank_throughput``
   * - ``latency_cycles``
     - at most 11
     - ``test=latency``
   * - ``latency_spread_cycles``
     - 0
     - ``test=latency``

7 Clocks, resets and modes
==========================

The unit has the clocks below.

.. list-table::
   :header-rows: 1
   :widths: 16 48 14 12

   * - SDC name
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - Port ``clk``
     - 1.176 ns
     - func
   * - ``axi_clk``
     - Generated clock on the output of the ICG cell in the divider's ``bru_clock_gate`` (``u_clocks/u_axi_divider``) in the foot, edges 1, 2 and 5 of ``core_clk``
     - 2.352 ns
     - func
   * - ``scan_clk``
     - Port ``clk``
     - 10 ns
     - shift

The divider is a clock gate whose enable is a toggle register on ``clk``, so
``axi_clk`` is synchronous to ``core_clk`` and no path between them is an
asynchronous crossing. The AXI4-Lite ports are timed against ``axi_clk``. The
toggle register drives ``axi_phase`` as well, which is therefore high in each
core cycle that ends at a rising edge of ``axi_clk``, so that the NIC's master
can run in phase. JOIN and COUNTER_CLEAR enter the core domain in those
cycles only, so each write acts once.

The two modes are func, with ``scan_en`` at 0, and shift, with ``scan_en`` at
1. Every clock gate takes ``scan_en`` as its test enable, so in shift mode the
divider passes every edge and both domains shift on ``scan_clk``.

The resets ``rst_n`` and ``s_axi_aresetn`` are asynchronous at the ports and
reset their domains synchronously, because ASAP7 scan flops have no
asynchronous reset. ``rst_n`` passes a ``bru_sync`` on ``clk``.
``s_axi_aresetn`` passes a ``bru_sync`` on ``clk``, the divider's reset, and
from there three ``clk`` flops and a ``bru_sync`` on ``axi_clk``, the AXI
domain's reset. The divider's gate is held open while both synchronized
resets are asserted, so that at power-on both domains see clock edges during
reset, and the toggle register is forced only then, so that a reset of either
domain alone keeps ``axi_clk`` and ``axi_phase`` at their cadence.

The three flops delay the AXI domain's release because of the gate. After
both resets are released together, the gate passes consecutive ``clk`` edges
up to one edge after the divider's reset rises, and an AXI flop released
among them would see one ``clk`` period on a path that is timed for two. The
third flop rises only after the gate has divided for one full ``axi_clk``
cycle, and the AXI synchronizer's two stages add two more edges, so from the
edge at which the AXI domain leaves reset every ``axi_clk`` period is two
``clk`` periods. The divider's reset clears all three flops at the next
``clk`` edge, so on assertion they add one edge only.

When ``s_axi_aresetn`` falls while the core reset is asserted, the gate
passes every ``clk`` edge from the second edge after the divider's reset
asserts, which can be up to two edges before the AXI domain is in reset. The
AXI registers may take any value on those edges, which are not timed, and are
reset on the next ones. The AXI4-Lite readies are 0 on those edges unless the
core reset is released in the same cycles, in which case a transfer can be
taken on an edge that is not timed. An AXI4-Lite master drives its valid
signals low while ``s_axi_aresetn`` is low, so only a master that breaks that
rule is affected. From release 1.2 the counters' read strobes are held off
while the divider's reset is asserted (section 12.2).

``s_axi_bvalid`` and ``s_axi_rvalid`` are forced low by the port
``s_axi_aresetn`` itself, without the synchronizers, so they are low in every
cycle in which it is low, at power-on and on the untimed edges above too. A
response pending when it falls is dropped with no handshake. The readies
follow the synchronized reset. The pending B and R flags behind the gate are
cleared only by the AXI domain's reset, so the port must stay low until that
reset has acted, or a response from before the reset would leave when the
port rises. This sets the minimum low time of ``s_axi_aresetn`` in BRU
interface, section 9, and the gate's path from the port to the two outputs
has a bound of its own (section 8.2).

The core reset, which resets the spine and drives the banks' ``rst_n``,
asserts three cycles after the synchronizer's output and releases one cycle
after it, so that every port closes before the logic behind it enters reset.
The AXI4-Lite readies fall at the next ``axi_clk`` edge after the
synchronizer's output, the input readies and ``evt_valid`` fall with the core
reset, and the head leaves reset one cycle after the rest. Each bank
registers its ``rst_n`` once more. The banks' reset sweep ends, like a
CLEAR's, with a CLEARED event, and the inputs open only once the head has
merged it. What a reset of each domain alone does at the ports is stated in
BRU interface, section 9.

Clock gates, synchronizers and SRAMs are used only through their wrappers
(``bru_clock_gate``, ``bru_sync``, ``bru_sram_256x128``,
``bru_sram_256x64``). Scan flops replace every flop (section 10). The kit's
fakeram simulation model ORs each write into the old word, so the project's
simulations use a plain-write model of the same macros.

7.1 Partition clock tree
------------------------

The partition's tree is planned from its floorplan (section 9.1). The clock
pin sits in the middle of the pin edge, among the request and return port
registers in the interface band, and the root buffer stands beside it. Two
logic regions are clocked. The interface band holds about 80% of the
registers, and the probe band holds the read registers and compare logic of
the four ways. Between them stand the pending-store column and the ways 0 and
1 column, which block M1 to M4, so every branch that reaches the probe band
crosses 34 um of macros on M6, in the lanes between the NIC bands and the
straps (section 9.4). The tree builder places no buffer over a macro, and a
crossing of 34 um on M6 adds about 5 ps.

The RTL has 266 clock gates, 256 of them for the chain flops with 17
registers each. A gate whose registers lie on both sides of a tall macro
column is copied, with the same clock and enables, once for each side that
holds its registers. Every gate, copied or not, is placed at the centre of
its own registers before the tree is built, so that no gated branch crosses a
column and each gate's branch is as short as its registers allow.

The tree builder sizes its buffers on estimated clock wires at M4's
resistance and capacitance. Sized at M5, the tree of one partition routed a
BUFx8 net to 17 leaf buffers over about 80 x 80 um at 383.7 ps at SS, and
at M3 the same net came out at 360.2 ps; at M4 no net of the tree was over
the slew limit (runs release-run-13 and bank-final-10).

Each set's chain bits feed their own read multiplexers, so the 17 registers
behind one chain gate spread over the height of the interface band, and one
leaf of nine such registers over 94 um reached 84.8 ps of clock-pin slew at
TT against 60 ps (run bank-final-10). After the tree is built, every leaf
taller or wider than 48 um is cut into groups no larger, each with a copy
of the leaf buffer at its centre on the same gate output (``leaf_split.tcl``,
without the repeaters that the top adds). In run bank-final-11 this split 67
leaves, and no clock pin was over the limit.

The tree builder can also hang leaf buffers on a branch driver across an
SRAM column from them. In release 1.6's first partition one BUFx8 at the
west side drove 17 leaf buffers, five of them 42 to 54 um east of it, which
reached 391 ps of slew at SS and clocked 96 port registers up to 130 ps
after the mean. On a branch net of clock buffers alone, the loads more than
40 um east or west of the driver therefore go to one copy of it on the same
input net, at their centre (``branch_split.tcl``), where two or more such
loads exist.

The SRAMs' clock pins are taken off the tree builder's nets and tapped from
the built tree, each through a buffer of its own at the tap and repeaters
every 40 um to the clock pin. The tap is chosen so that the SRAM's clock
arrives 60 ps at FF before the tenth percentile of the registers that drive
its inputs. The macros need 50 ps of hold. With the 8 ps hold uncertainty,
the flow's 10 ps hold margin and about 5 ps of derate on the divergent clock
branches, less the scan flop's clock-to-output of about 30 ps at FF, a lead
of about 43 ps covers the hold time without buffers on the inputs, so 60 ps
leaves 17 ps for the tap's error. The few registers that are earlier than the
tenth percentile get hold buffers from repair. At SS the lead grows with the
delays to about 100 ps. That costs the register-to-SRAM paths 100 ps of setup
and gives the read paths, which start 218 ps after the SRAM's clock, the same
amount.

The targets below are derived from the stage delays measured at SS in the
first routed partition (run bank-final-1). The farthest register lies about
170 um (Manhattan) from the clock pin. The port takes about 15 ps, three
trunk stages about 35 ps each and the gate about 35 ps. Below a gate with
150 to 310 registers the branch has three buffer levels, about 110 ps, so a
register is reached after about 265 ps, or about 350 ps where a buffer
drives a cluster of gates. The tree builder balances the free branches
against the gated ones, so the registers without a gate get the same delay.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Limit
   * - Mean insertion delay at SS
     - 270 to 350 ps
     - 
   * - Skew of the port registers against the mean, every corner
     - 40 ps
     - 58.8 ps
   * - Clock-pin slew at TT
     - 45 ps
     - 60 ps
   * - SRAM clock lead at FF
     - 60 ps
     - 
   * - Hold buffers after the tree and routing
     - 2,000 at most
     - 

7.2 Top clock tree
------------------

From release 1.3 the top's clock is planned from its floorplan (section 9.2)
instead of being left to the tree builder's balancing against the
partitions' timing model. This section states the plan, derives its figures
and gives the measurements that changed it; the runs are named in section 10
and in the run records.

**Release 1.1 and 1.2.** The tree builder took each partition's clock pin as
a sink whose insertion is its model's latest (375 ps at SS), not the mean of
its registers (319.1 ps at SS, 199.1 ps at FF, from the routed partition's
views), and balanced the top's registers to it with 111 delay buffers in the
tree. It reached the north copies' pins at 330.8 and 325.8 ps at SS and
225.4 and 231.7 ps at FF (run top-final-6, before any delay at the pins).
The copies' pins were then delayed by 23 BUFx12 in chains of 4 to 7, and
535 leaf delay buffers held the early leaves to the mean. In the flat timing
of release 1.1's top (run top-recovery-0) the top's registers are clocked
759.5 ps after the port at SS, the copies' registers are 22.4 ps early to
2.3 ps late against them, and the copies' flop-weighted mean offset is
-11.3 ps. The clock network and the hold buffers take 5.677 mW of the top's
11.848 mW.

**Floorplan.** The clock port ``clk`` lies on the south edge at
x = 124.7 um. The copies' clock pins lie on their spine edges, at x = 108.8
and 143.2 um, at y = 126.5 um (``u_bank0``, ``u_bank1``) and 368.5 um
(``u_bank2``, ``u_bank3``), 115.0 um above each partition's origin (section
9.3). The spine's centre line is x = 126.1 um, so the north pins lie about
366 um above the port and 17 um across.

**Trunk.** The partitions' clock pins are taken off the tree builder's net,
which then builds the tree of the top's 5,740 registers alone. A trunk runs
up the spine's centre line from 3 um above the port to the north pin row,
with one buffer exactly level with each pin row (the taps). Each copy's
clock pin is driven by one buffer of its own, 3 um outside the partition and
level with the pin, fed from its row's tap (design review, P4); that buffer
is counted in every delay below. Nothing else hangs on the trunk but the
top's tree (below).

The first version (run top-recovery-1) used BUFx12, the tree's own buffer,
every 60 um. Its stage delay had been estimated at 26 ps at SS from the
platform's clock-wire values (M5: 19.3 ohm/um and 0.172 fF/um) and the
22 ps BUFx12 steps of release 1.1's chains; at placement estimates a 60 um
stage took 35 to 39 ps and a 40 um stage 31 ps, and the north pins were
reached at 333 ps at SS, no sooner than in release 1.1. Chains of BUFx12,
BUFx12f, BUFx16f and BUFx24 every 40 to 120 um were then timed on that
database from the port to the north row (placement estimates, clock wires on
M5, a BUFx12 as the load):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Buffer, spacing
     - 40 um
     - 60 um
     - 89 um
     - 119 um
   * - BUFx12, SS / FF (ps)
     - 326.2 / 202.3
     - 271.5 / 172.0
     - 242.3 / 160.0
     - 234.5 / 159.3
   * - BUFx12f, SS / FF (ps)
     - 264.4 / 167.7
     - 224.0 / 146.4
     - 204.9 / 139.5
     - 201.5 / 141.4
   * - BUFx16f, SS / FF (ps)
     - 284.6 / 184.5
     - 238.8 / 159.3
     - 216.3 / 149.5
     - 211.4 / 150.2
   * - BUFx24, SS / FF (ps)
     - 329.2 / 216.9
     - 270.3 / 182.5
     - 239.8 / 167.9
     - 232.5 / 166.4

The trunk is therefore BUFx12f every 120 um at most, with BUFx12f drivers.
The 241.9 um between the two pin rows take three stages, so the trunk has
six buffers, at 3, 64.8, 126.5 (south tap), 207.2, 287.8 and 368.5 um
(north tap). With the partitions 5.76 um shorter, two north stages and
five buffers (runs top-recovery-2 and top-recovery-3, placement estimates),
it reached the south pins at 140.2 ps at SS and 85.8 ps at FF and the north
pins at 246.7 and 165.5 ps, 84.1 and 59.9 ps sooner than release 1.1's tree
(design review, P3: 30 and 20 ps were needed), and the north copies'
registers at 565.8 ps at SS and 364.6 ps at FF.

**The top's tree.** The tree builder's root load (its first buffer) hangs
on the trunk node nearest it, so that the copies' clocks and the top's share
the trunk up to there and on-chip variation is not counted on that part. In
run top-final-9 the root lies near y = 95.3 um and hangs on the node at
64.8 um. Hung on the south tap of release 1.3's floorplan, the top's tree
alone reached its registers at 465.0 ps at SS and 286.7 ps at FF.

**Balance.** The top's tree is delayed by BUFx12 between its trunk node and
its root, and each copy by BUFx12 between its tap and its driver. One step
is about 23.7 ps at SS and 13.5 ps at FF. The trunk's BUFx12f and the
partition's own tree scale less from SS to FF than the top's tree, so no
count brings both corners' offsets to zero. The counts are chosen together:
the top's registers stay at 596 ps at SS or less, and the search minimizes
the larger of the SS and FF flop-weighted mean offsets plus half the largest
single offset. On run top-recovery-3 it chose 5 buffers for the top's tree,
6 for each south copy and none for the north copies: the top's registers at
578.8 ps at SS and 354.4 ps at FF, the copies' offsets +10.5, +9.4, -17.8
and -18.5 ps at SS and +8.9, +7.9, +7.5 and +6.9 ps at FF, and their
flop-weighted mean offsets -4.1 ps at SS and +7.8 ps at FF (placement
estimates). The copies' registers are 27,380 of 33,120, so their mean
offset moves the mean of all registers, from which the top's port budgets
count, by 0.83 of it (design review, P2). Delay is still needed at the
south copies, whose pins lie 242 um nearer the port, and at the top's tree,
which is about 100 ps faster than a copy's pin and tree.

Routed, the figures moved: in release-run-11's flat timing the top's
registers are clocked at 599.0 ps at SS and 380.1 ps at FF, the copies'
offsets are -5.2, -5.6, +5.9 and +5.3 ps at SS and -9.7, -10.2, +23.9 and
+23.3 ps at FF, and the flop-weighted mean offsets +0.1 and +6.8 ps.
Routing made the north pins 36 ps later at SS and 40 ps later at FF than
the placement estimates (runs top-recovery-3 to -5 vary by up to 14 ps),
since the long BUFx12f stages carry much of their delay in wire, which has
the same delay at SS and FF with ASAP7's one set of RC rules. The targets
are met, the 600 ps with 1.0 ps to spare.

**Estimates.** The balance reads the clock wires at the resistance and
capacitance of M3 (``TRUNK_ESTIMATE_LAYER``), and the steps after it again
at M5, as the tree builder does. The long trunk stages and the top's long
leaf nets come out slower after extraction than at M5, while the south
copies' delay, which lies mostly in cells, does not. On release-run-12's
routed top (run top-trunk-1), placement estimates read the top's registers
at 583.6, 601.6 and 607.8 ps at SS with clock wires at M5, M4 and M3,
against 614.9 ps extracted. At M5 the south pins read 4 ps early and the
north pins 47 ps early, so the balance had left the south copies 33 ps
before the top's registers. At M3 the south pins read 6 ps late and the
north pins 4 ps late, which brings all three within 7 ps of extraction.
Wide wires on the trunk (0.12 um on M4 and M5, 0.16 um on M6 and M7) carry
more capacitance than they save in resistance at these lengths, and made
the trunk slower in run top-trunk-1, so the trunk keeps the default width.

**Top limit.** The top's registers may be delayed to 596 ps at SS
(``TRUNK_TOP_LIMIT_PS``), 4 ps under the 600 ps target, because with M3
estimates they come within about 1 ps of extraction (run top-final-9:
568.4 ps estimated, 569.1 ps in flat timing). In that run the north copies
came 20 ps after their estimate, at +35.6 and +35.1 ps against the top's
registers at SS and +47.3 and +46.8 ps at FF, over the 40 ps of the targets
at FF. A fourth delay buffer ahead of the top's tree, estimated at 592.1 ps,
would have brought them within 40 ps at FF, and a limit of 590 ps kept it
out.

With release 1.5's partition (run bank-final-11) the copies' registers sit
325.2 ps at SS and 204.4 ps at FF from its pin, 10 ps sooner than in run
bank-final-10. In release-run-15 the balance estimated the north copies
31.7 ps after the top's registers at SS and 31.8 ps at FF, and flat timing
read the top's registers at 584.1 ps at SS and the copies at -17.3 to
+33.3 ps at SS and -18.6 to +32.9 ps at FF, with flop-weighted offsets of
+8.5 and +7.8 ps. Every target is met.

The rest of the tree is release 1.1's: leaves taller than 24 um split at
their register groups, early leaves delayed to the mean of all registers,
and the divider's gate balanced as a gate of ``core_clk``. Two changes
follow the hold buffers' map of the first versions (runs top-recovery-0 to
-2, section 10): the leaves of registers that capture input ports may stay
up to 30 ps early, and the scan chains, still regrouped by clock leaf,
follow a walk of the clock tree with the latest branch first, so that a hop
between leaves joins siblings.

**Targets** (release 1.3). Flat timing (``make flat-timing``) measures them
in func mode at SS and FF and fails on a miss.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Figure
     - Target
     - Release 1.1 (run top-recovery-0)
   * - Mean clock insertion of the top's registers, routed flat, SS (FF also read)
     - 600 ps at most
     - 759.5 ps (FF 469.6 ps)
   * - Each copy's registers against the top's, mean, SS and FF
     - 40 ps apart at most
     - -22.4 to +2.3 ps at SS, -8.4 to +16.0 ps at FF
   * - Copies' flop-weighted mean offset against the top's registers, SS and FF
     - 10 ps at most
     - -11.3 ps at SS, +5.2 ps at FF

8 Timing budgets
================

8.1 Uncertainty and derates
---------------------------

Timing is closed at SS (0.63 V, 100 C) for setup and hold, and at FF for
hold. Clock uncertainty is 28 ps for setup and 8 ps for hold, in both modes.
On-chip variation is 5% early and late on cells and nets, and 10% on the
fakeram instances, which have a typical view only. Every figure that rests on
the fakeram views is an estimate.

8.2 Top ports
-------------

The top's port budgets come from the requirements. They are given below as
the delay outside the unit, counted from the mean clock arrival at the port
registers. Minimum delays are 0, every input is driven by a BUFx4 and every
output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Left inside (ps)
   * - ``msg_*``
     - ``core_clk``
     - 529
     - 529
     - 619 to the input register
   * - ``snap_*``
     - ``core_clk``
     - 647
     - 647
     - 501 to the input register
   * - ``evt_*``
     - ``core_clk``
     - 470
     - 470
     - 678 from the output register
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,176
     - 1,176
     - 1,148 of the 2,352 ps period
   * - ``axi_phase``, ``scan_en``, ``scan_in``, ``scan_out``, resets
     - ``core_clk``
     - 588
     - 588
     - 560
   * - every port, shift mode
     - ``scan_clk``
     - 4,000
     - 4,000
     - 5,972

The ready of each input stream and ``evt_ready`` take the budget of their
stream. The resets also have a maximum delay of two clock periods from the
port to every synchronizer, with clock latency ignored, and no hold check,
because a synchronizer's first stage takes the asynchronous edge at any time.
The bound is two periods because the port's budget counts from the mean clock
arrival, about 600 ps after the clock tree, while the bound counts from the
clock source. The path from ``s_axi_aresetn`` through the gate to
``s_axi_bvalid`` and ``s_axi_rvalid`` (section 7) has a bound of three
periods (3,528 ps) in func mode, because it also takes the output budget. It
has no hold check either, because the master is reset by the same port and
discards what it samples as the port falls, and the valids never rise with
the port, since the synchronized reset has cleared both pending flags before
the port is released.
The snapshot stream has the smallest margin because the recovery engine that
drives it sits across the die.

8.3 Partition ports
-------------------

The partition's port budgets give the top's side of each partition port as
a delay outside the partition, counted from the mean clock arrival at the
copy's registers, as the top's own ports do (section 8.2). One set holds for
all four placed copies, mirrored ones included. Each request is launched by
a spine register in the foot and captured by the bank's request register,
and each return is launched by the bank's return register and captured by
the head's merge FIFO, so every bank port sits on a path with one register
on each side and a long wire between them. Of the 1,148 ps left after the
setup uncertainty, the top's side is the port delay of the partition's
constraints, and the partition's side is the rest.

The farthest request pin lies in a north bank, at y = 362.9 um on the
outline of section 9, about 354 um above the foot and 17 um across from the
spine's centre. The south banks' request pins lie at most about 111 um above
the foot. The farthest return pin lies in a south bank at y = 132.5 um, about
354 um below the head. The budgets rest on an estimate made before any
routed run, in which a repeated wire of 345 um took about 225 ps at SS, the
spine's part of a request about 300 ps and the bank's about 80 ps, which gave
the top 800 ps and the bank 348 ps.

The final budgets are those of the partition's constraints
(``constraints/bru_bank_func.sdc``, ``constraints/bru_bank_shift.sdc``) and
of its sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 20 20

   * - Ports
     - Mode
     - Top's side (ps)
     - Partition's side (ps)
     - Minimum delay (ps)
   * - every input but the clock, ``scan_en`` and ``scan_in``
     - func
     - 800
     - 348
     - 0
   * - ``scan_in``
     - func
     - 860
     - 288
     - 0
   * - every output
     - func
     - 800
     - 348
     - -40 (release 1.1 and 1.2: 0)
   * - every input but the clock and ``scan_en``
     - shift
     - 4,300
     - 5,672
     - 0
   * - every output
     - shift
     - 4,300
     - 5,672
     - -40 (release 1.1 and 1.2: 0)

The clock has no delay budget, and ``scan_en`` is held by case analysis, at
0 in func and at 1 in shift.

**Hold shares** (from release 1.3). Each side's hold share is credited with
what the other side guarantees and checks in its own sign-off:

- An input's minimum of 0 means that the top changes no input before the
  copy's mean clock arrival. The partition's request inputs hold by only
  +0.6 ps at FF against that (its sign-off, release-run-10), so the
  partition has nothing to give back on its inputs, and the top keeps this
  share.
- An output's minimum of -40 ps means that the partition guarantees that no
  output changes before 40 ps after the copy's mean clock arrival, with the
  partition's 8 ps of hold uncertainty on top; its own sign-off checks it
  in both modes. Every output leaves a register of the partition through
  its tree, the flop's clock-to-output and a port buffer: the earliest,
  ``ret_data[51]``, changes 55.4 ps after the mean at FF and 111.1 ps after
  it at SS, and holds the guarantee by +7.4 ps at FF and +63.1 ps at SS, in
  func and shift mode alike (run bank-budget-1: the partition of
  release-run-10, timed by ``signoff run --only timing`` with these
  budgets, 8 of 8 groups passed). Release 1.1 and 1.2 held the outputs at
  0, so the top had to hold every return past the copy's mean on its own,
  and the hold pass built that with buffers on every return path.

The top's hold pass after the tree (section 10) reads each copy at these
budgets: each copy's clock-to-output arcs (minimum) take the copy's mean
latency plus the 40 ps, and its hold checks the mean plus the input's
minimum. With the copies' registers and the top's within about 19 ps at SS
and 9 ps at FF (section 7.2), a return into the head's merge FIFO keeps
about 40 - 9 - 8 = 23 ps at FF before the capture flop's hold time, less
the pessimism of on-chip variation on the clock paths that the copy and the
capture register do not share: 5% of each side's latency beyond the south
tap, about 27 ps at FF and 48 ps at SS. Most returns therefore need no
buffer at FF, and some still need one at SS, where the copies' own
clock-to-output gives more (111.1 ps after the mean) than the budget
credits (run top-recovery-3: 522 buffers on returns before routing, most
of them from the pass's SS session, against 1,986 in release 1.1). A request keeps the launch flop's
clock-to-output of about 30 ps at FF against 8 ps of uncertainty and the
same pessimism.

The partition's own flow, its mode checks and its threshold-voltage ECO read
the same budgets as its sign-off (``constraints/bru_bank_func.sdc`` and
``bru_bank_shift.sdc``), so hold repair holds every output 40 ps past the
mean clock arrival with the flow's margin on top.

Each group's use comes from flat timing (``make flat-timing``: both levels'
routed netlists and SPEF, each copy in its placed context), counted as the
partition's constraints count it: an input at its first leaf pin inside the
copy, an output at its driver inside the copy, both from the copy's mean
clock arrival. The top's latest use is the worst of the four copies at SS in
run top-final-8, with the copy that sets it. The partition's use is 348 ps
less the worst setup slack of the group's paths in the partition's own
timing at SS, read by an sta session on the sign-off layout of the
partition of release-run-3 (the partition of top-final-7 and top-final-8)
with its SPEF and functional constraints at a top's side of 800 ps; its
hold slack at FF and SS is read there too, against the minimum of 0. The
earliest figures are those after the hold pass of section 10 (run
top-final-8).

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 14 14 12 14

   * - Ports (func mode)
     - Top's side (ps)
     - Top's latest use at SS (ps)
     - Top's earliest at FF (ps)
     - Top's earliest at SS (ps)
     - Partition's use at SS (ps)
     - Partition's hold slack at FF / SS (ps)
   * - ``req_valid``, ``req_data``
     - 800
     - 526.9 (``u_bank2``)
     - 8.2 (``u_bank1``)
     - 46.0 (``u_bank0``)
     - 243.2
     - 0.6 / 44.3
   * - ``ret_credit``
     - 800
     - 323.2 (``u_bank1``)
     - 29.1 (``u_bank3``)
     - 74.3 (``u_bank2``)
     - 286.7
     - 6.4 / 55.4
   * - ``rst_n``
     - 800
     - 528.7 (``u_bank2``)
     - 153.6 (``u_bank1``)
     - 299.7 (``u_bank0``)
     - 242.6
     - 20.9 / 56.5
   * - ``scan_in``
     - 860
     - 823.1 (``u_bank3``)
     - 27.4 (``u_bank2``)
     - 47.4 (``u_bank2``)
     - 233.8
     - 9.6 / 61.2
   * - ``req_credit``
     - 800
     - 253.4 (``u_bank0``)
     - 70.0 (``u_bank0``)
     - 85.1 (``u_bank3``)
     - 213.5
     - 95.5 / 175.1
   * - ``ret_valid``, ``ret_data``
     - 800
     - 543.9 (``u_bank2``)
     - 24.1 (``u_bank0``)
     - 42.0 (``u_bank1``)
     - 220.9
     - 47.4 / 103.0
   * - ``sts_*``
     - 800
     - 363.7 (``u_bank2``)
     - 58.6 (``u_bank1``)
     - 120.6 (``u_bank1``)
     - 233.5
     - 56.7 / 120.2
   * - ``cnt_*``
     - 800
     - 302.4 (``u_bank2``)
     - 58.8 (``u_bank1``)
     - 121.0 (``u_bank1``)
     - 234.4
     - 55.4 / 117.9
   * - ``scan_out``
     - 800
     - 723.7 (``u_bank1``)
     - 103.4 (``u_bank0``)
     - 167.5 (``u_bank2``)
     - 287.6
     - 83.9 / 170.5

One budget serves every group but ``scan_in``. The earlier revision (run
top-final-2) gave each group its own split, when the top's registers were
clocked 140 to 174 ps after the copies at SS; that offset raised the top's
use on every input and lowered it on every output. Since run top-final-7
clocks the copies with the top's registers (section 10), every other
group's latest use fits the top's 800 ps with at least 76.3 ps to spare
(``scan_out``), and the partition's worst use is 287.6 ps (``scan_out``)
of its 348 ps. ``scan_in`` is timed in func mode too, since the kit's scan
flop checks its scan input without a condition on the enable, and its top
side starts at the top's own ``scan_in`` ports with their 588 ps (section
8.2): it reached 823.1 ps in ``u_bank3``, once the hold pass held each scan
hop into a copy until the copy's mean. It gets 860 ps and the partition
288 ps, 36.9 and 54.2 ps over the two uses. The partition's flow keeps
800 ps on ``scan_in`` (its flow constraints), which leaves the partition
348 ps there, 60 ps more than sign-off, so the partition's sign-off is the
tighter check: at 860 ps ``scan_in`` became the worst path of timing-driven
placement, and the placement no longer reproduced the partition whose views
are committed (first start of release-run-7, stopped at placement).

In shift mode the top's own ``scan_in`` budget of 4,000 ps (section 8.2)
ends at the partitions' ``scan_in`` pins, so the top's side of a shift path
is that budget and its wire: 4,181.2 ps at SS in run top-final-7 and
4,215.2 ps in top-final-8. The top
gets 4,300 ps there, on every port, and the partition keeps
10,000 - 28 - 4,300 = 5,672 ps.

The minimum is the part that the flow has to build in. Repaired against the
partition's timing model, the top's side leaned on the partition's own
clock-to-output: in run top-final-7 every flat path was met, yet outputs
used down to -82.4 ps at SS and -45.2 ps at FF (``ret_data`` of
``u_bank0``, into the head's merge FIFO), and seven ``req_data`` inputs of
``u_bank1`` -2.9 ps at FF. The top's registers that capture the outputs
are clocked over a spread of about 100 ps (709 to 810 ps at SS), so no
single move of a copy's clock serves them all. No single minimum could have
covered both corners with that partition either: its outputs' hold slack
against a minimum of 0 is 47.4 ps at FF (``ret_data[51]``), while the top
needed them held 82.4 ps past the copy's mean at SS. The top's hold pass
after the tree therefore reads each copy at its budget (section 10), and
repairs the top's side to the minimum at each corner.

With these budgets the flat timing of run top-final-8 finds no port of any
copy over its budget, in func and shift mode, at SS and FF
(least early use +8.2 ps at FF and +42.0 ps at SS in func mode, +3.4 ps at
FF in shift mode; most used late 823.1 ps of ``scan_in``'s 860 ps). The partition's own timing meets the same
budgets (``signoff run signoff/bru_bank.toml --only timing``: 8 of 8 groups
passed on the partition of release-run-3). Run release-run-7, a whole
``make signoff`` from a clean clone with these budgets, repeated these
figures and gave SIGNOFF PASS at both levels.

9 Floorplan
===========

9.1 Partition outline
---------------------

The partition's outline follows from 53% utilization of its core. It is
derived from the routed areas of run bank-final-9, as counted by
``make check-utilization``, which are the following.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - bank-final-9 (um2)
     - Basis
   * - Standard cells
     - 5,045.6
     - Routed, fill and decap cells left out
   * - Taps and end cells
     - 117.0
     - 
   * - Macros
     - 7,724.6
     - Five 256x128 (16.72 x 84 um) and one 256x64 (16.72 x 42 um)
   * - Total
     - 12,887.2
     - 

At 53% the total needs 24,315 um2 of core. The core keeps its width of
107.46 um, which holds the interface band, the three macro columns and the
probe band (table below), so 53% needs a core height of 226.27 um. The die's
height moves in steps of the NIC band pitch of 5.76 um, so that every copy
keeps its bands and pins in place (section 9.2), and the core keeps a margin
of 1.08 um on every side. A die of 39 pitches would give 53.90% and one of
40 pitches 52.63%, so the outline is 40 pitches, the step nearest 53%, and
its sizes are the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Die
     - 109.08 x 230.40 um (25,132 um2), 40 band pitches, 1,200 steps of 0.192 um in height
   * - Core
     - 1.08 to 108.54 um in x and 1.08 to 228.96 um in y, 107.46 x 227.88 um (24,488 um2)
   * - Rows
     - 844 of 0.27 um
   * - Utilization, run bank-final-9
     - 52.63% (12,887.2 of 24,488 um2)

The floorplan check (section 10) accepts 53% plus or minus 0.67 points once
routed, which is half the change that one band pitch of height makes
(53% x 5.76 / 227.88 / 2), and while placed a window lowered by the growth
still to come. Run bank-final-9 lies within it. A routed run outside the
window has the outline derived again from 53%, and the outline may grow only
within the outline goal of the limits (26,389 um2).

The master is drawn for the east side, with its pins on its west edge. From
west to east its core holds the bands and macro columns below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Column
     - x (um)
     - Contents
   * - Interface band
     - 1.08 to 29.16
     - Request and return registers, chain flops, free map
   * - Pending store
     - 29.16 to 45.88
     - 256x64 link macro below, 256x128 payload macro above, pins west
   * - Gap
     - 45.88 to 46.98
     - 1.10 um between the backs of two macro columns
   * - Ways 0 and 1
     - 46.98 to 63.70
     - Two 256x128 macros, pins east
   * - Probe band
     - 63.70 to 91.80
     - Room for the logic at the ways' pins, which all four ways face
   * - Ways 2 and 3
     - 91.80 to 108.52
     - Two 256x128 macros, pins west, on the core's east edge

The lower macro of each column is flipped, so that the read ports of both
macros meet in the middle of the column, where the read registers and the
compare logic behind them sit. Each column is centred in height and starts in
the middle of a NIC band, where no M6 strap runs. The SRAMs are clocked ahead
of their registers (section 7.1), which covers the macros' hold time, so a
strip of 3 um along the inputs of every macro keeps room for one repair
buffer an input during global placement, 708 inputs and about 52 um2 in all.

9.2 Top outline and spine
-------------------------

The top's outline follows from the partition's size by the rules below, so
it moves when the partition does. Partition origins lie on multiples of
5.76 um in y, the period of the NIC's M6 bands (section 9.4) and a multiple of
0.192 um, the common pitch of M4 (0.048 um) and M6 (0.064 um). Every copy then
keeps its pins on the top's M4 and M6 tracks and sees the same bands. Only the
y grid matters for the pins, since all of them are on vertical edges. The
sizes for the partition of 109.08 x 230.40 um are the following.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Item
     - Size (um)
     - Rule
   * - Foot
     - 11.52
     - The multiple of 5.76 um nearest 13 um
   * - Channel
     - 11.52
     - North row at 253.44 um, the multiple of 5.76 um that leaves a channel nearest 10 um within 4 to 12 um (the other candidate leaves 5.76 um)
   * - Outline
     - 252.288 x 504.576
     - Twice as tall as wide, with the width on a 0.216 um step and at least 252.16 um (two partitions and a 34 um spine) and 247.92 um (half the height of the north row, a partition and a 12 um head)
   * - Spine
     - 34.128
     - The width less two partitions
   * - Head
     - 20.736
     - The height less the north row and a partition

The spine rule sets the width, so the head takes the rest of the 2:1 height
and is taller than the 12 um that the merge and output registers need. The
instances are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 20

   * - Instance
     - Corner
     - Origin (um)
     - Orientation
   * - ``u_bank0``
     - south-west
     - (0.0, 11.52)
     - MY
   * - ``u_bank1``
     - south-east
     - (143.208, 11.52)
     - R0
   * - ``u_bank2``
     - north-west
     - (0.0, 253.44)
     - MY
   * - ``u_bank3``
     - north-east
     - (143.208, 253.44)
     - R0

The west pair mirrors the east pair about the y axis, so every partition has
its pins on its spine-facing edge and its macro-to-pin paths alike. The spine
is the strip on the vertical centre line, at x = 126.144 um, and its width is
set by the wires that run up it. At the channel between the south and north
partitions about 750 wires cross (the north banks' request buses, the south
banks' return buses, and status, counter, credit, reset and scan wires),
which take about 60% of the strip's vertical M5 and M7 tracks and leave the
rest for the M7 straps and the spine's own wiring.

The requirements place the message, snapshot and AXI4-Lite ports on the
south edge and the event ports on the north edge, and leave the scan ports
free. The scan ports of the chains through a north partition therefore leave
on the north edge beside that partition, so that their hops do not cross the
die (with them at the foot, run top-final-1 read -410.7 ps of setup from
``scan_in`` to the north partitions). The ports lie in the windows below,
given in um from the centre line, east positive. Chain 4b+c is chain c of
``u_bank``\ b, and chains 16 to 19 are the top's own.

.. list-table::
   :header-rows: 1
   :widths: 54 14 32

   * - Ports
     - Edge
     - Window (um)
   * - ``clk``, ``rst_n``, ``s_axi_aresetn``, ``scan_en``
     - south
     - -1.5 to 1.5
   * - ``msg_*``
     - south
     - -61.5 to -1.5
   * - ``snap_*``
     - south
     - 1.5 to 41.5
   * - ``s_axi_*`` (except the reset), ``axi_phase``
     - south
     - 41.5 to 71.5
   * - ``scan_in``, ``scan_out`` of chains 0 to 7 and 16 to 19
     - south
     - -71.5 to -61.5
   * - ``evt_*``
     - north
     - -40 to 40
   * - ``scan_in``, ``scan_out`` of chains 8 to 11 (``u_bank2``)
     - north
     - -50 to -40
   * - ``scan_in``, ``scan_out`` of chains 12 to 15 (``u_bank3``)
     - north
     - 40 to 50

9.3 Partition pins
------------------

A partition has 374 signal pins on its west edge, centred on the 0.192 um
grid plus the track offset of their layer and 0.288 um long. The request bus
and its credit (188 pins) sit in the lower half, from y = 2.1 to 109.5 um,
facing the foot. The clock, the reset, status, counters and scan (24 pins)
sit around the middle, from 110.6 to 119.8 um, with the clock at 115.0 um,
and the return bus and its credit (162 pins) in the upper half, from 121.0
to 228.3 um, facing the head.
Within each group the pins alternate between M4 and M6, and a pin whose M6
place would come within 0.048 um of a NIC band or a strap lane stays on M4, so
most pins are on M4 (294 of 374). The tracks on the 230.40 um pin edge are
counted below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Layer
     - Pitch (um)
     - Tracks
     - Use
   * - M4
     - 0.048
     - 4,800
     - Signal pins at 0.192 um, 1,200 places for 374 pins
   * - M6
     - 0.064
     - 3,600
     - NIC bands 1,200 tracks, strap lanes about 600 tracks, signal pins in the rest

9.4 Layers and power
--------------------

The layers of each level are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Level
     - Signals
     - Power
   * - partition
     - M2 to M6, no M6 in the NIC bands
     - Rails on M1 and M2, straps on M5 and M6, pins on M6
   * - top
     - M2 to M7, no M6 in the NIC bands
     - Straps on M5 to M7, M8 under the bump rows, M9 between the bump columns, slotted pads on M9

The NIC keeps one third of the M6 tracks over the unit for its own buses. A
band of 1.92 um (30 tracks) starts 1.92 um above every multiple of 5.76 um
(90 tracks) from the level's origin and runs across the whole die. Both levels
keep every band as an M6 routing blockage, and neither places an M6 shape in
a band. The M6 power strap pairs (0.288 um wide, 0.096 um apart) are centred
in lanes of 0.96 um on the multiples of 5.76 um, midway between two bands, at
both levels. The power grid tool counts strap offsets from the core's edge,
which lies 1.08 um above the die origin, so the flow subtracts that margin
when it places the straps.

The M5 strap pairs (0.12 um wide, 0.072 um apart) run every 2.7 um in the
partition and every 5.4 um at the top. The partition's pitch was halved
after run bank-final-3, in which the clock buffers of the interface band
dropped 0.78% on VDD and 0.81% on VSS with straps every 5.4 um, above the
partition's share of 0.5% (section 9.5).

No top strap on M5 or M6 comes within 0.128 um of a partition's signal pins,
so that the router can end a wire on any pin and drop a via beside it. A V6
cut of 0.032 um with 0.011 um of end enclosure on each side and 0.072 um of M6
spacing to a wide strap need 0.126 um, rounded up to two M6 tracks. The
keep-out runs along the pin edge of all four partitions, mirrored ones
included, over the partition's height (x = 108.664 to 109.208 um in the west
and 143.080 to 143.624 um in the east). An M7 strap that would fall in it is
left out. In run top-final-1, without the keep-out, the VSS straps on M6 ran
against the east partitions' ``ret_data`` pins, which left 16 router
violations, one LVS short and M6.AUX.3 errors.

Bump cells are 16 um pads on M9, drawn slotted because the kit's M9 is at
most 2 um wide. Each pad has four bars of 1.6 um, one over each of the four
M8 straps of its rail at -6, -2, 2 and 6 um from the pad's centre, joined by
a bar of 1.6 um at each side. The three slots between the bars are 2.4 um,
above the 1 um spacing of wide M9. A column of bumps stands over each table
column of every partition, and columns are added evenly between them so that
no two are more than 50 um apart. Rows are 25 um apart with the rails
alternating, so each rail's bumps are 50 um apart along a column. On the
outline of 252.288 x 504.576 um these rules give the grid below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Columns, x of the pad centres (um)
     - 8.920, 53.740, 102.009, 150.279, 198.548, 243.368 (44.8 to 48.3 um apart)
   * - Rows, y of the pad centres (um)
     - 14.788 + 25 k for k = 0 to 19, VDD at even k and VSS at odd k
   * - Bumps
     - 120, of which 60 VDD and 60 VSS

Four M8 straps of the row's rail, 1.6 um wide, run under every pad row, and
each pad joins every one of them by V8 arrays every 2 um, 32 arrays a pad and
3,840 in all. M9 straps of
1.6 um, 5 um apart with the rails alternating, fill the gaps between the pad
columns at least 2 um clear of the pads. The connections from M6 to M7 use a
cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, for the kit's
via spacing rules.

9.5 IR-drop split
-----------------

The IR-drop limit of 3% per rail is shared between the levels, because their
drops add. The top has 2.5% from the bumps down to the partitions' M6 pins,
and each partition 0.5% from its M6 pins to its rails. The project's own
check adds the two levels' worst drops per rail. The analysis uses 3.0 mW per
256x128 macro and 2.0 mW per 256x64 macro at full load, which gives 17 mW per
partition and 68 mW for the unit, with the standard cells' power from the
workload's activity on top. The four table macros, 12 mW, sit in about
0.01 mm2, or about 1.2 W/mm2, which the partition's short path from M6 to the
rails carries with its small share. The top's share must cover the long path
through the mesh. A grid fed at one point per bump 50 um apart dropped 2.7% at
1.6 W/mm2 in this kit, so the top's analysis is fed at four points on each M8
strap under a pad (16 a pad), and a bump of each rail sits over each table
column. The macro figures are estimates.

10 Implementation outline
=========================

The flow is OpenROAD-flow-scripts with the project's Tcl hooks for
floorplan, macro and pin placement, NIC bands, power grid, scan, clock tree
and reports. Synthesis maps at the slow corner. Scan flops replace plain ones
by an odb swap, since the kit's scan replacement fails. The swap runs after
the floorplan in the partition and after synthesis in the top, and turns
every flop into an SDFH of the same drive and flavour, with SE on
``scan_en``, so the flow builds and times the real enable tree.

The chains are stitched by location after global placement, four in each
partition and four in the top, 20 in the unit. After the clock tree the flops
of each chain are regrouped by the clock net on their pin, so that most hops
stay inside one leaf, and the chain's ends and length stay as stitched. No
chain ends on a synchronizer's first stage. The scan shift simulation passed
through all 20 chains, 33,120 flops, of the routed netlists of run
top-final-2.

The partition's clock tree follows section 7.1. The top's tree builder
balances the spine's registers against the partitions' insertion delay, which
the partition's timing views carry only as their earliest and latest
insertion (165 and 375 ps at SS for a rising edge), not as the mean of the
partition's registers (319 ps at SS, 199 ps at FF). On run top-final-6 the
copies' registers were clocked 98 to 145 ps before the top's at SS and 28 to
62 ps before them at FF in flat timing. The return paths into the head then
needed hold buffers, and the mean clock arrival of the flat netlist, from
which the port budgets count, fell about 90 ps before the top's port
registers at SS, which then missed their budgets in flat timing. After the
tree, the flow therefore puts delay buffers directly ahead of each copy's
clock pin, beside the pin outside the copy (``partition_balance.tcl``). The
partition's mean register latency at SS and FF comes from its routed
database, written beside its timing views. The offset is smaller at FF than
at SS, while a delay buffer takes about 22 ps at SS and 13 ps at FF, so
each copy gets the number of buffers that brings the sum of its SS and FF
offsets nearest zero: it ends about as early at SS as it is late at FF.
In run top-final-7 the copies were 106 to 163 ps early at SS and 37 to
69 ps at FF after the tree (estimated parasitics). Four to seven buffers a
copy left three of them 14 to 16 ps early at SS and 1 to 9 ps late at FF,
and ``u_bank3``, 44 and 9 ps early after five, got two more. From release
1.3 the partitions' clock pins are off the tree builder's net, a trunk
drives them and the top's tree and copies are delayed as section 7.2
gives (``partition_trunk.tcl``), and no chain stands at the pins.
The tree builder roots a generated clock
on a net of its own and leaves its registers out of the core clock's
balancing, which put the AXI registers about 400 ps after the core's in run
top-final-1. The flow therefore deletes ``axi_clk`` while the tree is built,
so that the divider's gate is balanced as one more clock gate of
``core_clk``, and reads the constraints again after the tree. With both
corners loaded, OpenSTA gives ``axi_clk`` the slow corner's delays up to its
divider at the fast corner too (194 ps for 115 ps in the project's case
``divided_clock_corners``). The flow's two-corner sessions therefore leave
out hold between ``core_clk`` and ``axi_clk``, and a pass after the tree
repairs it with one corner loaded at a time, fast and then slow, as sign-off
times it. The kit's ICG states its clock arc only when its enable or its
test enable is 1, so with ``scan_en`` held at 1 OpenSTA passes no clock
through a gate and leaves the registers behind it untimed, which sign-off
does not. Those one-corner sessions therefore read copies of the kit's
sequential libraries without that condition (``icg_timing.tcl``).

The tree builder clusters up to 30 of the spine's registers behind one leaf
buffer over as much as 134 um, which gave clock-pin slews of up to 93 ps at
TT (run top-final-4). After the tree, every leaf taller or wider than 24 um
is cut into register groups, each with a copy of the leaf buffer at its
centre and a repeater ahead of each side (``leaf_split.tcl``, run
top-trial-9). Routing took up to 60 ps of hold from the AXI registers' scan
inputs behind the split leaves, which the hold pass had left at its margin
(run top-trial-8), so that pass gives those registers' clock pins 60 ps of
hold uncertainty in func mode; sign-off reads the SDC alone. Routing and
extraction also took up to about 16 ps of hold from the return paths into
the head's merge FIFO, which run from a partition's output through one
placement buffer to a register, and the ECO below had no slower flavour
for those buffers (-1.9 ps at FF in run top-final-5). The same pass
therefore gives the 2,353 registers in the fan-out of the partitions'
outputs 20 ps of hold uncertainty in place of the SDC's 8 ps, in func
mode (run top-final-6, +6.1 ps on those paths at FF).

Release 1.3 changed these margins with its clock (runs top-recovery-1 to
top-recovery-4). The 20 ps on the registers that capture partition outputs
is gone, since the partition now guarantees 40 ps after its mean (section
8.3). The AXI registers keep 60 ps in func mode and get 30 ps in shift mode,
since without them routing took their port inputs' hold below zero in shift
mode (run top-recovery-4, -3.8 ps at FF). Registers whose scan hop is longer
than 50 um get 25 ps, because routing moved the clock of long hops by tens
of ps after this pass (run top-recovery-3). The partitions' ``scan_in`` pins
are held 15 ps past their budget, for the 4 to 5 ps by which this pass read
the north copies' clock early in run release-run-15. The pass also gives
every partition input a setup check at its late budget less 15 ps, so that
no hold buffer takes a port past the budget. At 40 ps past the budget, the
copies clocked 32 ps after the top's registers needed about 90 ps of
minimum delay at FF on the paths from the top's ``scan_in[8]`` to
``scan_in[15]``, and those cells took the same paths up to 40.4 ps past the
late budget at SS (run release-run-15). The scan chains, regrouped by leaf after the tree is
complete, run through the leaves in 3 ps bins of clock arrival at FF,
latest first, each bin by a walk of the clock tree, so that no hop goes to
a later leaf by more than a bin; the hold buffers on scan hops fell from
3,601 in release 1.1 to 65 in run top-recovery-3.

The same pass reads each copy at its port budget (``HOLD_PARTITION_BUDGET``,
section 8.3). The partition's timing model gives its own clock-to-output
and its own hold requirement, so a repair against the model alone left the
top's side of the outputs short of the budget's minimum of 0 by up to
82.4 ps at SS (run top-final-7), where every path was met. In each of the
pass's one-corner sessions, each copy's clock-to-output arcs (their
minimum) and its hold checks take the partition's mean register latency
at that corner, from its views, and the pass repairs the top's side to the
minimum. In run top-final-8 that took 3,268 buffers in the pass (2,971 in
top-final-7), 3.4% more cell area and no setup.

Two steps follow detailed routing in its hook (``route_post.tcl``). At the
top, the router ended run top-final-7 with one short on M6 between a request
net and the edge of ``u_bank2``, which it had carried through its last 20
iterations. The first step, at the top only (``route_fix.tcl``), unroutes
the nets named in the router's report and runs the router again, which
keeps every other net's routes. On that database it ended with none after
26 iterations.

The second step, at both levels, is a buffer ECO on the routed database
(``eco_buffers.tcl``) for the hold and slew that detailed routing takes and
that no change of flavour can mend. In release-run-12 routing took up to
10.5 ps of hold from one SRAM read path of the partition, which ended at
-0.5 ps at SS, and left its ``scan_en`` net of 82 loads at 324.5 ps, while
the path's cells were already at their slowest flavour and the driver at its
fastest. The ECO extracts the database and judges it one corner and one
mode a session, in the four views of the threshold-voltage ECO below. A
register input under the hold target gets delay cells ahead of it, one for
each 10 ps it lacks and at most three, if its setup slack at SS leaves the
guard for each cell. Where the guard pays for fewer cells and those still
bring the input to zero, it gets those. Otherwise it is left and listed. A net that has a
standard-cell pin over the slew limit gets a buffer for the farther half of
its loads, on the straight line from the driver to their centre and no
further out than the nearest of them, and a net with one load gets one
halfway to it. Placed at the far loads' centre, the buffer left the driver
one long wire to its input, at 406.6 ps (run top-final-10). Only
standard-cell pins count, as in sign-off, because the SRAM and partition
models give their pins no limit. When a net was split, a second round
judges the routed result again and mends what is left. A clock net is left to the tree: a split puts its far
leaves a buffer later, which took the port registers' skew to 63.5 ps, and
a larger driver brought a whole branch up to 43 ps earlier, with 941
register inputs under the hold target (run release-run-13). The new cells are legalized with every other cell
held, the nets that they touch lose their wires, and the router runs again.
Every change is listed in ``5_eco_buffers.rpt``. The settings are the
following.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Setting
     - Value
   * - Hold target at every register input, every view
     - 8 ps
   * - Setup slack at SS that each delay cell needs (guard)
     - 60 ps at the top, 40 ps in the partition (about twice the cell's 20 ps at SS; at 60 ps the partition's ECO left ``scan_in[0]`` at -20.1 ps of hold, run bank-final-11)
   * - Delay cell
     - BUFx2_ASAP7_75t_R, about 10 ps of hold at FF
   * - Slew limit on standard-cell pins
     - 300 ps, 20 ps under sign-off's 320 ps
   * - Buffer for the farther half of the loads
     - BUFx6f_ASAP7_75t_L

On release-run-12's routed partition (run bank-eco-2) the ECO added 74
delay cells and 2 buffers, about 6 um2, which left no register input under
8 ps and one single-load net at 303.0 ps, and the router ended with no
violation after 6.9 minutes.

Both levels end with a threshold-voltage ECO on the routed database
(``eco_vt.tcl``, before the final report). A setup or slew miss takes a cell
of its path one flavour faster, a hold miss one flavour slower, each only if
the other check through the cell stays at 5 ps or more. The flavours share
footprint and pins, so placement and wires stay. The ECO times one corner
and one mode a session with the routed parasitics and the sign-off SDC, as
sign-off does: in one session with both corners, OpenSTA took some fast
cells' delays from the slow library's arcs.

The partition has been routed on its outline of 109.08 x 230.40 um with the
clock plan of section 7.1, its long leaves split and the buffer ECO (run
bank-final-11), and the top around it with the trunk of section 7.2 (run
release-run-15). The release
records give the sign-off state of each release. ``make top-synth``
writes the routed partition's LEF, its Liberty views at SS, FF and TT, each in a session
with one corner loaded, and its mean register latency at each corner, from which the top is built. Flat timing across both levels
(``make flat-timing``) links each level's routed netlist under the top and
reads each level's SPEF, a partition's once for each copy with the path of
its instance. ``make views`` writes the hand-off views of both levels from
the routed databases, and ``make check-model`` compares each timing model's
port arcs with its netlist and SPEF within 3 ps. BRU integration notes,
section 10, lists the views.

SLVT cells stay under 35% of the cells at each level. ``make check-floorplan``
checks each placed level against this section and section 9 (routing layers,
keep-outs, NIC bands, utilization, outline grid, pin edges and tracks, macro
columns, partition origins and channels, port edges with the north scan
ports, and the length of every scan chain).

The number of table ways per bank (``WAYS``, 2 to 4) moves the size most. It
stays at 4, as Partition sizing by ways explains.

11 Model-checking results and decisions
=======================================

The protocol of section 3 and the bank pipeline of section 4 are
model-checked in Murphi (``make model``). The models, what they found and the
decisions that writing them required are given in BRU protocol models. The
design meets the models' cases C1 and C2 as in section 4, C3 and C4 by the
rules for E and R at a CLEAR and by the CLEARED event (BRU interface,
sections 6.1 and 6.2), and C5 by the TOMB rules of REPLAY.

In C5 the plan let an insert take a TOMB in REPLAY only when its removal
sequence was at most S, as in LOADING. A replace in REPLAY whose old order
sat in a full set was then refused with a SET_FULL error, since its delete
half turned that order into a TOMB removed after S, although no snapshot
record can need a TOMB once END has passed. A TOMB only keeps out the
order's snapshot record, so in REPLAY an insert may take any TOMB, lowest way
first after the FREE ways, and a removal above S that empties a LIVE order
writes FREE. LOADING keeps the plan's rules, because records still arrive. The
message model holds these rules, with covers for a TOMB above S reused in
REPLAY and a LIVE entry freed in REPLAY.

The design meets cases C6 to C10, which arise once an order ID may be used
again, by the ADD rules of section 3 (an ADD parks behind a non-empty chain
outside NORMAL and takes its own order's TOMB, and a removal at or below S
leaves a TOMB) and by parking a removal at or below S behind a non-empty
chain, as decisions M13 to M17 state. It meets C13 to C17 by covering an ADD
at or below S that misses and by the TOMB rules of snapshot records
(decisions M15, M18 and M19). It meets C11 and C12 by
carrying a parked ADD's fields in the link word of the slot ahead and
taking them into the walk's prefetch register with the next slot
(section 4.2, decisions P9 and P10).

The design differs from the models' decisions in the points below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Decision
     - Design
   * - M5
     - A START while a stale snapshot is skipped is dropped as part of the skip
   * - M11
     - When several TOMBs may be taken, the insert takes the lowest-numbered way among them
   * - P2
     - The walk alone issues one operation about every five cycles on a chain, since picking a chain and prefetching its head take their own cycles
   * - P3
     - The free map is not forwarded. It changes at t+2 and its lowest free slot is registered a cycle later (section 4.1)

12 ECO 1: clear-on-read counters
================================

Release 1.2 is release 1.1 (commit ``9e6ca81``) with one functional ECO on
the routed top. Every counter is cleared by its read, with the timing and the
outcomes of BRU interface, section 10.4, and ID reads 0x4252_5501. Ports,
partitions, latency, throughput, events and every other register are
unchanged, and the partition's GDS, LEF and timing models are release 1.1's.

12.1 Logic
----------

The plan of release 1.2 registers the counter read beside the AXI4-Lite
slave (the first plan, which decoded the AR ports straight into the
counters, is described in section 12.2 with the reason it was replaced).

* At edge A, the ``axi_clk`` edge of an AR handshake to a counter's address,
  eight new ``axi_clk`` registers take the read: a flag that a counter was
  read, with the divider's reset released; which group (spine or bank); the
  index within the group (five bits); and the counter's own increment in the
  read cycle, selected from the 41 increments by the same decode.
* In the next core cycle, the only one in which the flag is high and
  ``axi_phase`` is low, a decode of the registered index gives that counter
  a restart strobe. The strobe enters the counter's clock-gate enable and its
  clear. The counter then loads the registered increment plus its own
  increment of that cycle (0, 1 or 2) into bits 1 and 0, and 0 into bits 31
  to 2. A core reset or COUNTER_CLEAR still loads 0 and wins over the
  restart, and otherwise the counter increments as before.
* At edge A the counter has counted the read cycle's increment as before,
  and the read returns the value without it, so the restart one cycle later
  gives each counter the same value after it as a restart at edge A would:
  software cannot tell the two apart (BRU interface, section 10.4), since no
  other read of the counter can be taken at that edge.

The eight registers are scan flops on ``axi_clk``, stitched as one run into
an existing scan chain ahead of a register of the AXI4-Lite slave, so the
design keeps its 20 chains; that chain grows by eight flops.

12.2 Timing
-----------

Every new path is timed over one core cycle, and the ECO adds no timing
exception:

* AR ports to the new registers: the same ``axi_clk`` input budget as the
  read data register, which the same decode feeds.
* The 41 increments (core registers) to the increment register: a path from
  ``core_clk`` to ``axi_clk`` of one core cycle, like the counters into the
  read data register.
* The new registers to the counters' clock gates and flops: from edge A to
  the next core edge, one core cycle. A checker that the bench binds into the
  AXI4-Lite slave checks in every run of ``make eco1-sim`` (RTL only, so not
  in sign-off's bench, which also runs the netlist) that each restart strobe
  equals the decoded counter of an AR handshake in the core cycle before
  (with ``axi_phase`` high and the divider's reset released), and that no
  strobe is high otherwise.

The first plan did not register the read: the AR ports reached the 41 clock
gates and counters through the decode, gated by ``axi_phase`` and the
divider's reset, under a multicycle path of two core cycles with its two
assertions. Run eco1-1 showed that it breaks the port skew limit: with the
AR ports reaching the counters' flops, sign-off counts those flops as port
registers of the core clock, and their gated clocks arrive up to 64 ps after
the mean (BRU design review, E8). With the read registered, no port reaches a
counter, and the multicycle path is gone.

12.3 Method
-----------

The frozen design's RTL, constraints and flow are unchanged, so ``make``
rebuilds release 1.1's databases. The RTL and testbench changes are patches
in ``eco/``, which ``make`` applies to copies under ``build/``. The patched RTL
is synthesized by the top's own synthesis settings, and the ECO stage
(``eco/eco1.tcl``) brings the changed cones into the top's routed database
of the release flow:

1. The changed registers and clock gates are matched by name
   (``eco1_patch.py``). Every net of both netlists is simulated from the
   registers, ports and partition outputs with 65,536 vectors, half of them
   with a read accepted at one of the register addresses, a quarter with a
   registered read restarting one counter, and every bus
   biased towards ones or zeros in some vectors, so that carries through all
   32 bits of a counter occur. A net of the patched netlist whose values
   equal those of a routed net, and that is neither almost always 0 nor
   almost always 1, is taken as that net.
2. Where a changed point's routed gate drives only that point and gives the
   patched values once one of its inputs is moved to a net of the patched
   cone, only that input is moved. This keeps the gates of every counter bit
   and clock-gate enable whose clear enters one gate input, and moves that
   input to the counter's new clear. The cones that still differ (bit 0, the
   decode, the new clears and ID) are copied from the patched netlist up to
   the first matching nets, without the synthesis buffers.
3. Gates left without a load are removed, and the netlist is simulated again
   against the patched one at every register, clock gate and output, on the
   same vectors and on 65,536 vectors of another seed. Run eco1-3 showed why:
   with restarts only in random vectors, kept gates matched counter clears
   that differed in 209 registers, which sign-off's equivalence check found.
4. In the stage, fill and decap cells are taken out, the unchanged cells are
   locked, and each new cell is placed at the centre of the cells that it
   connects to. Each new flop takes the leaf of the ``axi_clk`` tree whose
   buffer is nearest (at most four new sinks a leaf) and is placed next to
   that buffer. A net with more than ten loads, and an old register's net
   with any new load, has its new loads split into groups of eight by
   position, each behind a BUFx4f at its centre. The new cells are spread so
   that they take at most a third of the free area of each 5 um bin, and
   legalized. Each new flop gets the scan enable of its nearest register of
   that clock, and the new flops are stitched as one run ahead of the
   register of that clock nearest their centre. The resizer then repairs
   slew and capacitance and, with shift mode's bound on the AXI4-Lite inputs,
   hold, in both cases on the touched nets only. The touched nets lose their
   wires and are routed again incrementally, the fill and decap cells are put
   back except where a new cell sits, and the gaps left are filled anew. The
   final report then runs the flow's own threshold-voltage swap against the
   sign-off constraints.

The estimate of the registered plan before its layout run is taken from the
netlist patch of the synthesized patched RTL: 614 cells added (8 of them the
new scan flops), 120 removed and 1,005 nets touched, about 10 cells a counter
for its clear, the two restart bits and its share of the decode. The stage
adds about 200 fanout buffers (four or five for each counter's clear) and a
few hold buffers, so the ECO is expected at about 800 added cells, all in the
foot beside the status counters and the AXI4-Lite slave, and about 1,200
rerouted nets. The goals of the frozen check are 1,250 added cells and 2,200
rerouted nets.
