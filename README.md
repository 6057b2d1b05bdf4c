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

The picture shows release 1.6's routed top and partition (run
release-run-16). `make images` draws them from the routed databases.

## Targets and results

Every figure below names its run, and the run records in `runs/` give each
run's commit. Timing is at SS (0.63 V, 100 C) for setup and FF for hold,
with 5% OCV, 10% on the macros, 28 ps of setup uncertainty, extracted
parasitics and built clock trees. Release 1.3's column gives run
release-run-11 (`9b175f6`), release 1.5's run release-run-15 (`b0ed910`,
brought forward to `e09e1ac`), and release 1.6's run release-run-16
(partition at `b147d9b`, top at `dd9ae50` with its final stage at
`d632d3d`, views and records at `07f261d` and `8cd8ae1`; section "Release
status"). The partition is 109.08 x 230.40 um,
and the top keeps 252.288 x 504.576 um. Figures that rest on the SRAM
macros' typical-only views are estimates (BRU specification, section 8.1).

| Target | Limit | Release 1.3 (release-run-11) | Release 1.5 (release-run-15) | Release 1.6 (release-run-16) |
|---|---|---|---|---|
| Setup, partition | slack at least 0 at 1,176 ps | +7.2 ps at SS | +14.1 ps at SS | +13.4 ps at SS |
| Hold, partition | slack at least 0 | +0.6 ps at FF | +5.8 ps at FF, +7.7 ps at SS | +8.0 ps at FF, +12.1 ps at SS |
| Partition outputs after the mean clock arrival | at least 40 ps (minimum output delay -40 ps) | met (+7.4 ps) | met | met |
| Port-register skew and clock-pin slew, partition | 58.8 ps, 60 ps at TT | 51.7 ps, 37.0 ps | met | 47.0 ps, 39.3 ps |
| Slew, partition | 320 ps | met | met | met |
| Setup, top | slack at least 0 at 1,176 ps | +53.8 ps at SS | +41.8 ps at SS | +34.6 ps at SS |
| Hold, top | slack at least 0 | +3.3 ps at FF (shift), +25.3 ps at SS | +8.0 ps at FF, +31.5 ps at SS | +8.2 ps at FF, +28.9 ps at SS |
| Clock-pin slew and port-register skew, top | 60 ps at TT, 58.8 ps | 33.9 ps, 56.5 ps | met | 36.2 ps, 52.3 ps |
| Slew, top | 320 ps | met | met | met |
| Flat timing across both levels | met in func and shift | missed at FF by 0.5 ps and 2.5 ps | missed on the north copies' `scan_in` budgets at SS (8 ports by up to 40.4 ps) | met in func and shift mode at SS and FF (most used late 826.1 ps of 860 ps and 4,241.0 of 4,300 ps); setup +17.2 ps at SS, hold +8.1 ps at FF and +16.5 ps at SS |
| Access latency | at most 11 cycles, equal for every bank | 11, spread 0 | 11, spread 0 | 11, spread 0 |
| Spine throughput | at least 950 operations per 1,000 cycles | 991 | 992 | 992 |
| Bank throughput | at least 495 operations per 1,000 cycles | 500 | 500 | 500 |
| Partition utilization | 53% | 53.59% | 52.72%, met (within 0.67 points) | 52.79%, met (within 0.67 points) |
| Channels between partitions | at most 12 um | 11.52 um | 11.52 um | 11.52 um |
| SLVT share | at most 35% at each level | 21.7%, 5.1% | 15.8% partition, 5.0% top | 15.5% partition, 5.1% top |
| Static IR drop | at most 3% per rail | top 1.20% | partition 0.31% (VDD), top 1.18%; sum 1.49% (VDD), 1.36% (VSS) | partition 0.22% (VDD), top 1.18%; sum 1.40% (VDD), 1.27% (VSS) |
| Power | | unit 163.7 mW | partition 38.3 mW, unit 163.6 mW | partition 38.4 mW, unit 163.7 mW |
| Sign-off | SIGNOFF PASS at every level | `bru_bank` PASS; `bru` FAIL on the figure record | `bru_bank` SIGNOFF PASS; `bru` SIGNOFF PASS | `bru_bank` SIGNOFF PASS; `bru` SIGNOFF PASS |

Release 1.3's own targets (set against release 1.1's top, run
top-recovery-0) still stand:

| Figure | Target | Release 1.3 | Release 1.5 | Release 1.6 |
|---|---|---|---|---|
| Mean clock insertion of the top's registers, routed flat, SS | at most 600 ps | 599.0 ps | 584.1 ps | 574.3 ps |
| Each copy's registers against the top's, SS and FF | at most 40 ps | -5.6 to +5.9 ps, -10.2 to +23.9 ps | -17.3 to +33.3 ps, -18.6 to +32.9 ps | -6.7 to -2.4 ps, -5.6 to +17.8 ps |
| Copies' flop-weighted mean offset, SS and FF | at most 10 ps | +0.1 ps, +6.8 ps | +8.5 ps, +7.8 ps | -4.4 ps, +6.3 ps |
| Hold buffers at the top | at most 2,000 | 3,853 | 3,531, missed | **3,192**, missed (pending) |
| Top cell area | at most 4,700 um2 | 4,311.2 um2 | 4,365.6 um2 | 4,321.9 um2 |
| Clock network and hold buffers, power | at most 4.258 mW | 3.738 mW | 4.042 mW | 3.824 mW |
| Top setup at SS, hold at FF | at least +5.0 ps each | +53.8 ps, +3.3 ps | +41.8 ps, +8.0 ps | +34.6 ps, +8.2 ps |

## Release status

- Release 1.6 (an ADD that takes its own order's marked TOMB keeps the
  mark, the top's hold pass holds the partitions' inputs to their late
  budgets, and the north copies' `scan_in` budgets met in flat timing) is
  **signed off at both levels** in run release-run-16: SIGNOFF PASS for
  `bru_bank` (29 passed with `--record`, 30 with the record judged at
  `07f261d`) and for `bru` (30 passed with `--record`, 31 with the record judged at `8cd8ae1`). The
  run was made in one working tree, not by `make signoff` from a clean
  checkout. Its top was laid out on the views of the partition's second
  try, which differs from the signed-off partition in one clock branch,
  and its final stage ran again with the clock buffer swap (the run record
  gives each step). Flat timing, the model check, the scan shift, the IR
  sum and the power split read the signed-off partition and top. The function: 47 bench runs
  pass on the RTL (`make sim`), the new run `add_keeps_mark` fails on
  release 1.5's RTL (its commit message gives the failing lines), the
  protocol models pass with the mended rule and find the release 1.5 fault
  as variant `add_clears_mark`, and the rule is stated in BRU interface,
  section 7.3.
- Release 1.5 (`b4f80d3`) is signed off at both levels in run
  release-run-15, with flat timing missing the north copies' `scan_in`
  budgets. Release 1.4 (`a13705e`) and release 1.3 (`0bcda40`, flow
  `9b175f6`) are not signed off; their records are release-1.4 and
  release-1.3 in `runs/`.
- Release 1.2 (`8378c2b`) and release 1.1 (`9e6ca81`) are signed off
  (runs release-run-10 and release-run-7). Release 1.2's ECO flow runs at
  `8378c2b` (`git checkout 8378c2b && make signoff`); main holds no ECO
  stage of that kind. The buffer ECO of `flow/common/eco_buffers.tcl`, the
  threshold-voltage ECO of `flow/common/eco_vt.tcl` and the top's clock
  buffer swap of `flow/bru/clock_swaps.tcl` are steps of the flow, run by
  `make`.
- CI (`make ci`): passed 8 of 8 for `8cd8ae1` on this machine (clone ci41,
  1,568 s); later commits change records and documents only.

Open:

- `make signoff` has not run from a clean checkout of release 1.6. Its
  partition would be release-run-16's third try, whose views are
  committed. Its top would be laid out on that partition's views, which
  release-run-16 did once (its second top): setup +39.5 ps and hold
  +5.2 ps in the flow's report, but 3,875 hold buffers, and the copies'
  weighted offset at FF 14.0 ps against 10 ps in flat timing, so the
  release took the top laid out on the second try's views instead. Both
  tops share the port-skew miss that `flow/bru/clock_swaps.tcl` mends. That
  swap names one cell of the top's tree, and the final stage stops where
  the cell is missing. The final stage's threshold-voltage ECO times the
  database from before the swap.
- The top keeps 3,192 hold buffers against its own target of 2,000
  (release 1.5: 3,531, release 1.3: 3,853).
- Within their targets but worse than release 1.3 or 1.5: the top's setup (+34.6 ps against +53.8 ps in release 1.3 and +41.8 ps in release 1.5), the partition's setup (+13.4 ps against +14.1 ps in release 1.5), the copies' earliest offset at SS (-6.7 ps against -5.6 ps in release 1.3) and their weighted offset at SS (-4.4 ps against +0.1 ps in release 1.3).
- Two mutants of sign-off's draw survive, and no test can kill them:
  `u_update.hit_any` stuck at 1 inside `hit_live` (with no hit the state
  read is 0, which is neither LIVE nor SEEN), and bit 111 of the sweep's
  FREE entry inverted (a FREE entry's shares and removal bits are read only
  under a hit or TOMB mask). The design is not changed to remove them.
- The message model finds the release 1.5 fault only in a second run with
  a queue of three messages behind the snapshot (`bru_messages_behind`),
  which leaves out nine covers of the main run (BRU protocol models, section 2.2).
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
| `make sim` | The 47 testbench runs in Verilator |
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
