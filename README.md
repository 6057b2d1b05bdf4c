# BRU: order-book rehydration unit

The BRU rebuilds the market-by-order book of one NIC feed port after a
sequence gap or a late join. It takes decoded messages (288-bit stream) and
snapshot records (192-bit stream), maps each 64-bit order ID through an
invertible mix, splits each replace into a delete and an add, and sends every
operation through a crossbar to one of four banks. Each bank holds a 4-way
order table in four 256x128 SRAMs and a pending store for operations on orders
it has not seen yet, and replays them in arrival order once the snapshot is
in. Book events leave on a 160-bit stream, and configuration and counters sit
on AXI4-Lite. The design is built in ASAP7 at 850 MHz as a top level (`bru`,
the spine) and four placements of one hardened bank partition (`bru_bank`),
with 24 SRAM macros in all.

![Routed top and partition](doc/images/bru_routed.png)

The picture shows the routed top of run `top-final-2` (left: the four
partitions around the spine, drawn without the supply straps and bump pads
that cover them) and the routed partition of run `bank-final-3` (right: its
three macro columns and its clock nets). `make images` draws both, and the
full-size pictures are `doc/images/bru_top.png` and
`doc/images/bru_bank_clock.png`.

## Targets and results

The design is **not signed off**. Both levels reach GDS on the outline
derived from 53% utilization (partition 109.08 x 224.64 um, top 252.288 x
504.576 um), and the sign-off command runs in full on both, but each level
still has misses that stand in `signoff/pending` with their causes. Every
figure names its run, and `runs/` names each run's commit. Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 10% on the macros,
28 ps of setup uncertainty, extracted parasitics and built clock trees.

The partition's figures come from bank-final-6 (RTL `17302e5`, flow
`b3f0395`) and the top's from top-final-3 (flow `0b4afad`, routed against
bank-final-6's views), unless a row names release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, partition | slack at least 0 at 1,176 ps | -8.6 ps at SS (3 of 14,671 endpoints) | bank-final-6 |
| Hold, partition | slack at least 0 | -5.3 ps at FF (3 endpoints) | bank-final-6 |
| Port-register skew and clock-pin slew, partition | 58.8 ps, 60 ps at TT | 51.7 ps, 37.0 ps | bank-final-6 |
| Slew, partition | 320 ps | met | bank-final-6 |
| Setup, top | slack at least 0 at 1,176 ps | +27.4 ps at SS | top-final-3 |
| Hold, top | slack at least 0 | -7.3 ps at FF and -3.6 ps at SS in func mode (2 and 1 endpoints), -25.6 ps at FF in shift mode (AXI4-Lite inputs) | top-final-3 |
| Clock-pin slew, top | 60 ps at TT | 93.2 ps (54 of 5,740 pins); port-register skew 34.4 ps, met | top-final-3 |
| Flat timing across both levels | met in func and shift | boundary hold met; at the top's ports against the flat mean: setup -23.2 ps, hold -43.7 ps (SS) and -41.1 ps (FF); inside the copies at FF: hold -2.3 to -9.4 ps; shift: -2.3 ps at FF (`make flat-timing`) | top-final-3 with bank-final-6 |
| Access latency | at most 11 cycles, equal for every bank | 11 at worst, spread 0 | release-1.0 bench |
| Spine throughput | at least 950 operations per 1,000 cycles | 991 | release-1.0 bench |
| Bank throughput | at least 495 operations per 1,000 cycles | 500 | release-1.0 bench |
| Partition utilization | 53% | 53.59% with taps and macros (`make check-utilization`) | bank-final-6 |
| Channels between partitions | at most 12 um | 11.52 um | release-1.0 |
| SLVT share | at most 35% at each level | 21.9% of cells in the partition, 5.5% at the top (`make check-slvt`) | release-1.0 |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | partition 0.26% VDD, 0.22% VSS (was 0.78% and 0.81%); top 1.20% VDD, 1.24% VSS; sum 1.46% on each rail (`check-ir-sum`) | bank-final-6, top-final-3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 29 of 30 (the survivor argued equivalent) and 20 of 20; top 30 of 30 and 20 of 20 | mutants-2 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7%, with three reasoned exclusions | bank-final-6, release-1.0 |
| Power | | partition 38.40 mW, unit 164.9 mW at the sign-off workload | bank-final-6, top-final-3 |
| Sign-off | SIGNOFF PASS at every level | not signed off: partition OPEN on slack only, top OPEN on slack, clocks, slew and levels (its full run also failed `rebuilt` against the earlier committed models, which pass once replaced) | bank-final-6, top-final-3 |

## Release 1.0

Release 1.0 is commit `ea3987e`, tagged `v1.0`. A clean clone of it ran
`make signoff` in 1 h 48 min (runs/release-1.0.rst). It is **not signed
off**: the partition ended SIGNOFF OPEN (hold -5.0 ps, slew 371 ps, IR
0.78% and 0.81%, all on the pending list), and the top SIGNOFF FAIL, since
its rebuilt Liberty models differ from the committed ones of top-final-2
(built with the flows of two commits) and its recorded cell area moved;
its other misses are open items. The partition reproduced bank-final-3
exactly. Flat timing and the model check missed, and the other own checks
passed. The target stopped at the first own check that missed, so the rest
were run in the same clone afterwards; `make signoff` now runs them all.

## Status

Closed:

- Specification, interface, review tables and the two Murphi models (`make model`); RTL of both levels
  at full size, frozen at `17302e5`; a testbench of fifteen runs with a reference model, all passing
  (`make sim`), whose `replay_timing` run answers the last mutant survivors (runs/mutants-2.rst).
- The partition's clock, planned from the floorplan and reviewed (specification, section 7.1; design
  review, section 4): clock gates copied per side of the SRAM columns, SRAMs clocked ahead of their
  registers, scan chains regrouped by clock leaf, early leaves delayed to the mean. The partition's
  clock, slew, IR, DRC, LVS and routing checks pass (bank-final-6).
- Partition IR: the M5 strap pair beside the pending column had been cut by the macro halo, and the VDD
  strap had no vias to rails that ended short of it; with both fixed the drop is 0.26% (runs/bank-final-6.rst).
- The outline derived again from 53% once the clock lowered the cell area (runs/rtl-freeze.rst).
- The top: slotted bump pads within M9's width rules, M6 straps kept out of the partitions' pin edges,
  the north partitions' scan ports on the north edge, the AXI divider balanced as a clock gate, and
  hold between `core_clk` and `axi_clk` repaired one corner and one mode at a time (`make top-hold`),
  since a small case shows OpenSTA misjudging a divided clock with two corners loaded
  (`tests/cases/divided_clock_corners`). The top routes with no violation.
- Hand-off views (`make views`): LEF abstracts, SS and FF Liberty models with insertion delay, netlists,
  SPEF and SDC for both levels; the committed LEF and Liberty under `views/` are held to the built ones.
- Release 1.0 recorded (runs/release-1.0.rst). Own checks: scan shift through every chain, four-state
  reset check, flat timing, the model check, utilization, channels, SLVT share, latency equality and
  the IR sum. A CI dry run from a clean clone of `d044d13` with an empty HOME passed in about 27 minutes.

Open (each in `signoff/pending` with its figure, and each run record gives its cause):

- Partition setup and hold: -8.6 ps and -5.3 ps on three endpoints each. Two repairs after routing
  failed (runs/bank-final-3.rst, bank-final-3b.rst), and margins before routing moved the misses
  without closing them (runs/bank-final-6.rst).
- Top hold in func and shift mode (-7.3 and -25.6 ps at FF), top clock-pin slew (93.2 ps) and top slew
  (344 ps on placement buffers) (runs/top-final-3.rst). Splitting the tall leaves of the spine closed
  the clock-pin slew but cost hold on the AXI scan inputs (runs/top-trial-7.rst), so it is off.
- Top `levels`: open while the partition's own sign-off is open. The views in `views/` are those of
  bank-final-6 and top-final-3.
- Flat timing: at the top's ports against the flat mean, a few ps inside the copies at FF, and 25 to
  147 ports of each copy over the partition budget (top-final-3). The specification (section 8.3) gives revised budgets from
  flat timing, which are not yet in either level's constraints.
- The model check missed on release 1.0 (the models leave out the wire from a port's buffer to its
  pin). With the buffers at their pins, the models of bank-final-6 and top-final-3 pass at SS and FF;
  a whole `make signoff` has not yet run on that flow.

## Tools

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with
OpenROAD and the ASAP7 platform, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and rumur (Debian package, for `make model`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: function checks of both levels (with coverage and mutants), the four-state reset check, the partition flow through placement, early constraint checks of both levels and the floorplan check |
| `make rtl` | Lint of the whole RTL |
| `make sim` | The fifteen testbench runs in Verilator |
| `make model` | The Murphi models (outside CI, needs rumur) |
| `make synth`, `make floorplan`, `make place` | Both levels through the named stage |
| `make bank-finish`, `make top-finish` | One level to GDS |
| `make checks`, `make scan-shift`, `make xcheck`, `make check-model` | The project's own checks of targets that sign-off does not measure |
| `make views` | Hand-off views of both levels from the routed databases |
| `make images` | The layout pictures |
| `make signoff` | Both levels rebuilt to GDS, `signoff run` on each, the bench and the own checks (outside CI) |

Build outputs go to `build/`. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, and the review of the plan is in
`doc/design_review.rst`.
