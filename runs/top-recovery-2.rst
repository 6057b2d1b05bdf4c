=================================================================
top-recovery-2: BUFx12f trunk and scan chains by clock arrival
=================================================================

1 Run
=====

``make top-cts`` at ``3318263``, from top-recovery-1's placement (the
synthesis, floorplan and placement of that run, unchanged), in the same
clone. Not routed.

Changes against top-recovery-1:

- Trunk of BUFx12f every 120 um at most, BUFx12f drivers at the pins.
- The top's tree hangs on the trunk node nearest its root (the south tap).
- Scan chains regrouped by clock leaf after the tree is complete, with the
  leaf groups ordered by clock arrival at FF, latest first, in 3 ps bins.
- The flow-only hold uncertainties of the hold pass are left out: 60 ps on
  the AXI4-Lite registers and 20 ps on the registers that capture partition
  outputs.

2 Results
=========

.. code-block:: text

   [INFO FLW-1106] Trunk of 5 BUFx12f_ASAP7_75t_L every 120 um at most, and one driver beside each of the 4 partition clock pins.
   [INFO FLW-1115] The top's tree (1 root loads about y 97.5 um) hangs on the trunk node at y 123.7 um.
   [INFO FLW-1109] Round 1: top slow 470.4 ps, fast 289.9 ps; u_bank0 slow 459.3 ps, fast 284.9 ps; ...
                   u_bank2 slow 565.8 ps, fast 364.6 ps; u_bank3 slow 565.1 ps, fast 364.0 ps.
   [INFO FLW-1112] Balanced: top slow 584.2 ps, fast 357.7 ps; u_bank0 slow 589.3 ps, fast 363.3 ps; ...
                   u_bank2 slow 582.4 ps, fast 374.6 ps; u_bank3 slow 581.7 ps, fast 374.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-recovery-1
     - top-recovery-2
   * - North copies' pins reached, SS / FF
     - 333.3 ps / not read
     - 246.7 ps / 165.5 ps
   * - Top's registers, mean at SS / FF (placement estimates)
     - 683.5 / 419.7 ps
     - 584.2 / 357.7 ps
   * - Copies' offsets at FF
     - 
     - +5.6, +4.6, +16.9, +16.4 ps (mean +10.9 ps)
   * - Hold buffers after the tree, of the hold pass, in all
     - 3,845, 3,947, 7,792
     - 3,146, 630, 3,776
   * - Hold buffers on scan hops
     - about 2,472
     - 321
   * - Hold buffers on returns
     - 1,228
     - 463 (SS sessions of the pass)
   * - Scan hop wire (placement)
     - 16,603 um
     - 26,392 um
   * - Top cell area after the hold pass
     - 4,588.0 um2
     - 4,309.8 um2

3 Diagnosis
===========

The trunk reached the north pins 86.6 ps sooner at SS than the first one.
The balance again overshot: rounding gave the top 5 buffers, after which
every copy got one more, which left the copies' flop-weighted mean offset at
+10.9 ps at FF, over 10 ps. The next run chooses the counts of the top and
the copies together.

Ordering the chains by arrival took the scan-hop hold buffers from 2,472 to
321, at 59% more hop wire. The hops left join leaves that share little of
the tree, where on-chip variation on their clock paths outweighs a few ps
of arrival.

Of the 3,146 buffers after the tree, 1,501 sit on other paths between top
cells and 1,330 on the input ports ``msg_*`` and ``snap_*``. At SS the
input ports count from the budget's reference register with early delays,
and their capture registers with late ones, and OpenSTA removes no
pessimism on a port's reference, so a capture register at the mean still
needs about 45 ps there. Most of the returns' 463 buffers come from the
pass's SS session (454 of the pass's 630 buffers), where on-chip variation
on the clock paths that the copy and the head do not share is about 48 ps,
more than the 40 ps budget credits.
