# Okushiri-RF

Okushiri-RF is the register-file cluster of eight packet engines, built in ASAP7 for a 1.0 GHz core clock.
The top level, `rf_cluster`, places eight copies of the hardened partition `rf_part`, one per engine, and
carries two 64-bit push buses and a 64-bit pull bus on a 667 MHz bus clock between the memory engines and the
partitions. Each partition holds an engine's general-purpose, read-transfer and write-transfer files in five
SRAM macros, serves two operand reads and one write-back every core cycle, and merges push fills through a
24-entry fill buffer. The top adds the push spine and pull arbiter, in-band configuration, event routing, a
test access port and the memory BIST sequencer.

<img src="runs/img/rf_cluster_mends_release.png" width="640" alt="rf_cluster routed">

*rf_cluster routed (run mends_release, 461.9 x 232.2 um): eight partitions of 103.0 x 96.1 um, the north
row mirrored, the spine between the rows, the clock trunks' repeaters (red) from the southwest corner.*

The present RTL is revision 1 of the top (the credit stall register and ID 0x1052_4601) with mends of the
partition's reset release and of the BIST status crossing and its mask. Release 1.4 signs it off: both levels
give SIGNOFF PASS with the release bars, and the flat and own checks pass, in one `make signoff` with RELEASE
PASS (run mends_release, at commit c664d80). The commit that marks each release is given in
[runs/releases.rst](runs/releases.rst).

## Targets and measured results

"Sign-off" is the `signoff` command's whole run of that level, and other figures come from the project's own
checks. Every figure below comes from run mends_release, one `make signoff` at commit c664d80, and a row names
any other run that it rests on. The partition's databases were built by run mends_build (flow of commit
61ff1e1) and the top's by run mends_release (flow of commit b4d3c84). Runs are recorded in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with the release bars | mends_release, c664d80 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the release bars (drc on 226 of 1,128 windows) | mends_release, c664d80 |
| Core and bus clock, partition | 1.0 GHz and 667 MHz at SS, 5% OCV, setup uncertainty 30 and 45 ps | setup +21.7 ps (func and mbist, SS) | mends_release, c664d80 |
| Hold, partition | at least 0 at SS, TT and FF, 8 ps uncertainty | +7.2 ps FF, +13.6 ps TT, +24.8 ps SS | mends_release, c664d80 |
| Top timing | same clocks, tck 50 MHz | sign-off: setup +117.5 ps (SS), hold +10.2 ps (FF), +19.1 ps (TT), +30.1 ps (SS), every mode | mends_release, c664d80 |
| Routing and drc | no violation | partition ECO route clean at pass 5 (run mends_build), top route clean at pass 5 and ECO route at pass 4 (run mends_release); sign-off routing and drc pass at both levels (258 rules) | mends_release, c664d80 |
| Slew | 0.32 ns | partition worst 0.279 ns; top worst 0.287 ns | mends_release, c664d80 |
| Flat timing through both levels | setup and hold at least 0 in 9 sessions | setup +21.7 ps SS; hold +24.9 ps SS, +14.1 ps TT, +7.2 ps FF: pass in all 9 | mends_release, c664d80 |
| Core clock insertion and skew from the corner pin | 595 ps and 100 ps (targets 585 ps and 95 ps) | flat at SS: 548.4 ps and 86.4 ps; skew 69.8 ps at FF, 74.9 ps at TT | mends_release, c664d80 |
| Clock spread of each level | none | top: partition core_clk pins 7.0 ps apart; partition: core_clk sinks 64.1 ps, SRAM clock pins 17.0 ps before the latest flip-flop (run mends_build) | mends_release, c664d80 |
| Operand reads per cycle | at least 2.0 | 2.000 (sign-off benches of both levels) | mends_release, c664d80 |
| Write-backs per cycle | at least 1.0 | 1.000 (sign-off benches of both levels) | mends_release, c664d80 |
| Operand read latency | at most 4 core cycles, address to data at the block edge | 4 (sign-off benches of both levels) | mends_release, c664d80 |
| Fill to read | a fill written into the fill buffer is returned to a read issued the next core cycle | the partition's sign-off bench passes, comparing every read with the reference model, which returns a fill from the cycle after its write (case `fills` reads a register on both ports every cycle across two fills of it) | mends_release, c664d80 |
| Push beats per bus cycle | at least 1.0 | 1.000 (cluster sign-off bench) | mends_release, c664d80 |
| SLVT share | at most 25% of instances | 0.00% at both levels (`make vt-share`) | mends_release, c664d80 |
| Partition utilization | 52% at RTL freeze | 52.1% at freeze (the outline is kept at its size of the freeze, 52.0%), 51.3% placed, 55.2% routed (`make utilization`) | mends_release, c664d80 |
| Die | rf_part at most 9,900 um2, rf_cluster at most 108,700 um2 | 9,898 um2 (102.978 x 96.120 um); 107,274 um2 (461.912 x 232.240 um) | mends_release, c664d80 |
| Channels between partitions | at most 12 um | 9.774 to 10.206 um (`make utilization`) | mends_release, c664d80 |
| Static IR drop per rail | 0.4% partition and 2.0% top at the workload; 3% flat at 1.25 x peak | partition 0.201% VDD, 0.207% VSS; top 1.13% VDD, 1.39% VSS at 324.0 mW with the partitions counted (sign-off) | mends_release, c664d80 |
| Flat IR drop, judged on the worse of two solves | 3% at 1.25 x peak | OpenROAD's analysis 1.73% VDD, 2.00% VSS; the project's own solve 1.22% VDD, 1.41% VSS, at 314.5 mW, with M8 and M9 at the Specification's 0.40 ohm/sq | mends_release, c664d80 |
| Power at the workload | none | partition 39.0 mW; cluster 324.0 mW, each partition counted at its own 39.0 mW | mends_release, c664d80 |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 100% lines, 99.7% branches | mends_release, c664d80 |
| Mutants | the command's bars | partition 96.7% (100% control), top 100% (100% control); survivor 11 is caught by `make test-sram-reads` | mends_release, c664d80 |
| Memory BIST and scan on gate netlists | all 40 SRAMs through the TAP; every chain | BIST passes on the final netlists (2,565 core cycles, status read after 2,700) and fails with one faulty SRAM model; 18 of 18 chains flush (40,126 flip-flops), partition 2 of 2 (4,199) | mends_release, c664d80 |
| Cells | rf_part 24,000; top 11,000 (estimate) | rf_part 24,237 synthesized; top 30,542 | mends_release, c664d80 (sign-off figure `synth_cells`) |

## Status

Closed:

- Specification, interface specification, integration notes and review table in `doc/`, and the Murphi
  models (`make model`).
- RTL of both levels at full size, frozen at commit 81af2af and changed since by revision 1 of the top and
  the mends of commits 61ff1e1 (partition reset release, BIST status crossing) and b4d3c84 (BIST status mask
  with `tck` stopped), with self-checking benches of both levels on one reference model, the four-state
  reset run, the SRAM read check and the BIST status order check.
- Release 1.4 (revision 1 and the mends) signed off at both levels with the release bars, flat timing,
  insertion and skew in all 9 sessions, flat IR with M8 and M9 at 0.40 ohm/sq, memory BIST and all 18 scan
  chains on the final netlists, and `make handoff` with its check: one `make signoff` with RELEASE PASS in
  64 minutes (run mends_release). The partition was built from an empty build folder (run mends_build), and
  its outline is a setting kept at the size of the RTL freeze.
- The top's clock trunk rule keeps other wires 0.072 um from the trunks on M6 and M7, the deck's spacing to a
  wide wire; sign-off's routing check passes (run mends_release).
- The top's stages read the partition's hand-off views of its final database, and the top's hold margins
  are read against them.
- Each level's clock balance comes from its clock-tree stage, and no ECO edits a clock net: the partition
  feeds each SRAM's clock buffers from the tree level nearest the flip-flops' mean (run clock_stage_balance),
  and the top gives each column a driver of its own and each partition pin a leaf buffer (run
  column_leaves).
- The flow's shift timing covers the flip-flops behind clock gates (run shift_timing). Flat IR is judged on
  the worse of OpenROAD's and the own solve (run flat_ir_tool). The clock reports of each level's tree,
  global route and final stages replace the trial scripts.

Open:

- The top's columns differ by 7.0 ps at the partition pins, from the nets between each column's driver and
  its leaf buffers, which the router lays on M4 (run column_leaves, section 4).
- The SRAM views are the kit's estimates, and drc is judged on the command's sample of windows (the
  integration notes say what this leaves to the chip).
- After a BIST start, captures of the MBIST register read done and fail as 0 up to the third `tck` edge
  after the edge that leaves the start's Update-DR, however long `tck` stopped in between; a tester that stops
  `tck` right behind the start needs one Run-Test/Idle cycle before Select-DR for its first capture to read
  the result (integration notes, Memory BIST). No bench case checks the third edge itself.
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
