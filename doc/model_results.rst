====================
BRU protocol models
====================

1 Models
========

The recovery protocol of a bank and the bank pipeline that carries it are
model-checked in Murphi before the RTL is written. The message model
(``model/bru_messages.m``) holds the spine's framing state, one bank's rules,
a true book and a snapshot taken from it, and checks that a recovered book
equals the true book. The pipeline model (``model/bru_bank_pipeline.m``)
runs one bank cycle by cycle with its tables, chain flops, free map, pending
store and prefetch register, and checks it against an untimed reference of
the same operations. Both are written at the smallest size at which requests
collide.

``make model`` calls ``make -C model``, which translates each model with
rumur (Debian package ``rumur``, version 2025.02.02), compiles the verifier
with ``cc -O2 -mcx16 -pthread`` and runs it on four threads, or on the
number given in ``THREADS``. The message model runs twice, at the sizes of
section 2.2 and in the behind run, whose sizes the same section gives. A
model fails the target when the verifier reports an error, when a cover is
never reached, or when it runs past 300 s. Outputs go to ``build/model/``, or
to the folder given in ``BUILD``. The last run of each model, at commit
3f249de on the 15-core build machine, gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 10 10 28

   * - Model
     - States
     - Rules fired
     - Threads
     - Run time
     - Result
   * - ``bru_messages``
     - 42,412,668
     - 111,891,758
     - 4
     - 197 s
     - No error, every cover reached
   * - ``bru_messages_behind``
     - 19,811,566
     - 45,533,023
     - 4
     - 63 s
     - No error, every cover of the run reached
   * - ``bru_bank_pipeline``
     - 6,392,751
     - 11,240,266
     - 4
     - 64 s
     - No error, every cover reached

Run times depend on the thread count and on the other load of the machine,
and they include the liveness search. Both models keep every field undefined
while it is idle (free table ways, free slots, empty FIFO entries, an idle
snapshot engine), so that equal machine states compare equal.

2 Message model
===============

2.1 Coverage
------------

The model holds one bank with one set, so every order competes for the same
two ways and the same chain. An exchange sends add, execute, cancel, delete
and replace messages with sequence numbers, and keeps the true book. Order
IDs are reused: an ID may be added again once its order has been removed, and
a replace may keep its ID. Each order carries as its price the sequence of
the message that added it, so two uses of one ID never carry the same data.
Messages reach the spine through a queue of two (three in the behind run),
where one can be lost or sent twice. A recovery engine takes a snapshot of
the true book at the exchange, so the snapshot runs ahead of any message
still in the queue, and sends START(S), one ORDER per resting order and END. It may start a second
snapshot in the middle of the first, which gives a second START. A join
command and a stray ORDER or END outside any snapshot are the other faults.

The spine keeps the framing state (NORMAL, CLEARING, RECOVERING, LOADING and
REPLAY), the expected sequence E and the recovery point R, splits each
replace into a delete half and an add half, and sends operations and markers
to the bank through a request FIFO of two entries. The bank applies the
rules of BRU interface, sections 6 and 7, with the decisions of section 5,
atomically, one request or one replayed operation per step. Any request that
a state does not expect is an error of the model unless the rules say that it
is dropped and counted.

The model starts in two ways. In the first, a reset has been followed by a
join, so the bank is RECOVERING and E is invalid. In the second, the unit is
in NORMAL and in step with the exchange from its first message.

2.2 Sizes
---------

The sizes below are the smallest at which TOMB eviction, a full set and a
full pending store occur together with every framing fault, and at which a
removal and a new add of one order can both park behind another order's
operation. The behind run (``bru_messages_behind``) lets a snapshot run three
messages ahead of the bank, which the lost order of section 4.16 needs. It
has no fault and one snapshot, so that it stays within the limit, and its
nine covers of a gap, a join, a stray record and a second START are taken
out by ``model/Makefile`` and left to the first run.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 40

   * - Item
     - First run
     - Behind run
     - Note
   * - Order IDs
     - 3
     - 3
     - All in one set of one bank
   * - Table ways
     - 2
     - 2
     -
   * - Pending store slots
     - 3
     - 3
     - One chain
   * - Sequence numbers
     - 1 to 4
     - 1 to 5
     - Replace makes TOMB eviction reachable within four messages
   * - Shares
     - 2
     - 2
     - An add rests 2 shares, a replace's new order 1. An execute removes 1, a cancel all
   * - Messages in flight to the spine
     - 2
     - 3
     -
   * - Request FIFO
     - 2
     - 2
     - Room for both halves of a replace
   * - Snapshots in one run
     - 2
     - 1
     -
   * - Faults in one run
     - 1
     - 0
     - A lost message, a message sent twice, a join, or a stray ORDER or END

2.3 Checks
----------

The model checks the properties below. The equality of books is checked in
every state in which the unit is in step with the exchange.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Statement
   * - Book after a complete episode
     - When spine and bank are in NORMAL, the request FIFO is empty, the episode is not flagged incomplete, no operation or insert was dropped with an error, the last message to leave the exchange's queue is E minus 1, and E is above S, every order has the same shares and price in the bank (LIVE or SNAP) as in the true book, and no other order is present
   * - One way per order
     - No two ways of the set hold the same tag
   * - Event order
     - The events of one order leave in arrival order between two CLEARs. The add half of a replace counts after its delete half, and a snapshot insert counts after every message up to S
   * - Set order
     - An ADD is never refused for a full set while an operation that arrived before it is parked on its set
   * - Covered adds
     - An insert refused for a full set is never an ADD at or below S of an order that the snapshot does not hold, and never meets a LIVE entry that such an ADD put into a FREE way or another order's TOMB
   * - Record refusals
     - A snapshot ORDER is never refused for a full set when the snapshot holds no more orders than the set has ways, the spine is in LOADING or REPLAY with E at S + 1, and neither the request FIFO nor the chain holds an operation. Every message up to S has then been applied and none above S has reached the bank
   * - Unexplained errors
     - An orphan or duplicate error, or an execute or cancel larger than its order, occurs only in an episode already flagged incomplete or after an earlier drop. No ORDER hits a SNAP entry, or a way that its own order's record has marked
   * - Chains in NORMAL
     - The chain is empty whenever the bank is in NORMAL
   * - Deadlock
     - Every state other than a quiescent one (nothing in flight, no snapshot record offered, no sweep or replay under way) has a rule enabled
   * - Liveness
     - From every state, REPLAY can end and the spine's CLEAR stall can end

The model keeps the orders of the accepted snapshot from START to the next
CLEAR for the checks of covered adds and record refusals alone.

2.4 Cases reached
-----------------

Each case of the design review that the model covers, and each rule of an
ADD that reuses an ID, is a cover of the model. Every cover was reached in
the last run of ``bru_messages``, as many times as the table gives. The
behind run reached each of its 47 covers, the two of the SEEN entry 7,823
and 926 times.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Finding
     - Case
     - Times reached
   * - R2
     - START accepted with S at or above E, so the snapshot runs ahead of the messages
     - 188,841
   * - R2
     - Add at or below S covered by a SNAP hit
     - 1,181,219
   * - R2, C13 to C15
     - Add at or below S covered on a miss in LOADING, replayed, and after END
     - 484,849, 16,615 and 197,683
   * - R2
     - Execute, cancel or delete at or below S covered after the bank is back in NORMAL
     - 184,926
   * - R3
     - Gap in NORMAL, RECOVERING, LOADING and REPLAY
     - 552,477, 75,033, 405,717 and 356,640
   * - R3
     - START in LOADING or REPLAY restarts from CLEAR
     - 5,358,822
   * - R3
     - START with S below R minus 1 dropped as stale
     - 169,697
   * - R3
     - Snapshot in NORMAL skipped, ORDER before START, END without START
     - 1,550,626, 232,672 and 2,338,025
   * - R4
     - TOMB evicted before START, and the episode flagged because its removal sequence is above S
     - 76,482 and 60,300
   * - R4
     - TOMB taken in LOADING with its removal sequence at or below S, and in NORMAL
     - 109,691 and 131,835
   * - R4
     - Snapshot ORDER dropped on a TOMB and on a LIVE entry
     - 270,537 and 1,177,287
   * - R15
     - TOMB with its removal sequence above S taken by an insert in REPLAY, and LIVE entry freed by a removal in REPLAY
     - 41,190 and 720,510
   * - C6
     - ADD takes its own order's TOMB, in LOADING, and at or below S
     - 1,347,455, 630,767 and 317,387
   * - C7, C8
     - ADD parks behind its chain, also at or below S, and a parked ADD is replayed
     - 1,440,887, 131,718 and 510,747
   * - C8
     - A removal is replayed in a full set with an ADD parked behind it
     - 159,237
   * - C9
     - LIVE entry removed at or below S leaves a TOMB in REPLAY or NORMAL, and an ADD at or below S takes its own TOMB removed after START
     - 383,361 and 296,613
   * - C10
     - Execute, cancel or delete at or below S parks on a miss behind its chain
     - 52,371
   * - C16
     - A LIVE entry marked by a dropped snapshot ORDER keeps its mark through an execute or cancel, and its removal leaves a marked TOMB
     - 378,561 and 355,291
   * - C16
     - Snapshot ORDER takes an unmarked TOMB of another order removed after START, and an ADD at or below S takes its own marked TOMB
     - 43,922 and 211,134
   * - C16
     - Snapshot ORDER refused for a full set that holds a marked TOMB
     - 6,777
   * - C16
     - ADD that takes its own order's marked TOMB writes a SEEN entry, whose removal at or below S leaves a marked TOMB, and a snapshot ORDER is refused for a full set that holds such a TOMB
     - 3,483 and 345
   * - C16
     - Snapshot ORDER refused with every message up to S applied and none above, for a snapshot that holds more orders than the set has ways
     - 19,948
   * - C17
     - Snapshot ORDER takes its own order's TOMB
     - 24,242
   * - none
     - Set full, pending store full
     - 863,189 and 499,242
   * - none
     - Books compared after a recovered episode
     - 1,656,317

2.5 What the model leaves out
-----------------------------

The model has one bank, so the four banks' markers, their differing sweep
times and the "every bank RECOVERING" test reduce to one bank. It has one
set, so the mix, the crossbar and the bank select are not modelled, and it
carries the shares and price of an order, not its side or instrument. The
bank applies each request in one step, so the timing inside the bank is left
to the pipeline model. Counters, error-event contents, credits, back-pressure
on the event stream and latency are not modelled.

Sequence numbers run from 1 to 4 and never wrap, so the serial order of BRU
interface, section 1, is the plain order of the model and the wrap itself is
left to the testbench. The passed bit of S (BRU interface, section 7.1)
changes no outcome in the model, because operations reach the bank in
sequence order.

The check of record refusals judges a refusal only while the bank is in
step with S. After an ADD or removal above S has reached the bank, or while
a message up to S is still in flight or parked, a refusal is not judged,
because the set can then truly run out of ways (a TOMB removed above S
keeps out a record that may still arrive, and a LIVE entry may belong to an
order that the feed has already removed). The model has one set, so an
operation above S on another set of the bank, which leaves this set as it
was, is not modelled either.

A set of two ways stands for the four ways of the design. The case of a full
set of four orders with a parked removal and a later add is reached as a
full set of two orders with the same parked removal and add (section 2.4,
C8), and the bench runs it with four ways (section 6, C8).

The first run stops at sequence number 4, within the limit of ``make
model``. A run with sequence numbers 1 to 5, one snapshot and the other sizes
of the first run, made outside ``make model`` at commit 3f249de, searched
110,918,820 states in 293 s on four threads with no error. Its only miss was
the cover of a START that restarts LOADING or REPLAY, which needs a second
snapshot, and after a miss the verifier makes no liveness search.

A snapshot runs at most two messages ahead of the bank in the first run and
three in the behind run. A lost order that needs a longer lag is not
reached, and neither is a lag of three together with a second snapshot. A
behind run with one fault, made outside ``make model`` at commit 3f249de,
searched 158,674,547 states in 422 s on four threads with the same single
miss and no liveness search.

Case C10 needs a fifth message, so ``make -C model counterexamples`` runs its
variant with sequence numbers 1 to 5, two order IDs and one snapshot. A set of
four ways would need five order IDs and at least six sequence numbers, so it
is not run.

3 Pipeline model
================

3.1 Coverage
------------

The model runs one bank clock by clock. Each rule of the model is one clock
cycle, in which at most one live operation, or the END marker, arrives at the
request FIFO. The bank starts in RECOVERING with one order resting in each
set. Live operations park or apply, END starts the walk, and the bank returns
to NORMAL when every chain is empty. The untimed reference applies each
operation when the pipeline compares it, in the same order, with the same
rules, and holds the chains as lists of operations.

The tables are those of the plan: table rows of two sets by two ways, head,
tail and non-empty flops for each chain, the free map, the pending payload
and link words, the prefetch register and the read that fills it. A link
word holds the next slot and the fields of an add parked in that next slot
(decision P9). Link words are not reset. One that was never written is
undefined in the model, so a read of it is an error rather than a value.
Each add carries its own token as its price, so an add replayed with another
add's fields changes the table.

3.2 Sizes
---------

The sizes below are the smallest at which a walk, an append to the walked
chain and parks on both sets occur together with a full pending store.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Size
     - Note
   * - Sets, ways
     - 2, 2
     - Set is the order ID modulo 2
   * - Order IDs
     - 3
     - Orders 0 and 1 rest at the start, order 2 is absent
   * - Pending store slots
     - 3
     - A park takes the lowest free slot
   * - Live operations in one run
     - 5
     - Add, execute or delete on any order, plus one END
   * - Request FIFO
     - 2
     -

3.3 Pipeline as modelled
------------------------

The stages below follow the plan. Issue and the write at t+3 use the rules
that follow the table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step in the model
   * - t
     - Issue. Capture the table row of the set, the set's chain flops and the whole free map
   * - t+1
     - Hold the captured data
   * - t+2
     - Forward the previous operation's write data, compare, decide, and register the write data. A walk operation takes its payload and link word from the prefetch register here, and an add among them its fields from the walk's field register
   * - t+3
     - Write the table way, or the payload of the new slot and the old tail's link word with the fields of a parked add. Write the chain flops and the free map. Snoop the write into the prefetch register and into a prefetch read under way

An operation issues when the t+1 stage is empty and the table is not written
in that cycle, so operations issue at least two cycles apart and never
compare in a cycle with a write. Forwarding always comes from the last
operation that compared. Its table way and chain flops are forwarded when the
set is the same, and its free-map change whatever the set. The model asserts
at every compare that the forwarded row, chain flops and free map equal the
committed ones, which shows that one stage of forwarding is enough.

Outside NORMAL an add parks when its set's chain holds an operation, and an
execute or delete parks on a miss or behind a non-empty chain. A replayed
add inserts on a miss. The pipeline model has no S, so the ADD rules at and
below S are left to the message model.

The walk keeps one prefetch register. When the register is empty and no walk
operation is between issue and compare, the prefetch reads the payload and
link word of the head of the next non-empty chain, searched from the chain
last walked and seen through the write at t+3, in any cycle in which the
pending store is not written. The data are registered one cycle later. A walk
operation may issue from the cycle after the read, with its chain as the set.
At its compare it pops the head. The chain empties if the head is the
forwarded tail, and otherwise the prefetched link word gives the new head and
the fields of the add parked there, which the walk keeps in its field
register for the next walk operation. Live and walk operations take turns
when both wait, by a flag holding which side issued last. END takes an issue
slot. REPLAY ends at the end of a cycle in which the chain flops, after the
write, are all empty, the operation that compared did not park, no walk
operation is in flight and no prefetch is held.

3.4 Checks
----------

The model checks the properties below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Statement
   * - Forwarding
     - At every compare, the forwarded table row, chain flops and free map equal the tables, and the row and the chain's emptiness equal the reference
   * - Replay order
     - A walk operation pops the chain head, and its payload is the operation at the head of the reference chain. So no operation is replayed twice or out of order, and no slot that is free or on another chain is replayed
   * - Link words
     - A walk never uses a link word that was never written
   * - Add fields
     - A replayed add has fields, and they are its own. Every link word is written by one write, so no cycle writes two link words
   * - Ownership
     - In every cycle, each pending slot is either free in the free map or on exactly one chain, reached from its head through link words, with a payload
   * - Slot allocation
     - A park never takes a slot that a chain holds
   * - Tables and chains
     - Whenever no operation is in flight, the table (tags, shares and prices) and every chain, read through the link words, equal the reference
   * - REPLAY end
     - REPLAY ends only when the reference holds no parked operation, and the chains are empty in NORMAL
   * - Liveness
     - From every state, every operation sent can retire with the bank in NORMAL and the pipeline empty. This also excludes deadlock, since the clock rule is always enabled

3.5 Cases reached
-----------------

The cases below were reached in the last run. The first two are the case of
design review finding R1, in which the walk holds a chain's only slot while a
live operation appends to that chain.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Times reached
   * - A live operation parks behind the slot held in the prefetch register
     - 192,384
   * - The snoop updates the prefetched link word
     - 130,932
   * - An add parks behind its chain, and behind the slot held in the prefetch register
     - 266,522 and 64,128
   * - The snoop takes the fields of an add
     - 43,644
   * - The walk replays an add
     - 152,176
   * - A live operation compares right behind a walk operation on its set
     - 543,894
   * - Back-to-back updates to one order
     - 192,156
   * - A park compares right behind a park on the other set
     - 344,580
   * - Live and walk operations both wait
     - 503,676
   * - REPLAY ends with live operations in flight or waiting
     - 332,595
   * - Pending store full
     - 145,152

3.6 What the model leaves out
-----------------------------

The model keeps the pipeline's data hazards and leaves the protocol's content
to the message model. It has no snapshot sequence S and no SNAP or TOMB state,
so a live operation parks or applies as in section 3.3, a replayed execute or
delete applies on a hit and is dropped on a miss, and an add stands for every
insert, snapshot ORDER records included. The TOMB rules, the mark of a
dropped record among them, are left to the message model. CLEAR, the sweep
and START are not modelled, and RECOVERING and LOADING are one state. The
return register, the event merge, credits and the request bus are not
modelled. The sizes of
section 3.2 bound the run to about a minute, and larger ones (a sixth live
operation, a fourth slot) are not run by ``make model``.

4 Counterexamples and findings
==============================

4.1 Summary
-----------

Each case below fails under the rule named, and each gives a testbench case
in section 6. The switches of the models reproduce every case but C4, and
``make -C model counterexamples`` checks that each fails with its message.

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 24

   * - Case
     - Rule that fails
     - Failure
     - Fix in the models
   * - C1
     - Walk without the snoop (``SNOOP`` false)
     - The walk pops the chain's only slot with the link word read before an append wrote it. The appended operation is lost
     - Snoop kept, as the plan states
   * - C2
     - Free map forwarded only on the same set (``FREE_FORWARD_ANY_SET`` false)
     - Two parks on different sets, two cycles apart, take the same slot
     - Free map forwarded whatever the set (decision P3)
   * - C3
     - R taken from the first message after CLEAR (``R_AT_CLEAR`` false)
     - After a join, a START older than the messages already accepted is loaded, and the book misses an order while the spine sees no gap
     - R taken from E at the CLEAR (decision M2)
   * - C4
     - No event for CLEAR
     - After a join, an order already reported by its add is reported again by its snapshot insert
     - Event order checked between CLEARs. The design adopts the CLEAR event (decision M7)
   * - C5
     - A TOMB above S may not be taken in REPLAY
     - The add half of a replace in REPLAY is dropped on a set that holds a TOMB no record can need, and the episode is flagged incomplete
     - In REPLAY an insert may take any TOMB, and a removal leaves its way FREE (decision M12)
   * - C6
     - Any hit of an ADD above S is a DUPLICATE error (``ADD_TAKES_TOMB`` false)
     - A replace that keeps its ID in RECOVERING leaves a TOMB with its delete half, and its add half is a DUPLICATE error
     - An ADD that hits its own TOMB takes that way (decision M14)
   * - C7
     - An ADD outside NORMAL does not park (``PARK_ADD`` false)
     - The add half of a replace that keeps its ID is inserted ahead of its own parked delete half
     - An ADD parks behind a non-empty chain (decision M13)
   * - C8
     - As C7, with IDs never reused (``PARK_ADD`` and ``REUSE`` false)
     - An ADD is refused for a full set while a parked removal ahead of it would free a way
     - As C7
   * - C9
     - A LIVE order removed at or below S in REPLAY or NORMAL leaves its way FREE (``TOMB_BELOW_S`` false)
     - A replace that keeps its ID, with the snapshot taken after it, loses the order
     - The removal leaves a TOMB, which the add half takes (decisions M14 and M17)
   * - C10
     - An execute, cancel or delete at or below S parks only on a LIVE hit (``PARK_COVERED`` false)
     - An execute that S covers is dropped while its order's add is parked, and the replayed add brings back an order already executed
     - It parks behind a non-empty chain whatever it hits (decision M16)
   * - C11
     - An add's fields in its own link word (``FIELDS_AHEAD`` false)
     - Every add park writes two link words in one cycle
     - Fields in the link word of the slot ahead (decision P9)
   * - C12
     - Snoop without the add fields (``SNOOP_FIELDS`` false)
     - An add that parks behind the slot held in the prefetch register is replayed without its fields
     - The snoop takes the whole link word
   * - C13
     - A live ADD at or below S in LOADING is inserted on a miss (``COVER_ADD_LOADING`` false)
     - The ADD of an order that the snapshot does not hold takes the last FREE way, and a snapshot ORDER is refused
     - The ADD is covered (decision M15)
   * - C14
     - A replayed ADD at or below S is inserted on a miss (``COVER_ADD_WALK`` false)
     - The replayed ADD of an order that the snapshot does not hold is refused for a set that the records filled, and the episode is flagged incomplete
     - As C13
   * - C15
     - A live ADD at or below S after END is inserted on a miss (``COVER_ADD_LATE`` false)
     - A late ADD of an order that the snapshot does not hold is refused for a full set in NORMAL
     - As C13
   * - C16
     - A snapshot ORDER in LOADING may take any TOMB removed at or below S (``ORDER_SKIPS_TOMB`` false)
     - A record takes the TOMB of an order whose own record was dropped on its LIVE entry, and the order's next ADD at or below S misses and is covered. The order is lost in an episode not flagged
     - A record dropped on a LIVE entry marks it, the TOMB it leaves keeps the mark, and a record takes no marked TOMB of another order (decision M19)
   * - C16
     - Every TOMB removed after START is marked, so a record in LOADING takes none of another order (``RECORD_TAKES_UNMARKED_TOMB`` false)
     - A record is refused with SET_FULL beside the TOMB of an order that the snapshot does not hold, and the episode is flagged incomplete, although every message up to S has been applied and the snapshot fits the set
     - Only a record dropped on a LIVE entry marks it, and a record takes any other TOMB removed at or below S (decision M19)
   * - C17
     - A snapshot ORDER that hits its order's TOMB is dropped (``ORDER_TAKES_TOMB`` false)
     - Another record takes that TOMB, and the ADD of the later use of the ID misses and is covered. The order is lost in an episode not flagged
     - A record takes its own order's TOMB removed at or below S (decision M18)
   * - C16
     - An ADD that takes its own order's marked TOMB writes an unmarked LIVE entry (``ADD_KEEPS_MARK`` false)
     - An ID is used a third time at or below S. The ADD of its second use takes the marked TOMB and drops the mark, its removal leaves an unmarked TOMB, and a record of another order takes that way. The ADD of the third use misses and is covered, so the order is lost in an episode not flagged
     - The ADD writes a SEEN entry, so the mark stays with the way and the next removal leaves a marked TOMB (decision M19)

The six switches of C9 and C13 to C17 together give the rule under which an
ADD at or below S is inserted on a miss and a record takes any TOMB removed
at or below S. That variant (``covered_add_inserted``) fails first as C13.

4.2 C1, walk without the snoop
------------------------------

This is design review finding R1, found by the model with the snoop removed.
Order 2 is absent and order 0 rests in set 0. The cycles below are those of
the shortest trace, numbered from the first arrival.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 1
     - EXECUTE order 2 arrives
   * - 2
     - The EXECUTE issues
   * - 3
     - END arrives
   * - 4
     - The EXECUTE compares, misses and parks in slot 0. END issues and the bank enters REPLAY. ADD order 0 arrives
   * - 5
     - Slot 0 is written and chain 0 holds slot 0 alone. The ADD issues
   * - 6
     - The prefetch reads slot 0, whose link word has never been written
   * - 7
     - The ADD compares. Chain 0 is not empty, so it parks in slot 1 behind slot 0. The walk operation for slot 0 issues
   * - 8
     - Slot 1 and the link word of slot 0 (pointing to slot 1) are written. Without the snoop the prefetch register keeps the old link word
   * - 9
     - The walk compares and pops slot 0. Slot 0 is not the tail, so the prefetched link word becomes the head. It was never written, and the model stops

In the hardware the link word holds whatever the slot last held, so the head
of chain 0 moves to the slot that this stale word names, and the operation in
slot 1 is never replayed. With the snoop, the write in cycle 8 updates the register and the
walk moves the head to slot 1. An EXECUTE that hits order 0 in place of the
ADD parks in the same cycles.

4.3 C2, free map forwarded on the same set only
-----------------------------------------------

The plan forwards "the previous operation's write data on the same set" and
names the free map among the forwarded state. The free map is shared by all
sets, so a gate on the set loses an allocation. Orders 0 and 1 rest and order
2 is absent. The shortest trace is the following.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 1, 2
     - DELETE order 1 arrives and issues
   * - 3, 4
     - EXECUTE order 1 arrives. The DELETE compares and applies, and the EXECUTE issues
   * - 5
     - EXECUTE order 2 arrives. The DELETE is written
   * - 6
     - EXECUTE order 1 compares, misses and parks in slot 0 on chain 1. EXECUTE order 2 issues and captures the free map with slot 0 free
   * - 7
     - Slot 0 is written and taken
   * - 8
     - EXECUTE order 2 compares on set 0, misses and parks. Its free map came from cycle 6, and the previous operation is on set 1, so its allocation is not forwarded. It takes slot 0 again

4.4 C3, R taken from the first message after CLEAR
--------------------------------------------------

The plan defines R as the first message accepted after the latest CLEAR. A
join or a START that restarts from LOADING or REPLAY keeps no message in the
input register, so a START can reach the spine before R is known. The
shortest trace follows.

1. After reset and a join, the recovery engine takes a snapshot of the empty
   book, START(0), and holds it.
2. ADD order 0 with seq 1 is accepted, so R is 1 and E is 2.
3. A join command broadcasts CLEAR. The bank inserts order 0 and then clears it.
4. START(0) arrives with R unknown and is accepted, END follows, and the bank
   returns to NORMAL with an empty book.
5. The true book holds order 0 with 2 shares, and the spine expects seq 2, so
   no gap is seen. The next execute on order 0 is an orphan.

With R set to E at the CLEAR, R is 2, S = 0 is below R minus 1, and the START
is dropped as stale. BRU interface, sections 6.1 and 6.2, makes E invalid
after a join and sets E to S + 1 when R is invalid. With that rule the same
sequence sets E to 1, so the bank returns to NORMAL with the book at seq 0,
behind the add event it has already sent, and the episode counts as complete
until seq 2 arrives as a gap. After a restart from LOADING or REPLAY, where E
stays valid, the same rule can move E back to S + 1. The models take decision M2
below, which rejects such a START at once.

4.5 C4, an order reported twice across a CLEAR
----------------------------------------------

ADD order 2 with seq 1 is applied and reported, and a join broadcasts CLEAR.
A snapshot START(1) holding order 2 is accepted, since R is 2 and S is at R
minus 1, and ORDER 2 inserts a SNAP entry whose event reports order 2 again
at S = 1. The outcome is correct, but without a mark of the CLEAR on the
event stream a consumer that keeps its own book cannot tell a second report
from a duplicate. The model therefore checks event order between CLEARs, and
the design marks each CLEAR with the CLEARED event.

4.6 C5, a TOMB in REPLAY blocks an insert
-----------------------------------------

The plan lets an insert take a TOMB from START on only when its removal
sequence is at most S. The rule protects a TOMB whose snapshot record may
still arrive, which can happen only in LOADING. Applied in REPLAY too, it
fails as follows.

1. After reset and a join, START(0) is taken and held, and ADD order 0 (seq 1)
   and ADD order 1 (seq 2) fill the set with LIVE entries.
2. START(0) and END are accepted, and the bank enters REPLAY.
3. REPLACE order 0 by order 2 (seq 3) arrives. The delete half makes order 0
   a TOMB with removal sequence 3. The add half finds no FREE way, and the
   TOMB may not be taken because 3 is above S.
4. Order 2 is dropped with a SET_FULL error and the episode is flagged
   incomplete.

In NORMAL the same replace reuses the way. Decision M12 lets an insert in
REPLAY take any TOMB when no way is FREE, and a removal above S that empties a
LIVE order in REPLAY leaves its way FREE instead of making a TOMB. No snapshot
record arrives after END, so a TOMB no longer keeps a record out in REPLAY.
LOADING keeps the plan's rules, because records still arrive. In the trace
above the delete half now frees the way of order 0, and the add half takes
it. An insert in REPLAY is then dropped with SET_FULL only when every way of
the set holds a LIVE or SNAP entry.

4.7 C6, an ADD meets its own TOMB
---------------------------------

With IDs reused, an ADD above S can hit a TOMB of its own order. The shortest
trace starts after reset and a join.

1. ADD order 0 (seq 1) is inserted as a LIVE entry.
2. REPLACE order 0 by order 0 (seq 2) arrives. The delete half removes the
   LIVE entry in RECOVERING, which makes it a TOMB with removal sequence 2.
3. The add half hits that TOMB. Under the rule that any hit is a DUPLICATE,
   it gives a DUPLICATE error in an episode with nothing dropped.

With decision M14 the add half writes the LIVE entry into the TOMB's way and
gives ADD OK. The TOMB is not evicted, so the highest evicted removal
sequence is unchanged.

4.8 C7 and C8, an ADD that overtakes a parked operation
-------------------------------------------------------

C7 starts after reset with the ADD of order 0 (seq 1) lost, so the bank has
never seen order 0.

1. REPLACE order 0 by order 0 (seq 2) arrives. The delete half misses and
   parks. The add half does not park and inserts a LIVE entry with 1 share.
2. REPLACE order 0 by order 0 (seq 3) arrives. The delete half hits the
   LIVE entry, but the chain holds an operation, so it parks.
3. The add half hits the LIVE entry of step 1 and gives a DUPLICATE error in
   an episode with nothing dropped. The walk would then apply the first
   delete half to the order that its own add half wrote.

C8 needs no reused ID. After reset the ADD of order 0 (seq 1) is lost, and
the snapshot START(1) holds order 0.

1. REPLACE order 0 by order 1 (seq 2) arrives. The delete half misses and
   parks, and the add half inserts order 1.
2. START(1) and ORDER 0 fill the set, with order 1 LIVE and order 0 SNAP.
3. ADD order 2 (seq 3) misses, finds no FREE way and no TOMB, and is refused
   with SET_FULL, which flags the episode. The parked delete of order 0,
   which arrived before it, would have freed a way.

With decision M13 every add in these traces parks behind the delete half
that arrived before it. The walk replays that delete half first, so in C7
each add half finds the order of its own delete half removed, and in C8 the
delete of order 0 frees a way before orders 1 and 2 are inserted.

4.9 C9, a covered ADD after an earlier use of its ID
----------------------------------------------------

The snapshot may be taken after a reuse of an ID whose earlier order the bank
still holds. The shortest trace starts after reset.

1. ADD order 0 (seq 1, 2 shares, price 1) and REPLACE order 0 by order 0
   (seq 2, 1 share, price 2) are sent. The snapshot is taken at S = 2 and
   holds order 0 with 1 share at price 2.
2. The ADD reaches the bank first and is inserted as a LIVE entry with price
   1.
3. START(2) is accepted, ORDER 0 is dropped on the LIVE entry, and END
   returns the bank to NORMAL with no chain to walk.
4. The delete half of the replace is at or below S and hits the LIVE entry,
   so it applies. With ``TOMB_BELOW_S`` false it frees the way. The add half
   is at or below S and misses, so it is covered.
5. The bank stays in NORMAL without order 0, which the true book holds with
   1 share at price 2.

The snapshot's record belongs to the later use of the ID, and it was dropped
on the entry of the earlier use, so only the add half carries the order.
Under decision M17 the delete half leaves a TOMB with removal sequence 2, and
the add half takes its own TOMB (decision M14). When the replace reaches the
bank in LOADING, before ORDER 0, the delete half leaves the TOMB in any case,
the add half takes it, and ORDER 0 is dropped on the LIVE entry.

4.10 C10, an execute dropped while its add is parked
----------------------------------------------------

A replayed ADD at or below S that takes its own TOMB fails when a later
operation on the same order was covered while the ADD waited. The case needs
five messages, so its variant runs with sequence numbers 1 to 5, two order
IDs and one snapshot. After reset the ADD of order 0 (seq 1) is lost.

1. ADD order 1 (seq 2) is inserted, and CANCEL order 1 (seq 3) leaves a TOMB
   with removal sequence 3.
2. REPLACE order 0 by order 1 (seq 4) arrives. The delete half misses and
   parks, and the add half parks behind it.
3. The snapshot is taken at S = 5, after EXECUTE order 1 (seq 5) took the
   new order's last share, so it holds neither order. START(5) is accepted.
4. The EXECUTE is at or below S and hits the TOMB, so it is covered.
5. END starts the walk. The delete half misses and is covered, and the add
   half takes its own TOMB and inserts order 1 with 1 share, which the true
   book no longer holds.

With decision M16 the EXECUTE parks behind the add half, whatever it hits,
and the walk applies it to the inserted order, which empties it. With
sequence numbers 1 to 4 the variant passes, because an add half that misses
is covered (decision M15).

4.11 C11 and C12, the fields of a parked add
--------------------------------------------

A parked add needs its side, instrument and price, which do not fit the
payload word. An add parks only behind another operation, so an append
always writes the old tail's link word. Kept in the add's own link word, the
fields need a second write of the 256x64 macro in the cycle of that append.
The shortest trace of C11 is an EXECUTE of absent order 2 that parks in slot
0 in RECOVERING and an ADD of order 0 on set 0 that parks behind it two
cycles later. Its write at t+3 (cycle 7) must write the link words of slots
0 and 1. Decision P9 puts the fields in the link word of the slot ahead,
which the append writes anyway.

C12 is the trace of C1 with the snoop kept but limited to the next-slot
field. The ADD of order 0 parks in slot 1 while the walk holds slot 0 (cycle
7), and the write in cycle 8 carries its fields into the link word of slot
0. The register keeps the old fields, so the walk pops slot 0 in cycle 9
with none and replays the ADD without fields in cycle 13.

4.12 C13 to C15, a covered ADD that takes or asks for a way
-----------------------------------------------------------

An ADD at or below S of an order that the snapshot does not hold is removed
again by a later message at or below S. Inserted, it takes a way that a
snapshot record or another ADD needs. Each switch of decision M15 gives one
case, and each trace starts after reset.

C13 (``COVER_ADD_LOADING`` false) is a live ADD in LOADING.

1. ADD order 1 (seq 1), ADD order 2 (seq 2) and REPLACE order 2 by order 0
   (seq 3) are sent. The snapshot is taken at S = 3 and holds orders 0 and 1.
2. ADD order 1 is inserted, and START(3) is accepted.
3. ADD order 2 is at or below S, misses and takes the last FREE way.
4. ORDER 0 finds no way and is refused with SET_FULL, and the episode is
   flagged incomplete, although order 2 is removed at seq 3.

C14 (``COVER_ADD_WALK`` false) is a replayed ADD. The ADD of order 0 (seq 1)
is lost.

1. REPLACE order 0 by order 0 (seq 2) arrives. The delete half misses and
   parks, and the add half parks behind it.
2. ADD order 1 (seq 3) and REPLACE order 0 by order 2 (seq 4) are sent. The
   snapshot is taken at S = 4 and holds orders 1 and 2.
3. START(4), ORDER 1, ORDER 2 and END fill the set.
4. The walk covers the delete half. The add half misses and is refused with
   SET_FULL, and the episode is flagged incomplete, although the book is
   complete.

C15 (``COVER_ADD_LATE`` false) is a late ADD in NORMAL.

1. ADD order 0 (seq 1), ADD order 1 (seq 2) and REPLACE order 1 by order 2
   (seq 3) are sent, and ADD order 0 is inserted. The snapshot is taken at
   S = 3 and holds orders 0 and 2.
2. START(3), ORDER 0 (dropped on the LIVE entry), ORDER 2 and END fill the
   set, and the bank returns to NORMAL.
3. ADD order 1 (seq 2) arrives, misses and is refused with SET_FULL.

Decision M15 covers the ADD in all three, with no event.

4.13 C16, a record takes a TOMB that holds a reused ID's way
------------------------------------------------------------

A record may take a TOMB of another order removed at or below S. The TOMB may
belong to an order whose record was dropped on its LIVE entry before the
removal, and whose next ADD at or below S needs that TOMB, since decision M15
covers it on a miss. The shortest trace starts after reset, with the ADD of
order 0 (seq 1) lost.

1. ADD order 1 (seq 2) is inserted. REPLACE order 1 by order 2 (seq 3) and
   ADD order 1 (seq 4) follow. The snapshot is taken at S = 4 and holds
   orders 0, 1 and 2, one more than the set holds.
2. START(4) is accepted. ORDER 0 takes the FREE way, and ORDER 1 is dropped
   on the LIVE entry of the earlier use.
3. The delete half of the replace leaves a TOMB with removal sequence 3.
   With ``ORDER_SKIPS_TOMB`` false, ORDER 2 takes it.
4. ADD order 1 (seq 4) misses and is covered. The bank returns to NORMAL
   without order 1, and no error was given.

Under decision M19 ORDER 1 marks the LIVE entry on which it is dropped, and
the delete half leaves a marked TOMB. ORDER 2 is refused with SET_FULL,
which flags the episode, and ADD order 1 takes its own TOMB. The snapshot
holds three orders for two ways, so the set truly overflows.

4.14 C17, a record dropped on its own order's TOMB
--------------------------------------------------

A record that hits its own order's TOMB removed at or below S belongs to a
later use of the ID. The shortest trace starts after reset, with the ADD of
order 1 (seq 1) lost.

1. ADD order 0 (seq 2) is inserted. REPLACE order 0 by order 2 (seq 3)
   leaves a TOMB of order 0 with removal sequence 3 and inserts order 2.
2. REPLACE order 2 by order 0 (seq 4) is sent. The snapshot is taken at
   S = 4 and holds orders 0 and 1.
3. START(4) is accepted. With ``ORDER_TAKES_TOMB`` false, ORDER 0 is dropped
   on its TOMB, and ORDER 1 takes that TOMB, which was removed before START.
   END returns the bank to NORMAL.
4. The delete half of the second replace leaves a TOMB of order 2. The add
   half misses and is covered, and order 0 is lost with no error.

Under decision M18 ORDER 0 takes its own TOMB, ORDER 1 is refused with
SET_FULL, which flags the episode, and the add half is covered on the SNAP
entry.

4.15 C16, a record refused beside a TOMB that holds no way
----------------------------------------------------------

With every TOMB removed after START marked, a record is kept from TOMBs that
no later ADD needs. The variant ``order_skips_unmarked_tomb`` fails without a
lost message or a join. The shortest trace starts after reset.

1. ADD order 0 (seq 1), ADD order 2 (seq 2) and REPLACE order 0 by order 1
   (seq 3) are sent. The snapshot is taken at S = 3 and holds orders 1 and
   2, as many as the set has ways.
2. ADD order 0 and ADD order 2 fill the set with LIVE entries in
   RECOVERING, and START(3) is accepted.
3. The delete half of the replace leaves a TOMB of order 0 with removal
   sequence 3. The add half is at or below S, misses and is covered.
4. ORDER 1 finds no FREE way. With ``RECORD_TAKES_UNMARKED_TOMB`` false the
   TOMB is marked because it was removed after START, so ORDER 1 is refused
   with SET_FULL and the episode is flagged incomplete. Every message up to
   S has been applied, and the check of record refusals stops the model.

Under decision M19 no record was dropped on order 0, so its TOMB is unmarked
and ORDER 1 takes it. ORDER 2 is dropped on its LIVE entry, and the episode
ends complete with orders 1 and 2.

4.16 C16, a reused ID's way loses its mark
------------------------------------------

An ADD that takes its own order's marked TOMB starts a new use of the ID,
and that use can be removed at or below S again. The variant
``add_clears_mark`` needs a snapshot three messages ahead of the bank, so it
runs at the sizes of the behind run. The shortest trace starts after reset.

1. ADD order 0 (seq 1), ADD order 1 (seq 2), REPLACE order 0 by order 0
   (seq 3), REPLACE order 0 by order 2 (seq 4) and REPLACE order 1 by order 0
   (seq 5) are sent. The snapshot is taken at S = 5 and holds order 0 with 1
   share at price 5 and order 2. The spine has accepted only the two ADDs.
2. The ADDs fill the set with LIVE entries, START(5) is accepted, and ORDER 0
   is dropped on the LIVE entry of the first use, which it marks.
3. The delete half of seq 3 leaves a marked TOMB, and its add half takes it.
   With ``ADD_KEEPS_MARK`` false the entry is written LIVE without the mark.
4. The delete half of seq 4 leaves an unmarked TOMB of order 0 with removal
   sequence 4. Its add half, order 2 at or below S, misses and is covered.
5. ORDER 2 finds no FREE way and takes that TOMB, and END follows.
6. In REPLAY the delete half of seq 5 leaves a TOMB of order 1, and the add
   half, order 0 at or below S, misses and is covered. The bank returns to
   NORMAL without order 0, and no error was given.

Under decision M19 the add half of seq 3 writes a SEEN entry, the delete
half of seq 4 leaves a marked TOMB, and ORDER 2 is refused with SET_FULL,
which flags the episode. Order 1 still holds its way at that point, because
its removal at seq 5 runs behind the records, and the set has truly run out
of ways. The add half of seq 5 then takes order 0's TOMB. At the sizes of
the first run the variant finds no fault and misses only the two covers of
the SEEN entry, because the ADD of the third use would be a third message
behind the snapshot.

5 Decisions
===========

5.1 Protocol
------------

The plan is silent or ambiguous on the points below, and the message model
takes the decision given. Each one that the specification does not yet
state, or states otherwise, is marked.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - No.
     - Decision
     - Reason
   * - M1
     - After broadcasting CLEAR the spine stalls both inputs until the request FIFOs are empty and every bank reports RECOVERING
     - Otherwise a START right behind the CLEAR meets a bank still sweeping and is dropped as stale. BRU interface, section 6.2, states the same
   * - M2
     - A join or a restart from LOADING or REPLAY sets R to E at the CLEAR. A gap sets R to the sequence of the message kept in the input register
     - Case C3. Adopted by the design, as BRU interface, sections 6.1 and 6.2, now state
   * - M3
     - A START that arrives before any message since reset is accepted, and E and R become S + 1. Later messages at or below S are dropped as duplicates
     - They are covered by the snapshot, and the book is empty before it
   * - M4
     - A START in NORMAL is skipped up to its END
     - It is the "START otherwise" row of the plan. BRU interface, section 6.2, states the same with a FRAMING event
   * - M5
     - A START while a stale snapshot is skipped ends the skip and is handled as a new START
     - A recovery engine that abandons a stale snapshot is then served at once. BRU interface, section 6.2, drops it with the skipped records, which is also safe but needs a third snapshot
   * - M6
     - Covered and parked operations give no event
     - As in BRU interface, section 8
   * - M7
     - Event order is checked between CLEARs, and a CLEAR should give an event ahead of every event of the next episode
     - Case C4. Adopted by the design as the CLEARED event (BRU interface, section 8)
   * - M8
     - Order IDs may be reused. An ID may be added again after its order is removed, and a replace may keep its ID. Each use of an ID is told apart by its price, and the delete half of a replace that keeps its ID reports before its add half
     - No ID is reserved in BRU interface, section 1. Decisions M13 to M19 follow from it. An execute, cancel or delete outside NORMAL can then hit a TOMB of its order while the order's new add is parked ahead of it, and it parks, as BRU interface, section 7.2, states
   * - M9
     - A SNAP entry removed outside NORMAL becomes FREE
     - Only LIVE entries become TOMB in the plan. As in BRU interface, section 7.2
   * - M10
     - An execute or cancel larger than the remaining shares empties the order
     - The model shows it never happens in a book not flagged. As in BRU interface, section 7.2
   * - M11
     - When several TOMBs may be taken, the one with the lowest removal sequence is taken
     - The plan names the lowest only for eviction before START. Not in the specification
   * - M12
     - In REPLAY an insert may take any TOMB, as in NORMAL, and a removal above S that empties a LIVE order leaves its way FREE. LOADING keeps the plan's rules
     - Case C5. No snapshot record arrives after END, so a TOMB keeps no record out in REPLAY. Adopted by the design, as BRU interface, sections 7.2 and 7.3, now state
   * - M13
     - Outside NORMAL an ADD whose set's chain holds an operation parks behind it, whatever its seq and whatever it hits. The walk replays it in arrival order by the ADD rules of REPLAY with an empty chain
     - Cases C7 and C8. As in BRU interface, sections 7.2 and 7.4
   * - M14
     - An ADD above S that hits its own order's TOMB writes its LIVE entry into that way. This is not an eviction
     - Case C6. As in BRU interface, sections 7.2 and 7.3
   * - M15
     - An ADD at or below S is covered on a SNAP hit and on a miss, live or replayed, in every state. A TOMB hit takes the TOMB's way, as above S, and a LIVE hit is a DUPLICATE error
     - Cases C13 to C15. The record inserts the order, or S shows it removed. As in BRU interface, sections 7.2 and 7.4
   * - M16
     - Outside NORMAL an execute, cancel or delete at or below S parks when its set's chain holds an operation, whatever it hits. With M13, every operation outside NORMAL parks behind a non-empty chain
     - Case C10, where a parked ADD takes its own TOMB. As in BRU interface, section 7.2
   * - M17
     - A LIVE order removed at or below S leaves a TOMB in REPLAY and NORMAL as well as in RECOVERING and LOADING. In REPLAY and NORMAL any insert above S may take it
     - Case C9. The order's record may have been dropped on the LIVE entry, and the order's next ADD at or below S then needs the way. As in BRU interface, section 7.2
   * - M18
     - A snapshot ORDER that hits its own order's TOMB removed at or below S inserts a SNAP entry into that way
     - Case C17. The record belongs to a later use of the ID, whose ADD M15 covers. As in BRU interface, sections 7.2 and 7.3
   * - M19
     - In LOADING a snapshot ORDER dropped on a LIVE entry marks it SEEN, which acts as LIVE in every other rule. A removal that leaves a TOMB keeps the mark. An ADD of the same order that takes a marked TOMB writes a SEEN entry again, and the mark stays with the way through each later use until the way is freed or taken by another order. A snapshot ORDER of another order takes no marked TOMB, and may take any other TOMB removed at or below S. An ADD above S may take a marked TOMB. The CLEAR sweep clears every mark
     - Case C16. Once an order's record has been dropped on its LIVE entry, each removal of the order at or below S is followed by a later ADD of the order at or below S. That ADD needs the way, because decision M15 covers it on a miss. An unmarked TOMB removed at or below S belongs to an order whose record is still to come or that the snapshot does not hold, and no later ADD needs its way. An ADD above S comes after every message at or below S of its set, so none of them is still to come. A snapshot holds one record per order, and a record never meets a mark of its own order. As in BRU interface, section 7.3

5.2 Pipeline
------------

The plan gives the stages but not the walk's timing or the extent of
forwarding. The pipeline model takes the decisions below.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - No.
     - Decision
     - Reason
   * - P1
     - A walk operation issues with only its chain as the set. It reads payload and link word from the prefetch register at t+2, and the register is held and snooped until then
     - The snoop then covers every append, including one by the operation just ahead, with no link forwarding
   * - P2
     - A prefetch starts only when the register is empty and no walk operation is between issue and compare. It reads in a cycle with no pending-store write, through the write at t+3, and a walk operation may issue in the next cycle
     - The head is known only after the previous pop compares. Without live load a walk operation issues every four cycles. With live load, live and walk operations take turns and the bank issues every two cycles
   * - P3
     - The free map is forwarded from the previous operation whatever its set
     - Case C2. BRU specification, section 4, says "whenever both use the same set", which fails
   * - P4
     - Forwarding always comes from the last operation that compared, whatever the issue distance
     - An operation reads at t and the previous one writes at most one cycle later, or in the same cycle for a park. Forwarding from an operation already written is harmless
   * - P5
     - The rule that a slot whose payload write is in flight is never prefetched is kept as a guard
     - Under P2 it is implied by the single port, since the only write that can target the head is the one at t+3
   * - P6
     - END takes an issue slot. REPLAY ends as described in section 3.3, and an operation issued before the end compares in NORMAL. A park of an add counts like any other
     - The end must not overtake a park that has compared but not yet been written, and an add can park
   * - P7
     - Live and walk operations take turns through one flag that records which side issued last
     - The plan says only that they alternate
   * - P8
     - A park takes the lowest free slot, and link words are not reset
     - A priority encoder over the free map. The model treats a never-written link word as undefined
   * - P9
     - The side, instrument and price of a parked add are written with the next-slot field into the link word of the slot ahead of it. The snoop takes both, and at each pop the walk keeps the fields for the next walk operation of the chain
     - Cases C11 and C12. Every add park is an append, so one link write carries them. As in BRU specification, sections 2.4 and 4.2
   * - P10
     - The walk stays on a chain until it is empty
     - The fields of the next head are held only from the pop before it. As in BRU interface, section 7.4

6 Testbench cases
=================

The cases below come from the counterexamples and should be run on the RTL.
Cases C1 to C5, C11 and C12 name operations for one bank and set, with absent
orders chosen so that they miss. Cases C6 to C10 are written for the unit's
ports, with every seq accepted in turn and the orders of one case in
different banks unless the case says otherwise. Each step waits for the
events of the step before, so that the order of arrival at the bank is the
order given.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Case
     - Operations
     - Expected outcome
   * - C1
     - In RECOVERING, EXECUTE on an absent order X of set k (parks alone). END, then at once an EXECUTE on a resting order Y of set k, so that it parks while the walk holds X's slot. Repeat with one operation on another set between Y and the walk
     - X is replayed once, then Y, in that order. Chain k is empty and every slot free at NORMAL
   * - C2
     - DELETE on resting order Y of set j, EXECUTE on Y (parks on set j), and EXECUTE on an absent order Z of set k, not j, issued two cycles after it
     - The two parks take different slots and both are replayed
   * - C3
     - A snapshot START(S) is held back, message S + 1 is accepted, a join is written, and START(S) is then released
     - START(S) is stale and skipped. The bank stays in RECOVERING until a START with S at least the last accepted sequence
   * - C4
     - ADD X with seq n, a join, and a snapshot START(n) holding X
     - The event stream shows the CLEARED event before the second report of X
   * - C5
     - Two LIVE orders fill a set in RECOVERING, START(S) and END with S below them, then a REPLACE of one by a new order in the same set while chains are still walked
     - The delete half leaves its way FREE and the new order is inserted, with no SET_FULL error and the episode complete (decision M12). An insert in REPLAY into a set with no FREE way but a TOMB removed above S takes that TOMB. The bench run ``test=replay_tomb`` covers both rules
   * - C6
     - NORMAL: ADD Z seq 1. Join, CLEARED. ADD X 100@500 seq 2. REPLACE X by X 70@600 seq 3. START(1), ORDER Z, END
     - DELETE X OK (emptied, 100), ADD OK X 70@600, no DUPLICATE. Book X 70@600 and Z, episode complete. A later DELETE of X is OK
   * - C7
     - NORMAL: ADD X 100@500 seq 1. Join, CLEARED. REPLACE X by X 70@600 seq 2, REPLACE X by X 40@650 seq 3 (all four halves park). START(1), ORDER X 100@500, END
     - Walk: DELETE X OK (emptied, 100), ADD OK X 70@600, DELETE X OK (emptied, 70), ADD OK X 40@650, in that order. No DUPLICATE. Book X 40@650, episode complete
   * - C8
     - Four orders X, A, B and C in one set of bank 0 (mixed bits [1:0] = 0, [9:2] = 7), 100@500 each. NORMAL: ADD X, A, B, C seq 1 to 4. Join, CLEARED. EXECUTE X 10 seq 5 (parks). START(4), ORDER X, A, B, C. DELETE A seq 6 (parks). ADD Y 70@600 seq 7, in the same set (parks). END
     - Walk: EXECUTE X (90 left), DELETE A, ADD OK Y 70@600 (counted as replayed). Book X 90, B 100, C 100, Y 70@600, no SET_FULL, episode complete
   * - C9
     - NORMAL: ADD Z seq 1. Join, CLEARED. ADD X 100@500 seq 2. START(3). REPLACE X by X 70@600 seq 3. ORDER Z, ORDER X 70@600, END. EXECUTE X 30 seq 4. Run it again with START(3), ORDER Z, ORDER X 70@600 and END all before the REPLACE
     - In both runs DELETE X OK (emptied, 100), ADD OK X 70@600 for the add half, EXECUTE OK X (30 removed, 40 left), no ORPHAN. Book X 40@600 and Z, episode complete. In both runs the add half takes X's TOMB, which the delete half leaves in LOADING in the first run and in NORMAL in the second
   * - C10
     - Orders Q and X in one set. NORMAL: ADD Q 100@400 seq 1. Join, CLEARED. ADD X 100@500 seq 2, DELETE X seq 3 (X leaves a TOMB). EXECUTE Q 10 seq 4 (parks on a miss), ADD X 70@600 seq 5 (parks behind it). START(6), ORDER Q 90@400. EXECUTE X 70 seq 6. END
     - The EXECUTE of X parks behind the ADD, although it hits X's TOMB. Walk: EXECUTE Q covered, ADD OK X 70@600 in X's TOMB way, EXECUTE OK X (emptied, 70). Book Q 90@400, episode complete
   * - C11, C12
     - In LOADING, EXECUTE above S on an absent order X of set k (parks alone). END, then at once an ADD above S of a new order W of set k at price P, so that it parks while the walk holds X's slot
     - X is replayed (ORPHAN), then W is inserted with its own side, instrument and price P. Chain k is empty at NORMAL
   * - C13
     - A, B, C, D and N in one set of bank 0 (mixed bits [1:0] = 0, [9:2] = 7), side 0, instrument 3, 100 shares each, prices 500, 510, 530, 520 and 540. NORMAL: ADD A, B and D seq 1 to 3. Join, CLEARED. START(6), ORDER A, B and C. ADD N seq 4. ORDER D. DELETE N seq 5, ADD C seq 6, END
     - No event for ADD N, DELETE N and ADD C (covered). SNAP_ORDER OK for A, B, C and D. Book A, B, C and D, episode complete. ``test=covered_add_snapshot_way``
   * - C14
     - A, B, C, N and X in one set of bank 1 (mixed bits [1:0] = 1, [9:2] = 9), 100 shares each. NORMAL: ADD A, B and X seq 1 to 3. Join, CLEARED. EXECUTE X 10 seq 4 (parks on a miss), ADD N seq 5, DELETE N seq 6 and ADD C seq 7 (park behind it). START(7), ORDER A, B, X (90 shares) and C, END
     - The walk covers all four parked operations, with no event. Book A, B, X 90 and C, episode complete. ``test=covered_add_replay``
   * - C15
     - A, B, C, D and N in one set of bank 2 (mixed bits [1:0] = 2, [9:2] = 11), and O an order of bank 3, 100 shares each. NORMAL: ADD A, B and C seq 1 to 3. Join, CLEARED. START(7), ORDER A, B, C, D and O, END. ADD O seq 4, ADD N seq 5, DELETE N seq 6, ADD D seq 7
     - No event for messages 4 to 7 (covered). Book A, B, C, D and O. ``test=covered_add_normal``
   * - C16
     - A, B, C, X and Y in one set. NORMAL: ADD A, B and C seq 1 to 3. Join, CLEARED. ADD Y 100@500 seq 4. START(7), ORDER Y 60@600, DELETE Y seq 5, ORDER A, B, C and X. ADD Y 60@600 seq 6, ADD X seq 7, END
     - ORDER Y is dropped on the LIVE entry and marks it. DELETE Y OK (emptied, 100), and Y's TOMB keeps the mark. ORDER X gives SET_FULL, since the only TOMB is marked, and the episode is flagged incomplete. The feed's book holds five orders of the set at seq 7, so the set truly overflows. ADD OK Y 60@600 in Y's TOMB way, ADD X covered. Book A, B, C and Y. ``test=order_skips_tomb``
   * - C16
     - Z1, Z2, Z3, Y and W in one set of bank 3 (mixed bits [1:0] = 3, [9:2] = 13), side 0, instrument 6, 100 shares each, prices 500, 510, 520, 530 and 540. NORMAL: ADD Z1, Z2 and Z3 seq 1 to 3. Join, CLEARED. ADD Y seq 4. START(6), DELETE Y seq 5, ADD W seq 6. ORDER Z1, Z2, Z3 and W, END
     - DELETE Y OK (emptied, 100), no event for ADD W (covered). SNAP_ORDER OK for Z1, Z2 and Z3 in the FREE ways and for W in Y's unmarked TOMB way. Book Z1, Z2, Z3 and W, episode complete, and a later DELETE of W is OK. ``test=record_takes_tomb``, and ``test=record_takes_tomb_passed`` with an ADD above S of another set of the bank before the records. ``test=reuse_record_takes_tomb`` fills a set with an ID used again, where ADD Y takes its own marked TOMB and a record takes another order's unmarked TOMB
   * - C17
     - A, B, C, D and Y in one set. NORMAL: ADD A, B, C and D seq 1 to 4. Join, CLEARED. ADD Y 100@500 seq 5, DELETE Y seq 6. START(7), ORDER Y 60@600, ORDER A, B, C and D, END. ADD Y 60@600 seq 7
     - SNAP_ORDER OK Y 60@600 in Y's TOMB way. ORDER D gives SET_FULL and the episode is flagged incomplete. ADD Y covered. Book A, B, C and Y. ``test=order_takes_tomb``
   * - C16
     - Y, A, B, C and D in one set of bank 0 (mixed bits [1:0] = 0, [9:2] = 42), side 1, instrument 8, 100 shares unless given. After reset: join, CLEARED. ADD Y 100@500, A 100@510 and B 100@520, seq 1 to 3. START(9), ORDER Y 60@560. DELETE Y seq 4, ADD Y 50@550 seq 5, DELETE Y seq 6. ORDER B, ORDER D, ORDER C 100@540, END. ADD Y 60@560 seq 7, DELETE A seq 8, ADD C seq 9
     - ORDER Y is dropped on Y's LIVE entry and marks it. ADD OK Y 50@550 in Y's TOMB way, which keeps the mark, and DELETE Y at seq 6 leaves a marked TOMB. ORDER B is dropped on B's LIVE entry and ORDER D takes the FREE way. ORDER C gives SET_FULL, since A, B, D and the marked TOMB hold the set, and the episode is flagged incomplete. ADD OK Y 60@560 in Y's TOMB way. Book Y 60@560, B and D. ``test=add_keeps_mark``

7 Running the models
====================

``make model`` (or ``make -C model``) runs both models, the message model at
both sizes, and prints their state counts. It fails on a verifier error, an
unreached cover, or a run past 300 s. Both failures were seen once, with the
snoop removed from the pipeline model and with the limit set to 2 s for the
message model. A liveness failure was seen once as well, with the prefetch
removed from the pipeline model, where the walk never issues. The behind run
stops before translation when one of its nine covers is no longer found in
the model, which was seen once with a cover renamed. The check that no
record meets a way marked by its own order's record was seen to fail once,
on a copy of the message model whose CLEAR keeps marked ways.

``make -C model counterexamples`` builds the eighteen switched variants of
section 4.1 on one thread, so that each trace is the shortest, and fails
unless each stops with its expected message. The traces are kept in
``build/model/``. The variants ``covered_not_parked``,
``covered_add_replay``, ``order_takes_late_tomb`` and
``order_dropped_on_tomb`` run with the smaller sizes given in their rules of
``model/Makefile``, so that each stays within the limit, and
``add_clears_mark`` runs with the sizes of the behind run.

The last run of the variants, at commit 3f249de, gave the figures below.
States and run time are those of the search up to the failure, and the trace
length counts the rules fired after the start state.

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 15 15

   * - Variant
     - Case
     - States
     - Run time
     - Trace length
   * - ``no_snoop``
     - C1
     - 659,490
     - 5 s
     - 9
   * - ``free_map_same_set``
     - C2
     - 272,179
     - 2 s
     - 8
   * - ``r_first_message``
     - C3
     - 7,413,068
     - 53 s
     - 14
   * - ``add_hits_tomb``
     - C6
     - 51,074
     - 0 s
     - 7
   * - ``add_not_parked``
     - C7
     - 783,217
     - 4 s
     - 10
   * - ``add_set_full``
     - C8
     - 3,077,409
     - 22 s
     - 14
   * - ``add_covered_below_s``
     - C9
     - 11,326,176
     - 86 s
     - 16
   * - ``covered_not_parked``
     - C10
     - 11,389,755
     - 83 s
     - 24
   * - ``fields_own_slot``
     - C11
     - 95,297
     - 0 s
     - 7
   * - ``snoop_without_fields``
     - C12
     - 3,297,054
     - 37 s
     - 13
   * - ``covered_add_snapshot_way``
     - C13
     - 2,765,558
     - 17 s
     - 12
   * - ``covered_add_replay``
     - C14
     - 6,973,309
     - 58 s
     - 19
   * - ``covered_add_normal``
     - C15
     - 11,105,404
     - 82 s
     - 16
   * - ``order_takes_late_tomb``
     - C16
     - 9,395,094
     - 78 s
     - 25
   * - ``order_skips_unmarked_tomb``
     - C16
     - 8,347,738
     - 66 s
     - 15
   * - ``add_clears_mark``
     - C16
     - 19,412,539
     - 178 s
     - 29
   * - ``order_dropped_on_tomb``
     - C17
     - 9,325,998
     - 83 s
     - 24
   * - ``covered_add_inserted``
     - C9, C13 to C17
     - 2,765,573
     - 18 s
     - 12
