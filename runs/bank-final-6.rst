=====================================================
bank-final-6: supply beside the pending column, margins
=====================================================

1 Runs
======

Four partition runs from synthesis to GDS on bank-final-3's outline, six
threads each, in their own folders (``make bank-finish
BANK_WORK=build/bru_bank_f6...``), each followed by ``make views-bank``
and ``signoff run`` on a copy of ``signoff/bru_bank.toml`` that points at
its folder. Each fixes a miss of bank-final-3 at its cause:

- IR drop: the drop of 0.78% (VDD) and 0.81% (VSS) sat at the free tree's
  level-one buffer at (27.6, 78.0) um, just west of the pending column.
  The core grid's M5 strap pair nearest the column (x = 28.51 um) fell
  inside the macro halo and was cut, so the rows from 23.1 um to the
  column's edge were fed from one side only. The M5 offset moves the pair
  0.3 um west, and the rows end 0.81 um from every column (1.08 um before)
  so that both straps of the pair lie over the rows' rails and get vias.
- Hold: detailed routing took up to 11 ps of hold slack from global
  routing, and up to 18 ps on the return registers, whose data crosses the
  die. The hold margin is 10 ps (was 6 ps), and the flow's SDC gives the
  return registers' clock pins 12 ps more hold uncertainty. Sign-off reads
  only the functional SDC.
- Slew: placement buffers and copied gate enables sized on estimated wires
  ended up to 371 ps after routing. Repair keeps 25% in hand.
- Setup: routing took 66 ps from the walk's scan select in run 6 (its
  40-load buffer nets came out slower than estimated), so repair keeps
  20 ps of setup in hand.
- Model check: output port buffers go to their pins after global placement
  (``port_buffers.tcl``), as the models leave out the wire between buffer
  and pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes against bank-final-3
   * - 6
     - M5 offset 0.0 (pair at 28.02 and 28.21 um), hold margin 10 ps, slew margin 20%
   * - 6b
     - as 6, with output port buffers at their pins
   * - 6c
     - as 6b, rows ending 0.81 um from the columns, slew margin 25%, setup margin 20 ps, return registers' hold uncertainty; stopped in the tree step
   * - 6d
     - the same configuration as 6c, started after it; the flow of b3f0395

Run 6c stopped when no tap brought the far table SRAM early enough
(``FLW-0961``: its first tap measured 54 ps later than estimated, and the
corrected estimate then ruled out every other tap). ``sram_clocks.tcl``
now tries the earliest untried tap in that case, and run 6c's tree step
then clocked that SRAM 74 ps ahead of its registers from the clock port.
Run 6d did not meet the case, so the change leaves its result as it is.

2 Results
=========

The figures below are from the sign-off reports. The database of run 6d
is bank-final-6, the partition's final database.

.. list-table::
   :header-rows: 1

   * - Item
     - bank-final-3
     - 6
     - 6b
     - 6d (bank-final-6)
   * - Setup at SS
     - +3.3 ps
     - -61.5 ps (12 endpoints)
     - -41.0 ps (30)
     - -8.6 ps (3, ``u_walk.phase[5]`` to ``u_issue.chain_tail[5]``)
   * - Hold at FF
     - -5.0 ps (14)
     - +5.8 ps
     - -8.0 ps (10, ``u_return``)
     - -5.3 ps (3, ``ret_credit`` to ``u_control.room[0]``)
   * - Slew
     - 371 ps (19 pins)
     - 332 ps (2 pins)
     - met
     - met
   * - IR drop, VDD and VSS
     - 0.78%, 0.81%
     - 0.73%, met
     - 0.72%, met
     - 0.26% at worst, met
   * - Port-register skew, clock-pin slew at TT
     - 45.7 ps, 44.0 ps
     - met
     - 84.5 ps (9 port registers)
     - 51.7 ps, 37.0 ps
   * - Cell area
     - 4,973.7 um2
     - 4,953.1 um2
     - 5,143.5 um2
     - 4,973.5 um2
   * - Power
     - 38.45 mW
     - 38.34 mW
     - 38.71 mW
     - 38.40 mW

The tool's lines for run 6d:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        setup/func/SS: -0.008622 ns, u_walk.phase[5]$_DFF_P_/QN to u_issue.chain_tail[5]$_DFFE_PP_/D; 3 of 14671 endpoints miss
                      hold/func/FF: -0.005337 ns, ret_credit to u_control.room[0]$_SDFF_PP0_/D; 3 of 14671 endpoints miss
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed

3 Reading
=========

The supply fix holds in every run where both straps of the pair got vias
(6d, 0.26%). In runs 6 and 6b the rows ended at 28.08 um, under the VSS
strap only, so VSS passed and VDD stayed at 0.72%. Setup and hold at the
edges of the port and walk logic move by tens of ps from one placement to
the next, so a single change is judged by its class (IR, slew, skew) and
not by the last few ps. The remaining misses of 6d are 8.6 ps of setup on
three walk paths and 5.3 ps of hold on three credit and control inputs.
They stand in ``signoff/pending``. The last few ps of hold after routing
had two repair attempts after routing that failed (record bank-final-3b),
and this run is the third attempt, by margins before routing.
