=====================================================================
bank-final-11: release 1.5's partition, routed again after one hold miss
=====================================================================

1 Run
=====

Release-run-14 (``make signoff`` in a clean clone of ``9967439``) laid the
partition out from the marked-TOMB RTL (``cb098b6``) with its long clock
leaves split (``LEAF_SPLIT_SPAN_UM=48``). Its sign-off failed on one hold
path. This run copied that partition's folder, removed the outputs from
detailed routing on, and ran ``make bank-finish`` again in a clone of
``8767ace``, which gives the buffer ECO 40 ps of setup slack per delay cell
in place of 60. Six threads, as the flow pins them. Placement, tree and
global routing are release-run-14's. Release-run-15 took this partition.

2 Cause
=======

The scan restitch, run on the split leaves, made ``u_free.free_map[63]``
the head of chain 0, and ``scan_in[0]`` reached its SI with no cell between.
The port's budget counts from the mean clock arrival, and that register's
leaf is 39 ps later than the reference register at SS.

.. code-block:: text

   eco_buffers: hold  u_free.free_map[63]$_SDFF_PP1_/SI at -20.1 ps: setup at SS 148.8 ps, under 180 ps for 3 cells, left
   fail hold/func/SS: -0.020077 ns (at least 0), scan_in[0] to u_free.free_map[63]$_SDFF_PP1_/SI; 1 of 15008 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The input budget leaves 148.8 ps of setup at SS on that pin, and a
BUFx2_ASAP7_75t_R adds about 20 ps there, so three delay cells fit with
room. At 40 ps a cell the ECO placed them:

.. code-block:: text

   eco_buffers: hold  u_free.free_map[63]$_SDFF_PP1_/SI at -20.1 ps, setup at SS 148.8 ps: 3 x BUFx2_ASAP7_75t_R
   eco_buffers: 118 cells added, 0 cells moved by legalization, 98 nets routed again
   eco_vt: slow func: setup 14.1 -> 14.1 ps, hold 7.7 -> 7.7 ps, 0 changes, 0 swaps in all
   eco_vt: fast shift: setup - -> - ps, hold 5.8 -> 5.8 ps, 0 changes, 0 swaps in all

3 Results
=========

Sign-off figures of release-run-15, whose partition this is.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-final-10 (release 1.5 so far)
     - release-run-14, first route
     - bank-final-11
   * - Setup at SS
     - +8.6 ps
     - +14.6 ps
     - +14.1 ps
   * - Hold, worst of SS, TT and FF
     - +5.4 ps
     - -20.1 ps (one pin)
     - +5.8 ps
   * - Clock-pin slew at TT
     - 84.8 ps on four pins
     - met
     - met
   * - Mean register latency from the clock pin, SS and FF (views)
     - 335.2 ps, 214.4 ps
     - not written
     - 325.2 ps, 204.4 ps
   * - Cell area, power
     - 5,156.6 um2, 38.57 mW
     - 5,067.1 um2, 38.30 mW
     - 5,067.3 um2, 38.30 mW
   * - Wire length
     - 302,410 um
     - 294,550 um
     - 294,540 um

The long leaves split into 67 leaves with one copy each (FLW-0959), and no
repeater was added ahead of them. The tree took 28 delay buffers on 28
early leaves (91 in bank-final-10), and 1,842 and 491 hold buffers after
the tree and after global routing.

4 Not checked here
==================

The partition's own sign-off verdict, with its views and record committed,
is in release-run-15's record. Release-run-14's top was laid out on the
first route of this partition and is not the release's top.
