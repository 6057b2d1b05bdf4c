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

The picture shows the routed top of run `top-final-1` (left, the four
partitions as blocks around the spine) and the routed partition of run
`bank-final-1` (right, drawn for the east side with its pins on the west
edge). `make images` draws it from the two flows' final pictures.

## Targets and results

Each figure names the run that produced it, and each run names its commit
in `runs/`: the layout figures come from bank-final-1 (RTL of `17302e5`,
flow of `59e22b8`) and top-final-1 (RTL of `17302e5`, flow of `857bbe1` with
the bump layout of `9c8f7ff`). The design is **not signed off**: both levels reach GDS and the
sign-off command has run on both, but each level still fails checks that
stand in `signoff/pending`. Timing is at SS (0.63 V, 100 C) and FF with
5% OCV, 10% on the macros and 28 ps of setup uncertainty, with extracted
parasitics and built clock trees.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, partition | slack at least 0 at 1,176 ps | -91.7 ps at SS (99 endpoints, port path from `req_data`) | bank-final-1 |
| Hold, partition | slack at least 0 | -64.1 ps at FF (5 scan hops) | bank-final-1 |
| Setup, top | slack at least 0 at 1,176 ps | -410.7 ps at SS (34 endpoints, `scan_in` at the foot to the north partitions' scan inputs) | top-final-1 |
| Hold, top | slack at least 0 | -314.6 ps at SS (core to AXI scan hops), -345.3 ps in shift mode | top-final-1 |
| Access latency | at most 11 cycles, equal for every bank | 11 at worst, spread 0 (the bench's own check and `check-latency`) | bank-final-1 bench |
| Spine throughput | at least 950 operations per 1,000 cycles | 991 | bank-final-1 bench |
| Bank throughput | at least 495 operations per 1,000 cycles | 500 | bank-final-1 bench |
| Partition utilization | 53% | 55.5% with taps and macros after 9,437 hold buffers (50.2% placed) | bank-final-1 |
| Channels between partitions | at most 12 um | 11.52 um | top-final-1 |
| SLVT share | at most 35% at each level | 16.0% of cells in the partition, 3.6% at the top | bank-final-1, top-final-1 |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | partition 0.54% VDD, 0.60% VSS; top 1.19% VDD, 1.05% VSS; sum 1.73% and 1.65% (`check-ir-sum`) | bank-final-1, top-final-1 |
| Size | about 104,000 cells, 24 macros | 4 x 26,865 + 20,410 = 127,870 synthesized cells, 24 macros; 4 x 41,905 + 44,616 standard cells after routing, most of the growth hold buffers | bank-final-1, top-final-1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 29 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | bank-final-1, top-final-1 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.7%, with three reasoned exclusions | bank-final-1, top-final-1 |
| Sign-off | SIGNOFF PASS at every level | FAIL at both levels; the misses are listed in `signoff/pending` | bank-final-1, top-final-1 |

## Status

Closed:

- Specification, interface, review table and the two Murphi models (`make model`).
- RTL of both levels at full size, frozen (section below), with the five cases of the second plan
  review settled: CLEARED after every core reset, the AXI reset released one AXI cycle after the
  divider divides, and TOMB reuse in REPLAY (design review, section 3).
- Testbench with reference model: fourteen runs, all passing (`make sim`), with the four bench goals
  met; a bound assertion checks the AXI clock's spacing after reset.
- Both levels from RTL to GDS: scan chains stitched by location (4 per partition, 4 of the top's own,
  at most 1,712 flops), clock trees, routing (the partition with no violation left by the router,
  the top with 16), views of the routed partition written one corner a session.
- `signoff run` in full at both levels, figures in `runs/signoff.csv`.
- Own checks: scan shift simulation through every chain (`make scan-shift`), four-state reset check
  (`make xcheck`), flat timing across both levels (`make flat-timing`), utilization, channels, SLVT
  share, latency equality and the IR sum (`make checks`). Each was seen to fail on a bad input.
- CI adds coverage and the four-state reset check.

Open (in `signoff/pending` with their figures, or below):

- Partition timing (bank-final-1): setup -91.7 ps at SS on the port paths from `req_data` into
  `u_request.held_data`, and hold -64.1 ps at FF on five scan hops into `u_control.sweep_set`.
- Partition clock tree: skew at the port registers of 98 ps (limit 58.8 ps) and clock-pin slew of
  103 ps at TT (limit 60 ps). The tree builder balances the 266 gated branches against the free
  one coarsely (246 ps of setup skew), and the local leaf buffers that keep leaves from running
  round the SRAM columns sit at the end of long wires; 9,437 hold buffers followed.
- Partition slew: 356 ps at SS on 31 pins (limit 320 ps), at the local leaf buffers' inputs.
- Partition IR drop: 0.54% on VDD and 0.60% on VSS, against its share of 0.5%.
- Partition utilization: 55.5% against 53%, from the hold buffers (own check `check-utilization`
  fails). The frozen outline below gives 52.8% at this cell area.
- Top timing (top-final-1): setup -410.7 ps at SS from the `scan_in` ports at the foot to the north
  partitions' scan inputs; hold -314.6 ps at SS on core-to-AXI paths and scan hops. The flow skips
  hold between `core_clk` and `axi_clk` (two loaded corners misjudge the divided clock), so these
  were never repaired: the AXI registers still sit off the core's in the routed tree.
- Top clock tree: port-register skew 109 ps at SS (limit 58.8 ps) and clock-pin slew 141 ps at TT.
  The partitions' 649 ps of insertion delay makes the tree builder add long delay chains; hold
  repair after the tree stopped at its buffer limit.
- Top slew: 422 ps at SS on 7 pins (limit 320 ps).
- Top routing: 16 router violations, VSS straps on M6 against the `ret_data` pins of the east
  partitions at x = 143.09 um; the M6 straps and the partitions' pin columns need to be kept apart.
- Top DRC and LVS: the bump pads are drawn as solid 16 um squares on M9, against the deck's maximum
  width of 2 um (M9.W.5 at 75 pads), so they must be slotted; the router's shorts at the east
  partitions' pins also fail M6.AUX.3 and the LVS trace.
- Top `levels`: fails while the partition's own sign-off fails.
- Flat timing (`make flat-timing`, top-final-1): partitions agree within 11 ps of hold in all four
  contexts; the top used up to 954 ps of the 800 ps input budget and captured outputs up to 106 ps
  before the partitions' mean arrival, so the port budgets are to be revised with the next tree.
- Weaknesses seen and not yet mended: the partition's clock insertion delay is about 650 ps at SS
  once routed, which the top's tree must match with delay buffers; the top's `scan_in` ports at
  the foot are far from the north partitions' scan inputs; `evt_ready` paths still cross about
  200 um to the head FIFO counters; the flow (not sign-off) skips hold between `core_clk` and
  `axi_clk`, because OpenSTA misjudges a divided clock's latency with two corners loaded.

## RTL freeze

The RTL is frozen at `17302e5` (run record `runs/rtl-freeze.rst`). Later RTL changes need a reason
from a report, a review or a failing test. The outline derived from 53% partition utilization, with
the routed cell area of bank-final-1, is 109.08 x 241.92 um for the partition (26,389 um2, 42 pitches
of the NIC's M6 bands, 52.8%) and 259.632 x 519.264 um for the top (134,818 um2). The runs of this
milestone still use the earlier outline of 109.08 x 230.40 um (25,132 um2, 55.5%) and
252.288 x 504.576 um (127,298 um2); the next run takes the frozen one.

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
| `make sim` | The fourteen testbench runs in Verilator |
| `make model` | The Murphi models (outside CI, needs rumur) |
| `make synth`, `make floorplan`, `make place` | Both levels through the named stage |
| `make bank-finish`, `make top-finish` | One level to GDS |
| `make checks`, `make scan-shift`, `make xcheck` | The project's own checks of targets that sign-off does not measure |
| `make signoff` | Both levels rebuilt to GDS, `signoff run` on each, the bench and the own checks (outside CI) |

Build outputs go to `build/`. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, and the review of the plan is in
`doc/design_review.rst`.
