# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

<img src="runs/img/rf_cluster_column_leaves.png" width="640" alt="rf_cluster routed">

*rf_cluster routed (run column_leaves, 461.9 x 232.2 um): eight partitions of 103.0 x 96.1 um, the north
row mirrored, the spine between the rows, the clock trunks' repeaters (red) from the southwest corner.*

The present RTL is revision 1 of the top (the credit stall register and ID 0x1052_4601) with mends of the
partition's reset release and of the BIST status crossing. It is not signed off: both levels are built to
their hand-off views from an empty build folder (run mends_build, flow of commit 61ff1e1), and the sign-off
runs with the release bars and the own checks of both levels are still to run. Release 1.3 (commit 561618e, run
release_repeat, RELEASE PASS) is the last signed-off release; its RTL is revision 0 without the mends. The
commit that marks each release is given in [runs/releases.rst](runs/releases.rst).

## Targets and measured results

"Sign-off" is the `signoff` command's whole run of that level, and other figures come from the project's own
checks. The table gives release 1.3 and not the present RTL. Every figure below comes from run
release_repeat, one `make signoff` at commit 873fcb6, and a row names any other run that it rests on. Run release_stages at commit 85c57a9, on the same databases, gave every
figure the same. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with the release bars | release_repeat, 873fcb6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the release bars (drc on 226 of 1,128 windows) | release_repeat, 873fcb6 |
| Core and bus clock, partition | 1.0 GHz and 667 MHz at SS, 5% OCV, setup uncertainty 30 and 45 ps | setup +22.1 ps (func and mbist, SS) | release_repeat, 873fcb6 |
| Hold, partition | at least 0 at SS, TT and FF, 8 ps uncertainty | +7.3 ps FF, +15.1 ps TT, +19.9 ps SS | release_repeat, 873fcb6 |
| Top timing | same clocks, tck 50 MHz | sign-off: setup +77.2 ps (SS), hold +10.5 ps (FF), +19.6 ps (TT), +25.2 ps (SS), every mode | release_repeat, 873fcb6 |
| Routing and drc | no violation | partition ECO route clean at pass 7 (run capture_hold), top ECO route clean at pass 3 (run column_leaves); sign-off routing and drc pass at both levels (258 rules) | release_repeat, 873fcb6 |
| Slew | 0.32 ns | partition worst 0.276 ns; top worst 0.282 ns | release_repeat, 873fcb6 |
| Flat timing through both levels | setup and hold at least 0 in 9 sessions | setup +22.1 ps SS; hold +22.8 ps SS, +15.2 ps TT, +7.3 ps FF: pass in all 9 | release_repeat, 873fcb6 |
| Core clock insertion and skew from the corner pin | 595 ps and 100 ps (targets 585 ps and 95 ps) | flat at SS: 556.5 ps and 90.3 ps; skew 68.7 ps at FF, 76.4 ps at TT | release_repeat, 873fcb6 |
| Clock spread of each level | none | top: partition core_clk pins 7.5 ps apart (run column_leaves); partition: core_clk sinks 70.1 ps, SRAM clock pins 17.8 ps before the latest flip-flop (run capture_hold) | release_repeat, 873fcb6 |
| Operand reads per cycle | at least 2.0 | 2.000 (sign-off benches of both levels) | release_repeat, 873fcb6 |
| Write-backs per cycle | at least 1.0 | 1.000 (sign-off benches of both levels) | release_repeat, 873fcb6 |
| Operand read latency | at most 4 core cycles, address to data at the block edge | 4 (sign-off benches of both levels) | release_repeat, 873fcb6 |
| Fill to read | a fill written into the fill buffer is returned to a read issued the next core cycle | the partition's sign-off bench passes, comparing every read with the reference model, which returns a fill from the cycle after its write (case `fills` reads a register on both ports every cycle across two fills of it) | release_repeat, 873fcb6 |
| Push beats per bus cycle | at least 1.0 | 1.000 (cluster sign-off bench) | release_repeat, 873fcb6 |
| SLVT share | at most 25% of instances | 0.00% at both levels (`make vt-share`) | release_repeat, 873fcb6 |
| Partition utilization | 52% at RTL freeze | 52.0% at freeze, 51.3% placed, 55.2% routed (`make utilization`) | release_repeat, 873fcb6 |
| Die | rf_part at most 9,900 um2, rf_cluster at most 108,700 um2 | 9,898 um2 (102.978 x 96.120 um); 107,274 um2 (461.912 x 232.240 um) | release_repeat, 873fcb6 |
| Channels between partitions | at most 12 um | 9.774 to 10.206 um (`make utilization`) | release_repeat, 873fcb6 |
| Static IR drop per rail | 0.4% partition and 2.0% top at the workload; 3% flat at 1.25 x peak | partition 0.215% VDD, 0.207% VSS; top 1.13% VDD, 1.39% VSS at 323.4 mW with the partitions counted (sign-off) | release_repeat, 873fcb6 |
| Flat IR drop, judged on the worse of two solves | 3% at 1.25 x peak | OpenROAD's analysis 1.67% VDD, 1.91% VSS; the project's own solve 1.22% VDD, 1.34% VSS, at 312.1 mW | release_repeat, 873fcb6 |
| Power at the workload | none | partition 38.9 mW; cluster 323.4 mW, each partition counted at its own 38.9 mW | release_repeat, 873fcb6 |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 100% lines, 99.7% branches | release_repeat, 873fcb6 |
| Mutants | the command's bars | partition 96.7% (100% control), top 100% (100% control); survivor 11 is caught by `make test-sram-reads` | release_repeat, 873fcb6 |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | BIST passes on the final netlists (2,565 core cycles, status read after 2,700) and fails with one faulty SRAM model; 18 of 18 chains flush (40,083 flip-flops), partition 2 of 2 (4,198) | release_repeat, 873fcb6 |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,045 synthesized; top 30,256 | release_repeat, 873fcb6 (sign-off figure `synth_cells`) |

## Status

Closed:

- Specification, interface specification, integration notes and review table in `doc/`, and the Murphi
  models (`make model`).
- RTL of both levels at full size, frozen at commit 81af2af and changed since by revision 1 of the top and
  the mends of commit 61ff1e1, with self-checking benches of both levels on one
  reference model, the four-state reset run and the SRAM read check.
- Release 1.3 (revision 0) signed off at both levels with the release bars, flat timing, insertion and skew in all
  9 sessions, flat IR, memory BIST and all 18 scan chains on the final netlists, and `make handoff` with its
  check: release 1.3, one `make signoff` with RELEASE PASS in 116 minutes (run release_repeat).
- The top's stages read the partition's hand-off views of its final database, and the top's hold margins
  are read against them (runs capture_hold, column_leaves).
- Each level's clock balance comes from its clock-tree stage, and no ECO edits a clock net: the partition
  feeds each SRAM's clock buffers from the tree level nearest the flip-flops' mean (run clock_stage_balance),
  and the top gives each column a driver of its own and each partition pin a leaf buffer (run
  column_leaves).
- The flow's shift timing covers the flip-flops behind clock gates (run shift_timing). Flat IR is judged on
  the worse of OpenROAD's and the own solve (run flat_ir_tool). The clock reports of each level's tree,
  global route and final stages replace the trial scripts.

Open:

- The top's columns differ by 7.3 ps routed, from the nets between each column's driver and its leaf
  buffers, which the router lays on M4 with 8.5 to 12.4 fF (run column_leaves, section 4).
- The SRAM views are the kit's estimates, and drc is judged on the command's sample of windows (the
  integration notes say what this leaves to the chip).
- The present RTL (revision 1 and the mends) is not signed off. The final databases of run mends_build read,
  in the flow's own stage reports, setup +21.7 ps (partition) and +25.5 ps (top, bus_clk) at SS and hold
  +3.6 ps and +10.6 ps at FF. The partition's outline is now a setting frozen at the RTL freeze's 102.978 x
  96.12 um. Both levels' sign-off runs with the release bars, flat timing, insertion, flat IR (now with the Specification's
  0.40 ohm/sq on M8 and M9), the gate-level runs and the hand-off check are still to run, by one
  `make signoff`.
- Sign-off runs on the databases of run mends_build, without the release bars: the partition passes every
  check of the design (28) and fails only the comparison with release 1.3's record (wire 2.1% longer); the
  top fails routing on three M6 spacing misses beside the east clock trunks, which the detailed router
  reported clean (listed in `signoff/pending`), and its drc, mutants and goals had not ended.
- Functional ECO 1 built revision 1 on release 1.3's routed top (run eco1_first) and was not signed off.
  Revision 1 is now built from the RTL, so the ECO's scripts (`flow/eco.mk`, `flow/rf_cluster_eco1/`), its
  patches (`eco/`) and its sign-off configuration (`signoff/rf_cluster_eco1.toml`) are outside the build and
  CI. They run at commit fc6351b.

## Tools

The project needs the installed `signoff` command (the project's sign-off, see `signoff help`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs Rumur (Debian package `rumur`).

## Use

`make test` is the test command, and CI runs it through `.ci/run`. It runs four lanes side by side: each
level's `signoff run --only lock,design,bench,coverage,mutants`, the partition flow through placement with its
floorplan check, its bad cases and `signoff run --early`, and the top's early run with the four-state reset
run, the SRAM read check and the BIST status order check, each with its failing case. The main targets are
listed below.

| Command | What it does |
|---|---|
| `make synth floorplan pdn place cts grt route eco final views` | partition stages, each with a checkpoint database in `build/rf_part/`, and its hand-off views |
| `make rf_cluster-route`, `rf_cluster-eco`, `rf_cluster-final` | top stages in `build/rf_cluster/`, timing the partitions by the partition's hand-off views (`RFC_PART_VIEWS`) |
| `make handoff`, `make handoff-check` | GDS and views of both levels from their final databases, and their check |
| `make signoff` | the partition to GDS, then the top's build beside the partition's sign-off runs, then the top's sign-off runs and the flat and own checks with their bad cases; each level's sign-off run is recorded in `runs/signoff.csv` and followed by its run with the release bars; builds and checks share `RELEASE_JOBS` slots, ending with RELEASE PASS or the failed checks |
| `make signoff-release` | both sign-off runs with the release bars alone |
| `make flat-timing`, `make flat-ir` | flat timing through both levels in every mode and corner, and static IR drop at 1.25 times peak power with IR maps |
| `make gate-bist`, `make gate-scan` | memory BIST through the TAP and scan flush on the final netlists |
| `make rf_cluster-insertion` | core_clk insertion and skew from the corner pin at SS |
| `make check-floorplan`, `make utilization`, `make vt-share DATABASE=...` | floorplan and scan targets, utilization and channels, SLVT share |
| `make xcheck`, `make test-sram-reads`, `make test-bist-order` | four-state reset run of the cluster, the SRAM read check, and the check that each BIST done bit rises two core cycles after its fail bit |
| `make model` | the Murphi models (outside CI) |

Each own check has a `-bad` twin that must fail on a bad input. `build/` holds every generated file, and a
stage runs again when the content of its inputs changes.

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
| `doc/` | specification, interface specification, integration notes, review table, model checking |
| `runs/` | table of runs, releases, and a record of each run that decided something |
| `tests/cases/` | bench cases and bad inputs of the project's own checks |
