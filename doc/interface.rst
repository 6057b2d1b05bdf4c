=============
BRU interface
=============

1 Conventions
=============

The unit ``bru`` contains four instances, ``u_bank0`` to ``u_bank3``, of the
bank partition ``bru_bank``. This document gives what is seen at the ports of
both levels and in the AXI4-Lite registers. Bit positions, codes and sizes are
also defined in the package ``bru_pkg``, which the RTL imports.

The message, snapshot and event streams use a valid/ready handshake. A
transfer takes place at a rising edge of ``clk`` at which both valid and ready
are high. A source must not lower valid or change data before the transfer,
and the unit keeps ``evt_valid`` and ``evt_data`` stable in the same way. The
AXI4-Lite channels follow the same rule on the edges of ``axi_clk``.

Fields are given as ``[msb:lsb]``. Reserved bits of an input are ignored, and
reserved bits of an output are 0. Order IDs are 64-bit values with no
reserved code.

Sequence numbers are 48-bit values, and the feed may wrap from 2^48-1 to 0.
Sums and differences of sequence numbers, such as seq+1 and R-1, are taken
modulo 2^48. Two sequence numbers a and b are compared in serial order: a is
at or before b (a <= b) when (b - a) mod 2^48 is below 2^47, a is before b
(a < b) when a <= b and a is not equal to b, and a is after b (a > b) when
b < a. Every comparison of sequence numbers in this document uses this order,
including those put in words (at most, above, earliest, latest).

The sequence numbers of one episode (R, S, the messages up to the end of
REPLAY and the removal sequences of its TOMB entries) must lie less than 2^47
apart. Two numbers exactly 2^47 apart are neither before nor after each
other, since neither is at or before the other. The message check takes a
message at that distance from E as a gap (section 6.1), and the START check
takes a snapshot at that distance from R-1 as stale (section 6.2). Of two
TOMB entries whose removal sequences lie that far apart, the eviction of
section 7.3 takes one by its own rule, and which one is free.

2 Top ports
===========

The top ``bru`` has the following ports. The clock column names the SDC clock
against which each port is timed.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 850 MHz (``core_clk``), and the scan shift clock (``scan_clk``)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``msg_valid``, ``msg_ready``, ``msg_data``
     - in, out, in
     - 1, 1, 288
     - ``core_clk``
     - Message stream (section 4.1)
   * - ``snap_valid``, ``snap_ready``, ``snap_data``
     - in, out, in
     - 1, 1, 192
     - ``core_clk``
     - Snapshot stream (section 4.2)
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - out, in, out
     - 1, 1, 160
     - ``core_clk``
     - Event stream (section 4.3)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - Write address channel, byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - Write response channel, ``bresp`` always OKAY (0), ``bvalid`` also gated low by ``s_axi_aresetn`` (section 9)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - Read address channel, byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - Read data channel, ``rresp`` always OKAY (0), ``rvalid`` also gated low by ``s_axi_aresetn`` (section 9)
   * - ``axi_phase``
     - out
     - 1
     - ``core_clk``
     - Register output, high in each core cycle that ends at a rising edge of ``axi_clk``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan enable and test enable of every clock gate, 0 in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20, 20
     - ``scan_clk``
     - Scan chains. Chain 4b+c is chain c of ``u_bank``\ b, chains 16 to 19 are the top's own. The ports of chains 8 to 15 are on the north edge, the others on the south edge (BRU specification, section 9.2)

The AXI4-Lite interface has no ``awprot`` or ``arprot``. The unit generates
``axi_clk`` by dividing ``clk`` by two, so the master runs from ``clk`` and
changes its AXI4-Lite outputs and samples the unit's only at core edges that
end a cycle in which ``axi_phase`` was high. Outside the reset interval of
section 9, ``axi_phase`` alternates in every core cycle.

3 Partition ports
=================

Every port of ``bru_bank`` is on its spine-facing edge and is timed against
``core_clk``, except the scan chains, which are timed against ``scan_clk``.
The partition has the following ports. All outputs are driven by registers.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer. The bank registers it once more before use
   * - ``req_valid``, ``req_data``
     - in
     - 1, 186
     - Request bus (section 4.4), from the spine's launch register into the bank's request register
   * - ``req_credit``
     - out
     - 1
     - One-cycle pulse, one request FIFO entry freed
   * - ``ret_valid``, ``ret_data``
     - out
     - 1, 160
     - Return bus (section 4.5), from the bank's return register
   * - ``ret_credit``
     - in
     - 1
     - One-cycle pulse from the head, one merge FIFO entry freed
   * - ``sts_state``
     - out
     - 3
     - Bank state (section 4.6)
   * - ``sts_idle``
     - out
     - 1
     - High when the request FIFO and the pipeline are empty and no sweep or walk is in progress
   * - ``sts_incomplete``
     - out
     - 1
     - Episode-incomplete flag, cleared by CLEAR
   * - ``cnt_applied``, ``cnt_covered``, ``cnt_parked``, ``cnt_replayed``, ``cnt_orphan``, ``cnt_duplicate``, ``cnt_set_full``, ``cnt_pending_full``
     - out
     - 1 each
     - One-cycle strobes, counted in the spine (section 10.3)
   * - ``scan_en``
     - in
     - 1
     - Scan enable and test enable of every clock gate
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4, 4
     - Scan chains, stitched by the flow

The request and return buses have no ready signal. Flow control is by
credits, and a receiver captures every cycle in which valid is high.

* The spine keeps a request credit count for each bank, 4 (``REQ_DEPTH``)
  after reset. It sends a request to a bank only with a credit, and a marker
  (CLEAR, START or END) only when every bank has one, in which case all four
  banks receive it in the same cycle.
* The bank keeps a return credit count, 4 (``RET_DEPTH``) after reset, and
  sends a return only with a credit.
* A count falls by one for each transfer and rises by one for each credit
  pulse. A pulse in the same cycle as a transfer leaves it unchanged, and a
  count never exceeds its reset value.

While ``rst_n`` is asserted a bank holds ``req_credit``, ``ret_valid`` and
every ``cnt_*`` strobe at 0, ``sts_idle`` and ``sts_incomplete`` at 0, and
``sts_state`` at CLEARING.

4 Stream formats
================

4.1 Message
-----------

A message is 288 bits wide, with the fields below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Use
   * - [3:0]
     - type
     - Message type (table below)
   * - [51:4]
     - seq
     - Sequence number
   * - [115:52]
     - order_id
     - Order ID, the old order of a REPLACE
   * - [179:116]
     - new_order_id
     - New order of a REPLACE, ignored by every other type
   * - [180]
     - side
     - Carried unchanged
   * - [195:181]
     - instrument
     - Instrument index, carried unchanged
   * - [227:196]
     - price
     - Price of an ADD, or of the new order of a REPLACE
   * - [251:228]
     - shares
     - Shares of an ADD or of the new order of a REPLACE, shares removed by an EXECUTE or CANCEL
   * - [287:252]
     - reserved
     - 

The message types are listed below. Side and instrument are carried by every
message, so both halves of a REPLACE take them from it. Price is not used by
EXECUTE, CANCEL and DELETE, and shares are not used by DELETE, but both are
carried into an error event (section 8).

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Type
     - Operation sent to a bank
   * - 1
     - ADD
     - ADD of order_id
   * - 2
     - EXECUTE
     - EXECUTE of order_id, removing up to shares
   * - 3
     - CANCEL
     - CANCEL of order_id, removing up to shares
   * - 4
     - DELETE
     - DELETE of order_id, removing all of its shares
   * - 5
     - REPLACE
     - DELETE of order_id with price 0 and shares 0, then ADD of new_order_id with the message's price and shares. Both halves carry the message's seq, side and instrument
   * - other
     - unknown
     - None. The message is sequence-checked, then dropped and counted (section 6.1)

4.2 Snapshot
------------

A snapshot record is 192 bits wide, with the fields below. A snapshot is one
START record, any number of ORDER records and one END record.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Use
   * - [3:0]
     - type
     - 1 START, 2 ORDER, 3 END, other codes unknown
   * - [51:4]
     - seq
     - Snapshot sequence S on START, ignored on ORDER and END
   * - [115:52]
     - order_id
     - Order ID of an ORDER
   * - [116]
     - side
     - Carried unchanged
   * - [131:117]
     - instrument
     - Instrument index
   * - [163:132]
     - price
     - Price
   * - [187:164]
     - shares
     - Shares
   * - [191:188]
     - reserved
     - 

The snapshot holds the book as it stood after message S.

4.3 Event
---------

An event is 160 bits wide, with the fields below. The one shares field takes
its meaning from the event type and status (section 8).

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Use
   * - [3:0]
     - type
     - Event type (table below)
   * - [7:4]
     - status
     - Bits [2:0] outcome (table below), bit 3 emptied (the operation removed the order)
   * - [71:8]
     - order_id
     - Original order ID, not mixed
   * - [72]
     - side
     - 
   * - [87:73]
     - instrument
     - 
   * - [119:88]
     - price
     - 
   * - [143:120]
     - shares
     - 
   * - [159:144]
     - reserved
     - 0

The event types are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Type
     - Source
   * - 1
     - ADD
     - ADD operation, or the add half of a REPLACE
   * - 2
     - EXECUTE
     - EXECUTE operation
   * - 3
     - CANCEL
     - CANCEL operation
   * - 4
     - DELETE
     - DELETE operation, or the delete half of a REPLACE
   * - 5
     - SNAP_ORDER
     - Snapshot ORDER record inserted or refused by a bank
   * - 6
     - SNAPSHOT
     - Snapshot framing outcome, or the mark of a CLEAR, from the spine

The outcome codes in status bits [2:0] are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Outcome
     - Meaning
   * - 0
     - OK
     - Operation applied
   * - 1
     - DUPLICATE
     - Add or insert of an order that is already present
   * - 2
     - ORPHAN
     - Operation on an order that is not in the book
   * - 3
     - SET_FULL
     - Insert refused, no way left in the set
   * - 4
     - PENDING_FULL
     - Operation could not be parked, pending store full
   * - 5
     - FRAMING
     - Snapshot record out of its framing
   * - 6
     - STALE
     - Snapshot older than the recovery point
   * - 7
     - CLEARED
     - The book has been emptied by a CLEAR or by the sweep after a core reset (section 6.2)

4.4 Request bus
---------------

The request bus from the spine to a bank is 186 bits wide. It carries the
mixed order ID without the bank bits, in the fields below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Use
   * - [3:0]
     - op
     - 1 ADD, 2 EXECUTE, 3 CANCEL, 4 DELETE, 5 SNAP_ORDER, 8 CLEAR, 9 START, 10 END
   * - [65:4]
     - key
     - Mixed ID bits [63:2]. The set is key[7:0] (mixed bits [9:2]), the tag key[61:8] (mixed bits [63:10])
   * - [113:66]
     - seq
     - Message sequence, or S on START
   * - [114]
     - side
     - 
   * - [129:115]
     - instrument
     - 
   * - [161:130]
     - price
     - 
   * - [185:162]
     - shares
     - 

A marker (CLEAR, START, END) uses only op, and seq for START and END, which
carry the record's seq. The bank ignores its other fields. The delete half of a
REPLACE is an op 4 request with price 0 and shares 0, and the add half an op 1
request with the new ID and the message's price and shares.

The spine sends only the codes listed. A bank takes every other code without
error. Codes 0, 6 and 7 take an issue slot and a request credit and do
nothing, and codes 11 to 15 are handled like markers and do nothing as well.

4.5 Return bus
--------------

The return bus from a bank to the head is 160 bits wide and has the layout of
the event, with the mixed ID in bits [71:8]. The bank sends mixed bits [1:0]
(bits [9:8] of the bus) as 0. The head puts in the bank number and applies the
inverse mix before the event leaves.

4.6 Recovery states
-------------------

The spine and the banks use the state codes below, which appear in
``sts_state`` and in the STATUS and BANK_STATUS registers.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - State
     - Meaning
   * - 0
     - NORMAL
     - Book complete, operations apply or are orphans
   * - 1
     - CLEARING
     - Sweep of the table after reset or CLEAR
   * - 2
     - RECOVERING
     - Book cleared, waiting for a snapshot, operations park
   * - 3
     - LOADING
     - Snapshot records being inserted
   * - 4
     - REPLAY
     - Parked operations being replayed

5 Mix
=====

Every order ID is mapped through ``mix``, a bijection on 64 bits that is
linear over GF(2). With logical shifts on 64 bits it is computed as follows.

.. code-block:: text

   a   = x ^ (x << 13)
   b   = a ^ (a >> 7)
   mix = b ^ (b << 17)

The inverse map ``unmix`` restores the ID. Mixed bits [1:0] select the bank,
bits [9:2] the set and bits [63:10] form the 54-bit tag. Both IDs of a
REPLACE are mixed in the same cycle. The values below can be used to check a
model of the mix.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 10 20

   * - Order ID
     - Mixed ID
     - Bank
     - Set
     - Tag
   * - 0x0000_0000_0000_0001
     - 0x0000_0000_4082_2041
     - 1
     - 16
     - 0x10_2088
   * - 0x0123_4567_89AB_CDEF
     - 0x3F28_00D6_569E_01B4
     - 0
     - 109
     - 0xF_CA00_3595_A780
   * - 0xFFFF_FFFF_FFFF_FFFF
     - 0x0000_0000_3F80_1FC0
     - 0
     - 240
     - 0xF_E007

6 Spine rules
=============

6.1 Sequence check
------------------

The spine keeps the expected sequence E and the recovery point R, each with a
valid bit. Both are invalid after reset, and a message accepted before the
first CLEAR leaves R invalid. Every message, whatever its type, is checked
against E as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Condition
     - Outcome
   * - E invalid
     - Accepted. E = seq+1
   * - seq = E
     - Accepted. E = E+1
   * - seq < E
     - Duplicate, dropped with no event, counted in CNT_DUPLICATES
   * - any other seq (after E, or exactly 2^47 from it)
     - Gap, counted in CNT_GAPS. The spine starts a CLEAR (section 6.2) and keeps the message in its input register, where it is checked again once the spine is RECOVERING

A CLEAR sets E and R according to its cause. After a gap, E and R become
invalid, so the kept message is accepted when it is checked again and sets R
to its seq and E to seq+1. After a join command, or a START that restarts
recovery from LOADING or REPLAY, E is kept and R becomes equal to E. When E is
invalid at that point, R stays invalid until the first message accepted after
the CLEAR, which sets R to its seq. Because E is kept, a START older than the
messages already accepted is found stale, and a jump in sequence after a join
is a gap.

An accepted message is counted in CNT_MESSAGES. An accepted message of
unknown type is then dropped with no event and counted in CNT_BAD_TYPE as
well. A message that finds a gap is counted once, when it is accepted after
the CLEAR. Every other accepted message goes to its bank as one operation, or
as two for a REPLACE, in every spine state except CLEARING, in which both
inputs stall.

After a gap, the message that found it was the last record decided, so a
snapshot record that waits in the other input is decided first once the spine
is RECOVERING (section 6.3). A START decided then meets R invalid and is
accepted with E = S+1, and the kept message is checked against that E. It is
accepted when its seq is S+1, dropped as a duplicate when the snapshot covers
it, and finds a further gap when it lies beyond S+1.

A START accepted while R is invalid sets E and leaves R invalid. This happens
after a join command with E invalid, as when no message has been accepted
since a core reset, and after a gap when the START is decided before the kept
message. The next message accepted after that START then sets R to its seq,
in whatever state the spine is in, LOADING and REPLAY included. A message
dropped as a duplicate leaves R invalid, and one that finds a gap starts a
new CLEAR. A START that restarts recovery from LOADING or REPLAY before R is
set finds E valid, so it sets R to E as after a join.

6.2 Snapshot framing
--------------------

The spine keeps the framing state of a recovery episode in ``spine_state``
and a copy of S with a valid bit. A gap, a join command, or a START in
LOADING or REPLAY starts a CLEAR. The spine stalls both inputs, broadcasts
CLEAR to the four banks and enters CLEARING. A snapshot skip ends, the
EPISODE flags are cleared, S becomes invalid, and E and R are set as in
section 6.1. A join command starts its CLEAR once the operation register is
free, and join commands that arrive while one waits are merged into it. A
join command that arrives while the spine is CLEARING first waits until that
CLEAR has finished.

Every CLEAR that the spine broadcasts gives one CLEARED event, of type
SNAPSHOT with status 7, whose order ID, side, instrument, price and shares are
0. The spine raises it once every bank has been seen in CLEARING after the
CLEAR was launched and then reports RECOVERING, and the head merges it only
when the merge FIFOs of all four banks are empty. A bank sends the events of
all operations issued before a CLEAR ahead of its sweep, so the CLEARED event
leaves after every event of an operation accepted before the CLEAR and before
every event of an operation accepted after it. The CLEAR has finished when
the CLEARED event is in the output register. An empty output register takes
it even while ``evt_ready`` is low, so once the event has been raised the
spine stays in CLEARING with both inputs closed only while an earlier event
waits there with ``evt_ready`` low.

Snapshot records are handled by state as follows. Every FRAMING and STALE
event is of type SNAPSHOT and carries the fields of the record that caused it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 54 14

   * - State
     - Record
     - Outcome
     - Next state
   * - CLEARING
     - any
     - Waits (``snap_ready`` = 0)
     - RECOVERING once the CLEAR has finished, NORMAL once the reset sweep has finished
   * - RECOVERING
     - START(S), R valid, and S not at or after R-1 (R-1 <= S does not hold)
     - Stale. The snapshot is skipped up to and including its END. One STALE event, CNT_STALE counts one, EPISODE bit 1 is set
     - RECOVERING
   * - RECOVERING
     - START(S) otherwise
     - START(S) broadcast, S valid. If R is invalid, E = S+1 and E becomes valid, otherwise E is unchanged
     - LOADING
   * - RECOVERING
     - ORDER, END
     - Dropped, one FRAMING event, CNT_FRAMING counts one
     - RECOVERING
   * - LOADING
     - ORDER
     - Sent to its bank as SNAP_ORDER
     - LOADING
   * - LOADING
     - END
     - END broadcast
     - REPLAY
   * - LOADING
     - START
     - CLEAR broadcast. The START is kept and becomes the first snapshot record after the CLEAR
     - CLEARING
   * - REPLAY
     - START
     - CLEAR broadcast. The START is kept and becomes the first snapshot record after the CLEAR
     - CLEARING
   * - REPLAY
     - ORDER, END
     - Dropped, one FRAMING event, CNT_FRAMING counts one
     - REPLAY
   * - REPLAY
     - none
     - Every bank reports NORMAL. CNT_EPISODES counts one
     - NORMAL
   * - NORMAL
     - START
     - Skipped up to and including its END. One FRAMING event for the START, CNT_FRAMING counts every record skipped
     - NORMAL
   * - NORMAL
     - ORDER, END
     - Dropped, one FRAMING event, CNT_FRAMING counts one
     - NORMAL
   * - any but CLEARING, outside a skip
     - unknown type
     - Dropped, one FRAMING event, CNT_FRAMING counts one
     - unchanged

While a snapshot is skipped, STATUS bit 6 is set and every record up to and
including the next END is dropped with no event, whatever its type, a START or
a record of unknown type among them. A stale skip adds nothing to CNT_FRAMING.
Every FRAMING event sets EPISODE bit 2. A START that restarts recovery from
LOADING or REPLAY is not dropped, gives no FRAMING event and adds to no
counter.

After core reset the spine is CLEARING while the banks sweep, and the sweep
gives one CLEARED event, like a CLEAR. The spine raises it once every bank has
been seen in CLEARING and then reports NORMAL, the head merges it when the
merge FIFOs are empty, and the sweep has finished when it is in the output
register. The spine then goes to NORMAL with E, R and S invalid, so both
inputs stay closed until then. The CLEARED event is therefore the first event
after every core reset, and every event of an operation accepted after the
reset follows it. A join command written during the sweep starts a CLEAR once
the sweep has finished, with its own CLEARED event.

6.3 Inputs, arbitration, credits and merge
------------------------------------------

``msg_ready`` and ``snap_ready`` are registers. Each input has a spare entry
behind its input register, so a record that arrives while the input register
still waits is kept, and ready is low from the next cycle until the spare
entry empties. Both readies are 0 whenever the spine is CLEARING.

The spine decides one record per cycle, at edge 1 of section 11, and launches
operations and markers in the order of its decisions. When the message and
the snapshot input registers both hold a record, they are decided in turn. The
snapshot input is passed over while a spine event waits to be merged, which
takes about five cycles. Every decision, a drop included, waits until the
operation register is free. A cycle in which a CLEAR finishes, a waiting join
command starts its CLEAR, or the spine leaves REPLAY decides no record.

An operation is launched with a request credit of its bank, and a marker only
when every bank has one, in which case all four banks receive it in the same
cycle. One launch register drives the request data of all four banks, and
each bank has its own request valid. The two halves of a REPLACE are launched
in two cycles, the delete half first, each with a credit of its own bank.

The head merges the return buses of the four banks and the spine's own
events (FRAMING, STALE and CLEARED). Each bank has a merge FIFO of 4 entries
(``RET_DEPTH``). Every return is written into it, and an entry that leaves
sends a return credit to its bank. The five sources are granted in turn when
several wait. When ``evt_ready`` is low the output register holds its event.
The stall reaches the banks through the return credits and the spine through
the request credits, and nothing is dropped.

7 Bank rules
============

7.1 States and markers
----------------------

Each bank has the states of section 4.6, the snapshot sequence S with a valid
bit and a passed bit, the latest removal sequence among the TOMB entries it
has evicted, also with a valid bit, and the incomplete flag. A hit is a way of
the set, not FREE, whose tag equals the operation's tag. At most one way hits.
The markers and reset act as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Cause
     - Action
     - Next state
   * - reset
     - Sweep of 256 cycles that writes FREE to every row of every way. The chains are emptied, every slot is freed, S becomes invalid, the evicted sequence is forgotten and the incomplete flag is cleared
     - CLEARING, then NORMAL
   * - CLEAR
     - The same sweep. Every operation issued before the CLEAR has sent its event on the return bus before the sweep starts
     - CLEARING, then RECOVERING
   * - START(S)
     - The bank takes S from the marker, marks it valid and clears its passed bit. The incomplete flag is set if a TOMB has been evicted since the reset or CLEAR and the latest evicted removal sequence is above S
     - LOADING
   * - END
     - Walk of the pending chains (section 7.4)
     - REPLAY, then NORMAL when every chain is empty (at once if none holds an operation)

Operations that arrive during a sweep wait in the request FIFO, and nothing
issues from a CLEAR until its sweep ends. S stays valid from START until the
next CLEAR or reset, in NORMAL too.

S is passed once the bank has taken an ADD, EXECUTE, CANCEL or DELETE that
arrives while S is valid and whose seq is not at or below S, whatever its
outcome. From then until the next START, CLEAR or reset, seq <= S does not
hold for any operation that arrives, so S covers none of them. Messages reach
a bank in sequence order, so none of those operations can lie at or below S,
and without the passed bit S would cover operations again 2^47 messages after
S, beyond a wrap. Replayed operations neither pass S nor are affected by its
passed bit, and the TOMB rules of section 7.3 compare removal sequences with
S whether it is passed or not.

7.2 Operations
--------------

Every operation, adds included, compares the tags of all ways of its set. The
first row in each group below whose condition holds decides the outcome.
"Covered" means dropped with no event and counted in ``cnt_covered``. The
condition seq <= S holds only while S is valid and, for an operation that
arrives, not passed; a replayed operation is compared with S either way
(section 7.1).
Parking and inserting are defined in section 7.3. The rules are these.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Operation
     - Condition
     - Outcome
   * - ADD
     - outside NORMAL, and the set's chain holds an operation
     - Parks behind the chain's last operation, whatever its seq and whatever it hits
   * - ADD
     - otherwise
     - A LIVE hit is a DUPLICATE error. A SNAP hit is covered if seq <= S, else a DUPLICATE error. A TOMB hit inserts a LIVE entry into the TOMB's own way, whatever the seq. A miss is covered if seq <= S, and otherwise inserts a LIVE entry (ADD OK, ``cnt_applied``)
   * - EXECUTE, CANCEL, DELETE
     - seq <= S
     - Parks when the set's chain holds an operation, whatever it hits. Otherwise a LIVE hit applies and anything else is covered
   * - EXECUTE, CANCEL, DELETE
     - NORMAL
     - LIVE or SNAP hit applies. A miss or TOMB hit is an ORPHAN error
   * - EXECUTE, CANCEL, DELETE
     - outside NORMAL
     - Parks on a miss, a TOMB hit, or when the set's chain holds an operation. Otherwise it applies
   * - SNAP_ORDER
     - any
     - A miss inserts a SNAP entry (SNAP_ORDER OK, ``cnt_applied``). A TOMB hit whose removal sequence is at most S inserts a SNAP entry into the TOMB's own way, with the same event and count. A LIVE hit is covered and marks the entry (section 7.3). A TOMB hit whose removal sequence is above S is covered. A SNAP hit is a DUPLICATE error

An operation that applies removes ``min(shares, remaining)`` for EXECUTE and
CANCEL, and every remaining share for DELETE, and counts in ``cnt_applied``.
The order is removed by a DELETE, or when no shares remain after an EXECUTE
or CANCEL, and its event then has the emptied bit. A removed SNAP entry
becomes FREE. A removed LIVE entry becomes a TOMB that keeps the operation's
seq as its removal sequence in RECOVERING and LOADING, and in REPLAY and
NORMAL when seq <= S, and the TOMB keeps the LIVE entry's mark. Otherwise
it becomes FREE. A TOMB keeps out the
order's snapshot record while S does not cover the removal, and gives its way
to a later ADD of the same order, whatever that ADD's seq. Every error counts
in the counter of its outcome (``cnt_duplicate``, ``cnt_orphan``,
``cnt_set_full``, ``cnt_pending_full``).

An ADD at or below S that misses is covered, because the order's snapshot
record inserts the order or S shows it removed, so it takes no way that a
record or another ADD needs. When an order ID is used again at or below S,
the snapshot record of the later use may already have been dropped on the
LIVE entry of the earlier use. The ADD of the later use is then the order's
only copy, and it finds the TOMB that the removal of the earlier use left
(section 7.3).

7.3 Insert and park
-------------------

An ADD that hits its own order's TOMB takes that way, and so does a
SNAP_ORDER that hits its own order's TOMB with a removal sequence at most S.
Any other insert (an ADD that misses above S, or a SNAP_ORDER that misses)
takes the lowest FREE way of the set. When none is FREE, it takes the lowest
TOMB way that it may take, as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bank state
     - TOMB that an insert may take
   * - NORMAL, REPLAY
     - Any TOMB
   * - LOADING
     - A TOMB whose removal sequence is at most S. A SNAP_ORDER takes no such TOMB that is marked
   * - RECOVERING
     - The TOMB with the earliest removal sequence. The bank keeps the latest removal sequence it has evicted

A SNAP_ORDER dropped on a LIVE entry marks it. The TOMB that the entry's
removal leaves keeps the mark, and an ADD of the same order that takes that
TOMB inserts a marked LIVE entry. The mark thus stays with the order's way
through each later use of its ID until the way is freed or taken by another
order. A marked TOMB may hold the way of an order whose next ADD at or below
S is still to come (section 7.2), so a SNAP_ORDER of another order does not
take it. An unmarked TOMB removed at or below S holds no order's way. Where
the message stream runs behind the records, a set can still hold an order
whose removal at or below S has not arrived, and a record refused for it
flags the episode incomplete. Taking the order's own TOMB is not an eviction
and leaves the latest evicted removal sequence unchanged. With no way left
the insert is refused with a SET_FULL error, and outside NORMAL the
incomplete flag is set.

An operation parks in the pending store of its bank, which has 256 slots. It
takes a free slot, stores its type, tag, shares and seq, and for an ADD also
its side, instrument and price, which the link word holds. It is then appended
to the chain of its set, one chain per set. The stored type is 0 for ADD, 1
for EXECUTE, 2 for CANCEL and 3 for DELETE. Parking counts in ``cnt_parked``
and sends no event. With every slot taken the operation is refused with a
PENDING_FULL error and the incomplete flag is set. The bank never stalls on a
full store.

7.4 Replay
----------

In REPLAY the bank walks the chains one at a time, each to its end, in any
order. Each chain gives up its operations in the order in which they were
parked, including those appended while it is walked, and each is replayed as
below and its slot freed. A CLEAR or reset ends the walk. S is valid
throughout. A replayed ADD is decided as an ADD that arrives in REPLAY with an
empty chain (sections 7.2 and 7.3), except that S applies to it even when S
is passed (section 7.1). The outcomes are these.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Operation
     - Lookup
     - Outcome of a replayed operation
   * - EXECUTE, CANCEL, DELETE
     - LIVE hit
     - Applies (section 7.2), with its event. Counts in ``cnt_replayed``
   * - EXECUTE, CANCEL, DELETE
     - SNAP hit
     - Covered if seq <= S, else applies with its event and counts in ``cnt_replayed``
   * - EXECUTE, CANCEL, DELETE
     - miss or TOMB hit
     - Covered if seq <= S, else an ORPHAN error
   * - ADD
     - LIVE hit
     - DUPLICATE error
   * - ADD
     - SNAP hit
     - Covered if seq <= S, else a DUPLICATE error
   * - ADD
     - TOMB hit
     - Inserts a LIVE entry into the TOMB's own way, whatever its seq. ADD OK, counts in ``cnt_replayed``
   * - ADD
     - miss
     - Covered if seq <= S, else inserts a LIVE entry (section 7.3). ADD OK, counts in ``cnt_replayed``, or with no way left gives a SET_FULL error

Operations that arrive in REPLAY follow the rules of section 7.2 for outside
NORMAL, so an operation on a set whose chain still holds operations parks
behind them, an ADD included. The bank returns to NORMAL when every chain is
empty and no operation that could still park is in its pipeline. The spine
counts one episode in CNT_EPISODES once every bank has returned.

8 Event contents
================

Each operation gives at most one event. Covered and parked operations, dropped
messages and markers give none. Each CLEAR that the spine broadcasts after a
gap, a join command or a restart gives one CLEARED event, and so does the
sweep after every core reset (section 6.2). The fields of each event are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Outcome
     - Status
     - order_id, side, instrument, price, shares
   * - ADD or SNAP_ORDER applied
     - 0
     - The operation's fields
   * - EXECUTE, CANCEL or DELETE applied
     - 0, or 8 when emptied
     - order_id of the operation. Side, instrument and price from the table entry. Shares removed
   * - Error of an operation that arrives, or of a replayed ADD
     - 1 to 4
     - The operation's fields as received, and as parked for a replayed ADD. The delete half of a REPLACE has the message's side and instrument with price 0 and shares 0, and the add half the message's fields with the new ID
   * - ORPHAN of a replayed EXECUTE, CANCEL or DELETE
     - 2
     - order_id and shares of the parked operation. Side, instrument and price 0
   * - FRAMING or STALE
     - 5 or 6
     - The fields of the snapshot record that caused it
   * - CLEARED
     - 7
     - All 0

9 Resets
========

Both resets are asynchronous at the ports, active low, and pass a two-flop
synchronizer on their own clock. ``rst_n`` must be held low for at least 8
cycles of ``clk`` and ``s_axi_aresetn`` for at least 10, with ``clk`` running.
The longer AXI4-Lite reset lets the synchronized reset clear a pending B or R
response, 8 or 9 ``clk`` edges after the fall (below), before the port
releases the gate on the valids. No port accepts a transfer while the logic
behind it is in reset, so the ports close first.

At power-on the unit's state and its outputs are undefined until the reset
has reached every register, about 7 ``clk`` edges after ``rst_n`` first
falls, since the synchronized resets themselves start undefined. The input
readies may be high in that time, so ``msg_valid`` and ``snap_valid`` are
held low from power-on until the reset is released.

``s_axi_bvalid`` and ``s_axi_rvalid`` are the exception. They are low in
every cycle in which ``s_axi_aresetn`` is low, at power-on too, because the
port itself forces them low, without the synchronizers. A B or R response
that is pending when ``s_axi_aresetn`` falls is dropped, and the master sees
no handshake for it. The AXI4-Lite readies follow the synchronized resets as
below, so they may stay high for a few cycles after the fall.

* The AXI4-Lite readies fall at the first ``axi_clk`` edge after the
  synchronized core reset asserts, and rise at the first one after it
  releases.
* The core reset asserts three ``clk`` cycles after the synchronizer's output,
  about five cycles after ``rst_n`` falls. ``msg_ready``, ``snap_ready`` and
  ``evt_valid`` fall at the edge at which it asserts.
* The core reset releases one cycle after the synchronizer's output, and the
  head, which holds the output register, one cycle after the rest.
* ``s_axi_aresetn`` reaches the AXI4-Lite domain through a synchronizer on
  ``clk``, three ``clk`` flops and a synchronizer on ``axi_clk``. The AXI4-Lite
  readies fall at the sixth or seventh ``clk`` edge after ``s_axi_aresetn``
  falls, whichever is an ``axi_clk`` edge, and the AXI4-Lite registers are
  reset at the next ``axi_clk`` edge, the eighth or ninth. The port is
  asynchronous, so in silicon both can come one edge later. The readies rise
  about 8 cycles after the port rises. From the ``axi_clk`` edge at which the
  AXI4-Lite domain leaves reset, consecutive rising edges of ``axi_clk`` are
  two ``clk`` cycles apart, after a joint release too.

A reset of each domain alone acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Spine and banks are reset. Operations and events in flight are lost and ``evt_valid`` is 0 while the core reset is asserted. The table is cleared by the sweep, E, R and S become invalid, every counter and EPISODE flag is cleared. ``msg_ready`` and ``snap_ready`` stay 0 until the CLEARED event that ends the sweep is in the output register, about 268 cycles after release with ``evt_ready`` high. That event is the first one after the reset. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 while the synchronized core reset is asserted. The AXI4-Lite domain keeps its state, including an address or data already held, so a transaction accepted before the reset completes after it. ``axi_clk`` and ``axi_phase`` keep their cadence. A JOIN or COUNTER_CLEAR that reaches the core while the core reset is asserted is lost, although the write completes on the AXI4-Lite side
   * - ``s_axi_aresetn`` alone
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 from the fall of ``s_axi_aresetn``, so a pending response is dropped with no handshake. The AXI4-Lite domain returns to its defaults, with no address, data or response held. The synchronized AXI reset reaches the AXI4-Lite domain at the ``axi_clk`` edge at which the readies fall. A write whose AW and W handshakes were both taken before that edge is performed, and its B response is dropped unless its B handshake was taken before the fall. A write whose handshakes are not both complete before that edge is lost, including one whose last handshake is taken at that edge. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 while the synchronized AXI reset is asserted. The core, its streams, state and counters run on
   * - both
     - As both rows above. While both synchronized resets are asserted, ``axi_clk`` has an edge at every edge of ``clk`` and ``axi_phase`` is high, so both domains see clock edges. The divided cadence starts when either is released, and the AXI4-Lite domain leaves reset only after one full divided ``axi_clk`` cycle. ``axi_phase`` alternates from the third or fourth ``clk`` edge after the first release at the ports. It first falls at the fourth edge after ``rst_n`` is released, or at the third after ``s_axi_aresetn`` is released

A port accepts transfers from the first cycle after its reset ends, and a
transfer in that cycle is handled normally.

10 AXI4-Lite registers
======================

10.1 Access
-----------

The registers form a 32-bit AXI4-Lite slave on ``axi_clk`` with a 12-bit byte
address, of which bits [1:0] are ignored. The slave handles one write and one
read at a time, and a write and a read proceed independently.

* AW and W are accepted independently, each into a one-entry register, and
  ``s_axi_awready`` or ``s_axi_wready`` is high while its register is empty
  and no write response is pending. The write is performed at the first
  ``axi_clk`` edge at which both are held, one edge after the later of the two
  handshakes, and ``s_axi_bvalid`` rises with it. The B handshake
  empties both registers.
* A write of CONTROL reaches the core domain in the core cycle in which
  ``axi_phase`` is high, so each write gives one join command or one counter
  clear.
* ``s_axi_arready`` is high while no read is outstanding. R is presented in
  the ``axi_clk`` cycle after the AR handshake and held until the R
  handshake.
* Unmapped addresses read 0. Writes to them and to read-only registers are
  ignored. Every response is OKAY.
* Core-domain values are read directly, because ``axi_clk`` is synchronous to
  ``clk``.

10.2 Register map
-----------------

The registers are listed below. Unused bits read 0. A value whose valid bit in
STATUS is 0 reads as an unspecified value.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4252_5501 (release 1.1 reads 0x4252_5500)
   * - 0x004
     - CONTROL
     - W
     - Bit 0 JOIN, writing 1 gives one join command. Bit 1 COUNTER_CLEAR, writing 1 clears every counter. Acts only with ``wstrb[0]`` = 1, reads 0
   * - 0x008
     - STATUS
     - RO
     - [2:0] ``spine_state``, [3] E valid, [4] R valid, [5] S valid, [6] skipping a snapshot
   * - 0x00C
     - BANK_STATUS
     - RO
     - Bank b in [8b+7:8b]. [2:0] state, [3] idle (``sts_idle``, section 3), [4] incomplete
   * - 0x010
     - EXPECTED_LO
     - RO
     - E[31:0]
   * - 0x014
     - EXPECTED_HI
     - RO
     - E[47:32] in [15:0]
   * - 0x018
     - RECOVERY_LO
     - RO
     - R[31:0]
   * - 0x01C
     - RECOVERY_HI
     - RO
     - R[47:32] in [15:0]
   * - 0x020
     - SNAPSHOT_LO
     - RO
     - S[31:0], the spine's copy
   * - 0x024
     - SNAPSHOT_HI
     - RO
     - S[47:32] in [15:0]
   * - 0x028
     - EPISODE
     - RO
     - [0] incomplete (any bank), [1] stale snapshot since the last CLEAR, [2] framing error since the last CLEAR
   * - 0x040 to 0x060
     - counters
     - RC
     - Spine counters (section 10.3)
   * - 0x100 + 0x20 b + 4 k
     - BANK_COUNTERS
     - RC
     - Counter k of bank b (section 10.3)

RO registers are read-only. RC registers are read-only and cleared by their
read (section 10.4).

10.3 Counters
-------------

Every counter is 32 bits wide, wraps, lives in the core domain, and is
cleared by core reset and by COUNTER_CLEAR. The spine counters are these.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Address
     - Name
     - Counts
   * - 0x040
     - CNT_MESSAGES
     - Messages accepted by the sequence check, unknown types included. A message that finds a gap counts when it is accepted after the CLEAR
   * - 0x044
     - CNT_DUPLICATES
     - Duplicate messages dropped
   * - 0x048
     - CNT_GAPS
     - Gaps
   * - 0x04C
     - CNT_JOINS
     - Writes of CONTROL with JOIN set, counted as they arrive, including joins merged into one CLEAR
   * - 0x050
     - CNT_FRAMING
     - Snapshot records dropped for framing, every record of a snapshot skipped in NORMAL included
   * - 0x054
     - CNT_STALE
     - Stale snapshots, one for each snapshot skipped as stale
   * - 0x058
     - CNT_EPISODES
     - Returns from REPLAY to NORMAL
   * - 0x05C
     - CNT_EVENTS
     - Events sent (``evt_valid`` and ``evt_ready`` both high), CLEARED events included, so it reads 1 once the CLEARED event of a core reset has left
   * - 0x060
     - CNT_BAD_TYPE
     - Messages of unknown type

Each bank has eight counters, which count the strobes of section 3 and sit at
0x100 + 0x20 b + 4 k for bank b. Index k is 0 applied, 1 covered, 2 parked,
3 replayed, 4 orphan, 5 duplicate, 6 set_full and 7 pending_full. A replayed
operation that applies, and a replayed ADD that inserts, counts in replayed
only.

A COUNTER_CLEAR wins over an increment in the same cycle. A write of CONTROL
with both bits set gives one join command and clears every counter in the same
cycle, CNT_JOINS included, so CNT_JOINS reads 0 after it.

10.4 Clear on read
------------------

From release 1.2 on, every counter of section 10.3 is cleared by its read, so
software reads the increments since its last read of that counter. Release 1.1
reads a counter without clearing it.

The read takes effect at edge A, the rising edge of ``axi_clk`` at which the AR
handshake of the counter's address is taken. Edge A ends a core cycle in which
``axi_phase`` is high, called the read cycle below. The read returns the
value that the counter holds in the read cycle, which counts every increment
up to the core cycle before it. The counter restarts from the read cycle's own
increment, 1 if the counter's strobe is high in the read cycle and 0
otherwise. That increment and every later one are returned by the next read,
so the values of successive reads add up to the number of increments, with
none lost or counted twice, as long as no COUNTER_CLEAR or core reset comes in
between. A counter keeps wrapping at 32 bits between reads.

A counter's strobe follows the counted event by a fixed lag, which decides
which of two reads returns an event near a read. The strobe of a bank counter
is the partition's ``cnt_*`` output registered once, so it is high one cycle
after that output. The strobe of CNT_EVENTS is high two cycles after the
``evt_valid`` and ``evt_ready`` transfer, so an event transferred at edge T is
returned by a read at edge T+3 or later. The strobe of CNT_JOINS is high in
the cycle after the join command's ``axi_clk`` edge (section 10.1). The other
spine counters' strobes are registered one cycle after the spine decides the
counted record. The sum of successive reads is exact whatever the lag.

Only an AR handshake of a counter's own address clears it. A read of any other
register, of an unmapped address (0x064 to 0x0FC among them) and every write
leave the counters unchanged. The R channel is not involved, so when R is
presented and when its handshake is taken does not change which increments a
read returns.

The cases in which a read meets another request on one counter have these
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Increment in the read cycle
     - The read returns the value without that increment. The counter holds 1 after edge A, and the next read includes the increment
   * - COUNTER_CLEAR and a read
     - They never act in one core cycle. The clear acts at a core edge between two ``axi_clk`` edges, three core cycles after the edge at which the write is performed (section 10.1), while a read acts at an ``axi_clk`` edge. A read taken at the edge at which ``s_axi_bvalid`` rises or at the next ``axi_clk`` edge returns the value before the clear, and the clear then sets the counter to 0, so the increments from that read cycle up to the clear are lost as with every COUNTER_CLEAR. A read taken at a later edge returns the increments after the clear. In the core logic the clear has priority over a read, as a core reset has
   * - Two reads of one counter back to back
     - The second AR handshake can be taken at the earliest four core cycles after the first, once the first R handshake has emptied the read channel. The second read returns the increments of the first read cycle and of every core cycle up to the one before the second read cycle
   * - R handshake delayed
     - The value is taken at edge A and the counter restarted. ``s_axi_rdata`` holds that value until the R handshake, and increments in the meantime are returned by the next read
   * - ``s_axi_aresetn`` alone between AR and R
     - The counter was restarted after edge A. ``s_axi_rvalid`` is 0 from the fall of ``s_axi_aresetn`` (section 9), so a read whose R handshake has not been taken by then is dropped. The master sees no R handshake, the value taken is never returned, and its increments are lost to software. The core and its counters run on. After the AXI reset ends, an AR handshake in the first cycle in which ``s_axi_arready`` is high reads and clears normally
   * - Read taken while ``s_axi_aresetn`` is falling
     - A read whose AR handshake is taken after ``s_axi_aresetn`` falls is never answered, because ``s_axi_rvalid`` is 0 while the port is low and the AXI reset then clears the read. The divider's reset is asserted from the second ``clk`` edge after the fall, so it is asserted in the read cycle of an AR handshake taken at the third ``clk`` edge after the fall or later, and such a read leaves the counter unchanged. The next read of that counter returns those increments. A read taken at the first or second ``clk`` edge after the fall clears the counter as usual, so its increments are lost to software. The port is asynchronous, so in silicon the first edge that leaves the counter unchanged can be one edge earlier or later
   * - ``rst_n`` alone during a read
     - ``s_axi_arready`` is 0 while the synchronized core reset is asserted, so no read is taken then and a read never meets the core reset in one cycle. A read taken before the core reset asserts returns its value on R as usual, because the AXI4-Lite domain keeps its state, and the reset then clears the counter. After the core reset ends, the first AR handshake (at the earliest at the first ``axi_clk`` edge at which ``s_axi_arready`` is high) reads and clears normally, for example CNT_EVENTS reads 1 once the CLEARED event of the reset has left

In the logic, edge A registers which counter was read, and the counter is
restarted at the next core edge, in the core cycle after the read cycle: it
then holds the read cycle's increment plus that of the core cycle after it,
which is what it would hold had it been restarted at edge A and counted on.
No read or other request can act on the counter at that edge (the next AR
handshake comes four core cycles after edge A at the earliest, once the R
handshake has emptied the read channel, and a
COUNTER_CLEAR or core reset there wins as it would over an increment), so the
outcomes above hold at every ``axi_clk`` edge. The AR ports reach the counters
only through registers (BRU specification, section 12).

11 Latency and throughput
=========================

Latency is counted from the ``clk`` edge of the input transfer to the edge at
which ``evt_valid`` rises with the operation's event. Without contention it is
9 cycles for an operation of either input stream and equal for every bank. The
events of a REPLACE leave at 9 cycles (delete half) and 10 cycles (add half),
or 11 cycles when both halves go to one bank. Without contention means empty
FIFOs, no walk in the bank, ``evt_ready`` high and no earlier operation in the
same bank within the two cycles before.

The input register captures a record at edge 0, the spine decides it at
edge 1 and launches it at edge 2, and the bank captures it at edge 3 and
returns its event at edge 7. The head writes the event into its merge FIFO at
edge 8, together with the grant for the next cycle, and the output register
captures it at edge 9. BRU specification, section 5, gives each edge.

The spine accepts one message per cycle, and a REPLACE takes two cycles. Each
bank retires one operation every two cycles, including back-to-back
operations on one order.

12 Where requests meet
======================

The outcome where requests meet on one address or resource is given below.
Where it says the order is free, any of the outcomes named is correct.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Operations on one order, back to back, together in the bank pipeline, or forwarded
     - Applied one at a time in arrival order, each seeing the result of the one before, adds included, since outside NORMAL an ADD parks behind its set's chain. Their events leave in arrival order. An order ID may be used again once its order has been removed, and a REPLACE may keep its order's ID
   * - Operations on different orders in one set
     - As if applied one at a time in arrival order, for the choice of way, TOMB reuse and eviction, the chain and the free slots, except that a parked operation takes its way, and counts for TOMB reuse and eviction, when it is replayed
   * - Operations on one chain
     - Parked operations are replayed in the order in which they parked. An operation that parks while the walk holds the chain's head is appended behind it and replayed once
   * - One pending slot
     - A slot holds at most one operation. A slot freed by the walk may be taken by any later park
   * - Live and walk operations at a bank's issue
     - Issued in turn when both wait. An operation on a set whose chain holds operations parks behind them, so each order keeps arrival order
   * - Message and snapshot at the arbiter
     - Decided in turn when both wait, one record per cycle, and launched in the order decided. Each stream keeps its own order. After a gap the waiting snapshot record goes first (section 6.1)
   * - Markers and operations
     - Every bank sees the markers and its operations in the order in which the spine decided them. Operations decided before a CLEAR are applied, and their events leave the bank, before its sweep
   * - Request or return credit pulse in the cycle of a transfer
     - The count is unchanged (section 3)
   * - Events at the merge
     - Events of one order leave in arrival order. When several sources wait, the head grants the four banks and the spine's events in turn (section 6.3), so while every bank's merge FIFO holds an event, any four consecutive events from banks come from four different banks. Which of two events of different orders leaves first, and where a FRAMING or STALE event falls among bank events, follows from when each reaches the head and from the turn of the grant
   * - CLEARED event and bank events
     - The CLEARED event leaves after every event of an operation accepted before its CLEAR and before every event of an operation accepted after it. The CLEARED event of a core reset is the first event after it (section 6.2)
   * - Gap and join command in one cycle
     - Each starts its own CLEAR, so the unit sends two CLEARs and two CLEARED events. CNT_GAPS and CNT_JOINS each count one
   * - Join command while the spine is CLEARING
     - The join waits until the CLEAR under way has finished, then starts a second CLEAR with its own CLEARED event. Further joins that arrive meanwhile merge into it, and CNT_JOINS counts every one
   * - A write and a read to one AXI4-Lite register
     - CONTROL reads 0 in either order, and every other register is read-only. A read whose AR handshake comes at a later ``axi_clk`` edge than the B handshake of a COUNTER_CLEAR reads the cleared counter plus later counts. A read that overlaps the write reads the value before or after the clear, which is free, except for the counters, where section 10.4 gives the outcome
   * - Counter read and an increment, COUNTER_CLEAR, a reset or a second read
     - Section 10.4
   * - COUNTER_CLEAR and a counter strobe in one cycle
     - The clear wins and the counter reads 0 afterwards, also for the join of a write with both CONTROL bits set. Exact counts around a clear can be checked only when the unit is idle
   * - JOIN or COUNTER_CLEAR and a core reset
     - A JOIN or COUNTER_CLEAR that reaches the core while the core reset is asserted is lost. The write completes on the AXI4-Lite side
   * - Reset during traffic
     - Section 9
