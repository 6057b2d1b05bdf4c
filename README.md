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

The picture shows the routed top of release 1.3 (left: the four partitions
around the spine, drawn without the supply straps and bump pads that cover
them) and the routed partition of run `bank-final-7` (right: its three
macro columns and its clock nets). The top was drawn from run
top-recovery-5's database, the top that the release flow builds at
`9b175f6` (release-run-11 rebuilt it, section 3 of its record). `make
images` draws them; the full-size pictures are `doc/images/bru_top.png`
and `doc/images/bru_bank_clock.png`, and `doc/images/bru_top_clock.png`
shows the top's clock nets alone: the trunk up the middle of the spine and
the top's own tree.

The ECO'd top of release 1.2 (run release-run-10) is in
`doc/images/bru_eco1.png`, drawn by the ECO flow of `8378c2b`.

## Targets and results

Every figure below names its run, and the run records in `runs/` give each
run's commit. Timing is at SS (0.63 V, 100 C) for setup and FF for hold,
with 5% OCV, 10% on the macros, 28 ps of setup uncertainty, extracted
parasitics and built clock trees. Both levels are built on the outline
derived from 53% utilization (partition 109.08 x 224.64 um, top 252.288 x
504.576 um). The whole sign-off of release 1.1 (run release-run-7)
reproduced the partition of bank-final-7 and the top of top-final-8
exactly, so their figures are the release's; release-run-9 and
release-run-10 gave them again. The column of the ECO'd top gives
release-run-10 (`8378c2b`), whose figures equal release-run-9's, and the
column of release 1.3 gives release-run-11 (`9b175f6`). Figures that rest
on the SRAM macros' typical-only views are estimates (BRU specification,
section 8.1).

| Target | Limit | Measured | Run | ECO'd top (release 1.2)  Release 1.3 (release-run-11) |
|---|---|---|---|---|---|
| Setup, partition | slack at least 0 at 1,176 ps | +7.2 ps at SS | bank-final-7 | unchanged (release 1.1 partition) | +7.2 ps (revised budgets, release-run-11) |
| Hold, partition | slack at least 0 | +0.6 ps at FF | bank-final-7 | unchanged (release 1.1 partition) | +0.6 ps; outputs hold the 40 ps guarantee by +7.4 ps at FF (bank-budget-1) |
| Port-register skew and clock-pin slew, partition | 58.8 ps, 60 ps at TT | 51.7 ps, 37.0 ps | bank-final-7 | unchanged (release 1.1 partition) | unchanged |
| Slew, partition | 320 ps | met | bank-final-7 | unchanged (release 1.1 partition) | met |
| Setup, top | slack at least 0 at 1,176 ps | +25.1 ps at SS | top-final-8 | +8.1 ps at SS | +53.8 ps at SS |
| Hold, top | slack at least 0 | +5.3 ps at FF and +31.3 ps at SS, in func and shift mode | top-final-8 | +5.1 ps at FF and +31.6 ps at SS | +3.3 ps at FF (shift), +3.5 ps (func), +25.3 ps at SS |
| Clock-pin slew and port-register skew, top | 60 ps at TT, 58.8 ps | 31.9 ps, 40.7 ps | top-final-8 | 32.1 ps, 39.7 ps | 33.9 ps, 56.5 ps |
| Slew, top | 320 ps | met | top-final-8 | met, worst 315.4 ps (an old cell) | met |
| Flat timing across both levels | met in func and shift | met: every path (func: setup +7.2 ps at SS, hold +24.9 ps at SS and +5.3 ps at FF; shift hold +7.4 ps at FF) and every partition port budget of `4ffb195` (least early use +8.2 ps at FF, most used late 823.1 ps of `scan_in`'s 860 ps) | top-final-8 on release-run-3's partition; again in release-run-7 to release-run-9 | met: every path and every budget (least early use +5.0 ps at FF, `u_bank1`) | **missed** at FF: hold -0.5 and -0.3 ps on two input-port registers in func mode, and `scan_in` of `u_bank2` and `u_bank3` 1.6 and 2.5 ps under the budget in shift mode; met at SS in both modes |
| Access latency | at most 11 cycles, equal for every bank | 11 at worst, spread 0 | bank-final-7 bench | 11, spread 0 | 11, spread 0 |
| Spine throughput | at least 950 operations per 1,000 cycles | 991 | bank-final-7 bench | 991 | 991 |
| Bank throughput | at least 495 operations per 1,000 cycles | 500 | bank-final-7 bench | 500 | 500 |
| Partition utilization | 53% | 53.59% with taps and macros (`make check-utilization`) | bank-final-6, release-run-7 | unchanged | unchanged |
| Channels between partitions | at most 12 um | 11.52 um | release-1.0, release-run-7 | unchanged | unchanged |
| SLVT share | at most 35% at each level | 21.7% of cells in the partition, 4.9% at the top (`make check-slvt`) | release-run-7 | 4.9% | 5.1% at the top |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | partition 0.26% VDD, 0.22% VSS; top 1.20% VDD, 1.27% VSS; sum 1.46% and 1.49% | bank-final-7, top-final-8 | top 1.20% VDD, 1.27% VSS; sum 1.46% and 1.49% | top 1.20% (worst rail) |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 29 of 30 (the survivor argued equivalent) and 20 of 20; top 30 of 30 and 20 of 20 | mutants-2 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7%, with three reasoned exclusions | bank-final-7, release-1.0 | 100% and 99.7% | 100% and 99.7% |
| Power | | partition 38.4 mW, unit 165.4 mW at the sign-off workload | bank-final-7, top-final-8 | unit 165.5 mW | unit 163.7 mW |
| Sign-off | SIGNOFF PASS at every level | both levels SIGNOFF PASS in one whole `make signoff` of the current flow, with every own check met | release-run-7 (`9e6ca81`) | SIGNOFF PASS for `bru_bank`, `bru` and `bru-eco1` (32 passed) in one `make signoff` from a clean clone, release-run-10 (`8378c2b`), every own check met | `bru_bank` SIGNOFF PASS (30 passed); `bru` SIGNOFF FAIL on the figure record alone in release-run-11, see below |

Release 1.3's own targets (issue 23) are set against release 1.1's top as
run top-recovery-0 measured it and against release 1.2's ECO'd top
(release-run-10). Sign-off's goals hold the cell area, the unit power and
the mean clock arrival; flat timing and `make check-origins` and `make
check-power-split` measure the rest.

| Figure | Target | Release 1.1 or 1.2 | Release 1.3 (release-run-11) |
|---|---|---|---|
| Mean clock insertion of the top's registers, routed flat, SS | at most 600 ps | 759.5 ps (1.1) | 599.0 ps (FF 380.1 ps), met |
| Each copy's registers against the top's, SS and FF | at most 40 ps | -22.4 to +2.3 ps, -8.4 to +16.0 ps (1.1) | -5.6 to +5.9 ps, -10.2 to +23.9 ps, met |
| Copies' flop-weighted mean offset, SS and FF | at most 10 ps | -11.3 ps, +5.2 ps (1.1) | +0.1 ps, +6.8 ps, met |
| Hold buffers at the top | at most 2,000 | 9,841 (1.1) | 3,853 (best 3,404, top-recovery-3), missed, pending |
| Top cell area | at most 4,700 um2 | 4,948.8 um2 (1.2) | 4,311.2 um2, met |
| Clock network and hold buffers, power | at most 4.258 mW (25% below 1.1) | 5.677 mW (1.1) | 3.738 mW (34.2% below), met |
| Unit power | not above 165.507 mW | 165.5 mW (1.2) | 163.7 mW, met |
| Top setup at SS, hold at FF | at least +5.0 ps each | +8.1 ps, +5.1 ps (1.2) | +53.8 ps met, +3.3 ps missed, pending |

## Release status

- Release 1.3 (issue 23: release 1.2's function with ECO 1 folded into the
  RTL, the partition of release 1.1, and the top's clock tree and the
  partition's hold budgets redesigned) is **not signed off**. One `make
  signoff` from a clean clone (run release-run-11, flow at `9b175f6`, the
  clone fast-forwarded to `9bda7e3` for the top's views before the top's
  sign-off, as its record says) gave SIGNOFF PASS for `bru_bank` (30
  passed, with the revised budgets) and SIGNOFF FAIL for `bru` on the
  figure record alone (30 passed; `runs/signoff.csv` still held release
  1.1's cell area, setup slack and wire length; `signoff run --record` on
  the same tree then gave SIGNOFF PASS for `bru`, 30 passed, and the new
  record is committed). Flat timing misses at FF
  by 0.5 ps (hold, two input-port registers, func mode) and 2.5 ps
  (`scan_in` budget of the north copies, shift mode); every other own check
  passed. The layout meets its own targets but two: the hold buffers
  (3,853 against 2,000) and the top's hold at FF (+3.3 ps against +5.0 ps),
  which `signoff/pending` lists with their causes. Against release 1.2's
  ECO'd top: top cells 26,751 for 34,071 and 4,311.2 um2 for 4,948.8 um2,
  unit power 163.7 mW for 165.5 mW, the top's registers clocked at 599.0 ps
  at SS for 759.5 ps, the tree builder's clock power 3.38 mW for 4.99 mW,
  setup +53.8 ps at SS. The records are release-run-11 and top-recovery-0
  to top-recovery-5 in `runs/`; the plan is in BRU specification,
  sections 7.2 and 8.3, and its review in BRU design review, section 6.
  Release 1.2 is rebuilt from its commit: `git checkout 8378c2b && make
  signoff` (the ECO'd top is the level `bru-eco1` there).
- Release 1.1 (`9e6ca81`) is **signed off**: one `make signoff` from a clean
  clone (run release-run-7) gave SIGNOFF PASS at both levels and met every
  own check. Its record is release-1.1 in `runs/`.
- Release 1.2 (`8378c2b`: release 1.1 with ECO 1, clear-on-read counters
  and ID 0x4252_5501) is **signed off**: one `make signoff` at `8378c2b`
  from a clean clone with an empty `build/` (run release-run-10, 3 h 44 min,
  exit status 0) gave SIGNOFF PASS for `bru_bank` (30 passed), `bru` (31
  passed) and `bru-eco1` (32 passed) and met every own check of both tops.
  The ECO registers each counter read beside the AXI4-Lite slave (eight new
  scan flops) and restarts the counter one core cycle later, with no timing
  exception. Frozen: 1,182 cells added, 120 removed, none moved, 2,061 nets
  rerouted. `signoff run --release` on that tree then passed at all three
  levels. Release-run-9 had reached the same figures over layouts built
  earlier in its tree. The records are release-1.2, release-run-9,
  release-run-10 and eco1-1 to eco1-8 in `runs/`. The commits after
  `8378c2b` up to `ef4d326` changed only documents, records and the flat
  timing check's handling of pins without a net; those after it are
  release 1.3's.
- Release 1.0 (`ea3987e`) is not signed off. Its record, release-1.0 in
  `runs/`, also gives the whole runs that followed it.
- CI from a clean clone with an empty HOME passed 10 of 10 steps for
  `8378c2b` (2,699 s, beside release-run-9 on the same cores) and for
  `976b71c` (1,726 s, beside release-run-10) and for `7870319` (1,210 s,
  alone). With the ECO flow retired from main it has 8 steps, which passed
  for `1898590` (1,121 s), for `b29b3bd` (1,722 s, beside two flows) and
  for `1ea1964` (1,635 s, alone); later commits change only the README.

Open:

- Release 1.3's flat timing misses at FF by 0.5 and 0.3 ps of hold on
  `u_message_input.spare_data[219]` and `u_snapshot_input.spare_data[24]`
  in func mode, and `scan_in` of `u_bank2` and `u_bank3` lies 1.6 and
  2.5 ps under its budget's minimum in shift mode (release-run-11). The
  top's own sign-off holds the two registers at +3.5 ps; flat timing counts
  the top's ports from the mean of all registers through another reference
  register. The threshold-voltage ECO finds no swap there. A stage that
  puts hold buffers on the routed top is not written.
- The top's hold buffers are 3,853 against the target of 2,000 (best
  3,404, run top-recovery-3), and its hold at FF is +3.3 ps against +5.0 ps
  (`signoff/pending`). The input ports' capture registers (1,636 buffers),
  paths between top cells behind different clock gates (1,286) and the
  returns at SS (537) keep theirs.
- Routing moved the trunk's delay by up to 44 ps at FF against the
  placement estimates that the balance is chosen on, and differently from
  run to run (runs top-recovery-3 to -5). The clock targets were met in
  release-run-11 with little margin: the top's registers at 599.0 ps of
  600 ps at SS, the port-register skew at 56.5 ps of 58.8 ps.
- The partition's databases from global routing on differ from
  release-run-10's, with equal logs, netlist, swaps and views; the cause
  was not found (release-run-11, section 3).
- The route-fix hook of the release flows has had no violation to clear
  since release-run-6, so it is untested on the current flow; a router
  short that it cannot clear would stop a later run.
- Sign-off's equivalence check of the top rests 1 of its 18,237 compare
  points (`u_head.u_merge.output_data[40]`) on 20,000 random cycles, not on
  a proof (release-run-11); it rested 4 in release 1.2. Its other notes
  (LVS traces metal and vias to the cells' pins and extracts no device;
  power leaves out glitches; DRC covers 266 of 1,326 windows) are listed
  in release-run-11, section 2.
- Release 1.2's ECO stage stays as it was at `8378c2b`: its detailed route
  stopped twice on DRT-1231, and 27 rerouted nets run within two tracks of
  a clock wire (release-run-10).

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
| `make sim` | The 26 testbench runs in Verilator |
| `make model` | The Murphi models (outside CI, needs rumur) |
| `make synth`, `make floorplan`, `make place` | Both levels through the named stage |
| `make bank-finish`, `make top-finish` | One level to GDS |
| `make checks`, `make scan-shift`, `make xcheck`, `make check-model` | The project's own checks of targets that sign-off does not measure |
| `make check-origins`, `make check-power-split` | The top's cells by origin with the map of its hold buffers (at most 2,000), and its clock network's and hold buffers' power at the sign-off workload (at most 4.258 mW); a miss under a row of `signoff/pending` is reported open |
| `make views` | Hand-off views of both levels from the routed databases |
| `make images` | The layout pictures |
| `make signoff` | Both levels rebuilt to GDS, `signoff run` on each, the bench and the own checks (outside CI); steps that do not feed each other run side by side, each flow at its own thread count, logs in `build/signoff_logs` |

Build outputs go to `build/`. The BRU specification, the ports and
registers (BRU interface) and the review of the plan (BRU design review) are
in `doc/`.
