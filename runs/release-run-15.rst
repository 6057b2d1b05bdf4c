=========================================================
release-run-15: release 1.5 laid out and signed off
=========================================================

1 Run
=====

``make signoff`` in a clean clone of ``b0ed910``, with its partition folder
seeded from run bank-final-11 and the clone's sources dated before it, so
that ``make`` took that partition as built. The partition's steps up to
global routing are release-run-14's from the same RTL and flow, and its
route to GDS is bank-final-11's at ``8767ace``, whose partition flow this
commit holds unchanged. The top was laid out from synthesis on that
partition. The clone was brought forward during the run, each time without
an RTL, constraint or flow-stage input among the changes:

.. list-table::
   :header-rows: 1

   * - When
     - Commit
     - What changed
   * - the top's floorplan
     - ``72f25c8``
     - the buffer ECO gives a single-load net over the slew limit a repeater (a hook script, read at detailed routing)
   * - after the partition's sign-off
     - ``7eb3df6``, ``ee14f0a``
     - the partition's views, then its figure record
   * - the top's sign-off
     - ``78f9e2a``
     - the top's views and pending rows

The target ended in error (``make: *** [Makefile:123: signoff] Error 1``),
since flat timing missed and each level's first sign-off failed, as below.
The partition's sign-off of the target failed on its stale views and
figure record alone (28 passed). With its views committed, ``signoff run
signoff/bru_bank.toml --record`` gave SIGNOFF PASS. The top's sign-off of
the target was stopped in its DRC, after rebuilt (views) and electrical
(the stale slew row) had failed and slack, clocks and LVS had passed; with
its views and rows committed, ``signoff run signoff/bru.toml --record``
gave SIGNOFF PASS. The IR sum and the power split read the top's report,
so they ran again after it.

At the last commit of the records (``e09e1ac``), sign-off ran once more on
the same tree at each level, each to its own folder and without
``--record``, so that its figure record was judged too:

.. code-block:: text

   SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, faults

2 Results
=========

.. code-block:: text

   [INFO FLW-1112] Balanced: top slow 580.5 ps, fast 374.3 ps; u_bank0 slow 558.7 ps, fast 352.0 ps; u_bank1 slow 557.4 ps, fast 350.8 ps; u_bank2 slow 612.2 ps, fast 406.1 ps; u_bank3 slow 611.4 ps, fast 405.3 ps.
   eco_buffers: Views: slow:func fast:func fast:shift slow:shift; 34 pins below the hold target, 9 pins over the slew limit
   eco_buffers: 43 cells added, 0 cells moved by legalization, 43 nets routed again
   eco_buffers: Views: slow:func fast:func fast:shift slow:shift; 0 pins below the hold target, 2 pins over the slew limit
   eco_buffers: 2 cells added, 0 cells moved by legalization, 2 nets routed again
   eco_vt: slow func: setup 41.8 -> 41.8 ps, hold 31.5 -> 31.5 ps, 0 changes, 0 swaps in all
   eco_vt: fast func: setup - -> - ps, hold 8.0 -> 8.0 ps, 0 changes, 0 swaps in all
   SIGNOFF PASS bru_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, faults, record
   insertion top's registers on core_clk: 5695, mean 584.1 ps, 5th to 95th percentile 558.8 to 611.0 ps (limit 600 ps)
   insertion copies' flop-weighted mean offset 7.8 ps over 27964 registers (limit 10 ps)
   RESULT func slow MISSED: u_bank2 has 4 ports over the partition budget; u_bank3 has 4 ports over the partition budget
   RESULT func fast MET
   RESULT shift slow MISSED: u_bank2 has 1 ports over the partition budget; u_bank3 has 2 ports over the partition budget
   RESULT shift fast MET

The partition's views give a mean register latency of 325.2 ps at SS and
204.4 ps at FF from its clock pin (bank-final-10: 335.2 and 214.4 ps). The
trunk balance then put the top's registers and all four copies inside
40 ps of each other at both corners, and the copies' weighted offset
under 10 ps, which top-final-9, top-final-10 and release-run-14 missed at
FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bru_bank`` sign-off
     - SIGNOFF PASS, 29 passed: setup +14.1 ps, hold +5.8 ps, cell area 5,067.3 um2, 38.30 mW
   * - ``bru`` sign-off
     - SIGNOFF PASS, 30 passed: setup +41.8 ps at SS, hold +8.0 ps at FF, top cell area 4,365.6 um2, unit power 163.62 mW
   * - Flat timing
     - hold +11.9 ps at SS and +1.6 ps at FF; the top's registers at 584.1 ps at SS; copies -17.3 to +33.3 ps at SS and -18.6 to +32.9 ps at FF, weighted +8.5 and +7.8 ps; missed: u_bank2's and u_bank3's ``scan_in`` ports over their budget at SS, eight in func mode (860 ps, by 2.1 to 40.4 ps) and three in shift mode (4,300 ps, by 4.4 to 12.3 ps)
   * - Bench (``make sim``)
     - 46 of 46 runs pass; latency 11 cycles, spread 0; 992 and 500 operations per 1,000 cycles
   * - Utilization, channels, SLVT, latency
     - met: 52.72%; 11.52 um; 15.8% and 5.0%; 11 cycles, every bank equal
   * - Model check, four-state reset check
     - MODEL CHECK PASS at both levels and corners; XCHECK PASS at both levels
   * - Scan shift
     - SCAN SHIFT PASSED: ``bru_bank``, 4 chains, 6,991 flops; ``bru``, 20 chains, 33,711 flops; 3,560 cycles each
   * - Hold buffers at the top
     - 3,531 (2,268 from the tree step, 729 from the hold pass, 500 after global routing, 34 from the buffer ECO), missed against 2,000 and on the pending list
   * - IR sum, clock and hold power
     - IR SUM MET (VDD 1.49%, VSS 1.36% across both levels, limit 3%); clock network and hold buffers 4.042 mW, RESULT power split MET (limit 4.258 mW)

3 Weaknesses
============

- The north copies' ``scan_in`` ports come straight from the top's
  ``scan_in[8]`` to ``scan_in[15]`` at the north edge through four to six
  hold buffers and a wire buffer (for example ``scan_in[8]``, ``hold8370``,
  ``hold7976``, ``hold8371``, ``wire3839``, ``hold7977``, ``u_bank2``). Those
  paths arrive 160 to 190 ps after their early budget and up to 40.4 ps
  past their late one. The top's flow does not constrain a partition pin's
  late budget.
- Sign-off's draw of mutants left two survivors, both equivalent to the
  design: ``u_update.hit_any`` stuck at 1 inside ``hit_live`` (with no hit
  the state read is 0, neither LIVE nor SEEN), and bit 111 of the sweep's
  FREE entry inverted (a FREE entry's shares and removal bits are read
  only under a hit or TOMB mask). No test can kill them, and the design is
  not changed for them.
- The partition's folder was seeded from earlier runs of the same flow
  rather than built in this clone, and the top's flow read its views.
