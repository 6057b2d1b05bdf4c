=================
BRU design review
=================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it step by step, covering ordinary operation, limits, errors and mode
changes, and the area, pin, timing, clock and power budgets, and reported
only faults that they could show with a failing case. The plan was fixed
before the specification was written. The findings are listed below with the
test, model or run that covers each. Runs of the testbench are named by their
plusargs, the Murphi models are those of BRU protocol models (``make model``),
and placement, routing and sign-off runs are named by their run names.
Checks of the routed design are covered by run release-run-7, the whole
``make signoff`` of release 1.1 (commit ``9e6ca81``), which ran the sign-off
command on both levels and every own check of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Chain 7 holds one parked operation in slot 12. The walk prefetches slot 12 with its old link 40, and one cycle later a live operation parks in slot 55 and writes link 12 = 55. The walk follows link 40, replays a slot that was already applied and never reaches slot 55.
     - high
     - Every link write is snooped into the prefetch register. A held slot is allocated, so no payload write can reach it (BRU specification, section 4.2).
     - Bank pipeline model, with the prefetch register and link words. RTL assertion that each walk operation's slot is its chain's head. ``test=replay_load``
   * - R2
     - A snapshot of START(S = 1000), ORDER X with 200 shares and END runs ahead of the messages. The live add of X (seq 990) inserts a second copy, and the execute of X (seq 995) is applied again after the bank is back in NORMAL.
     - high
     - Every operation compares tags, adds included. S stays valid until the next CLEAR. With S valid and seq at most S only a LIVE hit applies, everything else is covered, and a LIVE hit on an add is a duplicate.
     - Message model, with the snapshot ahead of the messages. ``test=late_join``
   * - R3
     - START(S = 1000) and records 1 to 500 are loaded, a gap broadcasts CLEAR, and records 501 to 2000 and END are then inserted and walked. The recovery ends with half a book, and the next START in NORMAL is refused.
     - high
     - One framing state in the spine. After CLEAR, records are dropped until START, and START is accepted only with every bank RECOVERING and S at least R minus 1. START, gap or join in LOADING or REPLAY restarts from CLEAR. ORDER and END outside LOADING are framing errors.
     - Message model, with a gap in every state. ``test=framing``
   * - R4
     - In RECOVERING, four pairs of add and full cancel in set k leave four TOMB entries. A resting add and a later snapshot ORDER in set k find no way and are dropped, and the episode still counts as complete.
     - high
     - A TOMB keeps its removal sequence and is free from START on once S covers it. Before START an insert into a full set evicts the lowest TOMB, and an evicted sequence above S flags the episode incomplete at START. Any set-full drop outside NORMAL flags it too.
     - Message model, with one set of two ways. ``test=limits``
   * - R5
     - Both resets are released in one cycle while the divider is stopped, so the AXI synchronizer never sees an edge and the AXI domain leaves power-on unreset. A core reset in the middle of a write holds ``s_axi_wready`` high. The divider restarts with an arbitrary phase.
     - high
     - The divider's gate is held open while both resets are asserted. A core reset alone keeps ``axi_clk`` and ``axi_phase`` running and holds the AXI4-Lite readies low. ``s_axi_aresetn`` is synchronized on ``axi_clk``.
     - ``test=resets``. The top's four-state reset simulation (``make xcheck``) releases ``rst_n`` and ``s_axi_aresetn`` in one cycle, and in run release-run-7 its 11 control outputs were known for 600 cycles after reset. ``test=axi_reset_release`` (case R13)
   * - R6
     - A return wire of about 400 um (250 ps), the merge (130 ps) and an inverse mix of two add-shift rounds (760 ps) exceed 1,176 ps in the last cycle.
     - high
     - The mix is linear over GF(2), so each direction is one XOR tree. The pipeline has 9 cycles, with the merge and the inverse mix in separate head stages.
     - Placed timing of each level at SS with 5% OCV (runs bank-place-1 and top-place-1). ``test=latency``. Flat timing across both levels (``make flat-timing``) in func and shift mode at SS and FF, met in runs top-final-8 and release-run-7 (setup +7.2 ps at SS, +90.4 ps across the boundary into the farthest copy)
   * - R7
     - The macros alone load the table region with about 1.2 W/mm2, and a grid fed at one point per bump 50 um apart dropped 2.7% at 1.6 W/mm2 in this kit, above the top's planned share of 2.0%.
     - high
     - The split is 2.5% at the top and 0.5% in the partition. Each bump is fed at points along the straps under its 16 um pad, with a bump of each rail over each partition's table columns.
     - The sign-off IR check of each level, in run release-run-7 the partition 0.26% (VDD) and 0.22% (VSS), the top 1.20% and 1.27%. ``make check-ir-sum`` adds the two levels' worst drops, 1.46% and 1.49% in the same run (limit 3%)
   * - R8
     - With the earlier 10-cycle path, a replace's add half leaves 11 cycles after its message, and 12 when both halves go to one bank.
     - medium
     - Both IDs are mixed in the same cycle and the base latency is 9, so a replace's events leave at 9 and at 10 or 11 cycles.
     - ``test=latency``, with isolated replaces to one bank and across banks
   * - R9
     - Order ID (64), side, instrument (15), price (32), shares (24) and a separate 24-bit delta fill 160 bits and leave no room for type and status.
     - medium
     - One 24-bit shares field whose meaning follows the event type, with a status bit for an emptied order.
     - Bit tables of BRU interface, section 4. ``test=fields``, with the largest field values for every event type
   * - R10
     - 7,000 scan flops, 3,800 hold buffers and the chain multiplexers need about 4,800 um2, which gives 55 to 58% in 100 x 216 um. Origins at y = 13 and 239 um put every partition pin off the top's M4 and M6 tracks.
     - medium
     - The partition outline follows from 53% utilization of the routed partition, 109.08 x 230.40 um, and the top's from it, 252.288 x 504.576 um. Origins and heights lie on multiples of 5.76 um in y (BRU specification, section 9).
     - ``make check-floorplan`` (utilization window, outline grid, pin tracks in every copy), run bank-place-1 and the CI run of ``9e6ca81``. The top's detailed routing ended with 0 violations, and sign-off's routing and DRC checks of the top passed, in run release-run-7

The kit's fakeram simulation model ORs each write into the old word. This was
noted during the review and is no fault of the plan, since the project's
simulations use a plain-write model of the same macros.

2 Findings of the project
=========================

The Murphi models found the cases below while the design was written. Each
variant that fails is kept as a switch of its model, and ``make -C model
counterexamples`` checks that each case with a switch still fails with its
message.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The case of R1, found again by the pipeline model with the snoop removed.
     - high
     - As R1.
     - Bank pipeline model and its variant without the snoop. ``test=replay_load``
   * - C2
     - The free map is forwarded only when two operations use the same set. Two parks on different sets, two cycles apart, take the same slot.
     - high
     - One free map for the bank, changed at t+2, with its lowest free slot registered a cycle later and never forwarded by set (BRU specification, section 4.1).
     - Bank pipeline model and its variant. ``test=replay_load``
   * - C3
     - R is taken from the first message after a CLEAR. After a join, a START older than the messages already accepted is loaded, the book misses an order, and the spine sees no gap.
     - high
     - A join or a restart keeps E and sets R to it, so such a START is stale (BRU interface, section 6.1).
     - Message model and its variant. ``test=framing``
   * - C4
     - A CLEAR leaves no mark on the event stream. An order reported by its add before a join is reported again by its snapshot insert, and a consumer cannot tell the second report from a duplicate.
     - medium
     - Each CLEAR gives a CLEARED event that leaves between the events before and after it (BRU interface, section 6.2).
     - Message model, which checks event order between CLEARs. The bench's reference model checks every CLEARED event in every run
   * - C5
     - In REPLAY a replace empties a way of a full set, whose entry becomes a TOMB removed after S. Its add half may not take that TOMB, is refused with SET_FULL, and the episode is flagged incomplete, although no snapshot record can need the TOMB after END.
     - medium
     - Fixed after the second review (R15). In REPLAY an insert may take any TOMB, and a removal of a LIVE order above S writes FREE (BRU interface, section 7.3).
     - Message model, with covers for both rules. ``test=limits``, ``test=replay_tomb``
   * - C16
     - A snapshot record in LOADING takes the TOMB of an order Y removed at or below S, after Y's own record was dropped on its LIVE entry. The next ADD of Y, at or below S, misses and is covered, and Y is lost in an episode that is not flagged.
     - high
     - A record dropped on a LIVE entry marks it, the TOMB that its removal leaves keeps the mark in bit [120], and an ADD of the same order that takes a marked TOMB writes SEEN again. The mark stays with Y's way through each later use of the ID until the way is freed or taken by another order, and in LOADING a record takes no marked TOMB of another order (BRU interface, section 7.3, decision M19 of BRU protocol models). The ADD of Y takes its own TOMB.
     - Message model variant ``order_takes_late_tomb``. ``test=order_skips_tomb``, and ``test=add_keeps_mark``, in which Y's record is dropped on its first use and the TOMB is left by a later use
   * - C17
     - A snapshot record that hits its own order's TOMB removed at or below S is dropped, and another record takes that TOMB. The ADD of the later use of the ID, at or below S, misses and is covered, and the order is lost in an episode that is not flagged.
     - high
     - The record takes its own order's TOMB removed at or below S (BRU interface, sections 7.2 and 7.3, decision M18 of BRU protocol models).
     - Message model variant ``order_dropped_on_tomb``. No bench run

3 Second review of the plan
===========================

A second review of the plan, under the same rules as the first, worked five
cases through the design as built. Two were handled already, two were faults
that are now fixed, and one was fixed for the reset sweep and was handled
already for CLEAR. Each is listed below with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R11
     - Messages up to 5100 are accepted in NORMAL, a join broadcasts CLEAR, and START(S = 5050) arrives before the next message. If R were taken only from the next message, the START would be accepted and orders changed by 5051 to 5100 would be lost. After reset R does not exist at all.
     - none
     - Handled already. A join or a restart sets R to E at once, so the START is found stale against R minus 1 = 5100 (case C3). After a gap the message that found it is kept and checked after the START, so it matches, is a duplicate, or opens a new gap. After reset E is invalid, and an accepted START sets E to S+1 (BRU interface, section 6.1).
     - ``test=clear_stale_start``, which also checks that after reset START(S) and message S+1 are accepted and message S+3 opens a gap
   * - R12
     - A consumer that keeps its own book sees no mark when the unit's book is emptied. After a CLEAR this is case C4. After a core reset the event stream carries nothing.
     - medium
     - Fixed for reset and handled already for CLEAR. The reset sweep ends with one CLEARED event, the first event after every core reset, and the inputs stay closed until the head has merged it, as for a CLEAR (BRU interface, section 6.2).
     - ``test=reset_clear_event``. The bench's reference model checks every CLEARED event in every run
   * - R13
     - Both resets are released together. The AXI synchronizer, clocked by the open gate, can release the AXI domain at the edge at which the gate stops passing every edge, and the gate still passes the next one, so the first paths of the released AXI registers get one ``clk`` period where timing assumes two.
     - high
     - Fixed. The AXI synchronizer's input comes from three ``clk`` flops behind the divider's synchronized reset, which rise only after the gate has divided for one full ``axi_clk`` cycle (BRU specification, section 7).
     - ``test=axi_reset_release``, with both resets released together at several offsets and a bench assertion that from the release of the AXI domain consecutive ``axi_clk`` edges are two ``clk`` periods apart
   * - R14
     - The top's static IR analysis loads the grid only with the top's own cells, so the drop at the partitions' pins leaves out the four partitions and their macros.
     - high
     - Handled in the physical design. The sign-off power figure of a level adds to each hardened partition the power of that partition's own run, and the top's grid is fed at the bump pads.
     - Sign-off IR check of the top, 1.20% (VDD) and 1.27% (VSS) against its 2.5% in run release-run-7, and ``make check-ir-sum`` in the same run
   * - R15
     - The case of C5, found again. In REPLAY an insert into a full set is refused although the only TOMB in the set was removed after S and no snapshot record can need it.
     - medium
     - Fixed. In REPLAY an insert may take any TOMB, after the FREE ways and lowest way first, and a removal above S that empties a LIVE order writes FREE. LOADING keeps the plan's rules (BRU interface, sections 7.2 and 7.3).
     - ``test=replay_tomb``. Message model, with covers for both rules

4 Review of the partition clock plan
====================================

The clock structure of the partition (BRU specification, section 7.1) was
redesigned after the first routed partition and given, with the
requirements and the scripts that build it, to a reviewer who had no part in
it, before its first clock-tree run. The reviewer checked the cases named
below against the old routed partition and a copy of the new placement, and
reported the findings in the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - K1
     - The gate-copy script reads the height of an SRAM's box with a method that a database box lacks, so every clock-tree run stops at the first macro.
     - high
     - Fixed before the run.
     - The partition's clock-tree log reports the copies (7 copies, 273 gates placed)
   * - K2
     - The gate-copy script is sourced inside the flow's procedure, so the list of barrier columns is a local variable that its side procedure cannot read.
     - high
     - Fixed before the run: the list is global.
     - As for K1
   * - K3
     - The issue gate's enable had 11 ps of setup slack at SS in the first routed partition. Its copy on the interface side lands about 67 um from the enable's driver, across both macro columns, where no buffer can stand.
     - medium
     - No change was needed. Every gate whose registers lie on both sides of a column is copied, with no slack rule, and the issue gate has one copy (``u_issue.u_gate.u_gate_side0``). In run release-run-7 the gate's enable met setup at SS with +122.8 ps and the copy's with +137.3 ps, well above the 60 ps under which a gate would have been left whole. The enable nets of the copies had up to 371 ps of slew after routing (run bank-final-3), and repair's 25% slew margin mended them from run bank-final-6 on.
     - Sign-off setup and hold checks at all 273 clock-gate enables, in func and shift mode at SS and FF, run release-run-7: least setup slack +122.8 ps at SS (the issue gate), least hold slack +124.3 ps at FF. Sign-off slew check of the partition, runs bank-final-6 and release-run-7
   * - K4
     - The insertion target's sum did not add up (205 ps written as 230), and the measured stages are slower: a gate 29 to 37 ps, a branch below a gate of 156 to 313 registers three levels and 94 to 133 ps, a trunk stage 32 to 38 ps.
     - low
     - Fixed. The target is derived again from the measured stages as 270 to 350 ps.
     - The partition's mean insertion at SS and FF after the tree and after routing, in its run record
   * - K5
     - The SRAM lead was derived with 13 ps of clock-to-output at FF. A scan flop gives 29.6 ps, and the 5% derate on the divergent clock branches (about 5 ps) was left out.
     - low
     - Fixed in the derivation: with the 10 ps hold margin now used, about 43 ps covers the hold time, and the lead stays at 60 ps for the tap's error.
     - Hold at FF on the SRAM inputs after routing, and the count of hold buffers on them

The reviewer found no fault in the lead's setup cost on the worst
register-to-SRAM path, the read paths' hold, shift mode (every copy shares
the original's enable and test enable), the equivalence of a copied gate,
the M6 crossing (about 1 to 2 ps), or the port registers' places. Not
checked: the capacity of the M6 lanes for clock and signal crossings, the
slew of a chain gate that drives its 17 registers, and the load that the
SRAM taps add to the tree nets.

5 Review of ECO 1
=================

The specification change of clear-on-read counters (BRU interface, section
10.4) and the ECO plan (BRU specification, section 12) were reviewed before
any layout work by a reviewer who had no part in them and had the
requirements, the changed sections and the ECO's constraint. The reviewer
worked the cases core cycle by core cycle, simulated the patched AXI4-Lite
slave, counters and reset logic in Icarus with the AR ports changing at
every ``axi_clk`` edge, and recomputed the estimate. No static timing was run
for the review. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rst_n`` is released in the cycle in which ``s_axi_aresetn`` falls, or one cycle after. The divider is still forced for two edges while the AXI4-Lite domain is out of reset and ``s_axi_arready`` is already high, so a read can be accepted at an ``axi_clk`` edge one core cycle after the previous one, and the counters sample the AR ports after one cycle on a path timed for two.
     - medium
     - The read strobes are also gated by the divider's reset, which is asserted on every edge on which the divider is forced and after whose release the AXI4-Lite domain stays in reset for at least five edges. The specification's reset section no longer claims that the readies are 0 in that window. A read taken while the divider's reset is asserted returns the value without clearing it (BRU interface, section 10.4).
     - ``test=read_reset_race`` (36 cases of the two resets 0 to 2 cycles apart with a read pending at every ``axi_clk`` edge, every counter checked afterwards), which fails without the divider's reset in the strobe
   * - E2
     - The assertion given for the multicycle path, a strobe only with ``axi_phase`` high, holds by construction and cannot see the case of E1.
     - medium
     - A second assertion checks that the core cycle before every strobe has ``axi_phase`` low, which is the premise of the exception.
     - Every bench run on the patched RTL, ``test=read_reset_race`` among them
   * - E3
     - The specification split increments between two reads by "the counter's strobe", but the counted events are registered before they count: a bank counter counts one cycle after the partition's strobe, CNT_EVENTS two cycles after the transfer. A bench written from the text mispredicts an event near a read by one or two cycles.
     - medium
     - Each counter's lag from its event to its strobe is stated, and the sum of successive reads is stated as exact whatever the lag.
     - ``test=read_increment`` (one increment at each offset from -8 to +3 cycles around the read, one consistent lag required)
   * - E4
     - The row for an AXI reset between AR and R said the value is never returned, but the synchronized AXI reset reaches ``s_axi_rvalid`` about 6 cycles after the port falls, and an R handshake before then completes.
     - low
     - The row is defined by the synchronized AXI reset.
     - ``test=read_axi_reset_sweep`` (AXI reset 0 to 8 cycles after the AR handshake, with R held)
   * - E5
     - The table of requests that meet still called the outcome of a read overlapping a COUNTER_CLEAR free, which the new section fixes for the counters.
     - low
     - The row refers to the new section for the counters.
     - ``test=read_counter_clear`` (reads at every ``axi_clk`` edge from four cycles before to eight after the B-valid edge)
   * - E6
     - The plan's count of rerouted nets (about 250) leaves out the nets that gain or lose loads: about 360 for the logic counted.
     - low
     - The estimate is restated from the netlist patch before the layout run (BRU specification, section 12.3).
     - The frozen check of run eco1-1: 794 nets rerouted and 604 cells added, against the estimate of about 1,100 and 625
   * - E7
     - Nets matched by equal simulated values alone could join a rarely set strobe to a constant net, since a single counter's strobe is high about once in 32,768 uniform vectors.
     - low
     - Only nets that are neither almost always 0 nor almost always 1 are matched, half the vectors accept a read at a register address, and every patched point is simulated again afterwards.
     - Sign-off ``equiv`` of the ECO'd netlist against the synthesized patched RTL, and ``rtl`` against the patched RTL, both passed in run eco1-1

   * - E8
     - Found by the sign-off of run eco1-1, not in the review. The AR ports reach the counters' flops, so sign-off counts the 1,312 counter flops as port registers of the core clock. Their gated clocks arrive up to 64 ps after the mean, and the port skew is 64.1 ps against 58.8 ps.
     - high
     - The plan changed (BRU specification, section 12): eight ``axi_clk`` scan flops take the read at edge A, and the counter restarts in the next core cycle with the read cycle's increment and its own, so no port reaches a counter and the multicycle path is gone. The returned values are those of the first plan, and the bench of the first plan passes unchanged on the new RTL.
     - Sign-off port skew of the ECO'd top: 39.6 ps against 58.8 ps in run eco1-6

The reviewer found no fault in the decode of the 41 counters, reads of other
and unmapped registers, the edge at which the value is taken and the
counter restarted, back-to-back reads and delayed R, the timing of
COUNTER_CLEAR against a read, a core reset alone, an AXI reset alone after
the fact, the joint release, the ``-end`` choice of the multicycle path and
the startpoints it names, shift mode, or the per-counter estimate. Not
checked in the review: hold at FF on the new path from the AR ports, whose
minimum input delay is 0.

5.1 Review of the registered plan
---------------------------------

The changed plan of E8 (BRU specification, section 12), the corrected
interface section 10.4 and the new RTL patch were reviewed before its layout
run by a second reviewer who had no part in them. The reviewer worked the
cases of section 10.4 core cycle by core cycle, simulated the patched
AXI4-Lite slave, counters and reset logic in Verilator for 3.8 million core
cycles (11 seeds, about 480,000 reads with random R delay and random resets of
either domain) against a model that restarts each counter at edge A, and
synthesized the changed modules in Yosys for the estimate. No mismatch was
found in counter values or read data. No static timing or layout was run for
the review.

The multicycle path of E1 and E2 is gone with this plan. A read in the
divider-reset window of E1 is still not registered, so it does not clear.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E9
     - The ECO's four-state reset check cannot compile the patched RTL, since its simulator does not parse the two implication assertions in the AXI4-Lite slave. That check is the one that shows the eight new registers, which have no reset, known after reset.
     - medium
     - The assertions left the RTL. Their checks are in a checker that the bench binds into the AXI4-Lite slave, as the bench already does for the clock block.
     - ``make eco1-xcheck`` on the patched RTL, which passed in run eco1-6
   * - E10
     - The two assertions could not fail. The restart strobe is built with ``axi_phase`` low, which is never low two cycles running, so both held whatever the new registers held. A mutant without the divider's reset in ``read_taken`` and one without ``read_increment`` in the restart both passed them.
     - low
     - The bound checker requires every restart strobe to equal the decoded counter of an AR handshake (with ``axi_phase`` high and the divider's reset released) in the core cycle before, and no strobe otherwise.
     - Every run of ``make eco1-sim`` on the patched RTL (the checker is left out of the netlist runs); ``test=read_reset_race`` fails on a copy without the divider's reset in ``read_taken``, at the checker
   * - E11
     - The row for a read while ``s_axi_aresetn`` is falling put the first read that does not clear at the second ``clk`` edge after the fall. The divider's reset is sampled in the read cycle, so a read at the second edge still clears and the first one that does not is at the third.
     - low
     - The row gives the third edge, and notes that the port is asynchronous, so in silicon the edge can move by one.
     - ``test=read_axi_reset_fall`` (AR handshakes at the 1st to 6th ``clk`` edge after the fall, three counters each; it fails on copies without the divider's reset in ``read_taken``, with that reset delayed by one edge, and with it one edge early). It fixes the fall in simulation, so the move of one edge allowed in silicon is not exercised, and its reader keeps ``s_axi_arvalid`` high during the AXI reset, as the row assumes a master can
   * - E12
     - The estimate in the specification was about 320 logic cells, 5 a counter, while the netlist patch made from the patched RTL has 586 cells (8 scan flops) and removes 102, before the stage's fanout and hold buffers. About 10 cells a counter is the right figure.
     - low
     - The estimate is restated from the patch report (BRU specification, section 12.3).
     - The frozen check of run eco1-8 and of release-run-10's ``bru-eco1`` (``cells_added`` 1,182 of at most 1,250, ``nets_rerouted`` 2,061 of at most 2,200)

The reviewer found no fault in increments in the read cycle and the cycle
after it (a restart value of 2), COUNTER_CLEAR at the restart edge,
back-to-back reads of one counter and of two, delayed R, a core reset before
and after a read, the first access after each reset, the divider-reset window
and the joint release, or in the claim that every new path is one core cycle
and that no AR port reaches a core register. Not checked in the review: layout
and static timing (hold at FF and port skew of the eight new ``axi_clk``
port registers, and shift-mode hold at the new link of the scan chain),
gate-level scan shift, clock crossings and equivalence. A hazard of release
1.1 was noted and left as is: writes accepted in the forced-divider window
while the AXI4-Lite domain is out of reset.

6 Review of the release 1.3 clock and budget plan
=================================================

The plan for release 1.3 (the top's clock tree designed from the
floorplan, and the partition's hold shares) was reviewed twice. The first
review came with the job (findings P1 to P5), and its fixes were written into
the plan before any layout run. The changed clock plan and budgets (BRU
specification, sections 7.2 and 8.3, after run top-recovery-3) were then
reviewed by one reviewer who had only the requirements, the architecture and
those two sections, and who worked concrete cases through them with numbers
(findings T1 to T10). No layout or timing was run for the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A minimum output delay of -40 ps leaves ``ret_data[51]`` 7.4 ps of hold at FF, under the flow's 10 ps margin, so the partition's base flow adds buffers, and a minimum input delay above 0 removes the buffers that give the requests their +0.6 ps. A clean build is then not release 1.1's partition.
     - serious
     - In release 1.3 the partition's flow, its mode checks and its threshold-voltage ECO read release 1.1's budgets, and only its sign-off, the top's hold pass and flat timing read the revised ones. Release 1.4 lays the partition out again, so its flow reads the revised budgets too (bank-final-8).
     - The partition database of release-run-11 against release-run-10's checksum (equal through the tree, different from global routing on, with equal netlist, swaps and views: release-run-11, section 3); the partition's sign-off with the revised budgets (bank-budget-1, release-run-11: SIGNOFF PASS)
   * - P2
     - All four copies 40 ps early at FF move the mean of all registers by about 33 ps, and the top's inputs lose that much hold (top-final-6: -33.9 ps).
     - serious
     - The copies' flop-weighted mean offset is bound to 10 ps at SS and FF, and flat timing fails on a miss.
     - Flat timing of release-run-11 (offsets at SS and FF in its record)
   * - P3
     - With release 1.1's trunk (north pins at 330.8 ps at SS), the 40 ps window holds the top's registers at about 610 ps or later.
     - serious
     - A trunk derived in the specification, checked at SS and FF. The first trunk (BUFx12 every 60 um) reached the north pins at 333.3 ps, no sooner; BUFx12f every 120 um reaches them at 246.7 ps at SS and 165.5 ps at FF.
     - Runs top-recovery-1 to top-recovery-3 (placement estimates); routed flat timing of release-run-11
   * - P4
     - A copy's clock pin driven straight from the trunk lost internal hold at FF (-5.3 and -4.8 ps in ``u_bank3``, flat).
     - serious
     - One BUFx12f beside each copy's clock pin, counted in the delays.
     - Flat timing inside each copy at FF, release-run-11
   * - P5
     - A hold target of +5.1 ps fails a run that meets every requirement, since the threshold-voltage ECO stops at 5 ps; the power and area baselines were not release 1.2's.
     - minor
     - Setup and hold targets of +5.0 ps; the power target on the clock network and hold buffers against release 1.1's split (top-recovery-0); area and unit power against release-run-10.
     - The goals of ``signoff/bru.toml`` and ``make check-power-split`` in release-run-11
   * - T1
     - The balance figures of section 7.2 do not follow from its parts: with the stated pin arrivals, partition mean, steps and counts, the copies' flop-weighted mean offset is +11.05 ps at FF, over 10 ps, and even the reported +7.8 ps leaves 2.2 ps, less than one buffer on one copy or a 10% change in the north trunk.
     - serious
     - The figures are the tool's, measured after the delays were built, and a step ahead of a BUFx12f driver is 21.7 ps at SS, not 23.7 ps (section 7.2 says so). The target is judged on routed flat timing, not on estimates. No finer delay step was added.
     - Routed flat timing in func mode at SS and FF: run top-recovery-3 (mean offset -1.1 ps at SS and +6.0 ps at FF) and release-run-11
   * - T2
     - The partition's flow and threshold-voltage ECO read looser budgets than its sign-off (output minimum 0 for -40 ps, ``scan_in`` 800 for 860 ps), and ``ret_data[51]`` holds the guarantee by 7.4 ps, under the flow's 10 ps margin, so a swap could break it unseen. The specification called the flow's ``scan_in`` setting 60 ps tighter; it leaves the partition 60 ps more.
     - serious
     - Kept by design (P1): the partition's layout is release 1.1's, rebuilt equal to its checksum, and its own sign-off judges that layout against the revised budgets, so no swap happens that sign-off does not see. The ``scan_in`` wording is corrected in section 8.3 and in the flow constraints.
     - The partition database of release-run-11 against release-run-10's checksum, and its sign-off with the revised budgets
   * - T3
     - The hold-share estimate of section 8.3 did not support its conclusion: its own figures (23 ps less 27 ps of on-chip variation) give -4 ps at FF, the offset's sign was wrong, and the capture leaf, not the top's mean, sets the return's hold.
     - minor
     - Section 8.3 restates the estimate with the pessimism of the clock paths that are not shared, and gives the measured return buffers.
     - The hold-buffer map of each run (``make check-origins``): returns 522 buffers in top-recovery-3, against 1,986 in release 1.1
   * - T4
     - The 40 ps credit is the same at every corner, so the top builds hold at SS that the partition already gives (its earliest output is 111.1 ps after the mean at SS), and the hold uncertainty and the copy's own tree variation are charged on both sides.
     - minor
     - Accepted and written down: the partition's constraints hold one minimum for every corner, and the buffers on returns at SS (about 500) are counted in the hold-buffer figure.
     - The hold-buffer map of release-run-11
   * - T5
     - Input-capture leaves kept up to 30 ps early against the top's mean may sit up to about 38 ps early against the budgets' reference, and the plan gave no limit for sign-off's port-register skew.
     - serious
     - The limit is sign-off's, 5% of the period in ASAP7 (58.8 ps), and the allowance stays 20 ps under it.
     - Sign-off's port-register skew figure of the top in release-run-11
   * - T6
     - The 600 ps target had 16 to 21 ps of margin at placement estimates, with no routed figure, and is bounded at SS only.
     - minor
     - The routed figure is judged by flat timing and by sign-off's goal on the mean clock arrival at SS; FF is read and reported.
     - Routed flat timing: 589.0 ps at SS and 371.4 ps at FF in top-recovery-3; release-run-11
   * - T7
     - The pin coordinates do not fit the architecture's outline of the RTL freeze (partitions 241.92 um tall).
     - minor
     - No change: the outline was derived again after the freeze (run rtl-freeze, section 3), to partitions of 109.08 x 224.64 um and a top of 252.288 x 504.576 um. Section 9 gives the outline as it now is.
     - The floorplan check in CI (``make check-floorplan``)
   * - T8
     - The 40 ps guarantee is checked out of context, at the partition's 10 fF load; a copy whose return sees less load changes earlier.
     - minor
     - Flat timing, which reads every copy in its placed context with both levels' parasitics, is the arbiter of every path across a boundary.
     - Flat timing's hold across the boundaries at FF and SS in release-run-11
   * - T9
     - Scan chains that follow a walk of the tree go from the last leaf of one branch to the first of the next, which can be much later; hops out of early input-capture leaves need more hold.
     - minor
     - This happened: in top-recovery-3 a hop between the two branches of the root missed hold by 2.8 ps at FF after routing. The chains keep 3 ps bins of clock arrival and walk the tree only inside a bin, and hops longer than 50 um get 25 ps of hold uncertainty in the hold pass.
     - Hold of release-run-11 at FF in func and shift mode, the hold-buffer map, and the scan shift through every chain
   * - T10
     - The figures of section 8.3 mix partition builds (release-run-3, -7 and -10) without saying they are one layout.
     - minor
     - No change to the figures: the partition of release-run-3, -7 and -10 is one layout, which release-run-7 and release-run-10 rebuilt from clean clones with views equal to the committed ones; release-run-10's record gives its database checksum.
     - The partition checksum of release-run-11

7 Review of the release 1.4 change
==================================

The release 1.4 change of the bank's ADD parking, TOMB use, serial sequence
order and AXI4-Lite reset gating was reviewed by a reviewer who had only the
requirements, the plan and its changed sections, with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1.4-1
     - In LOADING with S = 110, Y is LIVE and its chain empty. A REPLACE of Y by Y at seq 105 turns Y into a TOMB with its delete half, and the add half, at or below S, hits that TOMB and is covered. The snapshot record of Y is covered on the TOMB too, so Y is missing after the episode and EXECUTE Y at seq 120 is an ORPHAN. With both halves parked behind an EXECUTE of an absent order, the replayed add misses and is covered in the same way.
     - high
     - An ADD takes its own TOMB whatever its seq, and a LIVE order removed at or below S leaves a TOMB in every state, so the add half finds its way whether the delete half applies in LOADING or later. An EXECUTE, CANCEL or DELETE at or below S parks whenever its set's chain holds an operation, whatever it hits, because a parked ADD of its order may be ahead of it (BRU interface, sections 7.2 and 7.4, and decisions M14, M16 and M17 of BRU protocol models).
     - Message model variants C9 and C10 in ``make -C model counterexamples``. ``test=add_over_tomb``, ``test=add_order_reuse`` (an ID kept above S). ``test=replace_keep_id``, ``test=covered_delete``
   * - R1.4-2
     - S stays valid until the next CLEAR, in NORMAL too. At seq S + 2^47 + 1, about 46 hours of feed at the spine's full rate after S, serial order puts the seq at or below S again, and for the next 2^47 - 1 messages operations on snapshot entries are covered with no event and nothing is flagged.
     - medium
     - S is passed once the bank has taken an ADD, EXECUTE, CANCEL or DELETE whose seq is not at or below S, and a passed S covers no operation that arrives until the next START, CLEAR or reset. Replayed operations are still judged against S (BRU interface, section 7.1).
     - ``test=seq_wrap``, ``test=snapshot_passed``
   * - R1.4-3
     - Chain 3 holds a missed EXECUTE in slot 0 and a parked ADD in slot 1, whose fields are in link word 0. A walk that leaves chain 3 after popping slot 0 lets a park on another set take slot 0 and rewrite its link word, and the ADD is replayed with another order's side, instrument and price.
     - medium
     - The walk finishes each chain before it leaves it, and CLEAR and reset end the walk. At each pop the fields for the next slot move into a 48-bit register of kept fields, which is not snooped, and a walk operation of type ADD takes its fields from there (BRU specification, section 4.2, BRU interface, section 7.4). An assertion in the walk checks that no ADD is the first operation walked in a chain.
     - The walk assertion in every bench run. ``test=park_add_set_full``, ``test=add_order_reuse``, ``test=replay_fields``
   * - R1.4-4
     - The pipeline model was not carried to release 1.4. In it an ADD never parks, a link word holds only the next slot, and its checks compare tokens, not fields, so a walk that snoops only link bits [7:0] passes it.
     - medium
     - The pipeline model (BRU protocol models, section 3) parks an ADD behind a non-empty chain, carries its fields in the link word of the slot ahead, keeps them from the pop and stays on a chain until it is empty (decisions P9 and P10). An ADD replayed with another's fields changes the book that the model checks.
     - ``make model``. Pipeline model variant C12, with the snoop limited to the next-slot field, in ``make -C model counterexamples``
   * - R1.4-5
     - ``s_axi_aresetn`` is held low for 8 cycles, then the shortest allowed, with an R response pending at the fall. The gate opens when the port rises, but the AXI4-Lite domain's reset clears the R register only 8 or 9 ``clk`` edges after the fall, so ``s_axi_rvalid`` rises with the port for a read that the master did not issue after its reset. A pending B response behaves the same.
     - medium
     - ``s_axi_aresetn`` must be held low for at least 10 ``clk`` cycles (``rst_n`` 8), so that the synchronized reset clears a pending B or R response before the port releases the gate (BRU interface, section 9, and BRU integration notes, section 7).
     - ``test=axi_reset_valids``, ``test=axi_reset_min``
   * - R1.4-6
     - The gate adds a combinational path from ``s_axi_aresetn`` to ``s_axi_bvalid`` and ``s_axi_rvalid`` with no budget or exception. Against the 588 ps input and 1,176 ps output budgets it fails a check of one ``core_clk`` period by 616 ps plus its own delay.
     - low
     - The functional constraints bound it with ``set_max_delay 3528 -ignore_clock_latency`` from ``s_axi_aresetn`` to ``s_axi_bvalid`` and ``s_axi_rvalid``, three ``core_clk`` periods: one for the tree and the input budget, one through the unit and one for the output budget. Hold is covered by the existing ``set_false_path -hold -from`` the reset ports, because the master is reset by the same port and discards what it samples as the port falls, and the valids never rise with the port, since the synchronized reset has cleared both pending flags before the port is released (BRU specification, section 8.2). A bound rather than the false path that the review proposed keeps a fall of the port reaching both valids well ahead of the synchronized reset. In shift mode the existing bound of one ``scan_clk`` period from the reset ports covers the path.
     - Timing of the top in func mode: the CI flow, which fails on an unconstrained endpoint, and sign-off setup timing
   * - R1.4-7
     - AW is taken before the fall of ``s_axi_aresetn`` and the W of a JOIN at the first ``axi_clk`` edge after it. The write is performed before the AXI4-Lite domain is reset, and the JOIN acts, while the text said that the write is dropped. Read the other way, a W taken at the last edge before the domain's reset would have been said to be performed, and it is lost.
     - low
     - BRU interface, section 9 states the outcome by the ``axi_clk`` edge at which the synchronized AXI reset reaches the AXI4-Lite domain, which is the edge at which the readies fall. A write whose AW and W handshakes were both taken before that edge is performed and its B response dropped, and one whose handshakes are not both complete before it is lost.
     - None. No bench run places the handshakes of a write across the fall
   * - R1.4-8
     - Two sequence numbers exactly 2^47 apart were each after the other. The earliest of two TOMBs at that distance was undefined, and START(S) with S = R-1 + 2^47 was not stale and would have covered the next 2^47 - 1 messages.
     - low
     - A START is stale unless S is at or after R-1, so a START exactly 2^47 from R-1 is stale, as a message at that distance from E is a gap. BRU interface, section 1 requires the sequence numbers of one episode to lie less than 2^47 apart, and at exactly 2^47 the eviction takes one of the two TOMBs by its own rule, which one is free.
     - ``test=start_serial``
   * - R1.4-9
     - In LOADING, set k has one FREE way and its chain holds an EXECUTE of an absent order. ADD A parks behind it, snapshot ORDER B then takes the FREE way, and the replayed ADD A gives SET_FULL, while section 12 of BRU interface promised arrival order for the choice of way.
     - low
     - BRU interface, section 12 states that a parked operation takes its way, and counts for TOMB reuse and eviction, when it is replayed. The SET_FULL event names A, and the episode is flagged incomplete. When A is at or below S, the replayed ADD misses and is covered with no event instead (R1.5-1).
     - ``test=park_add_set_full`` (a parked ADD takes the way that the walk frees ahead of it). No run has the case of the finding

8 Findings on covered adds
==========================

The finding below was made on the bank's rules with three legal feeds, in
which an ADD at or below S of an order that the snapshot does not hold misses.
The message model reproduces each feed as a variant (BRU protocol models,
section 4.12), and the rule that mends it was decided with that model, which
also found cases C16 and C17 (section 2). Finding R1.5-2 came from three
more legal feeds in which a snapshot record met a TOMB that held no order's
way, and the message model's check on refused records finds it (BRU protocol
models, section 4.15).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1.5-1
     - S = 6, and order N is added at seq 4 and deleted at 5. In LOADING, after ORDER A, B and C, the ADD of N misses, takes the last FREE way of its set and gives ADD OK. ORDER D is then refused with SET_FULL, D is missing after the episode and the episode is flagged incomplete. With N's ADD parked behind an EXECUTE that missed, the replayed ADD of N is refused for a set that the records filled, and a complete episode is flagged incomplete. After END, a late ADD of N gives a SET_FULL error in NORMAL for a set that the records filled.
     - high
     - An ADD at or below S that misses is covered, on arrival or replayed and in every state, because the order's snapshot record inserts the order or S shows it removed (BRU interface, sections 7.2 and 7.4, decision M15 of BRU protocol models). An ID used again at or below S keeps its way by the TOMB rules of C16, C17 and R1.4-1.
     - Message model variants ``covered_add_snapshot_way``, ``covered_add_replay`` and ``covered_add_normal`` (C13 to C15), and ``covered_add_inserted``, in ``make -C model counterexamples``. ``test=covered_add_snapshot_way``, ``test=covered_add_replay``, ``test=covered_add_normal``. ``test=order_skips_tomb`` and ``test=order_takes_tomb`` (C16 and C17), ``test=reuse_set_full``
   * - R1.5-2
     - S = 6, and order Y, added at seq 4 before START, is deleted at 5 after START. Its TOMB is the only way left when the record of W (added at 6) arrives, and in LOADING no record takes a TOMB removed after START, so ORDER W is refused with SET_FULL, W is lost and the episode is flagged incomplete. The same refusal comes after the bank has passed S, and for a reused ID whose later use has already taken its own TOMB while another order's TOMB removed after START is left.
     - high
     - In LOADING a record passes over only a marked TOMB of another order and may take any other TOMB removed at or below S. The mark is that of C16, which a TOMB keeps in bit [120] and which stays with the order's way through each later use of its ID (BRU interface, section 7.3, decision M19 of BRU protocol models). Only a marked TOMB can hold the way of a later ADD at or below S.
     - Message model check on refused records and variant ``order_skips_unmarked_tomb``. ``test=record_takes_tomb``, ``test=record_takes_tomb_passed``, ``test=reuse_record_takes_tomb``, ``test=reuse_set_full``, ``test=add_keeps_mark``
