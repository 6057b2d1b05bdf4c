=================================================================
release-run-8: make signoff from a clean clone, with ECO 1
=================================================================

1 Run
=====

A clean clone of commit ``65c0073`` in its own folder, with an empty
``build/``, ran ``make signoff`` from 07:04:19 to 09:16:33 UTC (2 h 12
min), beside the ECO runs of the working tree, which loaded the machine up
to about 36 runnable processes on 15 cores for a while. It was the first
whole run with ECO 1 in the target.

The release 1.1 part passed in full. The ECO part stopped at its first rule
(the netlist of the routed top), which joined the root folder to a path
that was already absolute, so the target ended with exit status 2. The ECO
steps were then run again in the same tree, by ``make eco1-finish``,
``make eco1-views``, ``signoff run signoff/bru-eco1.toml --record`` and the
own checks of the ECO'd top, after each later commit was pulled into it:
``1f16566`` (the rule), ``26f85fc`` (the stage of run eco1-6), ``6e8ad52``
(the final report's SDC) and ``9b4cd43`` (the committed views, frozen table
and pending row). Those steps are run eco1-6. No single ``make signoff``
from one commit has therefore covered both parts.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to GDS
     - 6_final at 07:36:32
   * - Partition sign-off
     - ``SIGNOFF PASS bru_bank: 30 passed; not applicable: frozen, antenna, levels, faults``, rebuilt 3 of 3 and record 18 of 18 passed
   * - Top, synthesis to GDS
     - 6_final at 08:28:43, equal byte for byte to release-run-7's; the detailed router ended with 0 violations
   * - Top sign-off
     - ``SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, faults``, rebuilt 4 of 4 and record 19 of 19 passed (setup +25.1 ps at SS, hold +5.3 ps at FF, 165.43 mW)
   * - Bench and own checks of release 1.1
     - met: latency, utilization 53.59%, SLVT, channels, four-state reset, model check, scan shift of both levels (20 chains at the top, 33,120 flops), flat timing and the IR sum
   * - ECO 1
     - stopped at ``build/eco1/engine/routed.v`` (ORD-0007); run again as eco1-6

A CI run of ``8920182`` from a clean clone with an empty HOME passed 10 of
10 steps in 1,150 s while this run was going.
