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

The picture shows the routed top of run `top-final-8` (left: the four
partitions around the spine, drawn without the supply straps and bump pads
that cover them) and the routed partition of run `bank-final-7` (right: its
three macro columns and its clock nets). `make images` draws both, and the
full-size pictures are `doc/images/bru_top.png` and
`doc/images/bru_bank_clock.png`.

## Targets and results

Both levels are **signed off**: one `make signoff` from a clean clone of
`9e6ca81` (release-run-7, runs/release-run-7.rst) gave SIGNOFF PASS on the
partition (`bru_bank`, 30 checks passed) and on the top (`bru`, 31 passed),
the lock, rebuilt and record checks included, and every own check of the
project met its target, flat timing across both levels included. The run
rebuilt both levels from synthesis and reproduced bank-final-7's partition
and top-final-8's top exactly, so the figures below, taken from those runs,
are the release's. Both levels are
built on the outline derived from 53%
utilization (partition 109.08 x 224.64 um, top 252.288 x 504.576 um). Every
figure names its run, and `runs/` names each run's commit. Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 10% on the macros,
28 ps of setup uncertainty, extracted parasitics and built clock trees.

The partition's figures come from bank-final-7 (RTL `17302e5`, flow
`6e4b8f8`) and the top's from top-final-8 (flow `4ffb195`, built on the
partition of bank-final-7's flow as rebuilt in release-run-3), unless a
row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, partition | slack at least 0 at 1,176 ps | +7.2 ps at SS | bank-final-7 |
| Hold, partition | slack at least 0 | +0.6 ps at FF | bank-final-7 |
| Port-register skew and clock-pin slew, partition | 58.8 ps, 60 ps at TT | 51.7 ps, 37.0 ps | bank-final-7 |
| Slew, partition | 320 ps | met | bank-final-7 |
| Setup, top | slack at least 0 at 1,176 ps | +25.1 ps at SS | top-final-8 |
| Hold, top | slack at least 0 | +5.3 ps at FF and +31.3 ps at SS, in func and shift mode | top-final-8 |
| Clock-pin slew and port-register skew, top | 60 ps at TT, 58.8 ps | 31.9 ps, 40.7 ps | top-final-8 |
| Slew, top | 320 ps | met | top-final-8 |
| Flat timing across both levels | met in func and shift | met: every path (func: setup +7.2 ps at SS, hold +24.9 ps at SS and +5.3 ps at FF; shift hold +7.4 ps at FF) and every partition port budget of `4ffb195` (least early use +8.2 ps at FF, most used late 823.1 ps of `scan_in`'s 860 ps) | top-final-8 on release-run-3's partition; again in release-run-7 |
| Access latency | at most 11 cycles, equal for every bank | 11 at worst, spread 0 | bank-final-7 bench |
| Spine throughput | at least 950 operations per 1,000 cycles | 991 | bank-final-7 bench |
| Bank throughput | at least 495 operations per 1,000 cycles | 500 | bank-final-7 bench |
| Partition utilization | 53% | 53.59% with taps and macros (`make check-utilization`) | bank-final-6, release-run-7 |
| Channels between partitions | at most 12 um | 11.52 um | release-1.0, release-run-7 |
| SLVT share | at most 35% at each level | 21.7% of cells in the partition, 4.9% at the top (`make check-slvt`) | release-run-7 |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | partition 0.26% VDD, 0.22% VSS; top 1.20% VDD, 1.27% VSS; sum 1.46% and 1.49% | bank-final-7, top-final-8 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 29 of 30 (the survivor argued equivalent) and 20 of 20; top 30 of 30 and 20 of 20 | mutants-2 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7%, with three reasoned exclusions | bank-final-7, release-1.0 |
| Power | | partition 38.4 mW, unit 165.4 mW at the sign-off workload | bank-final-7, top-final-8 |
| Sign-off | SIGNOFF PASS at every level | both levels SIGNOFF PASS in one whole `make signoff` of the current flow, with every own check met | release-run-7 (`9e6ca81`) |

## Release 1.1

Release 1.1 is commit `9e6ca81`, tagged `v1.1`, and is **signed off**: its
figures are release-run-7's, which equal those of bank-final-7 and
top-final-8 in the targets table. A CI run of the same commit from a clean
clone with an empty HOME passed 8 of 8 in 1,244 s.

## Release 1.0 and the runs after it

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

A second `make signoff` from a clean clone of `246df6a` (runs/release-run-2.rst)
did not end within the session. Its partition, rebuilt from synthesis,
gave SIGNOFF PASS (30 checks passed, the lock check included) with the same
threshold-voltage swaps as bank-final-7, and its top came out with the
LEF and models of top-final-5 byte for byte. Its top sign-off was cut off
by a stop of the clone's processes (no result), and the bench and the own
checks did not run.

A third, from a clean clone of `5563dc8` on a new machine
(runs/release-run-3.rst), ran to its end: the partition SIGNOFF PASS (30
passed), the top SIGNOFF OPEN on slack only (30 passed, the hold misses of
top-final-5 on its pending row), the bench passing, and every own check
met except flat timing. Its top's LEF and models equal top-final-5's.
Its top's scan shift, the four-state reset check and the model check had
no result when the session ended the target. The flow of `88cdc9c` mends
that hold (run top-final-6). A fourth whole run, release-run-4
(runs/release-run-4.rst), from a clean clone of `88cdc9c`, was stopped by
the session's end in the top's detailed routing, with no result.

A fifth, release-run-5 (runs/release-run-5.rst), from a clean clone of
`6acc4da` (the flow of top-final-6), is the first whole run to give
**SIGNOFF PASS at both levels**: the partition 30 checks passed, the top
31, the lock, rebuilt and record checks included, with the top's LEF and
models equal to top-final-6's. The bench passed (15 of 15), and every own
check met its target (scan shift through all 20 chains, the four-state
reset check, the model check at SS and FF, utilization, channels, SLVT,
latency, IR sum) except flat timing, which missed with top-final-6's
figures (`signoff/pending`).

A sixth, release-run-6 (runs/release-run-6.rst), from a clean clone of
`f4d3262` (the flow of top-final-7, with the sign-off steps run side by
side), gave **SIGNOFF PASS at both levels**: the partition 30 checks
passed, the top 31, the lock, rebuilt and record checks included, with
both levels' LEF and models equal to the committed ones of top-final-7.
The bench passed (15 of 15), and every own check met its target (scan
shift through all 20 chains, the four-state reset check, the model check
at SS and FF, utilization, channels, SLVT, latency, IR sum) except flat
timing, which missed the partition budgets of that commit with
top-final-7's figures. The target took 5 h 24 min.

A seventh, release-run-7 (runs/release-run-7.rst), from a clean clone of
`9e6ca81` (the flow of top-final-8) on a newly booted machine, gave
**SIGNOFF PASS at both levels with every own check met**: the partition
30 checks passed, the top 31, with both levels' LEF and models equal to
the committed ones; the bench passed (15 of 15); scan shift through all
20 chains, the four-state reset check, the model check at SS and FF,
utilization, channels, SLVT, latency and the IR sum met their targets; and
flat timing met every path and every partition port budget in func and
shift mode at SS and FF. The target took 2 h 21 min and ended with exit
status 0.

## Status

Closed:

- Specification, interface, review tables and the two Murphi models (`make model`); RTL of both levels
  at full size, frozen at `17302e5`; a testbench of fifteen runs with a reference model, all passing
  (`make sim`), whose `replay_timing` run answers the last mutant survivors (runs/mutants-2.rst).
- The partition's clock, planned from the floorplan and reviewed (specification, section 7.1; design
  review, section 4): clock gates copied per side of the SRAM columns, SRAMs clocked ahead of their
  registers, scan chains regrouped by clock leaf, early leaves delayed to the mean.
- Partition sign-off: SIGNOFF PASS (runs/bank-final-7.rst). Its last ps of setup and hold were mended
  on the routed database by swapping cells between threshold-voltage flavours of one footprint
  (`flow/common/eco_vt.tcl`), judged one corner and one mode a session as sign-off judges them.
  The partition IR fix of bank-final-6 (M5 strap pair beside the pending column) stands.
- The outline derived again from 53% once the clock lowered the cell area (runs/rtl-freeze.rst).
- The top: slotted bump pads within M9's width rules, M6 straps kept out of the partitions' pin edges,
  the north scan ports on the north edge, the AXI divider balanced as a clock gate, hold repaired one
  corner and one mode at a time (`make top-hold`, with the kit's ICG arcs read as sign-off reads
  them), clock leaves split at their register groups (clock-pin slew 32.3 ps), and the same ECO,
  which also mends the slew of the placement buffers (runs/top-final-4.rst). Top setup, clocks,
  slew, IR, DRC, LVS and routing pass.
- Hand-off views (`make views`): LEF abstracts, SS and FF Liberty models with insertion delay, netlists,
  SPEF and SDC for both levels; the committed LEF and Liberty under `views/` are held to the built ones.
- Release 1.0 recorded (runs/release-1.0.rst). Own checks: scan shift through every chain, four-state
  reset check, flat timing, the model check, utilization, channels, SLVT share, latency equality and
  the IR sum. A CI dry run of `299237e` from a clean clone with an empty HOME passed (8 of 8).
- Top hold: the hold pass after the tree gives the registers that capture partition outputs 20 ps of
  hold uncertainty (flow only), so the return paths that routing had left at -1.9 ps now hold +6.1 ps
  at FF; the top's worst hold is +5.2 ps at FF and +7.1 ps at SS, and every check of `signoff run`
  is met (runs/top-final-6.rst). Its pending row is removed.

- The top's clock reaches the partitions' registers with its own: delay buffers ahead of each copy's
  clock pin, counted from the partition's mean register latency, which its views now carry
  (`flow/common/partition_balance.tcl`). Every path of the flat netlist is met in both modes at SS
  and FF, the top's own ports and every copy's internal hold included (runs/top-final-7.rst).

- The partition port budgets, derived from flat timing (specification, section 8.3): 800 ps to
  the top and a minimum of 0 on every port in func mode, 860 ps on `scan_in`, 4,300 ps in shift
  mode. The top's hold pass reads each copy at its budget, so the top's side holds every input
  until the copy's mean clock arrival and counts on no output after it. Flat timing of
  top-final-8 meets every path and every budget (runs/top-final-8.rst); the top's sign-off then
  passed every check but the recorded cell area (+3.4%), which was recorded.

- Whole sign-off of the current flow from a clean checkout: release-run-7 (`9e6ca81`) gave SIGNOFF
  PASS at both levels, the bench passed and every own check met, top-final-8's netlist's scan
  shift and four-state reset check included (runs/release-run-7.rst). Release 1.1 is tagged on it.
  A CI run of `9e6ca81` from a clean clone with an empty HOME passed (8 of 8).

Open (each run record gives its cause; `signoff/pending` is empty, since release-run-7 met every
check):

- The route-fix hook did not clear the router's one short inside the route stage of release-run-6
  (two rounds, 51 min), though sign-off's own routing check found no violation in its final
  layout. Top-final-8 and release-run-7 routed that net cleanly, so the hook has had nothing to do
  since; it is untested on the current flow, and a router short that it cannot clear would stop
  a later run.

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
| `make signoff` | Both levels rebuilt to GDS, `signoff run` on each, the bench and the own checks (outside CI); steps that do not feed each other run side by side, each flow at its own thread count, logs in `build/signoff_logs` |

Build outputs go to `build/`. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, and the review of the plan is in
`doc/design_review.rst`.
