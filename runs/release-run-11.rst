=====================================================================
release-run-11: make signoff of release 1.3's flow from a clean clone
=====================================================================

1 Run
=====

One ``make signoff`` in a clean clone of ``9b175f6`` with an empty
``build/``, started at 01:11:14 UTC on 2026-12-26, beside top-recovery-5's
run of the same flow and a CI run on the same machine. At 02:26:58, while
the clone was routing the top and before the top's views were written or
its sign-off started, the clone was fast-forwarded to ``9bda7e3``, which
adds only the top's views and pictures of top-recovery-5 (built from the
same commit), run records and specification text; no step of the flows
reads ``views/`` or the documents, which sign-off alone compares with the
built views. The run ended at 03:39:47 UTC (2 h 28 min) with exit status 2, from the
top's sign-off and flat timing below.

2 Sign-off
==========

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``bru_bank``
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults``, with the revised budgets (setup +7.2 ps, hold +0.6 ps, 38.4 mW)
   * - ``bru``
     - ``SIGNOFF FAIL bru (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults``. The record check compares the run's main figures with ``runs/signoff.csv``, which still held release 1.1's top: ``cell_area_um2`` 4311.2 against 4829.7, ``setup_slack_ns`` 0.053759 against 0.025115 and ``wire_length_um`` 3.8315e+05 against 3.557e+05. Every other check passed, the goals included (8 of 8: cell area, unit power 163.7 mW, mean clock arrival 598.98 ps at SS)

The top's equivalence check now rests 1 of its 18,237 compare points on
20,000 random cycles (``u_head.u_merge.output_data[40]``), against 4 in
release 1.2. Sign-off's other notes on what it leaves out stand as in
release-run-10: LVS traces the GDS's metal and vias to the cells' pins and
extracts no device, DRC ran on 266 of the die's 1,326 windows, and power
leaves out glitches.

3 Layouts
=========

The top's database equals top-recovery-5's (checksum
8a1a28aa79eb07ca416eb664d17fc9af), so the committed views and pictures are
this run's: the rebuilt views equal the committed ones.

The partition's flow reproduced release 1.1's partition through the tree:
``1_synth``, ``2_floorplan``, ``3_place`` and ``4_cts`` equal release-run-10's
byte for byte, and so do its final netlist (``6_final.v``), its
threshold-voltage swap list and its timing views, LEF and latency files.
From global routing on, the databases differ (final checksum
3776fbb2a4d3b9774fa333fd38a2227f against release-run-10's
74e3129ff83376415cfd7e1fc1e0ec53): the two global-routing logs are equal
line for line but for run times, and 344 bytes of the 38 MB database differ.
The cause was not found. Release-run-9 and release-run-10 had given equal
databases; this run shared the machine with two other flows. The partition's
sign-off passed on this run's layout with the same figures.

4 Own checks
============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench (``make sim``, 26 runs), four-state reset, latency, model check at SS and FF, channels, SLVT, utilization, IR sum, scan shift (20 chains)
     - passed: 26 of 26 bench runs, ``XCHECK PASS`` at both levels, ``LATENCY MET``, ``MODEL CHECK PASS`` for both levels at SS and FF, ``CHANNELS MET``, ``SLVT MET`` (21.7% and 5.1%), ``UTILIZATION MET`` (53.59%), ``IR SUM MET``, ``SCAN SHIFT PASSED`` (20 chains, 33,128 flops)
   * - Flat timing, func at SS
     - met: setup +7.2 ps, hold +24.9 ps; every port within budget; top's registers at 599.0 ps (573.3 to 632.1), copies -5.2, -5.6, +5.9, +5.3 ps, flop-weighted +0.1 ps
   * - Flat timing, func at FF
     - **missed**: hold -0.5 ps (``u_message_input.spare_data[219]``) and -0.3 ps (``u_snapshot_input.spare_data[24]``); every port within budget; top's registers at 380.1 ps, copies -9.7, -10.2, +23.9, +23.3 ps, flop-weighted +6.8 ps
   * - Flat timing, shift at SS
     - met
   * - Flat timing, shift at FF
     - **missed**: ``scan_in[3]`` of ``u_bank2`` at -1.6 ps and ``scan_in[2]`` of ``u_bank3`` at -2.5 ps against the budget's minimum of 0
   * - Cells by origin and hold buffers (``make check-origins``)
     - open, on the pending list: 3,853 hold buffers against 2,000; top 26,751 cells, 4,311.2 um2
   * - Clock network and hold buffers' power (``make check-power-split``)
     - met: 3.738 mW against 4.258 mW (clock network 3.363 mW, hold buffers 0.374 mW; release 1.1: 4.962 and 0.715 mW)

5 The figure record
===================

After the run, ``signoff run signoff/bru.toml --record`` on the same tree
(03:25 to 03:49 UTC, its own ``--out``) wrote the top's 17 main figures to
``runs/signoff.csv`` and gave ``SIGNOFF PASS bru: 30 passed; not
applicable: frozen, antenna, faults, record``: every check passed, and the
record check, which writes rather than compares in that mode, had nothing
to judge. The new record is committed with this record, so a later
``make signoff`` of the same flow compares against release 1.3's figures.
No whole ``make signoff`` has run since; release 1.3 also stays open on
flat timing (section 4).
