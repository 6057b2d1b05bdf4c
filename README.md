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

The picture shows release 1.5's routed top and partition (run
release-run-15). `make images` draws them from the routed databases.

## Targets and results

Every figure below names its run, and the run records in `runs/` give each
run's commit. Timing is at SS (0.63 V, 100 C) for setup and FF for hold,
with 5% OCV, 10% on the macros, 28 ps of setup uncertainty, extracted
parasitics and built clock trees. Release 1.3's column gives run
release-run-11 (`9b175f6`), release 1.4's run release-run-12 (`ccb09a8`,
brought forward to `796b40b`), and release 1.5's run release-run-15
(`b0ed910`, brought forward to `e09e1ac`; section "Release status").
Release 1.5's partition is 109.08 x 230.40 um, and the top keeps 252.288 x
504.576 um. Figures that rest on the SRAM macros' typical-only views are
estimates (BRU specification, section 8.1).

| Target | Limit | Release 1.3 (release-run-11) | Release 1.4 (release-run-12) | Release 1.5 (release-run-15) |
|---|---|---|---|---|
| Setup, partition | slack at least 0 at 1,176 ps | +7.2 ps at SS | +8.3 ps at SS | +14.1 ps at SS |
| Hold, partition | slack at least 0 | +0.6 ps at FF | +4.7 ps at FF; -0.5 ps at SS | +5.8 ps at FF, +7.7 ps at SS |
| Partition outputs after the mean clock arrival | at least 40 ps (minimum output delay -40 ps) | met (+7.4 ps) | met | met |
| Port-register skew and clock-pin slew, partition | 58.8 ps, 60 ps at TT | 51.7 ps, 37.0 ps | 39.6 ps, 51.3 ps | met |
| Slew, partition | 320 ps | met | 324.5 ps at SS (`scan_en`) | met |
| Setup, top | slack at least 0 at 1,176 ps | +53.8 ps at SS | +70.3 ps at SS | +41.8 ps at SS |
| Hold, top | slack at least 0 | +3.3 ps at FF (shift), +25.3 ps at SS | -3.2 ps at FF | +8.0 ps at FF, +31.5 ps at SS |
| Clock-pin slew and port-register skew, top | 60 ps at TT, 58.8 ps | 33.9 ps, 56.5 ps | 32.2 ps, 50.3 ps | met |
| Slew, top | 320 ps | met | met | met |
| Flat timing across both levels | met in func and shift | missed at FF by 0.5 ps and 2.5 ps | missed: hold -11.1 ps at FF, -0.6 ps at SS, 3 ports over budget | **missed** on the north copies' `scan_in` budgets at SS (8 ports by up to 40.4 ps in func mode, 3 by up to 12.3 ps in shift mode); hold +1.6 ps at FF and +11.9 ps at SS, setup met |
| Access latency | at most 11 cycles, equal for every bank | 11, spread 0 | 11, spread 0 | 11, spread 0 |
| Spine throughput | at least 950 operations per 1,000 cycles | 991 | 992 | 992 |
| Bank throughput | at least 495 operations per 1,000 cycles | 500 | 500 | 500 |
| Partition utilization | 53% | 53.59% | 53.94% | 52.72%, met (within 0.67 points) |
| Channels between partitions | at most 12 um | 11.52 um | 11.52 um | 11.52 um |
| SLVT share | at most 35% at each level | 21.7%, 5.1% | 18.2%, 5.0% | 15.8% partition, 5.0% top |
| Static IR drop | at most 3% per rail | top 1.20% | partition 0.28%, top 1.20% | partition 0.31% (VDD), top 1.18%; sum 1.49% (VDD), 1.36% (VSS) |
| Power | | unit 163.7 mW | partition 38.4 mW, unit 164.3 mW | partition 38.3 mW, unit 163.6 mW |
| Sign-off | SIGNOFF PASS at every level | `bru_bank` PASS; `bru` FAIL on the figure record | both SIGNOFF OPEN | `bru_bank` SIGNOFF PASS; `bru` SIGNOFF PASS |

Release 1.3's own targets (set against release 1.1's top, run
top-recovery-0) still stand:

| Figure | Target | Release 1.3 | Release 1.4 | Release 1.5 |
|---|---|---|---|---|
| Mean clock insertion of the top's registers, routed flat, SS | at most 600 ps | 599.0 ps | 614.9 ps | 584.1 ps |
| Each copy's registers against the top's, SS and FF | at most 40 ps | -5.6 to +5.9 ps, -10.2 to +23.9 ps | -34.3 to -2.6 ps, -27.4 to +17.9 ps | -17.3 to +33.3 ps, -18.6 to +32.9 ps |
| Copies' flop-weighted mean offset, SS and FF | at most 10 ps | +0.1 ps, +6.8 ps | -18.3 ps, -4.7 ps | +8.5 ps, +7.8 ps |
| Hold buffers at the top | at most 2,000 | 3,853 | 3,588 | **3,531**, missed (pending) |
| Top cell area | at most 4,700 um2 | 4,311.2 um2 | 4,383.5 um2 | 4,365.6 um2 |
| Clock network and hold buffers, power | at most 4.258 mW | 3.738 mW | 4.157 mW | 4.042 mW |
| Top setup at SS, hold at FF | at least +5.0 ps each | +53.8 ps, +3.3 ps | +70.3 ps, -3.2 ps | +41.8 ps, +8.0 ps |

## Release status

- Release 1.5 (a covered ADD no longer takes a way that a snapshot record
  needs, a snapshot record passes over only the TOMB of an order whose own
  record was dropped on its LIVE entry, and the layout misses of release
  1.4 repaired) is **signed off at both levels**: in run release-run-15, a `make
  signoff` in a clean clone whose partition folder was seeded from runs
  release-run-14 and bank-final-11 of the same flow (its record gives each
  step), sign-off gave SIGNOFF PASS for `bru_bank` and `bru` once each
  level's views and figure record were committed, and again with the
  record judged at `e09e1ac` (30 and 31 passed).
  One requirement that the project's own flat timing checks is missed: the
  north copies' `scan_in` ports arrive up to 40.4 ps after their partition
  budget at SS (listed in `signoff/pending` with its cause). The top's
  hold buffers miss the release 1.3 goal of 2,000. The function: 46 bench
  runs pass on the RTL (`make sim` in release-run-15), each new run of the
  two rule changes fails on the release before it (their commit messages
  give the failing lines), the protocol models pass with the mended rules
  and find the faults as variants, and the rules are stated in BRU
  interface, sections 7.2 to 7.4, and BRU design review, section 8.
- Release 1.4 (`a13705e`) and release 1.3 (`0bcda40`, flow `9b175f6`) are
  not signed off; their records are release-1.4 and release-1.3 in `runs/`.
- Release 1.2 (`8378c2b`) and release 1.1 (`9e6ca81`) are signed off
  (runs release-run-10 and release-run-7). Release 1.2's ECO flow runs at
  `8378c2b` (`git checkout 8378c2b && make signoff`); main holds no ECO
  stage of that kind. The buffer ECO of `flow/common/eco_buffers.tcl` is a
  step of the flow, run by `make` after detailed routing at both levels.
- CI (`make ci`): passed 8 of 8 for `ee14f0a` on this machine (clone ci15,
  2,262 s beside two layout runs); later commits change views, records,
  documents, pictures and pending rows only.

Open:

- Flat timing misses the partition budget of the north copies' `scan_in`
  ports at SS. They come straight from the top's `scan_in[8]` to
  `scan_in[15]` at the north edge through four to six hold buffers, which
  the top's hold repair on the partition views put there; the same paths
  arrive 160 to 190 ps after their early budget, and the full paths meet
  setup in flat timing. Release 1.3 had one port 2.5 ps over in shift mode.
- The top keeps 3,531 hold buffers against its own target of 2,000
  (release 1.3: 3,853).
- Within their targets but worse than release 1.3: the top's setup
  (+41.8 ps against +53.8 ps), the copies' offsets (up to +33.3 ps at SS
  against +5.9 ps) and their weighted offsets (+8.5 and +7.8 ps against
  +0.1 and +6.8 ps).
- Release-run-15 seeded its partition from earlier runs of the same flow,
  and its `make signoff` ended in error: flat timing missed, and each
  level's first sign-off failed on its stale views and figure record before
  they were committed.
- Two mutants of sign-off's draw survive, and no test can kill them:
  `u_update.hit_any` stuck at 1 inside `hit_live` (with no hit the state
  read is 0, which is neither LIVE nor SEEN), and bit 111 of the sweep's
  FREE entry inverted (a FREE entry's shares and removal bits are read only
  under a hit or TOMB mask). The design is not changed to remove them.
- `snapshot_passed` runs in `make sim` only: it writes the spine's
  expected sequence by hierarchy in place of 2^47 messages, which the
  netlists of sign-off's bench cannot take.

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
| `make sim` | The 46 testbench runs in Verilator |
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
