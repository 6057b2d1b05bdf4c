==========================================================
release-run-14: first layout of release 1.5 with the marked-TOMB RTL
==========================================================

1 Run
=====

``make signoff`` in a clean clone of ``9967439`` (the marked-TOMB RTL
``cb098b6``, the buffer ECO that places its split buffer on the way to the
far loads and judges split nets again, and the partition's leaves split at
48 um), brought forward to ``54a3e46`` during the partition's route ECO
(bench runs, protocol models, documents, flat timing's SPEF order; no RTL,
flow or constraint file changed). Both levels were laid out to GDS, and
every step of the target ran. Release 1.5's layouts come from
release-run-15, which took this run's partition up to global routing.

2 Results
=========

The partition's clock-pin slew at TT and the top's slew were met, and
sign-off asked for both pending rows to be removed. The partition missed
hold on one pin, which run bank-final-11 mended.

.. code-block:: text

   [INFO FLW-0959] 67 clock leaves split or moved: 67 leaf buffer copies, 134 buffers placed at their registers.
   fail hold/func/SS: -0.020077 ns (at least 0), scan_in[0] to u_free.free_map[63]$_SDFF_PP1_/SI; 1 of 15008 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   fail pending/slew/*/TT: nothing fails under the pending row bru_bank:clocks:slew/*/TT: remove the row
   eco_buffers: slew  net u_head.g_bank\\[0\\].u_fifo.ret_credit: 1 load, left
   fail pending/slew/*: nothing fails under the pending row bru:electrical:slew/*: remove the row
   SIGNOFF FAIL bru (not signed off): 28 passed; failed: electrical, rebuilt, levels
   RESULT func fast MISSED: u_bank2 registers 43.0 ps from the top's, over 40 ps; u_bank3 registers 42.9 ps from the top's, over 40 ps; copies' flop-weighted mean offset 16.1 ps, over 10 ps

The top failed only on its stale views (rebuilt), the stale slew row
(electrical) and the partition's failed report (levels). Its slack passed:
setup +43.5 ps, hold +8.0 ps. Flat timing, with the SPEF read ahead of the
SDC, met hold at both corners and missed the north copies' offsets at FF
and the north copies' ``scan_in`` budgets at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-10 (on bank-final-10)
     - release-run-14
   * - Partition setup, hold
     - +8.6 ps, +5.4 ps
     - +14.6 ps, -20.1 ps (one pin)
   * - Top setup, hold
     - +27.0 ps, +8.1 ps
     - +43.5 ps, +8.0 ps
   * - Top's worst slew
     - 406.6 ps (ECO buffer input)
     - met
   * - Flat hold at FF
     - -15.1 ps (SDC read before the SPEF)
     - +6.5 ps
   * - Copies' offsets at FF, weighted
     - up to +45.1 ps, +17.1 ps
     - up to +43.0 ps, +16.1 ps
   * - Top's hold buffers
     - 3,433
     - 3,863
   * - Unit power, top cell area
     - 164.8 mW, 4,356.7 um2
     - 163.8 mW, 4,389.9 um2

3 What followed
===============

The buffer ECO's setup guard of the partition went to 40 ps per delay cell
(``8767ace``), and a single-load net over the slew limit now gets a repeater
(``72f25c8``). The partition was routed again from this run's global
routing (bank-final-11), and release-run-15 laid the top out on it.
