# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

<img src="runs/img/rf_cluster_outline.png" width="640" alt="rf_cluster routed">

*rf_cluster routed (run rf_cluster_outline, 461.9 x 232.2 um): eight partitions of 103.0 x 96.1 um, the north
row mirrored, the spine between the rows, the clock trunks' repeaters (red) from the southwest corner.*

The partition is signed off: its whole sign-off run gives SIGNOFF PASS (run rf_part_outline, 28 checks) at
the outline that fills 52% of its core at RTL freeze, routed clean by the main flow with no ECO. The top is not
signed off. It routes clean from the main flow, and the whole sign-off run of its second rebuild (run
rf_cluster_outline, flow at commit e0873f8) passes timing in every mode and corner; three pins on two long test
nets exceed the slew limit by up to 13 ps. Flat timing through both levels misses core_clk skew (118.1 ps
against 100) and, by 3.1 ps at FF, hold on one bus input path (run flat_outline). The open items are listed
under Status and in `signoff/pending`.

## Targets and measured results

"Sign-off" is the `signoff` command's whole run of that level; other figures come from the project's own
checks. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | rf_part_outline, flow 167dede, run at c727206 |
| Core and bus clock, partition | 1.0 GHz and 667 MHz at SS, 5% OCV, setup uncertainty 30 and 45 ps | setup +4.4 ps (func and mbist, SS) | rf_part_outline |
| Hold, partition | at least 0 at SS, TT and FF, 8 ps uncertainty | +4.3 ps FF, +11.4 ps TT, +23.6 ps SS | rf_part_outline |
| Top timing | same clocks, tck 50 MHz | sign-off slack passes in every mode and corner; flow after extraction: setup +100.1 ps (core_clk, SS), hold +14.2 ps (core_clk, FF), +2.5 ps (bus_clk, FF) | rf_cluster_outline (second rebuild), flow e0873f8 |
| Top routing and drc | no violation | 0 routing violations from the main flow (pass 6); drc passes, with no M2.S.6, M3.S.6, M4.W.3, M6.W.3 or M7.W.3 left (first rebuild) | rf_cluster_outline |
| Slew | 0.32 ns | partition worst 0.311 ns; top 3 pins over on the nets of `tdo` and `scan_in[11]`, worst 0.333 ns (miss; 22 pins up to 0.363 ns in the first rebuild) | rf_part_outline, rf_cluster_outline |
| Flat timing through both levels | setup and hold at least 0 in 9 sessions | setup +4.4 ps SS; hold +21.8 ps SS, -3.1 ps FF on one bus input path (miss) | flat_outline (second top) |
| Core clock insertion and skew from the corner pin | 595 ps and 100 ps | flat at SS: 569.9 ps and 118.1 ps (skew misses) | flat_outline (second top) |
| Operand reads per cycle | at least 2.0 | 2.000 | partition and cluster sign-off bench |
| Write-backs per cycle | at least 1.0 | 1.000 | partition and cluster sign-off bench |
| Operand read latency | at most 4 core cycles, address to data at the block edge | 4 | partition and cluster sign-off bench |
| Fill to read | a fill written into the fill buffer is returned to a read issued the next core cycle | every read is compared with the reference model, which returns a fill from the cycle after its write; the `fills` case reads a register every cycle on both ports across two fills of it; bench passes | rf_part_outline sign-off bench |
| Push beats per bus cycle | at least 1.0 | 1.000 | cluster sign-off bench |
| SLVT share | at most 25% of instances | 0.00% | `make vt-share`, rf_part_outline |
| Partition utilization | 52% at RTL freeze | 52.0% at freeze, 51.3% placed, 55.5% routed | `make utilization`, rf_part_outline |
| Die | rf_part at most 9,900 um2, rf_cluster at most 108,700 um2 | 9,898 um2 (102.978 x 96.120 um); 107,274 um2 (461.912 x 232.240 um) | sign-off goals, rf_part_outline, rf_cluster_outline |
| Channels between partitions | at most 12 um | 9.774 to 10.206 um | `make utilization`, rf_cluster_outline |
| Static IR drop per rail | 0.4% partition and 2.0% top at the workload (3% flat at 1.25 x peak) | partition 0.228% VDD, 0.207% VSS; top not measured at the workload on the new outline (its run counted 12.0 mW, not the partitions); flat not run | rf_part_outline, rf_cluster_outline |
| Power at the workload | none | partition 38.9 mW; top's own cells 12.0 mW | rf_part_outline, rf_cluster_outline |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 100%, 99.7% | sign-off runs |
| Mutants | the command's bars | partition 96.7% (100% control), top 100%; survivor 11 is caught by `make test-sram-reads` | sign-off runs |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | partition chains flush on the final netlist (2 of 2, 4,198 flip-flops); cluster BIST and chains not run on the new outline (last passed on the old one, run flat_eco) | `make scan-flush`, rf_part_outline |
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
  SIGNOFF PASS. The grid reaches the cells beside the SRAMs (IR 0.445% to 0.228%), each SRAM clock pin has its
  own buffer, and the SRAM pin vias have an M4 enclosure that the deck accepts on its own.
- Top: floorplan for the new outline, clock trunk of triple width on M6 and M7 only, route clean from the main
  flow in four passes; drc, routing, IR and LVS pass at sign-off.
- Hand-off: `make handoff` builds both levels' GDS and views; `make handoff-check` checks them, with bad cases.
  `make signoff` rebuilds both levels through `make handoff`, runs both sign-off runs and every own check.

Open:

- Top slew: three pins on the long nets of `tdo` and `scan_in[11]`, up to 333 ps against 320 ps; a maximum
  wire length for repair, or port buffers beside their pins, and another route of the top (pending row
  `rf_cluster:electrical`).
- Flat core_clk skew, 118.1 ps at SS: the partitions' fill-entry gated flip-flops are the earliest sinks and
  the register files' clock pins the latest; the partition's tree must bring them level and be routed again.
  Flat hold misses by 3.1 ps at FF on one bus input that the top alone passes (pending row `flat_timing`, run
  flat_outline).
- ECO: the held-net ECO route and its fix rounds are still the committed ECO scheme. Neither level needed an
  ECO at this outline. A trial of the router's incremental mode, the scheme to keep, on the previous routed
  partition had not ended clean at this commit.
- Flat IR at 1.25 x peak, the top's IR at the workload with the partitions counted, and memory BIST and scan
  flush on the cluster's final netlist have not been run on the new outline.
- Release 1.0 waits for SIGNOFF PASS at the top.
- The partition's and top's SDC hold `scan_en` at 1 in shift mode, where OpenSTA passes no rising clock through
  the kit's clock gate, so the flow's own shift timing skips the flip-flops behind the gates (sign-off times
  them).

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
| `make synth floorplan pdn place cts grt route eco final views` | partition stages (`make -f flow/flow.mk LEVEL=rf_part ...`), each with a checkpoint database in `build/rf_part/`, and its hand-off views; `eco` repairs the routed database on extracted parasitics and routes the changed nets with the router's incremental mode (`7_eco`); the setting `final_input` picks the final stage's database (`7_route`, since the route ends clean) |
| `make rf_cluster-route`, `rf_cluster-eco` and `rf_cluster-final` | top stages in `build/rf_cluster/`, against views of a partition database (`RFC_PART_ODB=...`, `build/rf_part/6_grt.odb` in `make handoff`); `rf_cluster-eco` is the same incremental ECO, and the final stage reads the detailed route unless `RFC_FINAL_INPUT` names the ECO database |
| `make rf_cluster-handoff` | the top's hand-off views in `build/rf_cluster/handoff/`, and `rf_cluster-handoff-check` |
| `make handoff`, `make handoff-check` | GDS and views of both levels from their final databases, and their check |
| `make test-sram-reads` | partition bench with a checker on the SRAM read enables, against the operand reads |
| `make signoff` | both levels to GDS, both sign-off runs (recorded) and every own check with its bad case (hours) |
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
| `flow/` | Yosys and OpenROAD stage scripts and settings by level |
| `scripts/` | floorplan, scan and Vt checks |
| `murphi/` | the two Murphi models |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `doc/` | specification, interface, review table, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bench cases and bad inputs of the project's own checks |
