==================================================
top-trial-7 and -8: split clock leaves at the top
==================================================

1 Runs
======

Two top runs on bank-final-3's views, four threads, each from the top's
floorplan to GDS in its own folder (``make top-route`` or ``top-finish``
with ``TOP_WORK=build/bru_f7`` and ``build/bru_f8``), then ``signoff run``
on a copy of ``signoff/bru.toml`` that points at the folder.

In top-final-2 the tree builder had clustered up to 30 of the spine's
registers over 40 to 134 um of height behind one leaf buffer (for example
``clknet_leaf_5_clk_regs``, 30 registers from y = 223 to 330 um), and those
long leaf wires gave the clock-pin slew of 125 ps at TT. Both trials add:

- ``leaf_split.tcl`` after the tree: each leaf taller or wider than 24 um
  is cut into register groups, the largest keeps the leaf buffer and every
  other group gets a copy on the same input net, each placed at its
  group's centre (35 leaves, 34 copies). Placement estimates at TT went
  from 69 clock pins over 60 ps (worst 152 ps) to none (worst 36.7 ps).
- a shift-mode pass in ``make top-hold`` (``hold_corner.tcl``), since in
  shift mode the AXI inputs reach the divided clock's registers as paths
  of one clock, which the flow's constraints never show;
- output port buffers placed at their pins (``port_buffers.tcl``).

Trial 8 adds a BUFx12 ahead of the loads on each side of a split leaf's
input net, placed at their centre, since in trial 7 one BUFx8 drove 17
leaf buffers over 150 um.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Item
     - top-final-2
     - trial 7
     - trial 8
   * - Clock-pin slew at TT
     - 125 ps (88 pins)
     - met
     - met
   * - Port-register skew
     - met
     - 96.5 ps (45 port registers)
     - met
   * - Slew
     - 351 ps (3 pins)
     - 434 ps (14 pins, inputs of the leaf copies)
     - 346 ps (3 placement buffers)
   * - Setup at SS
     - met
     - -9.5 ps (``snap_valid``)
     - -13.3 ps (``snap_valid``)
   * - Hold, func at FF
     - -17.9 ps
     - -19.0 ps (``u_head`` scan hops)
     - -50.7 ps (``u_clocks.axi_phase`` to ``u_axi`` scan inputs)
   * - Hold, shift at SS
     - -36.2 ps
     - -10.0 ps
     - -46.9 ps (the same AXI scan inputs)

Trial 8's netlist held a repeater and its net under one name, so Yosys
stopped on the final netlist and the netlist-based checks (equivalence,
gate-level simulation, power, IR and others) errored:

.. code-block:: text

   error run: yosys exited with 1: final.v:80526: ERROR: Cannot add cell `\clknet_1_0_0_clk_regs_repeater0'
   because a signal with the same name was already created

The net now gets a name of its own (``_repeated``), which no routed run
has checked yet.

3 Reading
=========

Splitting the leaves with repeaters ahead of them closes the clock-pin
slew and keeps the port-register skew, but moves the AXI scan hops by
about 30 ps of hold, which the repair after the tree did not see. The
split stays off (``LEAF_SPLIT = 0``) in the flow of b3f0395, and the
top's clock-pin slew stays open. The shift-mode hold pass and the port
buffers stay in.
