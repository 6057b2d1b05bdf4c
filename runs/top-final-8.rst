==========================================================
top-final-8: the top's hold pass at the partition budgets
==========================================================

1 Run
=====

The top on the partition of release-run-3 (bank-final-7's flow), four
threads, in a clone of its own, from the database of top-final-7 after its
clock tree (``4_1_cts.odb``, flow ``48f120e``): the hold pass after the tree
(``make top-hold``), then ORFS's ``finish`` target, which ran global
routing, detailed routing with the route-fix hook, fill, extraction, the
threshold-voltage ECO and the final report. Then ``make views
views-update``, ``make flat-timing``, ``signoff run signoff/bru.toml``,
``make check-model``, and ``signoff run signoff/bru.toml --only
placement,slack,routing,power --record``. Synthesis, floorplan, placement
and the tree are those of top-final-7.

One change to the flow (committed as ``4ffb195`` with the budgets below),
``HOLD_PARTITION_BUDGET = 1`` in
``flow/bru/hold_corner.tcl``: in each of the pass's four sessions (one
corner and one mode each), every copy's clock-to-output arcs (their minimum)
and its hold checks at its input pins take the partition's mean register
latency at that corner, from the partition's views (199.1 ps at FF,
319.1 ps at SS). The pass then repairs the top's side of every partition
port to the budget's minimum of 0. The latest arcs are left as the model
gives them. The pass may add buffers up to 25% of the instances
(``HOLD_MAX_BUFFER_PERCENT``; 10% before).

Why: in top-final-7 every flat path was met, but the top's side leaned on
the partition's own clock-to-output. Outputs used down to -82.4 ps at SS
and -45.2 ps at FF against a minimum of 0, and seven inputs -2.9 ps at FF.
The top's registers that capture the outputs are clocked over about 100 ps
(709 to 810 ps at SS, measured on top-final-7's flat netlist), so no single
move of a copy's clock serves them all.

Afterwards the partition budgets of the specification (section 8.3) were
set from this run: ``scan_in`` in func mode gets 860 ps on the top's side
(section 3), and shift mode 4,300 ps on every port (set from top-final-7).
The flat check was then run again with those budgets (``build/flat_timing8``
in the clone), and the partition's timing was run again with them
(``signoff run signoff/bru_bank.toml --only timing``).

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Item
     - top-final-7
     - top-final-8
   * - Hold pass, fast func
     - 2,833 endpoints, 2,971 buffers
     - 4,954 endpoints (worst -71.2 ps at the budget), 3,234 buffers
   * - Hold pass, other sessions
     - 
     - fast shift 1 buffer; slow func 98 endpoints, 33 buffers; slow shift none
   * - Hold buffers of the flow's repair after global route
     - 797
     - 752
   * - Overflow after global route
     - 0
     - 0
   * - Router violations
     - 1 (mended afterwards by the hook, run by hand)
     - 0 at the router's end; the hook found nothing to do
   * - ECO swaps
     - 5
     - 7
   * - Setup at SS
     - +15.6 ps
     - +25.1 ps
   * - Hold at FF and SS
     - +6.4 ps, +14.4 ps
     - +5.3 ps, +31.3 ps
   * - Port-register skew, clock-pin slew
     - 37.8 ps, 37.7 ps
     - 40.7 ps, 31.9 ps
   * - Cell area (sign-off's count at the top)
     - 4,670.1 um2
     - 4,829.7 um2
   * - Power, IR drop (worst rail)
     - 165.2 mW; 1.26%
     - 165.4 mW; 1.27%
   * - Flat timing, whole design, func
     - setup +7.2 ps at SS; hold +4.8 ps at SS, +1.2 ps at FF
     - setup +7.2 ps at SS (inside the copies); hold +24.9 ps at SS, +5.3 ps at FF
   * - Flat timing, shift
     - hold +31.1 ps at SS, +9.5 ps at FF
     - hold +31.1 ps at SS, +7.4 ps at FF
   * - Least early use of a port (flat, func), SS / FF
     - -82.4 ps / -45.2 ps
     - +42.0 ps / +8.2 ps
   * - Least early use of a port (flat, shift), SS / FF
     - -22.6 ps / -12.6 ps
     - +29.8 ps / +3.4 ps
   * - Most used late (flat), func at SS / shift at SS
     - 789.1 ps / 4,181.2 ps
     - 823.1 ps (``scan_in[2]`` of ``u_bank3``) / 4,215.2 ps
   * - Ports over the budgets of top-final-7's constraints (flat)
     - func at SS 139, 52, 90, 19; at FF 95, 29, 1, 0; shift 4 to 7
     - func at SS 0, 0, 0, 4 (the four ``scan_in`` of ``u_bank3``); FF none; shift at SS 4 a copy, all ``scan_in`` over 4,000 ps
   * - Model check
     - PASS, both levels, SS and FF
     - MODEL CHECK PASS for both levels at SS and FF
   * - Sign-off
     - SIGNOFF FAIL, 29 passed (routing, record)
     - SIGNOFF FAIL, 30 passed; failed: record (cell area 4,829.7 um2, recorded as 4,670.1 um2); then ``--record`` of the four changed groups: SIGNOFF PARTIAL, placement, slack, power and routing passed, figures recorded

The sign-off lines of the whole run:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 133 s
   PASS  routing      6 of 6 items passed, 653 s
   PASS  lvs          7 of 7 items passed, 924 s
   PASS  ir           2 of 2 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1968 s
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL bru (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

3 Budgets set from this run
===========================

``scan_in`` is timed in func mode too, since the kit's scan flop checks its
scan input without a condition on the enable, and its top side starts at
the top's own ``scan_in`` ports, which have 588 ps of budget. The hold pass
now holds each scan hop into a copy until the copy's mean, which moved
its latest use from 789.1 ps to 823.1 ps (``u_bank3``). The partition's
side of ``scan_in`` used 233.8 ps at SS (348 ps less its setup slack of
114.2 ps). ``scan_in`` therefore gets 860 ps on the top's side and keeps
288 ps in the partition (``constraints/bru_bank_func.sdc`` and
``signoff/bru_bank.toml``), 36.9 and 54.2 ps over the uses. Every other
port keeps 800 ps and 348 ps. In shift mode every port gets 4,300 ps, since
the top's own ``scan_in`` budget of 4,000 ps ends at the copies'
``scan_in`` pins (4,215.2 ps at most here).

The flat check reads the partition's constraints; a ``get_ports`` line now
gives the named ports their own value. On a copy of the constraints with a
port delay on ``get_pins`` it stopped with "port delay target not
understood" (exit 2), and on one with two default lines with "gives
input_max twice for every port" (exit 2).

With those budgets, ``make flat-timing`` on this run's databases:

.. code-block:: text

   budget u_bank3: 354 ports, 0 over, most used late 823.1 ps, least early 75.0 ps (clock 761.8 ps)
   RESULT func slow MET
   budget u_bank1: 354 ports, 0 over, most used late 734.3 ps, least early 8.2 ps (clock 471.4 ps)
   RESULT func fast MET
   budget u_bank3: 22 ports, 0 over, most used late 4215.2 ps, least early 49.7 ps (clock 788.0 ps)
   RESULT shift slow MET
   budget u_bank0: 22 ports, 0 over, most used late 4115.7 ps, least early 3.4 ps (clock 479.3 ps)
   RESULT shift fast MET
   FLAT TIMING MET

The partition's own timing with the same budgets, on the partition of
release-run-3: ``SIGNOFF PARTIAL bru_bank (not signed off): 8 passed``
(timing groups only; slack 36 of 36, sdc 20 of 20).

Not covered: the flat check reports no figure for ``scan_out`` in shift
mode, nor for the 18 ``ret_data`` bits that are constant, and ``scan_en``
is held by case analysis; it lists 76 untimed partition pins in func mode
and 1,404 in shift mode, with ``scan_en`` held at 1 there.

4 Reading
=========

Reading each copy at its budget in the hold pass closes the minimum on the
top's side at both corners with 263 more buffers in that pass than
top-final-7 (3,268 in all), +159.6 um2 of cell area (3.4%), and no loss of
setup (+25.1 ps at SS). Hold at SS rose from +14.4 to +31.3 ps, since the
return paths now carry the delay themselves. The router needed no second
pass on this database. The partition itself is unchanged, so its
committed views stand; the top's Liberty models changed and were
committed from this run (its LEF is the same).

The flow of this run has had no whole ``make signoff`` from a clean clone:
release-run-6, started before it, builds the flow of top-final-7.

Not run on this run's databases: the scan shift (``make scan-shift``), the
four-state reset check (``make xcheck``) and the IR sum (``make
check-ir-sum``); sign-off's bench, gate-level simulation and equivalence
groups passed.
