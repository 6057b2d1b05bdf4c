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
number given in ``THREADS``. A model fails the target when the verifier
reports an error, when a cover is never reached, or when it runs past 300 s.
Outputs go to ``build/model/``. The last run of each model on the 15-core
build machine gave the results below. The message model was last run on
three threads, after it took the REPLAY rule of section 4.6, and the
pipeline model on four.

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
     - 15,941,980
     - 43,191,200
     - 3
     - 80 s
     - No error, every cover reached
   * - ``bru_bank_pipeline``
     - 5,565,154
     - 10,028,321
     - 4
     - 48 s
     - No error, every cover reached

The message model as it stood before that change, with the plan's REPLAY
rule, explored 16,344,135 states and fired 44,184,876 rules in 56 s on four
threads, with no error and every cover reached. Run times depend on the
thread count and on the other load of the machine, and they include the
liveness search. Both models keep every field undefined while it is idle
(free table ways, free slots, empty FIFO entries, an idle snapshot engine),
so that equal machine states compare equal.

2 Message model
===============

2.1 Coverage
------------

The model holds one bank with one set, so every order competes for the same
two ways and the same chain. An exchange sends add, execute, cancel, delete
and replace messages with sequence numbers, and keeps the true book. Messages
reach the spine through a queue of two, where one can be lost or sent twice.
A recovery engine takes a snapshot of the true book at the exchange, so the
snapshot runs ahead of any message still in the queue, and sends START(S),
one ORDER per resting order and END. It may start a second snapshot in the
middle of the first, which gives a second START. A join command and a stray
ORDER or END outside any snapshot are the other faults.

The spine keeps the framing state (NORMAL, CLEARING, RECOVERING, LOADING and
REPLAY), the expected sequence E and the recovery point R, splits each
replace into a delete half and an add half, and sends operations and markers
to the bank through a request FIFO of two entries. The bank applies the
rules of the plan (BRU specification, section 3, and BRU interface, sections
6 and 7) atomically, one request or one replayed operation per step. Any
request that a state does not expect is an error of the model unless the
plan says that it is dropped and counted.

The model starts in two ways. In the first, a reset has been followed by a
join, so the bank is RECOVERING and E is invalid. In the second, the unit is
in NORMAL and in step with the exchange from its first message.

2.2 Sizes
---------

The sizes below are the smallest at which TOMB eviction, a full set and a
full pending store occur together with every framing fault.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Size
     - Note
   * - Order IDs
     - 3
     - All in one set of one bank, never reused
   * - Table ways
     - 2
     -
   * - Pending store slots
     - 2
     - One chain
   * - Sequence numbers
     - 1 to 4
     - Replace makes TOMB eviction reachable within four messages
   * - Shares
     - 2
     - An add rests 2 shares, a replace's new order 1. An execute removes 1, a cancel all
   * - Messages in flight to the spine
     - 2
     -
   * - Request FIFO
     - 2
     - Room for both halves of a replace
   * - Snapshots in one run
     - 2
     -
   * - Faults in one run
     - 1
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
     - When spine and bank are in NORMAL, the request FIFO is empty, the episode is not flagged incomplete, no operation or insert was dropped with an error, the last message to leave the exchange's queue is E minus 1, and E is above S, every order has the same shares in the bank (LIVE or SNAP) as in the true book, and no other order is present
   * - Event order
     - The events of one order leave in increasing sequence between two CLEARs. A snapshot insert counts at sequence S
   * - Unexplained errors
     - An orphan or duplicate error, or an execute or cancel larger than its order, occurs only in an episode already flagged incomplete or after an earlier drop. An add at or below S, and an execute, cancel or delete that S does not cover, never hits a TOMB, and no ORDER hits a SNAP entry
   * - Chains in NORMAL
     - The chain is empty whenever the bank is in NORMAL
   * - Deadlock
     - Every state other than a quiescent one (nothing in flight, no snapshot record offered, no sweep or replay under way) has a rule enabled
   * - Liveness
     - From every state, REPLAY can end and the spine's CLEAR stall can end

2.4 Cases reached
-----------------

Each case of the design review that the model covers is a cover of the
model, and each was reached in the last run.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Finding
     - Case
     - States reached
   * - R2
     - START accepted with S at or above E, so the snapshot runs ahead of the messages
     - 54,383
   * - R2
     - Add at or below S covered, by a miss and by a SNAP hit
     - 351,192 and 569,388
   * - R2
     - Execute, cancel or delete at or below S covered after the bank is back in NORMAL
     - 88,497
   * - R3
     - Gap in NORMAL, RECOVERING, LOADING and REPLAY
     - 230,748, 30,291, 160,461 and 154,989
   * - R3
     - START in LOADING or REPLAY restarts from CLEAR
     - 1,906,957
   * - R3
     - START with S below R minus 1 dropped as stale
     - 69,169
   * - R3
     - Snapshot in NORMAL skipped, ORDER before START, END without START
     - 626,191, 83,796 and 931,686
   * - R4
     - TOMB evicted before START, and the episode flagged because its removal sequence is above S
     - 39,354 and 32,760
   * - R4
     - TOMB taken in LOADING with its removal sequence at or below S, and in NORMAL
     - 50,103 and 37,848
   * - R4
     - Snapshot ORDER dropped on a TOMB and on a LIVE entry
     - 71,169 and 556,522
   * - R15
     - TOMB with its removal sequence above S taken by an insert in REPLAY, and LIVE entry freed by a removal in REPLAY
     - 7,872 and 288,405
   * - none
     - Set full, pending store full
     - 459,493 and 15,342
   * - none
     - Books compared after a recovered episode
     - 628,780

2.5 What the model leaves out
-----------------------------

The model has one bank, so the four banks' markers, their differing sweep
times and the "every bank RECOVERING" test reduce to one bank. It has one
set, so the mix, the crossbar and the bank select are not modelled, and it
carries only the shares of an order, not its side, instrument or price. The
bank applies each request in one step, so the timing inside the bank is left
to the pipeline model. Counters, error-event contents, credits, back-pressure
on the event stream and latency are not modelled. The exchange never reuses
an order ID, which the TOMB rule relies on.

A run with sequence numbers 1 to 5 was made once, with the plan's REPLAY
rule. It explored 105,755,028 states and 294,198,774 rules in 448 s with no
error, which is past the limit of ``make model``, so the shipped model stops
at 4.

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
and link words, the prefetch register and the read that fills it. Link words
are not reset. One that was never written is undefined in the model, so a
read of it is an error rather than a value.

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
     - Forward the previous operation's write data, compare, decide, and register the write data. A walk operation takes its payload and link word from the prefetch register here
   * - t+3
     - Write the table way, or the payload of the new slot and the old tail's link word. Write the chain flops and the free map. Snoop the write into the prefetch register and into a prefetch read under way

An operation issues when the t+1 stage is empty and the table is not written
in that cycle, so operations issue at least two cycles apart and never
compare in a cycle with a write. Forwarding always comes from the last
operation that compared. Its table way and chain flops are forwarded when the
set is the same, and its free-map change whatever the set. The model asserts at every
compare that the forwarded row, chain flops and free map equal the committed
ones, which shows that one stage of forwarding is enough.

The walk keeps one prefetch register. When the register is empty and no walk
operation is between issue and compare, the prefetch reads the payload and
link word of the head of the next non-empty chain, searched from the chain
last walked and seen through the write at t+3, in any cycle in which the
pending store is not written. The data are registered one cycle later. A walk
operation may issue from the cycle after the read, with its chain as the set.
At its compare it pops the head. The chain empties if the head is the
forwarded tail, and otherwise the prefetched link word becomes the head. Live
and walk operations take turns when both wait, by a flag holding which side
issued last. END takes an issue slot. REPLAY ends at the end of a cycle in
which the chain flops, after the write, are all empty, the operation that
compared did not park, no walk operation is in flight and no prefetch is held.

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
   * - Ownership
     - In every cycle, each pending slot is either free in the free map or on exactly one chain, reached from its head through link words, with a payload
   * - Slot allocation
     - A park never takes a slot that a chain holds
   * - Tables and chains
     - Whenever no operation is in flight, the table and every chain, read through the link words, equal the reference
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
     - States reached
   * - A live operation parks behind the slot held in the prefetch register
     - 108,124
   * - The snoop updates the prefetched link word
     - 80,260
   * - A live operation compares right behind a walk operation on its set
     - 421,821
   * - Back-to-back updates to one order
     - 229,912
   * - A park compares right behind a park on the other set
     - 289,000
   * - Live and walk operations both wait
     - 404,298
   * - REPLAY ends with live operations in flight or waiting
     - 307,503
   * - Pending store full
     - 50,240

3.6 What the model leaves out
-----------------------------

The model keeps the pipeline's data hazards and leaves the protocol's content
to the message model. It has no snapshot sequence S and no SNAP or TOMB state,
so a live operation parks on a miss or behind a non-empty chain and otherwise
applies, a replayed operation applies on a hit and is dropped on a miss, and
an add stands for every insert, snapshot ORDER records included. CLEAR, the
sweep and START are not modelled, and RECOVERING and LOADING are one state.
The return register, the event merge, credits and the request bus are not
modelled. A run with six live operations did not finish within 400 s and was
stopped. A run with four pending slots and five operations explored 5,615,960
states in 50 s with no error.

4 Counterexamples and findings
==============================

4.1 Summary
-----------

Each case below fails under the rule named, and each gives a testbench case
in section 6. The switches of the models reproduce the first three, and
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
     - The EXECUTE compares, misses and parks in slot 0. END issues and the bank enters REPLAY. EXECUTE order 0 arrives
   * - 5
     - Slot 0 is written and chain 0 holds slot 0 alone. EXECUTE order 0 issues
   * - 6
     - The prefetch reads slot 0, whose link word has never been written
   * - 7
     - EXECUTE order 0 compares. Its order hits, but chain 0 is not empty, so it parks in slot 1 behind slot 0. The walk operation for slot 0 issues
   * - 8
     - Slot 1 and the link word of slot 0 (pointing to slot 1) are written. Without the snoop the prefetch register keeps the old link word
   * - 9
     - The walk compares and pops slot 0. Slot 0 is not the tail, so the prefetched link word becomes the head. It was never written, and the model stops

In the hardware the link word holds whatever the slot last held. A run of
the same model in which every link word starts at a fixed wrong value fails
the ownership check in cycle 10 instead, with the head of chain 0 on a free
slot and the operation in slot 1 on no chain, so it is never replayed. With
the snoop, the write in cycle 8 updates the register and the walk moves the
head to slot 1.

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

The first run of the message model checked event order without regard to
CLEAR, and failed. ADD order 2 with seq 1 is applied and reported, and a
join broadcasts CLEAR. A snapshot START(1) holding order 2 is accepted, since
R is 2 and S is at R minus 1, and ORDER 2 inserts a SNAP entry whose event
reports order 2 again at S = 1. The outcome is correct, but the
event stream carries no mark of the CLEAR, so a consumer that keeps its own
book cannot tell a second report from a duplicate. BRU interface, section 8,
gives markers no event. The model now checks event order between CLEARs.

4.6 C5, a TOMB in REPLAY blocks an insert
-----------------------------------------

The plan lets an insert take a TOMB from START on only when its removal
sequence is at most S. The rule protects a TOMB whose snapshot record may
still arrive, which can happen only in LOADING. The plan applies it in REPLAY
too, and the model under the plan's rule reached the case below in 52,986
states.

1. After reset and a join, START(0) is taken and held, and ADD order 0 (seq 1)
   and ADD order 1 (seq 2) fill the set with LIVE entries.
2. START(0) and END are accepted, and the bank enters REPLAY.
3. REPLACE order 0 by order 2 (seq 3) arrives. The delete half makes order 0
   a TOMB with removal sequence 3. The add half finds no FREE way, and the
   TOMB may not be taken because 3 is above S.
4. Order 2 is dropped with a SET_FULL error and the episode is flagged
   incomplete.

In NORMAL the same replace reuses the way. A first variant of the model in
which REPLAY may take any TOMB, as NORMAL does, explored 16,301,712 states in
54 s with no error and never dropped such an insert.

The model and the design now adopt the rule as decision M12. Once the bank
has received END and is in REPLAY, an insert may take any TOMB when no way is
FREE, and a removal that empties a LIVE order leaves its way FREE instead of
making a TOMB. No snapshot record arrives after END, so a TOMB no longer
protects anything in REPLAY. LOADING keeps the plan's rules, because records
still arrive. In the trace above the delete half now frees the way of order
0, and the add half takes it. An insert in REPLAY is then dropped with
SET_FULL only when every way of the set holds a LIVE or SNAP entry. The model
covers both rules, with a TOMB whose removal sequence is above S taken by an
insert in REPLAY, and with a LIVE entry freed by a removal in REPLAY (section
2.4). The bench run ``test=replay_tomb`` checks the same on the RTL.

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
     - Order IDs are never reused within a session. An add at or below S that hits a TOMB, and an execute, cancel or delete outside NORMAL that hits a TOMB, are then unreachable, and the model shows it
     - The TOMB rule depends on it. BRU interface, section 7.2, gives these cases an outcome (covered, parked, orphan), which the model never needs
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
     - In REPLAY an insert may take any TOMB, as in NORMAL, and a removal that empties a LIVE order leaves its way FREE. LOADING keeps the plan's rules
     - Case C5. No snapshot record arrives after END, so a TOMB blocks nothing in REPLAY. Adopted by the design, as BRU interface, sections 7.2 and 7.3, now state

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
     - END takes an issue slot. REPLAY ends as described in section 3.3, and an operation issued before the end compares in NORMAL
     - The end must not overtake a park that has compared but not yet been written
   * - P7
     - Live and walk operations take turns through one flag that records which side issued last
     - The plan says only that they alternate
   * - P8
     - A park takes the lowest free slot, and link words are not reset
     - A priority encoder over the free map. The model treats a never-written link word as undefined

6 Testbench cases
=================

The cases below come from the counterexamples and should be run on the RTL.
Each names its operations for one bank and set, with absent orders chosen so
that they miss.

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

7 Running the models
====================

``make model`` (or ``make -C model``) runs both models and prints their state
counts. It fails on a verifier error, an unreached cover, or a run past 300 s.
Both failures were seen once, with the snoop removed from the pipeline model
and with the limit set to 2 s for the message model. A liveness failure was
seen once as well, with the prefetch removed from the pipeline model, where
the walk never issues. ``make -C model counterexamples`` builds the three
switched variants of section 4.1 on one thread, so that each trace is the
shortest, and fails unless each stops with its expected message. The traces
are kept in ``build/model/``.
