=====================================================================
top-recovery-4: chains by clock arrival again, long hops given margin
=====================================================================

1 Run
=====

``make top-finish`` at ``42560e6``, from top-recovery-1's placement, in the
same clone: tree, hold pass, global and detailed routing, fill, extraction,
threshold-voltage ECO and final report. Then flat timing in func mode and
``make check-origins``. Sign-off was not run.

Changes against top-recovery-3:

- The scan chains keep 3 ps bins of clock arrival at FF, latest first, and
  walk the clock tree only inside a bin.
- Registers whose scan hop is longer than 50 um get 25 ps of hold
  uncertainty in the hold pass (139 registers).

2 Results
=========

.. code-block:: text

   [INFO FLW-0956] 4 scan chains regrouped by clock leaf: 4280 hops between leaves before, 827 after;
                   hops 9500 um before, 41904 um after; 8 hop buffers removed.
   eco_vt: fast func: setup - -> - ps, hold 3.8 -> 6.2 ps, 1 changes, 5 swaps in all
   eco_vt: fast shift: hold u_axi.w_clear$_DFFE_PP_/D at -3.8 ps, no swap helps
   eco_vt: fast shift: hold u_axi.s_axi_bvalid$_SDFFE_PN0P_/D at -0.1 ps, no swap helps
   insertion top's registers on core_clk: 5696, mean 590.6 ps, 5th to 95th percentile 563.5 to 624.7 ps (limit 600 ps)
   insertion copies' flop-weighted mean offset 11.2 ps over 27380 registers (limit 10 ps)        (FF)
   RESULT func fast MISSED: hold slack -0.8 ps; u_bank2 has 4 ports over the partition budget;
          u_bank3 has 4 ports over the partition budget; copies' flop-weighted mean offset 11.2 ps, over 10 ps

.. list-table::
   :header-rows: 1

   * - Figure (routed, flat, func)
     - top-recovery-3
     - top-recovery-4
   * - Top's registers, mean at SS / FF
     - 589.0 / 371.4 ps
     - 590.6 / 373.9 ps
   * - North copies' clock pins at SS / FF
     - 271.6 / 195.8 ps
     - 288.1 / 209.6 ps
   * - Copies' offsets at FF
     - -10.6, -10.6, +22.9, +22.2 ps
     - -11.6, -11.7, +34.3, +33.7 ps
   * - Flop-weighted mean offset, SS / FF
     - -1.1 / +6.0 ps
     - +6.2 / +11.2 ps
   * - Worst hold at FF
     - -2.8 ps (two scan hops)
     - -0.8 ps (three input-port and synchronizer registers)
   * - Partition ports over budget
     - none
     - ``scan_in`` of ``u_bank2`` and ``u_bank3`` at FF (down to -23.5 ps), ``scan_in[3]`` of ``u_bank3`` at SS (-0.3 ps)
   * - Hold buffers (after the tree, hold pass, after global route)
     - 3,404 (2,455, 616, 333)
     - 3,949 (2,452, 677, 820)
   * - Top cell area
     - 4,244.5 um2
     - 4,318.6 um2

3 Diagnosis
===========

The scan hops no longer miss hold, but routing moved the trunk. The trunk
and the tree are the same as in top-recovery-3, yet the north copies' pins
came 13.8 ps later at FF, 41 and 44 ps after the placement estimates at SS
and FF, while the top's registers came 12 and 20 ps after theirs. The long
BUFx12f stages carry much of the trunk's delay in wire, which has the same
delay at SS and FF with ASAP7's one set of RC rules, so the north copies'
offset is about 20 ps larger at FF than at SS, and the balance, chosen on
estimates, left the FF mean offset over 10 ps.

The later north copies took the partitions' ``scan_in`` pins under their
budget at FF, where the top's chain tails reach them with no logic between.
The hold pass now holds ``scan_in`` 40 ps past its budget (flow only). The
threshold-voltage ECO left two AXI4-Lite registers' port inputs at -3.8 and
-0.1 ps in shift mode, which release 1.1's 60 ps of hold uncertainty on
those registers had covered; it is back in func mode, with 30 ps in shift
mode. The trunk was not changed again: a run of the whole flow from the tree
takes 40 minutes, and the release run had to start.
