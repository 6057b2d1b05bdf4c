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

The ECO'd top of release 1.2 (run release-run-10; drawn from run eco1-8's
database the picture is the same byte for byte) is in
`doc/images/bru_eco1.png`: the spine between the partitions, with the ECO's
cells in red (drawn by the ECO flow of `8378c2b`, which main no longer
holds).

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
release-run-10 (`8378c2b`), whose figures equal release-run-9's. Figures
that rest on the SRAM macros' typical-only views are estimates (BRU specification, section 8.1).

| Target | Limit | Measured | Run | ECO'd top (release 1.2) |
|---|---|---|---|---|
| Setup, partition | slack at least 0 at 1,176 ps | +7.2 ps at SS | bank-final-7 | unchanged (release 1.1 partition) |
| Hold, partition | slack at least 0 | +0.6 ps at FF | bank-final-7 | unchanged (release 1.1 partition) |
| Port-register skew and clock-pin slew, partition | 58.8 ps, 60 ps at TT | 51.7 ps, 37.0 ps | bank-final-7 | unchanged (release 1.1 partition) |
| Slew, partition | 320 ps | met | bank-final-7 | unchanged (release 1.1 partition) |
| Setup, top | slack at least 0 at 1,176 ps | +25.1 ps at SS | top-final-8 | +8.1 ps at SS |
| Hold, top | slack at least 0 | +5.3 ps at FF and +31.3 ps at SS, in func and shift mode | top-final-8 | +5.1 ps at FF and +31.6 ps at SS |
| Clock-pin slew and port-register skew, top | 60 ps at TT, 58.8 ps | 31.9 ps, 40.7 ps | top-final-8 | 32.1 ps, 39.7 ps |
| Slew, top | 320 ps | met | top-final-8 | met, worst 315.4 ps (an old cell) |
| Flat timing across both levels | met in func and shift | met: every path (func: setup +7.2 ps at SS, hold +24.9 ps at SS and +5.3 ps at FF; shift hold +7.4 ps at FF) and every partition port budget of `4ffb195` (least early use +8.2 ps at FF, most used late 823.1 ps of `scan_in`'s 860 ps) | top-final-8 on release-run-3's partition; again in release-run-7 to release-run-9 | met: every path and every budget (least early use +5.0 ps at FF, `u_bank1`) |
| Access latency | at most 11 cycles, equal for every bank | 11 at worst, spread 0 | bank-final-7 bench | 11, spread 0 |
| Spine throughput | at least 950 operations per 1,000 cycles | 991 | bank-final-7 bench | 991 |
| Bank throughput | at least 495 operations per 1,000 cycles | 500 | bank-final-7 bench | 500 |
| Partition utilization | 53% | 53.59% with taps and macros (`make check-utilization`) | bank-final-6, release-run-7 | unchanged |
| Channels between partitions | at most 12 um | 11.52 um | release-1.0, release-run-7 | unchanged |
| SLVT share | at most 35% at each level | 21.7% of cells in the partition, 4.9% at the top (`make check-slvt`) | release-run-7 | 4.9% |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | partition 0.26% VDD, 0.22% VSS; top 1.20% VDD, 1.27% VSS; sum 1.46% and 1.49% | bank-final-7, top-final-8 | top 1.20% VDD, 1.27% VSS; sum 1.46% and 1.49% |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 29 of 30 (the survivor argued equivalent) and 20 of 20; top 30 of 30 and 20 of 20 | mutants-2 | 30 of 30 and 20 of 20 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7%, with three reasoned exclusions | bank-final-7, release-1.0 | 100% and 99.7% |
| Power | | partition 38.4 mW, unit 165.4 mW at the sign-off workload | bank-final-7, top-final-8 | unit 165.5 mW |
| Sign-off | SIGNOFF PASS at every level | both levels SIGNOFF PASS in one whole `make signoff` of the current flow, with every own check met | release-run-7 (`9e6ca81`) | SIGNOFF PASS for `bru_bank`, `bru` and `bru-eco1` (32 passed) in one `make signoff` from a clean clone, release-run-10 (`8378c2b`), every own check met |

## Release status

- Main holds release 1.2's RTL and testbench (ECO 1 folded into `rtl/` and
  `tb/`, its bench runs in `designs/bru.json` and `make sim`), and the work
  towards release 1.3 (issue 23: the top's clock tree and the partition
  budgets redesigned for area and power). The ECO flow is retired from
  main. Release 1.2 is rebuilt from its commit: `git checkout 8378c2b &&
  make signoff` (the ECO'd top is the level `bru-eco1` there). Until
  release 1.3's top is built, `views/bru*` hold release 1.2's views of the
  ECO'd top.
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
  release-run-10 and eco1-1 to eco1-8 in `runs/`. Commits after `8378c2b`
  change only documents, records and the flat timing check's handling of
  pins without a net (its summaries unchanged, release-run-10, section 6).
- Release 1.0 (`ea3987e`) is not signed off. Its record, release-1.0 in
  `runs/`, also gives the whole runs that followed it.
- CI from a clean clone with an empty HOME passed 10 of 10 steps for
  `8378c2b` (2,699 s, beside release-run-9 on the same cores) and for
  `976b71c` (1,726 s, beside release-run-10) and for `7870319` (1,210 s,
  alone).

Open:

- The route-fix hook of the release flows has had no violation to clear
  since release-run-6, so it is untested on the current flow; a router
  short that it cannot clear would stop a later run.
- The ECO's detailed route stops twice on pins without access point
  (DRT-1231) on nets it did not touch, and routes again each time (about
  25 minutes of its 40).
- After the ECO, 27 rerouted nets still run within two tracks of a clock
  wire for 3 um or more (on M2, where the stage leaves them, or two tracks
  away); `u_bank1`'s clock arrives 8.1 ps later at FF than in release 1.1,
  and its least early input use is +5.0 ps.
- Sign-off's equivalence check of both tops rests 4 of its compare points
  (`u_head.u_merge.output_data[26]`, `[33]`, `[63]` and one more) on
  20,000 random cycles, not on a proof; the check passes with that note.
  Its other notes (LVS traces metal and vias to the cells' pins and
  extracts no device; power leaves out glitches) are listed in
  release-run-10, section 4.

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
| `make views` | Hand-off views of both levels from the routed databases |
| `make images` | The layout pictures |
| `make signoff` | Both levels rebuilt to GDS, `signoff run` on each, the bench and the own checks (outside CI); steps that do not feed each other run side by side, each flow at its own thread count, logs in `build/signoff_logs` |

Build outputs go to `build/`. The BRU specification, the ports and
registers (BRU interface) and the review of the plan (BRU design review) are
in `doc/`.
