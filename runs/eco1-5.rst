=================================================================
eco1-5: design repair with margins, stopped in the placement stage
=================================================================

1 Run
=====

Three starts of the ECO's placement stage on release-run-7's routed top,
each aimed at eco1-4's last slew misses (4 pins at SS, worst 338.2 ps
against 320 ps, on the bit-0 nets of counters 26, 30 and 35) and its port
buffer miss. The netlist patch of ``b156786`` takes every input port after
its single input buffer, and all three starts used it. None reached
routing. Each start also ran in release-run-8's tree, where it gave the
same log lines.

2 Starts
========

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Outcome
   * - ``b156786``
     - ``repair_design -slew_margin 20 -cap_margin 20`` on the touched nets
     - 189 buffers and 29 resized cells, of which six locked cells grew into their neighbours. Detailed placement could not move them (DPL-0033, six overlaps) and the stage stopped
   * - ``04909fe``
     - the locked cells held dont_touch during both repairs
     - design repair added only 12 cells (the resizer leaves nets of dont_touch drivers alone), and hold repair stopped on an old buffer (RSZ-3009). The run was stopped
   * - ``04d6ca3``
     - every old net's new loads behind BUFx4f, the margins kept
     - 596 fanout buffers, near the goal of 1,250 added cells, and design repair stopped on a dont_touch load (RSZ-3006). The run was stopped

The change kept from these starts, in ``26f85fc`` (run eco1-6), buffers the
new loads only where an old register drives them, and runs design repair as
eco1-4 did.
