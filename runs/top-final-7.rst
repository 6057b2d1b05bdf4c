====================================================================
top-final-7: partition clock pins balanced to the top's registers
====================================================================

1 Run
=====

The top on the partition of release-run-3 (bank-final-7's flow), four
threads, in a clone of its own. Synthesis, floorplan and placement are
those of top-final-6 (the same flow up to there). From the clock tree on,
the clone ran ``make top-finish`` with two changes to the flow:

- ``flow/common/partition_balance.tcl``, in the stage after the tree: each
  copy's clock pin gets delay buffers directly ahead of it, so that the
  copy's registers are clocked with the top's own. The copy's register
  latency is the clock arrival at its pin plus the partition's own mean
  register latency (319.1 ps at SS, 199.1 ps at FF), which
  ``flow/bru/bank_views.tcl`` now measures on the routed partition and
  writes beside its timing views. The number of buffers brings the sum of
  the SS and FF offsets nearest zero.
- ``flow/common/route_fix.tcl``, a hook after detailed routing: the nets
  named in the router's violation report are unrouted and the router runs
  again. The route stage of this run ended with one violation, before the
  hook existed; the hook itself was then run on that routed database in a
  session of its own, with the stage's arguments (section 3), and fill,
  extraction, the ECO and the final report ran again from there.

Then ``make views views-update``, ``signoff run signoff/bru.toml`` (before
the route fix), ``make flat-timing`` and ``make check-model``, and after
the route fix ``make views views-update``, ``signoff run signoff/bru.toml
--only lock,rebuilt,placement,routing,lvs,parasitics,slack,electrical,clocks,corners
--record`` and ``make images``. The committed models, the pictures and the
recorded figures are those after the route fix. Flat timing and the model
check ran before the route fix only; the route fix moved one net.

Why: in top-final-6 the copies' registers were clocked 98 to 145 ps before
the top's at SS and 28 to 62 ps at FF in flat timing (measured on its flat
netlist the same way: top 748.1 ps, copies 603.0 to 649.8 ps at SS; 459.3 and 397.3 to
430.8 ps at FF). The tree builder balances a copy's clock pin from its
timing model, which carries only the earliest and latest insertion (165
and 375 ps at SS), not the mean (319 ps). The flat netlist's mean clock
arrival, from which the SDC counts port budgets, therefore lay about 90 ps
before the top's port registers, and the top's ports missed in flat
timing by up to 36 ps.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Item
     - top-final-6
     - top-final-7
   * - Copies against the top's registers after the tree (estimated parasitics), SS / FF
     - not measured in the flow
     - before: 106 to 163 ps early / 37 to 69 ps early; after 4, 7, 5 and 5+2 buffers (23): 14 to 16 ps early / 1 to 9 ps late (u_bank0 to u_bank2), u_bank3 44 ps / 9 ps early before its last two
   * - Copies' mean register latency in flat timing, SS
     - 649.2, 603.1, 649.9, 644.9 ps (top 748.1 ps)
     - 728.0, 734.3, 753.8, 772.5 ps (top 747.2 ps)
   * - Copies' mean register latency in flat timing, FF
     - 411.0, 397.3, 424.5, 430.8 ps (top 459.3 ps)
     - 454.8, 468.6, 481.6, 495.9 ps (top 460.4 ps)
   * - Hold pass after the tree, fast func
     - 3,543 endpoints, 3,350 buffers
     - 2,833 endpoints, 2,971 buffers
   * - Hold buffers of the flow's repair after global route
     - 718
     - 797
   * - Cells after global route; overflow
     - 32,593; 0
     - 30,823; 0
   * - Router violations after detailed routing
     - 0
     - 1 (short on M6, ``net4178`` = ``req_data[143]`` against the edge of ``u_bank2`` at 108.97, 332.37 um); 0 after the route fix
   * - ECO swaps
     - 27
     - 5
   * - Setup at SS
     - +31.8 ps
     - +15.6 ps (``u_decode.event_outstanding`` to ``u_decode.expected[47]``)
   * - Hold at FF and SS
     - +5.2 ps, +7.1 ps
     - +6.4 ps, +14.4 ps (``u_bank0/ret_data[92]`` into ``u_head``)
   * - Port-register skew, clock-pin slew
     - 26.2 ps, 32.3 ps
     - 37.8 ps, 37.7 ps
   * - Cell area (sign-off's count at the top)
     - 4,795.4 um2
     - 4,670.1 um2
   * - Power, IR drop
     - 165.3 mW; 1.20% VDD, 1.26% VSS
     - 165.2 mW; 1.20% VDD, 1.26% VSS
   * - Flat timing, func at SS, whole design
     - setup -35.3 ps, hold -36.1 ps (the top's ports)
     - setup +7.2 ps (inside the copies), hold +4.8 ps (return path into ``u_head``); the top's ports met
   * - Flat timing, func at FF, whole design
     - hold -33.9 ps (the top's ports); ``u_bank3`` internal -4.8 ps
     - setup +224.4 ps, hold +1.2 ps (return path into ``u_head``); every copy's internal hold +6.2 ps
   * - Flat timing, shift
     - met
     - met (hold +31.1 ps at SS, +9.5 ps at FF)
   * - Ports of each copy over the partition budget (flat)
     - func 14 to 134; shift 4 to 10
     - func at SS 139, 52, 90, 19; at FF 95, 29, 1, 0; shift 4 to 7
   * - Model check (``make check-model``)
     - PASS, both levels, SS and FF
     - MODEL CHECK PASS for both levels at SS and FF (before the route fix)
   * - Sign-off before the route fix
     - 
     - SIGNOFF FAIL, 29 passed; failed: routing (the one short), record (cell area 4,670.1 um2 against 4,795.4 um2 recorded)
   * - Sign-off after the route fix, ten groups (``--only``)
     - 
     - SIGNOFF PARTIAL: lock, rebuilt, placement, routing (no violation), lvs, parasitics, slack (the same +15.6 ps and +6.4 ps), electrical, clocks and corners passed; drc, power, ir and the function groups were not run again

The sign-off lines of the run before the route fix:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1204 s
           fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_bank2 and net4178 at 108.966 332.368 um
   PASS  lvs          7 of 7 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 3197 s
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 4670.1, recorded as 4795.4 (within 95.9)
   SIGNOFF FAIL bru (not signed off): 29 passed; failed: routing, record; not applicable: frozen, antenna, faults

3 Route fix
===========

The router ended its 64 iterations with one short on M6 between
``req_data[143]`` (driven by ``place4179`` to all four copies) and the
obstruction of ``u_bank2`` 2 um above that copy's pin, 0.23 um inside its
edge. It had carried that violation through its last 20 iterations. The
first trial, a script of the same method without the stage's report
arguments, unrouted ``net4178`` and ran the router again with four threads
on the routed database: its first pass over the whole die took 11 min
39 s and left 4 violations, and it ended after 26 iterations (about 35 min)
with none. The hook ``route_fix.tcl`` itself, run on the same database
with the stage's arguments, also ended with none (round 1, ``net4178``);
its database, which differs from the trial's in its bytes, is the one
finished here. Inside the route stage the hook runs on the router's
database in memory rather than one read back from disk, so a clean run
may route that net differently again; no whole run with the hook has been
made.

4 Reading
=========

The copies now sit within 36 ps of the top's registers at either corner in
flat timing (19 ps early to 25 ps late at SS, 6 ps early to 35 ps late at
FF; the top's mean comes from a session of the flat check's set-up, before
the route fix, with the SDC helper's register latencies grouped by level), and every path of the flat netlist is met in both modes at SS
and FF, the top's own ports included. The internal hold of the copies in
context is now the same for all four (+6.2 ps at FF); in top-final-6
``u_bank3`` alone missed by 4.8 ps, which this run does not explain
further than the changed clock edge at the copy's pin (now a BUFx12 a few
microns away). The top's hold pass needed fewer buffers (2,971 for 3,350),
since the return paths gained hold, and the ECO had 5 swaps left to make.

What flat timing still reports are the partitions' port budgets of the
present constraints (800 ps and a minimum of 0 in func mode, 4,000 ps in
shift mode), not paths. Every over-budget port is on a minimum except the
four ``scan_in`` pins of each copy in shift mode, which take 4,107 to
4,181 ps of 4,000 ps. The minimums over budget are outputs (``ret_data``,
``sts_*``, ``cnt_*``, down to -82.4 ps at SS and -45.2 ps at FF, in
``u_bank0``) and seven ``req_data`` inputs of ``u_bank1`` at FF (down to
-2.9 ps): the top's capture registers need the outputs held past the
copy's mean clock arrival, which the copy's clock-to-output gives, with
hold met on every such path. These figures feed the revision of the
partition budgets, which this run does not apply.
