==============================================
bank-final-1: first partition to GDS
==============================================

1 Run
=====

``make bank-place`` and ``make bank-finish`` at the RTL of ``17302e5`` with
the flow of ``59e22b8`` and the settings of run bank-route-2's findings
(tree without its non-default rule, clocks from M2, 253 local leaf buffers
on 201 clock nets, repair buffer limit of 50%), six threads. Its delay-chain
step then measured one corner only and moved no clock gate; the later,
median-based step of ``8e5bd1c`` was not run on the partition. Sign-off: ``signoff run
signoff/bru_bank.toml --record`` on its results, then ``--only
size,equiv,structure`` after the synthesized netlist's path and the
constant outputs were entered in the configuration.

2 Results
=========

The figures below are from the run's logs and from the sign-off report.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed cells
     - 30,850, with 4,578.6 um2 of cells and 50.2% utilization
   * - Scan chains
     - 4 chains of 1,711 or 1,712 flops, 9,925 um of hops
   * - Clock tree
     - setup skew 246 ps after the tree; 9,437 hold buffers after it
   * - Global routing
     - no overflow, 22.9% of the resources
   * - Detailed routing
     - 0 violations after 19 minutes
   * - Final cell area
     - 5,767.7 um2, utilization 55.5% with taps and macros
   * - Setup slack at SS
     - -91.7 ps (99 endpoints, the port path from ``req_data[70]``)
   * - Hold slack at FF
     - -64.1 ps (5 endpoints, scan hops into ``u_control.sweep_set``)
   * - Static IR drop
     - 0.54% VDD, 0.60% VSS (partition limit 0.5%)
   * - Power
     - 38.6 mW at the sign-off workload
   * - SLVT share
     - 16.0% of cells, 11.4% of cell area
   * - Sign-off checks passed
     - lock, size, structure, equiv, placement, grid, macros, design,
       crossings, parasitics, corners, bench, coverage, lvs, exceptions,
       constrained, sdc, rtl, routing, drc, power, mutants
   * - Sign-off checks failed
     - slack, clocks, electrical, ir (each in the pending list); gatesim
       failed in the full run and passed 24 of 24 after the bench fix below

3 Reading
=========

The tree's skew and the 9,437 hold buffers come from gated branches
balanced against the free one and from the local leaf buffers, whose input
wires are long: they also give the clock-pin slew and the port-register skew
that the ``clocks`` check fails. Hold buffers raised the cell area by 26%
over placement, so the partition's utilization is 55.5% against the 53% of
the requirements.

The gate-level runs failed from two of the four start states (all ones,
seed 2) at the first or second clock edge, in assertions of the top's RTL
whose disable conditions are the synchronized resets: before the power-on
reset reaches the registers, those resets hold their random start values.
The same runs fail in RTL simulation from the same start states, and every
register is reset once the reset arrives. The bench now holds assertions off
until the power-on reset has reached every register, and ``signoff run
signoff/bru_bank.toml --only gatesim,bench`` then passed all 24 gate-level
runs.
