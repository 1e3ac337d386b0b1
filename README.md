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

<img src="runs/img/rf_cluster_fix.png" width="720" alt="rf_cluster routed">

*rf_cluster after its ECO and one fix round (run eco_rounds, commit 708f4d7; 483.9 x 242.0 um): eight
partitions, the north row mirrored, the spine between the rows, the clock trunks' repeaters (red) from the
southwest corner.*

The design is not signed off. Both levels are routed to GDS with their hand-off views, and the sign-off
command has run in full on both, drc included. The partition's run (commit 9fe8314) ends OPEN: 25 checks pass,
and routing (3 violations), ir (0.445% on VDD) and electrical (3 slew pins) stand in `signoff/pending`. The
top's latest whole run (run rf_cluster_signoff, on the database that commit 6f448e0 builds) also ends OPEN:
26 checks pass, timing, lvs, gate simulation and IR among them, and routing and drc fail only on listed rows.
Those are 125 corner spacings between nets that the ECO rerouted and nets it held, the clock trunk's double
width on M6 and M7, which the deck forbids as an even multiple of the minimum, and M4 edges at the partition's
SRAM pin vias, which the partition's own run passes (a row of the command's own). The ECO route beside held
nets cannot be cleaned by rounds (run eco_rounds), so the partition's ECO database is to be routed again in
full (`make reroute`); timed flat, that ECO's moved SRAM clock buffer and split register-file clocks gave
98.6 ps of skew against 100. The RTL's logic is frozen at commit 81af2af; only its assertions changed since,
with synthesized netlists byte-identical.

## Targets and measured results

Figures come from the runs recorded in `runs/`, at the commit given. "Sign-off" is the `signoff` command's
whole run of that level; other figures are the flow's or the project's own checks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | sign-off +7.7 ps setup (worst of func, mbist and shift), to a fill-entry clock gate's enable | rf_part_final, 9fe8314 |
| Bus clock, partition | 667 MHz at SS, 45 ps setup uncertainty | met in the same sign-off run (every setup item passes) | rf_part_final, 9fe8314 |
| Hold at SS, TT and FF, partition | 8 ps uncertainty | sign-off +5.5 ps (FF, to an SRAM write-data pin) | rf_part_final, 9fe8314 |
| Top timing | same clocks, tck 50 MHz | sign-off on the top after its ECO and fix round, every mode: setup +102.9 ps (SS), hold +3.6 ps (FF), +14.2 ps (TT), +22.5 ps (SS); -6.3 ps at FF before the ECO | rf_cluster_signoff, 6f448e0 |
| Top routing and drc | no violation | sign-off routing: 125 corner spacings between rerouted and held nets (176 after the ECO alone, 35,670 before the patch fix); drc: the same corner spacings (M2.S.6 28, M3.S.6 95), 21 ends of the trunk's double-width wires (M6.W.3, M7.W.3), and 4,787 M4.W.3 edges at the partition's SRAM pin vias, a 'tool:' row | rf_cluster_signoff, eco_rounds, 6f448e0 |
| Top slew | 0.32 ns | sign-off electrical passes, worst 0.3113 ns at SS (11 pins over before the ECO) | rf_cluster_signoff, 6f448e0 |
| Flat timing through both levels | setup and hold at least 0 | both final netlists after the top's ECO and fix round, 9 sessions: setup +9.1 ps (SS), hold +1.0 ps (FF), +8.2 ps (TT), +13.4 ps (SS); hold was -11.4 ps before the ECO | flat_eco (after the fix round), 9ada420 |
| Operand reads per cycle | at least 2.0 | 2.000 (both benches) | partition sign-off |
| Write-backs per cycle | at least 1.0 | 1.000 | partition sign-off |
| Read latency | at most 4 core cycles | 4 | partition sign-off |
| Push beats per bus cycle | at least 1.0 | 1.000 (cluster bench) | bench workload |
| Core clock insertion / skew | 595 ps / 100 ps through both levels | flat timing at SS on the final netlists: 584.9 ps / 102.6 ps (skew misses; 579.4 / 95.8 ps before the top's ECO, run flat_checks); 585.3 / 98.6 ps with the partition's ECO, whose route is not clean yet (run eco_rounds) | flat_eco (after the fix round), 9ada420 |
| SLVT share | at most 25% of instances | 0.00% (routed partition, top after global route) | `make vt-share`, 33dccf6 |
| Partition utilization at RTL freeze | 52% | 46.3% placed, 49.7% routed | `make utilization`, rf_part_final |
| Channels between partitions | at most 12 um | 9.882 to 10.314 um | `make utilization`, rf_cluster_route |
| Static IR drop per rail | 3% at 1.25 x peak; 0.4% partition and 2.0% top at workload power | partition sign-off 0.445% VDD (miss), VSS passes, at 38.9 mW; top sign-off passes: 1.22% VDD, 1.21% VSS at 323.1 mW; own flat figure at 1.25 x peak: 1.76% VDD, 1.05% VSS | rf_part_final, rf_cluster_signoff, flat_checks |
| Power | none | partition 38.9 mW, cluster 323.1 mW at the workload | partition and top sign-off |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | on both final netlists after the top's ECO (the fix round left the netlist unchanged): BIST passes (2,565 core cycles, status read through the TAP after 2,700) and fails with a fault in one SRAM; 18 of 18 chains flush, 40,083 flip-flops | flat_eco, 9cebf7c |
| Coverage | 90% of lines and branches | passes at both levels | partition sign-off; top sign-off |
| Mutants | the command's bars | pass at both levels; survivors 99 (cluster, control) and 11 (partition), see Status | rf_cluster_signoff; partition sign-off |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,045 synthesized; top 30,334 (plan corrected in the specification) | synthesis |

## Status

Closed:

- Specification, interface specification and review table in `doc/`; Murphi models (`make model`).
- RTL of both levels at full size, frozen at commit 81af2af, with the project's own SRAM models. Its eleven
  assertions wait for a reset held 12 cycles, since gate simulation starts from power-up values (commits
  de053b2, 7028612; synthesized netlists unchanged).
- Self-checking benches of both levels on one reference model; the four-state reset run (`make xcheck`).
  The cluster bench now also leaves BYPASS through Test-Logic-Reset by `tms` and reads IDCODE (commit e55779c).
- Partition: placement, clock trees, global and detailed route, fill, GDS and views (LEF, Liberty at SS, TT
  and FF each in a session of its own, netlist, SPEF, SDC per mode). Its whole sign-off run (commit 9fe8314,
  `runs/signoff.csv`) passes every check but routing, ir and electrical, which stand in `signoff/pending`.
- Top: scan chains of its own, partitions on the M5 track pitch, clock trunk, trees, global and detailed
  route, ECO (slew, hold, trunk rule) with one fix round, fill, GDS with the partition's merged, and hand-off
  views (`make rf_cluster-handoff`: LEF, netlist, SPEF, Liberty per corner each in its own session, SDC per
  mode) with a check and its bad cases. Its whole sign-off run, drc included, is recorded (run
  rf_cluster_signoff).
- `make signoff` builds both levels to GDS with their views, runs both sign-off runs and every own check with
  its bad case, and fails at the end if any failed.
- Own checks, each with a bad case: floorplan, scan flush, SLVT share, utilization and channels, insertion and
  skew, flat timing, flat IR with IR maps, memory BIST through the TAP and scan flush on gate netlists, and the
  top's hand-off views.

Open:

- Routing after an ECO. The ECO route holds every other net as a special net, and the router does not see
  corner spacings whose corner lies on a held net. A check of the whole block now judges each database and
  agrees with sign-off's routing markers, but rounds of rerouting leave new markers as fast as they clear old
  ones (0.7 for each rerouted net on the partition, 0.24 on the top; run eco_rounds). The partition's ECO
  database is next routed again in full as ordinary nets (`make reroute`, about 105 minutes; a first run
  reached its second pass, at 2,756 violations after the first, and was stopped at this landing); the final
  stage reads the routed database until that result is judged. The top keeps 125 markers after one round.
- Partition: three routing violations near VSS via stacks, 0.445% drop at the SRAM clock buffer beside
  `u_wtf`, and three pins up to 4.9 ps over the slew limit, all repaired by the ECO (moved buffer, slew
  buffers), whose route is the open item above.
- Top drc: the clock trunk's double width on M6 and M7 is an even multiple of the minimum width, which the
  deck forbids at the wires' ends (21 markers); the trunk rule needs an odd multiple, with the top's ECO run
  again. The M4 markers at the partition's SRAM pin vias are the command's (a 'tool:' row): the partition's
  own run passes the same GDS.
- Flat timing: core_clk skew 102.6 ps against 100 on the current final netlists (run flat_eco). With the
  partition's ECO it reads 98.6 ps, but hold at FF then misses by 1.5 ps on six paths from the partitions'
  `pull_data` flip-flops into the top, which the top's ECO repaired against the partition's global-route
  views. Once the partition's final database changes, the top's ECO must read the partition's final views.
- Surviving mutants (the bars are met): in the cluster's control draw, 99 (`fill_ingress.sv:160`, the freed
  count's Gray copy enabled every cycle) only delays each returned credit by one core cycle, which no port
  figure of the specification bounds; in the partition, 11 (`gpr_file.sv:66`, bank B read also during a
  read-transfer read) changes no port, since that read's data is never selected.
- The partition's and top's SDC hold `scan_en` at 1 in shift mode, where OpenSTA then passes no rising clock
  through the kit's clock gate, so the flow's own shift timing skips the flip-flops behind the gates (sign-off
  times them). The flat timing script leaves the gates' test enable unknown instead.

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
| `make synth floorplan pdn place cts grt route eco reroute final views` | partition stages, each with a checkpoint database in `build/rf_part/`, and its hand-off views; `eco` repairs the routed database and routes the nets it reopens, then runs fix rounds judged by a check of the whole block (`7_fix`); `reroute` routes every net of the ECO database again (`7_reroute`); the setting `final_input` picks the final stage's database |
| `make rf_cluster-route`, `rf_cluster-eco` and `rf_cluster-final` | top stages in `build/rf_cluster/`, against views of a partition database (`RFC_PART_ODB=...`, `build/rf_part/6_grt.odb` for the current top) |
| `make rf_cluster-handoff` | the top's hand-off views in `build/rf_cluster/handoff/`, and `rf_cluster-handoff-check` |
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
