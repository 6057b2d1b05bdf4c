==================================================================
top-final-6: hold margin on the registers that capture partitions
==================================================================

1 Run
=====

The top of flow ``88cdc9c`` on the partition of release-run-3 (the flow
of bank-final-7, rebuilt from synthesis with the same 45 swaps), four
threads, in a clone of its own. Synthesis, floorplan, placement and the
clock tree are release-run-3's (the same flow up to there); from the hold
pass after the tree on, the clone ran ``make top-finish`` with the change
of ``88cdc9c``: in func mode, the pass gives the 2,353 registers that
capture partition outputs 20 ps of hold uncertainty in place of the
SDC's 8 ps (flow only). Then ``make views``, ``make views-update``, and
``signoff run signoff/bru.toml --record`` in that clone, with the
partition's sign-off report of release-run-3, and ``signoff run
signoff/bru.toml --only slack --out build/signoff/bru_slack`` once the
pending row ``bru:slack`` had been removed, then ``make flat-timing``,
``make check-model`` and ``make images``. Its models are the committed
ones under ``views/`` from this run on.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Item
     - top-final-5 (release-run-3 gives the same)
     - top-final-6
   * - Hold pass after the tree, fast func
     - 494 endpoints, 677 buffers, +10.0 ps after
     - 3,543 endpoints, 3,350 buffers, +10.0 ps after
   * - Hold pass, slow func
     - 12 buffers
     - 48 buffers
   * - Hold buffers of the flow's repair after global route
     - 1,075
     - 718
   * - Cells after global route
     - 30,241
     - 32,593
   * - ECO swaps
     - 30
     - 27
   * - Setup at SS
     - +33.0 ps
     - +31.8 ps (``scan_in[4]`` to ``u_bank1/scan_in[0]``)
   * - Hold at FF
     - -1.9 ps (3 endpoints, ``u_bank1/ret_data[1]`` into ``u_head``)
     - +5.2 ps (``u_launch.req_data[3]`` to ``u_decode.op_broadcast``, a scan hop); worst return path +6.1 ps (``u_bank1`` into ``u_head.g_bank[1].u_fifo.g_entry[1].value[18]``)
   * - Hold at SS
     - -1.1 ps (2 endpoints)
     - +7.1 ps (``u_bank3/ret_data[130]`` into ``u_head``)
   * - Slew at SS
     - 318.4 ps
     - 315.6 ps, limit 320 ps
   * - Clock-pin slew at TT, port-register skew at SS
     - 32.3 ps, 35.1 ps
     - 32.3 ps, 26.2 ps
   * - Cell area (sign-off's count at the top)
     - 4,624.0 um2
     - 4,795.4 um2
   * - Power, IR drop
     - 165.2 mW; 1.20% VDD, 1.26% VSS
     - 165.3 mW; 1.20% VDD, 1.26% VSS
   * - Model insertion delay, SS and FF (earliest to latest)
     - 420 to 803 ps, 303 to 506 ps
     - 416 to 801 ps, 301 to 502 ps
   * - Flat timing, func at SS (``make flat-timing``)
     - boundary setup +89.5 ps, hold +2.6 ps; top's ports setup -66.0 ps, hold -30.6 ps
     - boundary setup +88.7 ps, hold +13.9 ps; top's ports setup -35.3 ps (``scan_out[16]``), hold -36.1 ps (``msg_data`` into ``u_message_input``)
   * - Flat timing, func at FF
     - boundary hold +1.7 ps; ports -32.9 ps; inside the copies +5.4, +1.6, +2.2 and -5.3 ps
     - boundary hold +6.1 ps; ports -33.9 ps; inside the copies +5.4, +1.6, +2.7 and -4.8 ps (``u_bank3/u_control.sweep_set[0]``)
   * - Flat timing, shift
     - met; 4 to 12 ports of each copy over the partition budget
     - met (hold +9.2 ps at FF); 4 to 10 ports of each copy over the partition budget
   * - Model check (``make check-model``)
     - MODEL CHECK PASS for both levels at SS and FF
     - MODEL CHECK PASS for both levels at SS and FF
   * - Sign-off
     - SIGNOFF OPEN, open on slack only
     - full run: SIGNOFF FAIL, 29 passed, failed: slack, on its one item
       ``pending/*`` ('nothing fails under the pending row bru:slack:
       remove the row'), with all 30 timing items of slack passed; with
       the row removed, the slack group alone passed (``--only``, no
       sign-off)

The sign-off lines of the full run:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 319 s
           fail pending/*: nothing fails under the pending row bru:slack: remove the row
   SIGNOFF FAIL bru (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record

3 Reading
=========

The return paths into the head's merge FIFO, the last misses of
top-final-5, now hold +7.1 ps at SS and at least +5.2 ps at FF, and the
worst hold at FF moved to a scan hop inside the spine. The price is 2,352
more cells after global route (hold buffers before the capture
registers), 171 um2 of cell area at the top and 1.2 ps of setup; the
flow's own repair after global route needed 357 fewer buffers. The hold
pass left the return paths at least 22 ps over sign-off's requirement at
FF, and the worst of them ends at +6.1 ps, so routing and extraction took
up to about 16 ps there: the uncertainty of 20 ps is not much larger
than these paths need. A whole ``make signoff`` of this flow from a clean clone, release-run-4,
was stopped by the session's end before it reached sign-off.

In flat timing the paths across the partition boundary stay met, with
more hold margin than before. The misses at the top's own ports come from
where their budgets count from: the SDC's helper takes the mean clock
arrival of every register it finds, and in the flat netlist that includes
the partitions' registers, which are clocked earlier. The required time of
``scan_out[16]`` (1,235.1 ps at SS, with its 588 ps budget and 28 ps of
uncertainty) puts that reference at about 675 ps, where the top's port
registers have a mean of 750 ps in its own sign-off, which leaves the
partitions out as blocks. This reading is by arithmetic on the reports;
the flat check has not been changed.
