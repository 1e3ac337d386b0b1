# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

<img src="runs/img/rf_cluster_balance.png" width="640" alt="rf_cluster routed">

*rf_cluster routed (run release_balance, 461.9 x 232.2 um): eight partitions of 103.0 x 96.1 um, the north
row mirrored, the spine between the rows, the clock trunks' repeaters (red) from the southwest corner.*

Release 1.2 is the commit that records run release_clean (tag v1.2): one `make signoff`, in a working tree
equal to commit 902df4c, ran both levels' sign-off runs, each followed by its run with the release bars
(`signoff run --release`), and every own check, and ended with RELEASE PASS. Both levels are signed off on
their ECO databases: the partition gives SIGNOFF PASS (28 checks recorded, 29 with the release bars) and the
top gives SIGNOFF PASS (29 checks recorded, 30 with the release bars). Flat timing passes in every mode and
corner, flat IR, the gate-level runs and every own check pass with their bad cases, and `signoff/pending` is
empty. Release 1.1 (commit 1cda3ca, tag v1.1, run release_balance) had the same figures, without the top's
release bars and with the top's sign-off run made again alone; release 1.0 (commit 73e0aed, tag v1.0) had
flat core_clk skew open at 116.7 ps (84.6 ps now, against 100).

## Targets and measured results

"Sign-off" is the `signoff` command's whole run of that level; other figures come from the project's own
checks. Runs are recorded in `runs/`; the release's figures come from run release_clean, one `make signoff` at
commit 902df4c on the databases that the flow of commit 8288915 builds (902df4c changed only the Makefile's
`signoff` target). Run release_balance, on the same databases, gave every figure the same.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with the release bars | release_clean, 902df4c |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the release bars (drc on 226 of 1,128 windows) | release_clean, 902df4c |
| Core and bus clock, partition | 1.0 GHz and 667 MHz at SS, 5% OCV, setup uncertainty 30 and 45 ps | setup +10.6 ps (func and mbist, SS) | release_clean |
| Hold, partition | at least 0 at SS, TT and FF, 8 ps uncertainty | +6.2 ps FF, +13.1 ps TT, +21.3 ps SS | release_clean |
| Top timing | same clocks, tck 50 MHz | sign-off: setup +100.5 ps (SS), hold +5.9 ps (FF), +13.8 ps (TT), +31.1 ps (SS), every mode | release_clean |
| Routing and drc | no violation | partition ECO route clean at pass 6 (run clock_tree_balance), top ECO route clean at pass 4 (run clock_column_trim); sign-off routing and drc pass at both levels (258 rules) | release_clean |
| Slew | 0.32 ns | partition worst 0.285 ns; top worst 0.284 ns | release_clean |
| Flat timing through both levels | setup and hold at least 0 in 9 sessions | setup +10.6 ps SS; hold +23.1 ps SS, +10.8 ps TT, +2.5 ps FF: pass in all 9 | release_clean |
| Core clock insertion and skew from the corner pin | 595 ps and 100 ps | flat at SS: 552.9 ps and 84.6 ps; skew 63.6 ps at FF, 69.2 ps at TT | release_clean |
| Operand reads per cycle | at least 2.0 | 2.000 | partition and cluster sign-off bench |
| Write-backs per cycle | at least 1.0 | 1.000 | partition and cluster sign-off bench |
| Operand read latency | at most 4 core cycles, address to data at the block edge | 4 | partition and cluster sign-off bench |
| Fill to read | a fill written into the fill buffer is returned to a read issued the next core cycle | every read is compared with the reference model, which returns a fill from the cycle after its write; the `fills` case reads a register every cycle on both ports across two fills of it; bench passes | release_clean, partition sign-off bench |
| Push beats per bus cycle | at least 1.0 | 1.000 | cluster sign-off bench |
| SLVT share | at most 25% of instances | 0.00% at both levels | `make vt-share`, release_clean |
| Partition utilization | 52% at RTL freeze | 52.0% at freeze, 51.3% placed, 55.2% routed | `make utilization`, release_clean |
| Die | rf_part at most 9,900 um2, rf_cluster at most 108,700 um2 | 9,898 um2 (102.978 x 96.120 um); 107,274 um2 (461.912 x 232.240 um) | sign-off goals, release_clean |
| Channels between partitions | at most 12 um | 9.774 to 10.206 um | `make utilization`, release_clean |
| Static IR drop per rail | 0.4% partition and 2.0% top at the workload; 3% flat at 1.25 x peak | partition 0.217% VDD, 0.207% VSS; top 1.13% VDD, 1.39% VSS at 323.3 mW with the partitions counted; flat 1.22% VDD, 1.34% VSS at 311.8 mW | release_clean |
| Power at the workload | none | partition 38.9 mW; cluster 323.3 mW, each partition counted at its own 38.9 mW | release_clean |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 100% lines, 99.7% branches | sign-off runs |
| Mutants | the command's bars | partition 96.7% (100% control), top 100% (100% control); survivor 11 is caught by `make test-sram-reads` | sign-off runs |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | BIST passes on the final netlists (2,565 core cycles, status read after 2,700) and fails with one faulty SRAM model; 18 of 18 chains flush (40,083 flip-flops), partition 2 of 2 (4,198) | release_clean |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,045 synthesized; top 30,256 | synthesis |

## Status

Closed:

- Specification, interface specification, integration notes and review table in `doc/`; Murphi models
  (`make model`).
- RTL of both levels at full size, frozen at commit 81af2af, with the project's own SRAM models.
- Self-checking benches of both levels on one reference model, with the push credit's return latency
  checked against the bound in the interface specification; the four-state reset run (`make xcheck`); the
  SRAM read check (`make test-sram-reads`), which catches mutant 11, a bank read during a read-transfer read.
- Partition at the 52% outline: synthesis to a clean route from the main flow (rebuilt from an empty build
  folder on another machine, it repeats its route pass for pass), then one incremental ECO that gives the
  register file `u_gpr_a`'s SRAM clock buffers a branch of their own (its pins had been the latest core_clk
  sinks, 10.6 ps after the latest flip-flop) and repairs on extracted parasitics (2 slew and 4 hold buffers,
  route clean at its sixth pass). SIGNOFF PASS (run release_balance).
- Top: route clean from the main flow, with long nets buffered at 120 um and the bus inputs' hold repaired
  with 12 ps of margin; one incremental ECO trims the clock trunk's column leaf buffers, which had clocked the
  partitions 21.1 ps apart (now 5.4 ps; run clock_column_trim), and mends the slew pins that the extraction
  shows (route clean at its fourth pass). SIGNOFF PASS on the ECO database (run release_balance).
- Flat timing: setup, hold, insertion and skew pass in all 9 sessions (skew 84.6 ps at SS, 116.7 ps at release
  1.0); flat IR passes at 1.25 x peak; memory BIST through the TAP and all 18 scan chains pass on the final
  netlists, each with a failing bad case. `signoff/pending` is empty.
- Hand-off: `make handoff` builds both levels' GDS and views (LEF, Liberty at SS, TT and FF each in a session
  of its own, netlist, SPEF, SDC per mode); `make handoff-check` checks them, with bad cases.
- One ECO scheme: the router's incremental mode after edits and repair on extracted parasitics (`make eco`,
  `make rf_cluster-eco`), scripted as a stage of each level.
- `make signoff` runs both sign-off runs, each followed by its release bars, and every own check side by side
  as one invocation: RELEASE PASS in 135 minutes (run release_clean).

Open:

- The top's hold repair times the partitions by views of the partition's global-route database, not of its
  final ECO database (which the ECO itself comes after); flat timing on the final netlists passes hold
  (+2.5 ps at FF, the partition's pull data register into a top flip-flop).
- The partition's and top's SDC hold `scan_en` at 1 in shift mode, where OpenSTA passes no rising clock through
  the kit's clock gate, so the flow's own shift timing skips the flip-flops behind the gates (sign-off times
  them).
- The clock balance is done by ECO on the routed databases, with trims read from those databases' own
  parasitics (runs clock_column_trim and clock_tree_balance); a new route of either level needs its trims
  measured again.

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
| `make signoff` | both levels to GDS with their views, then each level's sign-off run (recorded in `runs/signoff.csv`) followed by its run with the release bars, and every own check with its bad case, side by side (`RELEASE_JOBS`, 3 by default; the top's runs after the partition's), each logged in `build/release/`; ends with RELEASE PASS or the failed checks |
| `make signoff-release` | both sign-off runs with the release bars alone (`signoff run --release`), against the figures that `make signoff` recorded |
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
