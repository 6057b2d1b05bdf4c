==============================================
top-final-3: the top on bank-final-6's views
==============================================

1 Run
=====

``make top-finish`` from an empty top folder with the flow of ``0b4afad``
(four threads), on the views of bank-final-6 written one corner a session,
then ``make views-top``, ``signoff run signoff/bru.toml --record``,
``make flat-timing``, and the model check of the top's SS and FF models.
Against release 1.0's top it adds the shift-mode pass of ``make top-hold``
and places the output port buffers at their pins; the leaf split stays
off. The full sign-off run compared the committed top models of
top-final-2, so ``rebuilt`` failed there; the models of this run were then
copied into ``views/``.

2 Results
=========

The table below compares the run with the release's top, which was routed
against bank-final-3.

.. list-table::
   :header-rows: 1

   * - Item
     - release-1.0
     - top-final-3
   * - Setup at SS
     - +22.0 ps
     - met
   * - Hold, func
     - -6.7 ps at FF (8 endpoints), -2.4 ps at SS
     - -7.3 ps at FF (2 endpoints, a scan hop into ``u_decode``), -3.6 ps at SS (1, ``u_bank1/ret_data[0]`` into ``u_head``)
   * - Hold, shift
     - -19.7 ps at FF (15 endpoints)
     - -25.6 ps at FF (11 endpoints, AXI4-Lite inputs into ``u_axi``)
   * - Clock-pin slew at TT
     - 72.8 ps (42 pins)
     - 93.2 ps (54 pins)
   * - Slew
     - 346 ps (8 pins)
     - 344 ps (10 pins, placement buffers)
   * - Flat timing, func at SS
     - setup -84.0 ps, hold -105.6 ps
     - setup -23.2 ps, hold -43.7 ps
   * - Flat timing, func at FF
     - hold -88.4 ps, boundary -2.1 ps
     - hold -41.1 ps, boundary +3.6 ps
   * - Flat timing, shift
     - hold -52.3 ps (SS), -33.1 ps (FF)
     - met at SS, -2.3 ps at FF
   * - Ports over the partition budget, per copy
     - 120 to 145
     - 25 to 147
   * - Top model check at SS
     - 237 arcs outside 3 ps
     - pass

The tool's lines:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.007263 ns, u_status.g_counter[29].value[24] to u_decode.spine_valid/SI; 2 of 12319 endpoints
                      hold/shift/FF: -0.025604 ns, s_axi_wstrb[0] to u_axi.w_clear/D; 11 of 12319 endpoints
   OPEN  clocks       slew/func/TT: 93.211 ps (at most 60), u_decode.spine_data[57]/CLK; 54 of 5740 pins over
   OPEN  electrical   slew/func/SS: 10 pins over; worst place4181/Y 0.3443 ns (at most 0.32)

3 Reading
=========

Output port buffers at their pins, at both levels, took the top's model check
and most of flat timing's port misses with them. The shift-mode hold pass
saw +10.2 ps at FF before routing, so the AXI inputs' misses of up to
25.6 ps in shift mode came with detailed routing, which the pass cannot
foresee. The clock-pin slew and the top's slew stay open, with the leaf
split of top-trial-7 and top-trial-8 as the next attempt once its hold
cost on the AXI scan inputs is understood.
