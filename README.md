# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

<img src="runs/img/rf_part_final.png" width="360" alt="rf_part routed">

*rf_part routed (run rf_part_final, rebuilt at commit 9fe8314; 108.5 x 101.0 um): read-transfer and bank
SRAMs on the west and east edges under their own M5 straps, the write-transfer file inboard in the northeast,
engine pins south, bus pins north.*

<img src="runs/img/rf_cluster_eco.png" width="720" alt="rf_cluster routed">

*rf_cluster after its ECO (run eco_route, commit 9fe8314; 483.9 x 242.0 um): eight partitions, the north row
mirrored, the spine between the rows, the clock trunks from the southwest corner.*

The design is not signed off. The partition is routed to GDS with its hand-off views; its
whole sign-off run at commit 9fe8314 ends OPEN: 25 checks pass, and routing (3 violations), ir (0.445% on VDD)
and electrical (3 slew pins) stand in `signoff/pending`. An ECO stage now repairs and routes a routed
database without rerouting the rest, and cleared the partition's slew pins and routing violations, but left
corner-spacing markers against the nets it held, so the partition's final stage reads the routed database. The top, after its ECO (hold, slew and the clock trunk's
rule), is routed to GDS with 9 router violations; its first whole sign-off run found four faults that are now
fixed (run rf_cluster_signoff), and its second whole run is the one in `runs/signoff.csv` once it lands (see
Status). The RTL's logic is frozen at commit 81af2af; only its assertions changed since, with synthesized
netlists byte-identical.

## Targets and measured results

Figures come from the runs recorded in `runs/`, at the commit given. "Sign-off" is the `signoff` command's
whole run of that level; other figures are the flow's or the project's own checks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | sign-off +7.7 ps setup (worst of func, mbist and shift), to a fill-entry clock gate's enable | rf_part_final, 9fe8314 |
| Bus clock, partition | 667 MHz at SS, 45 ps setup uncertainty | met in the same sign-off run (every setup item passes) | rf_part_final, 9fe8314 |
| Hold at SS, TT and FF, partition | 8 ps uncertainty | sign-off +5.5 ps (FF, to an SRAM write-data pin) | rf_part_final, 9fe8314 |
| Top timing | same clocks, tck 50 MHz | sign-off on the ECO'd top, every mode: setup +103.4 ps (SS), hold +3.7 ps (FF), +14.1 ps (TT), +22.5 ps (SS); -6.3 ps at FF before the ECO | eco_route, 9fe8314 (sign-off run in progress) |
| Top routing | no violation | 9 left by the ECO route (6 end-of-line keep-out, 3 metal spacing); sign-off routing: 176 markers (169 corner spacing between rerouted and held nets; 35,670 before the patch fix); drc not yet reported | eco_route, 9fe8314 |
| Top slew | 0.32 ns | sign-off electrical passes (11 pins over before the ECO) | eco_route, 9fe8314 |
| Flat timing through both levels | setup and hold at least 0 | both final netlists after the top's ECO, 9 sessions: setup +9.1 ps (SS), hold 0.0 ps (FF, engine event input), +7.6 ps (TT), +13.6 ps (SS); hold was -11.4 ps before the ECO | flat_eco, 9fe8314 |
| Operand reads per cycle | at least 2.0 | 2.000 (both benches) | partition sign-off |
| Write-backs per cycle | at least 1.0 | 1.000 | partition sign-off |
| Read latency | at most 4 core cycles | 4 | partition sign-off |
| Push beats per bus cycle | at least 1.0 | 1.000 (cluster bench) | bench workload |
| Core clock insertion / skew | 595 ps / 100 ps through both levels | flat timing on the ECO'd top at SS: 584.9 ps / 102.4 ps (skew misses; 579.4 / 95.8 ps before the ECO, run flat_checks) | flat_eco, 9fe8314 |
| SLVT share | at most 25% of instances | 0.00% (routed partition, top after global route) | `make vt-share`, 33dccf6 |
| Partition utilization at RTL freeze | 52% | 46.3% placed, 49.7% routed | `make utilization`, rf_part_final |
| Channels between partitions | at most 12 um | 9.882 to 10.314 um | `make utilization`, rf_cluster_route |
| Static IR drop per rail | 3% at 1.25 x peak; 0.4% partition and 2.0% top at workload power | partition sign-off 0.445% VDD (miss), VSS passes, at 38.9 mW; top sign-off passes: 1.22% VDD, 1.21% VSS before the ECO; own flat figure at 1.25 x peak: 1.76% VDD, 1.05% VSS | rf_part_final, rf_cluster_signoff, flat_checks |
| Power | none | partition 38.9 mW at the workload | partition sign-off |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | on both final netlists after the top's ECO: BIST passes (2,565 core cycles, status read through the TAP after 2,700) and fails with a fault in one SRAM; 18 of 18 chains flush, 40,083 flip-flops | flat_eco, 9cebf7c |
| Coverage | 90% of lines and branches | passes at both levels | partition sign-off; top sign-off |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,045 synthesized; top 30,334 (plan corrected in the specification) | synthesis |

## Status

Closed:

- Specification, interface specification and review table in `doc/`; Murphi models (`make model`).
- RTL of both levels at full size, frozen at commit 81af2af, with the project's own SRAM models. Its eleven
  assertions now wait for a reset held 12 cycles, since gate simulation starts from power-up values (commits
  de053b2, 7028612; synthesized netlists unchanged).
- Self-checking benches of both levels on one reference model; the four-state reset run (`make xcheck`).
- Partition: placement, clock trees, global route, detailed route, fill, GDS and views (LEF, Liberty at SS, TT
  and FF each in a session of its own, netlist, SPEF, SDC per mode). Its whole sign-off run (commit 9fe8314,
  `runs/signoff.csv`) passes every check but routing, ir and electrical, which stand in `signoff/pending`.
- Top: scan chains of its own (16 on core_clk, 17 on bus_clk), partitions on the M5 track pitch, clock trunk,
  trees, global and detailed route, ECO (slew, hold, trunk rule), fill and GDS with the partition's merged.
- ECO stage at both levels that routes only the nets it reopens (`flow/scripts/eco_route.tcl`, run eco_route).
- Four faults found by the top's first whole sign-off run, fixed (run rf_cluster_signoff): assertions on
  power-up state, the GDS's north row one partition height low, four M2 stubs lost in the GDS, and the top's
  patches lost to extraction.
- Own checks, each with a bad case: floorplan, scan flush, SLVT share, utilization and channels, insertion and
  skew, flat timing, flat IR with IR maps, memory BIST through the TAP and scan flush on gate netlists.

Open:

- Partition: three routing violations near VSS via stacks, 0.445% drop at the SRAM clock buffer beside `u_wtf`
  (the SRAM grid's 2 um halo keeps the core straps away), and three pins up to 4.9 ps over the slew limit. The
  ECO clears the first and the last, but its route leaves corner-spacing markers (257 at sign-off) between the
  nets it reroutes and those it holds, which the router beside special nets does not see; the final stage
  therefore reads the routed database (run eco_route).
- ECO route: keep clock and high-fanout nets out of its reopened set, and check the copied wires with the
  router's own checker before the copy lands.
- Top: sign-off's whole run on the ECO'd top (commit 9fe8314) was still running drc when this landed. Every
  check that had reported passed, gatesim (22 of 22), lvs (7 of 7), slack, electrical, ir and mutants among
  them, except routing: 176 markers, 169 of them corner spacings (M2 57, M3 112) between nets that the ECO rerouted and nets
  it held, as on the partition, and 7 on M6 at the bus_clk and core_clk ports in the southwest corner, where the
  port nets keep the trunk's wide rule (pending row rf_cluster:routing). Flat timing on the ECO'd top reads
  102.4 ps of core_clk skew at SS against 100 ps (95.8 ps before the ECO). The top's hand-off LEF and Liberty
  are not written.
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
| `make synth floorplan pdn place cts grt route eco final views` | partition stages, each with a checkpoint database in `build/rf_part/`, and its hand-off views; `eco` repairs the routed database and routes the nets it reopens, then routes again at any violation left (`7_fix`) |
| `make rf_cluster-route`, `rf_cluster-eco` and `rf_cluster-final` | top stages in `build/rf_cluster/`, against views of a partition database (`RFC_PART_ODB=...`, `build/rf_part/6_grt.odb` for the current top) |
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
