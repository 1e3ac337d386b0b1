# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

![rf_part placed](runs/img/rf_part_place.png)

*rf_part placed at commit 8355ad2 (108.5 x 101.0 um): read-transfer and bank SRAMs on the west and east
edges, the write-transfer file inboard in the northeast, engine pins south, bus pins north.*

The design is not signed off. The trial netlist of both levels is placed and timed, and the top has its clock
trunk, trees and global route. The partition is routed to GDS. The top's detailed routing, a hold ECO of the
partition and the full sign-off runs are the next work (see Status).

## Targets and measured results

Figures come from the runs recorded in `runs/`, at the commit given. Placed timing uses estimated parasitics
and ideal clocks, so it is an estimate of routed timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | rf_part +195.4 ps placed (8355ad2); routed, sign-off timing +34.6 ps (func), +25.3 ps (mbist) | rf_part_place, rf_part_signoff_layout (273da42) |
| Bus clock | 667 MHz at SS, 45 ps setup uncertainty | rf_part WNS +702.7 ps placed; +806.4 ps routed and extracted | rf_part_place, rf_part_route (273da42) |
| Top timing | same clocks, tck 50 MHz | after clock trees and global route at SS: core +51.3 ps, bus +123.5 ps, tck +4632.0 ps; hold at FF +6.6 ps | rf_cluster_cts_grt, see runs/ |
| Hold at SS and FF | 8 ps uncertainty | rf_part routed, sign-off timing: +21.2 ps at SS, +2.7 ps at FF | rf_part_signoff_layout, 273da42 |
| Operand reads per cycle | at least 2.0 | 2.000 (both benches) | bench workload, see Status |
| Write-backs per cycle | at least 1.0 | 1.000 (both benches) | bench workload |
| Read latency | at most 4 core cycles | 4 | bench workload |
| Push beats per bus cycle | at least 1.0 | 1.000 (cluster) | bench workload |
| Fill returned to a read issued the next core cycle | yes | checked by the benches' fill runs | bench fills, hazards |
| Core clock insertion / skew | 595 ps / 100 ps through both levels | 478.1 ps / 102.5 ps (miss) after the top's global route, partition latency from its clock-tree view | rf_cluster_cts_grt, see runs/ |
| SLVT share | at most 25% of instances | 0.00% (placed partition) | scan and Vt check, a1ad274 |
| Partition utilization at RTL freeze | 52% | 46.6% after placement (outline sized for 52% with repair and hold buffers) | rf_part_place, 8355ad2 |
| Channels between partitions | at most 12 um | 9.996 um | rf_cluster_place, 8d1c5c8 |
| Static IR drop per rail | 3% at 1.25 x peak (0.4% partition, 2.0% top at workload power) | partition, sign-off: 1.57% VDD, 1.59% VSS at the SRAMs (miss); top, early estimate: 1.58% and 1.45% at the partition pins, 12.8% and 13.9% at the worst top cell | rf_part_signoff_layout (273da42), rf_cluster_place (8d1c5c8) |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,050 (8355ad2); top 30,334 (8d1c5c8; plan corrected in the specification) | synthesis |

## Status

Closed:

- Specification, interface specification and review table in `doc/`.
- Murphi models of the credit links and the read pipeline (`make model`), with their counterexamples replayed
  as bench cases.
- RTL of both levels at full size, with the project's own SRAM models.
- Self-checking benches of both levels on one reference model (`tb/model/rf_model_pkg.sv`); the four-state
  reset run (`make xcheck`).
- Partition flow through placement, and the top through placement against the partition's placed views.
- Top clock trunk (M7 north, M6 east, BUFx12f on a double-width rule), clock trees and global route, with the
  own insertion and skew check (`make rf_cluster-insertion`).
- Scan flush simulation and the SLVT share check on the placed partition.

Open:

- The partition is routed, filled and streamed to GDS with its views. Sign-off of its timing, layout and decks
  passes setup, hold, DRC and LVS, and fails IR drop (1.59% against 0.4%, at the SRAMs) and slew on 19 pins
  (0.3345 ns against 0.32 ns). The function, logic and project groups have not been run on it.
- The top's detailed route did not converge (14,936 violations after its first pass); no top GDS yet.
- Core clock skew through both levels misses 100 ps by 2.5 ps after global route, from the spread of the top's
  own flip-flops; insertion (478.1 ps) meets 595 ps.
- Hold at FF on routed databases, and the flat timing and flat IR scripts.
- The top's own cells see up to 13.9% drop in the early IR estimate, in the west spine; the grid below M9 there
  needs work.
- The partition's `scan_en` net is not buffered in the placed partition, because case analysis holds it.
- RTL freeze is not declared.

## Tools

The project needs the installed `signoff` command (the project's sign-off; `signoff help`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs Rumur (Debian package `rumur`).

## Use

`make test` is the test command; CI runs it through `.ci/run`. It runs, for both levels, `signoff run --only
lock,design,bench,mutants`, the four-state reset run and its failing case, the partition flow through
placement with its floorplan check and that check's bad cases, and `signoff run --early` on the placed
partition and the synthesized top.

| Command | What it does |
|---|---|
| `make synth floorplan pdn place cts grt route eco final views` | partition stages, each with a checkpoint database in `build/rf_part/`, and its hand-off views |
| `make rf_cluster-route` and `rf_cluster-final` | top stages in `build/rf_cluster/`, against views of a partition database (`RFC_PART_ODB=...`) |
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

Each own check has a `-bad` twin that must fail on a bad input.

`build/` holds every generated file; a stage reruns when the content of its inputs changes.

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
