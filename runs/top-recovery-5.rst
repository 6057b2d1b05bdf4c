===============================================================
top-recovery-5: the release flow's top, built ahead of the run
===============================================================

1 Run
=====

``make top-finish`` at ``9b175f6``, the commit of release-run-11, from
top-recovery-1's placement, in the same clone (the tree step again, since
the hold pass's saved constraints had been removed): tree, hold pass, global
and detailed routing, fill, extraction, threshold-voltage ECO and final
report. Then ``make views-update``, ``make images``, flat timing in func and
shift mode and ``make check-origins``. Its views and pictures were committed
as ``9bda7e3``; release-run-11 was to rebuild the same top.

Changes against top-recovery-4: 60 ps of flow-only hold uncertainty on the
AXI4-Lite registers in func mode and 30 ps in shift mode, and the
partitions' ``scan_in`` pins held 40 ps past their budget in the hold pass.

2 Results
=========

.. code-block:: text

   eco_vt: slow func: setup 53.8 -> 53.8 ps, hold 25.3 -> 25.3 ps, 4 changes, 4 swaps in all
   eco_vt: fast func: hold u_message_input.spare_data[219]$_DFF_P_/D at 3.5 ps, no swap helps
   eco_vt: fast shift: setup - -> - ps, hold 3.3 -> 3.3 ps, 4 changes, 25 swaps in all
   insertion top's registers on core_clk: 5696, mean 599.0 ps, 5th to 95th percentile 573.3 to 632.1 ps (limit 600 ps)
   insertion copies' flop-weighted mean offset 0.1 ps over 27380 registers (limit 10 ps)          (SS)
   insertion copies' flop-weighted mean offset 6.8 ps over 27380 registers (limit 10 ps)          (FF)
   u_message_input.spare_data[219]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  414.21  413.68   -0.53 (VIOLATED)   (flat, FF)
   u_snapshot_input.spare_data[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  419.76  419.45   -0.32 (VIOLATED)   (flat, FF)
   origin hold buffers: 3853 (limit 2000)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-recovery-4
     - top-recovery-5
   * - Top's registers, mean at SS / FF (flat)
     - 590.6 / 373.9 ps
     - 599.0 / 380.1 ps
   * - Copies' offsets at SS
     - -6.6, -6.7, +19.4, +18.8 ps
     - -5.2, -5.6, +5.9, +5.3 ps
   * - Copies' offsets at FF
     - -11.6, -11.7, +34.3, +33.7 ps
     - -9.7, -10.2, +23.9, +23.3 ps
   * - Flop-weighted mean offset, SS / FF
     - +6.2 / +11.2 ps
     - +0.1 / +6.8 ps
   * - Partition ports over budget
     - ``scan_in`` of the north copies
     - none (most used late 850.6 ps of ``scan_in``'s 860 ps, ``u_bank0``, SS)
   * - Top's own timing after the ECO (final report): setup at SS, hold at FF
     - +9.2 ps, -3.8 ps (shift)
     - +53.8 ps, +3.3 ps (shift), +3.5 ps (func)
   * - Flat timing, worst hold at FF
     - -0.8 ps
     - -0.5 ps
   * - Hold buffers (after the tree, hold pass, after global route)
     - 3,949 (2,452, 677, 820)
     - 3,853 (2,452, 968, 433)
   * - Top cell area
     - 4,318.6 um2
     - 4,311.2 um2

3 Diagnosis
===========

Every clock target is met in flat timing, the top's mean at SS by 1.0 ps,
and no partition port is over its budget. The AXI4-Lite and ``scan_in``
margins did their work: no hold miss in shift mode and no budget miss.

Two input-port capture registers of the spine miss hold by 0.5 and 0.3 ps
at FF in flat timing, where the top's own timing holds them at +3.5 ps.
Flat timing counts the top's port budgets from the mean clock arrival of
all registers, the copies' included, through another reference register,
and the early input leaves (30 ps) leave those paths with little. The
threshold-voltage ECO finds no swap on them. The top's own hold at FF ends
at +3.3 ps, under the +5.0 ps target. A hold buffer at each of the few
input-port registers under 5 ps, put in by an ECO stage on the routed
database, would close both; that stage is not written.
