=====================================================================
bank-final-7: threshold-voltage ECO on the routed partition
=====================================================================

1 Run
=====

bank-final-6's routed and filled database (run 6d, flow ``b3f0395``) went
through the final report again with the threshold-voltage ECO of
``flow/common/eco_vt.tcl`` as its ``PRE_FINAL_REPORT_TCL`` (flow
``6e4b8f8``), in a copy of its folder (``build/bru_bank_eco``), six threads
for the flow and four for each child session. Then ``make views-bank`` on
that folder and ``signoff run`` on a copy of ``signoff/bru_bank.toml``
that points at it; the folder then became ``build/bru_bank``, the
committed Liberty models were replaced by its built ones, and
``signoff run signoff/bru_bank.toml --record`` ran on it.

The ECO swaps a cell between the kit's flavours of one footprint (R, L
and SL), so neither placement nor wires change. It judges timing as
sign-off does: the routed wires extracted with the platform's rules, the
sign-off SDC of each mode read afresh, one corner and one mode a child
session. A setup miss takes a cell of its path one flavour faster, if no
hold path through the cell falls below 5 ps; a hold miss takes one a
flavour slower, if no setup path through it falls below 5 ps. Each
session first takes back the swaps that break its own checks, and rounds
repeat until one changes nothing.

Why one corner a session: in one session with the slow and the fast
libraries (the flow's own final report), OpenSTA took the fast corner's
XNOR2x2 delay from the slow library's arcs (21.9 ps against sign-off's
16.2 ps on ``_30336_``) and read the partition's worst hold as -3.4 ps,
where sign-off reads -5.3 ps. It also read the written SDC, whose port
references were chosen when the tree was built. With one corner and the
sign-off SDC a session, the ECO read -8.6 ps and -5.3 ps, sign-off's own
figures.

A first attempt (bank-eco-1) extracted in the hook's own session. The
extraction reordered the database's wire encoding, and the DEF written
after it streamed 14 M2 segments short (KLayout: 'Joining path ...
because of short-edged begin or end segments'), which sign-off's
``gds/wires``, routing and DRC checks failed. Extraction now runs in a
child session as well, and the merge log has none of those lines.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Item
     - bank-final-6
     - bank-final-7
   * - Setup at SS
     - -8.6 ps (3 endpoints, ``u_walk.phase[5]`` to ``u_issue.chain_tail[5]``)
     - +7.2 ps
   * - Hold at FF
     - -5.3 ps (3 endpoints, ``ret_credit`` to ``u_control.room[0]``)
     - +0.6 ps (``u_request.held_data[130]``, behind its input buffer, which is already RVT)
   * - Swaps
     - 
     - 45: 8 for setup (to L or SL), 37 for hold (28 input buffers BUFx2 L to R, 4 scan flops L to R, 5 gates)
   * - Cell area, power
     - 4,973.5 um2, 38.40 mW
     - 4,973.5 um2, 38.395 mW
   * - Sign-off
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS (29 checks passed)

The ECO's rounds, from ``reports/.../6_eco.rpt``:

.. code-block:: text

   round 1, slow func
   slow func: setup -8.6 -> 7.2 ps, hold 23.0 -> 23.0 ps, 8 changes, 8 swaps in all
   round 1, fast func
   fast func: setup - -> - ps, hold -5.3 -> 0.6 ps, 41 changes, 45 swaps in all
   round 1, fast shift
   fast shift: setup - -> - ps, hold 9.5 -> 9.5 ps, 0 changes, 45 swaps in all
   round 1, slow shift
   slow shift: setup 5658.4 -> 5658.4 ps, hold 25.0 -> 25.0 ps, 0 changes, 45 swaps in all
   round 2, slow func
   slow func: setup 7.2 -> 7.2 ps, hold 24.9 -> 24.9 ps, 0 changes, 45 swaps in all
   (fast func, fast shift and slow shift of round 2: 0 changes each)
   45 swaps applied to the routed database

The sign-off command's verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bru_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first full run on the recorded folder failed only because the pending
row ``bru_bank:slack`` no longer matched a miss ('nothing fails under the
pending row bru_bank:slack: remove the row'); the row was removed and the
run repeated with ``--record``.

3 Reading
=========

The last ps of setup and hold were too small for repair after global
routing to hold through detailed routing (bank-final-3, bank-final-6),
and too small for a buffer that would need the router again (bank-final-3,
bank-final-3b). A swap between flavours needs no router, and judged one
corner and one mode a session it agrees with sign-off to the tenth of a
ps. The hold slack it leaves at the ports is thin (+0.6 ps on one input
and under 5 ps on three more, whose only cell on the path is the RVT
input buffer); flat timing at the top reads the copies in their placed
contexts. A clean ``make bank-finish`` runs the same stage, so the
database is rebuilt from committed files.
