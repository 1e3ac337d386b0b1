# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

<img src="runs/img/rf_cluster_release.png" width="640" alt="rf_cluster routed">

*rf_cluster routed (run rf_cluster_release, 461.9 x 232.2 um): eight partitions of 103.0 x 96.1 um, the north
row mirrored, the spine between the rows, the clock trunks' repeaters (red) from the southwest corner.*

Release 1.0 is commit 73e0aed (tag v1.0), rebuilt from an empty build folder. Both
levels are signed off: the partition's whole sign-off run gives SIGNOFF PASS (run rf_part_release, 28 checks,
and 29 with the release bars, `signoff run --release`), and the top's gives SIGNOFF PASS (run
rf_cluster_release, 29 checks, after one incremental ECO for a slew pin). The design is not closed through
both levels: flat timing passes setup and hold in every mode and corner but misses core_clk skew at SS
(116.7 ps against 100; run flat_release), the one row in `signoff/pending`. The top's `--release` run did not
fit in this session and has not been run.

## Targets and measured results

"Sign-off" is the `signoff` command's whole run of that level; other figures come from the project's own
checks. Runs are recorded in `runs/`; the release's figures come from runs rf_part_release (partition flow of
commit 10ebc0e), rf_cluster_release (top flow of commit b127a83) and flat_release.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | rf_part_release, 10ebc0e |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (drc on 226 of 1,128 windows) | rf_cluster_release, b127a83 |
| Core and bus clock, partition | 1.0 GHz and 667 MHz at SS, 5% OCV, setup uncertainty 30 and 45 ps | setup +4.4 ps (func and mbist, SS) | rf_part_release |
| Hold, partition | at least 0 at SS, TT and FF, 8 ps uncertainty | +4.3 ps FF, +11.4 ps TT, +23.6 ps SS | rf_part_release |
| Top timing | same clocks, tck 50 MHz | sign-off: setup +100.5 ps (SS), hold +5.9 ps (FF), +13.8 ps (TT), +31.1 ps (SS), every mode | rf_cluster_release |
| Top routing and drc | no violation | 0 routing violations (main route pass 6, ECO pass 2); drc passes, 258 rules | rf_cluster_release |
| Slew | 0.32 ns | partition worst 0.311 ns; top worst 0.284 ns after its ECO (one pin at 0.3228 ns before it) | rf_part_release, rf_cluster_release |
| Flat timing through both levels | setup and hold at least 0 in 9 sessions | setup +4.4 ps SS; hold +25.3 ps SS, +10.7 ps TT, +2.4 ps FF: pass in all 9 | flat_release |
| Core clock insertion and skew from the corner pin | 595 ps and 100 ps | flat at SS: 568.7 ps and 116.7 ps (skew misses); 88.7 ps at FF, 98.5 ps at TT | flat_release |
| Operand reads per cycle | at least 2.0 | 2.000 | partition and cluster sign-off bench |
| Write-backs per cycle | at least 1.0 | 1.000 | partition and cluster sign-off bench |
| Operand read latency | at most 4 core cycles, address to data at the block edge | 4 | partition and cluster sign-off bench |
| Fill to read | a fill written into the fill buffer is returned to a read issued the next core cycle | every read is compared with the reference model, which returns a fill from the cycle after its write; the `fills` case reads a register every cycle on both ports across two fills of it; bench passes | rf_part_release sign-off bench |
| Push beats per bus cycle | at least 1.0 | 1.000 | cluster sign-off bench |
| SLVT share | at most 25% of instances | 0.00% at both levels | `make vt-share`, flat_release |
| Partition utilization | 52% at RTL freeze | 52.0% at freeze, 51.3% placed, 55.2% routed | `make utilization`, flat_release |
| Die | rf_part at most 9,900 um2, rf_cluster at most 108,700 um2 | 9,898 um2 (102.978 x 96.120 um); 107,274 um2 (461.912 x 232.240 um) | sign-off goals, rf_part_release, rf_cluster_release |
| Channels between partitions | at most 12 um | 9.774 to 10.206 um | `make utilization`, flat_release |
| Static IR drop per rail | 0.4% partition and 2.0% top at the workload; 3% flat at 1.25 x peak | partition 0.228% VDD, 0.207% VSS; top 1.13% VDD, 1.39% VSS at 323.2 mW with the partitions counted; flat 1.22% VDD, 1.34% VSS at 311.6 mW | rf_part_release, rf_cluster_release, flat_release |
| Power at the workload | none | partition 38.9 mW; cluster 323.2 mW, each partition counted at its own 38.9 mW | rf_part_release, rf_cluster_release |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 100% lines, 99.7% branches | sign-off runs |
| Mutants | the command's bars | partition 96.7% (100% control), top 100% (100% control); survivor 11 is caught by `make test-sram-reads` | sign-off runs |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | BIST passes on the final netlists (2,565 core cycles, status read after 2,700) and fails with one faulty SRAM model; 18 of 18 chains flush (40,083 flip-flops), partition 2 of 2 (4,198) | flat_release |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,045 synthesized; top 30,256 | synthesis |

## Status

Closed:

- Specification, interface specification, integration notes and review table in `doc/`; Murphi models
  (`make model`).
- RTL of both levels at full size, frozen at commit 81af2af, with the project's own SRAM models.
- Self-checking benches of both levels on one reference model, with the push credit's return latency
  checked against the bound in the interface specification; the four-state reset run (`make xcheck`); the
  SRAM read check (`make test-sram-reads`), which catches mutant 11, a bank read during a read-transfer read.
- Partition at the 52% outline: synthesis to GDS and views from the main flow, routed clean with no ECO, and
  SIGNOFF PASS; rebuilt from an empty build folder on another machine, it repeats its route pass for pass.
- Top: route clean from the main flow, with long nets buffered at 120 um and the bus inputs' hold repaired
  with 12 ps of margin; one slew pin left at sign-off was mended by the incremental ECO (2 buffers, 4 nets,
  clean in 3 passes). SIGNOFF PASS on the ECO database (run rf_cluster_release).
- Flat timing: setup and hold pass in all 9 sessions; flat IR passes at 1.25 x peak (1.22% VDD, 1.34% VSS);
  memory BIST through the TAP and all 18 scan chains pass on the final netlists, each with a failing bad case.
- Hand-off: `make handoff` builds both levels' GDS and views (LEF, Liberty at SS, TT and FF each in a session
  of its own, netlist, SPEF, SDC per mode); `make handoff-check` checks them, with bad cases.
- One ECO scheme: repair on extracted parasitics and the router's incremental mode (`make eco`,
  `make rf_cluster-eco`); the held-net scheme is gone.

Open:

- Flat core_clk skew: 116.7 ps at SS against 100 ps (88.7 ps at FF, 98.5 ps at TT). The latest and earliest
  sinks lie inside the partitions: a register file's read clock pin and a fill entry's gated flip-flop. The
  partition's tree spreads its leaves over 83.2 ps at global route, 15 ps more than at its own estimate; a
  buffer ahead of each early leaf made it 94.1 ps, and the tool ignores `-balance_levels` (run
  clock_tree_balance). Pending row `flat_timing`. Next: balance the leaves in steps of about 10 ps on
  extracted parasitics and route the partition again (about 2.5 hours), then the top.
- The top's hold repair times the partitions by views of the partition's global-route database, not of its
  final one; flat timing on the final netlists passes hold (+2.4 ps at FF).
- The partition's and top's SDC hold `scan_en` at 1 in shift mode, where OpenSTA passes no rising clock through
  the kit's clock gate, so the flow's own shift timing skips the flip-flops behind the gates (sign-off times
  them).
- The top's `signoff run --release` has not been run (about 75 minutes; it did not fit in this session).

## Tools

The project needs the installed `signoff` command (the project's sign-off; `signoff help`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs Rumur (Debian package `rumur`).

## Use

`make test` is the test command; CI runs it through `.ci/run`. It runs four lanes side by side: each level's
`signoff run --only lock,design,bench,coverage,mutants`, the partition flow through placement with its
floorplan check, its bad cases and `signoff run --early`, and the top's early run with the four-state reset
run and the SRAM read check, each with its failing case.

| Command | What it does |
|---|---|
| `make synth floorplan pdn place cts grt route eco final views` | partition stages (`make -f flow/flow.mk LEVEL=rf_part ...`), each with a checkpoint database in `build/rf_part/`, and its hand-off views; `eco` works on the routed database: it gives the register file `u_gpr_a`'s SRAM clock buffers a branch of their own (`eco_clock_branches`), repairs on extracted parasitics and routes the changed nets with the router's incremental mode (`7_eco`); the setting `final_input` picks the final stage's database (`7_eco`) |
| `make rf_cluster-route`, `rf_cluster-eco` and `rf_cluster-final` | top stages in `build/rf_cluster/`, against views of a partition database (`RFC_PART_ODB=...`, `build/rf_part/6_grt.odb` by default); `rf_cluster-eco` trims the clock trunk's column leaf buffers (`eco_column_trims`) and is the same incremental ECO, and the final stage reads its database (`RFC_FINAL_INPUT=7_eco`) |
| `make rf_cluster-handoff` | the top's hand-off views in `build/rf_cluster/handoff/`, and `rf_cluster-handoff-check` |
| `make handoff`, `make handoff-check` | GDS and views of both levels from their final databases, and their check |
| `make test-sram-reads` | partition bench with a checker on the SRAM read enables, against the operand reads |
| `make signoff` | both levels to GDS with their views, then both sign-off runs with the release bars (recorded in `runs/signoff.csv`) and every own check with its bad case, side by side (`RELEASE_JOBS`, 3 by default), each logged in `build/release/`; ends with RELEASE PASS or the failed checks |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `make scan-flush DATABASE=...` | shifts a pattern through every chain of a partition database |
| `make gate-bist`, `make gate-scan` | memory BIST through the TAP and scan flush on the final netlists of both levels |
| `make flat-timing` | flat timing through both levels' final netlists and SPEF, every mode and corner |
| `make flat-ir` | static drop of both levels at 1.25 times peak power, the flat sum and IR maps |
| `make rf_cluster-insertion` | core_clk insertion and skew from the corner pin at SS |
| `make utilization` | partition utilization and the channels between partitions |
| `make vt-share DATABASE=...` | SLVT share of a database |
| `make rf_cluster-sources` | sign-off feed points under the bumps, from the top's grid |
| `make xcheck` | four-state reset run of the cluster in Icarus |
| `make model` | the Murphi models (outside CI) |

Each own check has a `-bad` twin that must fail on a bad input. `build/` holds every generated file; a stage
reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `common/` wrappers, `part/` the partition, `cluster/` the top |
| `macros/` | simulation models of `fakeregfile_64x64` and `fakeram7_256x32` |
| `tb/` | reference model, benches of both levels, four-state run, scan flush bench |
| `constraints/` | one SDC per level for the modes func, shift and mbist |
| `flow/` | Yosys and OpenROAD stage scripts and settings by level; `flow/experiments/` holds scripts of trials that the flow does not run |
| `scripts/` | floorplan, scan and Vt checks |
| `murphi/` | the two Murphi models |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `doc/` | specification, interface, review table, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bench cases and bad inputs of the project's own checks |
