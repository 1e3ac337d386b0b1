# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

<img src="runs/img/rf_part_final.png" width="360" alt="rf_part routed">

*rf_part routed at commit 5bcf512 (108.5 x 101.0 um): read-transfer and bank SRAMs on the west and east edges
under their own M5 straps, the write-transfer file inboard in the northeast, engine pins south, bus pins
north.*

The design is not signed off. The partition is routed to GDS with its hand-off views, and its whole sign-off
run fails on three routing violations, with its static drop and three slew pins on the pending list. The top
is rebuilt with its own scan chains and routed to GDS against the partition's global-route views, with 302
routing violations left on its clock trunk and core_clk hold missing by up to 21.1 ps at FF; its sign-off run
is the next work (see Status). The RTL is frozen at
commit 81af2af.

## Targets and measured results

Figures come from the runs recorded in `runs/`, at the commit given. "Sign-off" is the `signoff` command's
whole run of that level; other figures are the flow's or the project's own checks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | sign-off +7.7 ps setup (worst of func, mbist and shift), to a fill-entry clock gate's enable | rf_part_final, 5bcf512 |
| Bus clock, partition | 667 MHz at SS, 45 ps setup uncertainty | met in the same sign-off run (every setup item passes) | rf_part_final, 5bcf512 |
| Hold at SS, TT and FF | 8 ps uncertainty | partition sign-off +5.5 ps (FF, to an SRAM write-data pin) | rf_part_final, 5bcf512 |
| Top timing | same clocks, tck 50 MHz | after global route at SS: core +44.5 ps, bus +131.8 ps; hold at FF +9.8 ps | rf_cluster_route, 2a3260c |
| Top routing | no violation | 302 after 25 passes, 294 of them Rect Only on the clock trunk | rf_cluster_route, 2a3260c |
| Top timing, routed and extracted | setup and hold at least 0 | SS setup core +61.8 ps, bus +98.4 ps; core_clk hold -12.6 ps (SS) and -21.1 ps (FF), misses | rf_cluster_route, 6d29ec1 |
| Flat timing through both levels | setup and hold at least 0 | both final netlists and SPEF, func: setup +10.1 ps (SS); hold -10.6 ps (SS) and -11.4 ps (FF), misses at engine event inputs to top flip-flops | flat_checks, 6eb8751 |
| Operand reads per cycle | at least 2.0 | 2.000 (both benches) | partition sign-off, rf_part_final |
| Write-backs per cycle | at least 1.0 | 1.000 | partition sign-off |
| Read latency | at most 4 core cycles | 4 | partition sign-off |
| Push beats per bus cycle | at least 1.0 | 1.000 (cluster bench) | bench workload |
| Core clock insertion / skew | 595 ps / 100 ps through both levels | flat timing on both final netlists at SS: 579.4 ps / 95.8 ps | flat_checks, 6eb8751 |
| SLVT share | at most 25% of instances | 0.00% (routed partition, top after global route) | `make vt-share`, 33dccf6 |
| Partition utilization at RTL freeze | 52% | 46.3% placed, 49.7% routed | `make utilization`, rf_part_final |
| Channels between partitions | at most 12 um | 9.882 to 10.314 um | `make utilization`, rf_cluster_route |
| Static IR drop per rail | 3% at 1.25 x peak; 0.4% partition and 2.0% top at workload power | partition sign-off: 0.445% VDD (miss), VSS passes, at 38.9 mW; own flat figure at 1.25 x peak: 1.76% VDD, 1.05% VSS; top not yet judged by sign-off | rf_part_final, flat_checks |
| Power | none | partition 38.9 mW at the workload | partition sign-off |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | BIST passes (2,565 core cycles) and fails with a fault; 18 of 18 chains flush, 40,083 flip-flops | flat_checks |
| Coverage | 90% of lines and branches | passes at both levels | partition sign-off; cluster `--only coverage` |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,045 synthesized; top 30,334 (plan corrected in the specification) | synthesis |

## Status

Closed:

- Specification, interface specification and review table in `doc/`; Murphi models (`make model`).
- RTL of both levels at full size, frozen at commit 81af2af, with the project's own SRAM models.
- Self-checking benches of both levels on one reference model; the four-state reset run (`make xcheck`).
- Partition: placement, clock trees, global route, detailed route, fill, GDS and views (LEF, Liberty at SS, TT
  and FF each in a session of its own, netlist, SPEF, SDC per mode). Its whole sign-off run passes every check
  but routing, ir and electrical: setup, hold, DRC, LVS, equivalence, gate simulation, coverage, mutants,
  crossings and constraints.
- Top: scan chains of its own (16 on core_clk, 17 on bus_clk), partitions on the M5 track pitch, clock trunk,
  trees and global route without overflow.
- Own checks, each with a bad case: floorplan, scan flush, SLVT share, utilization and channels, insertion and
  skew, flat timing, flat IR with IR maps, memory BIST through the TAP and scan flush on gate netlists.

Open:

- Partition: three routing violations near VSS via stacks of the 2.7 um grid, 0.445% drop at the SRAM clock
  buffer beside `u_wtf` (the SRAM grid's 2 um halo keeps the core straps away), and three pins up to 4.9 ps
  over the slew limit. The ECO stage (`make eco`) repairs slew and hold on extracted parasitics, but its
  incremental route failed (491,245 violations in its first pass), so the final stage reads the routed
  database.
- Top: detailed route leaves 302 violations, 294 of them Rect Only on the clock trunk's double-width nets
  (run rf_cluster_route); the trunk's rule must change before the next route. core_clk hold at the routed top
  misses by up to 21.1 ps at FF and needs a hold ECO. The top's hand-off LEF and Liberty and its whole
  sign-off run are not done.
- Flat timing on both final netlists ran in func mode at SS and FF only: hold misses by up to 11.4 ps at the
  engine event inputs. The memory BIST and scan simulations ran with the top's global-route netlist, not its
  final one.
- The partition's and top's SDC hold `scan_en` at 1 in shift mode, where OpenSTA then passes no rising clock
  through the kit's clock gate, so the flow's own shift timing skips the flip-flops behind the gates (sign-off
  times them). The flat timing script leaves the gates' test enable unknown instead.
- Hold margin at FF inside the partition is +5.5 ps.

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
