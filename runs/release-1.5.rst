=========================================
release-1.5: state of release 1.5
=========================================

1 Scope
=======

Release 1.5 mends the rule of an ADD at or below S that misses (it is now
covered in every state, with the TOMB rules that keep a reused ID's way),
mends the rule by which a snapshot record passes over a TOMB (only the TOMB
of an order whose own record was dropped on its LIVE entry), and lays both
levels out again to repair release 1.4's hold, slew and utilization misses.
Its RTL is at ``cb098b6``, its flow at ``72f25c8`` (partition at
``8767ace``), and its views and records at the commits of
release-run-15.rst.

2 What ran
==========

Release-run-15 is the release's ``make signoff``, in a clean clone whose
partition folder was seeded from runs release-run-14 and bank-final-11 of
the same flow; its record gives each step. ``make sim`` passed 46 of 46
runs in it, and ``make ci`` passed 8 of 8 at ``ee14f0a`` (clone ci15).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bru_bank`` sign-off
     - SIGNOFF PASS, 29 passed, with its views and record committed
   * - ``bru`` sign-off
     - SIGNOFF PASS, 30 passed, with its views and record committed
   * - Flat timing
     - met: setup, hold (+11.9 ps at SS, +1.6 ps at FF) and the clock goals; missed: the north copies' ``scan_in`` budgets at SS (eight ports by up to 40.4 ps in func mode, three by up to 12.3 ps in shift mode)
   * - Utilization, SLVT, channels, latency
     - met: 52.72%; 15.8% and 5.0%; 11.52 um; 11 cycles, every bank equal
   * - Model check, four-state reset check, scan shift
     - MODEL CHECK PASS at both levels and corners; XCHECK PASS at both levels; SCAN SHIFT PASSED at both levels
   * - Hold buffers at the top
     - 3,531, missed against 2,000 (release 1.3: 3,853)
   * - IR sum, clock and hold power
     - IR SUM MET (VDD 1.49%, VSS 1.36% across both levels, limit 3%); clock network and hold buffers 4.042 mW, RESULT power split MET (limit 4.258 mW)

3 Against release 1.3 and 1.4
=============================

Better than release 1.3: the partition's setup (+14.1 ps) and hold
(+5.8 ps), the top's hold at FF (+8.0 ps), the partition's utilization
(52.72%), the top's registers' insertion (584.1 ps), the hold buffers
(3,531) and flat hold at FF (+1.6 ps). Worse than release 1.3: the top's
setup (+41.8 ps against +53.8 ps, above its +5.0 ps goal), the copies'
weighted offset at SS (+8.5 ps against +0.1 ps, inside its 10 ps goal),
and the north copies' ``scan_in`` budgets at SS in flat timing (eight ports
by up to 40.4 ps in func mode, three by up to 12.3 ps in shift mode, where
release 1.3 had one port 2.5 ps over in shift mode). The last is a miss and
stands in ``signoff/pending`` with its cause.
