=====================================================================
Run rf_part_outline: partition at 52% utilization, routed clean
=====================================================================

The partition was rebuilt from synthesis at the outline that the specification sets at RTL freeze: the
synthesized cells after the scan swap and the five macros fill 52% of the core, with no allowance for repair or
hold buffers (``make synth floorplan pdn place cts grt route final views``, 8 threads, commit 167dede). The same
run carries the fixes for the three misses of run rf_part_final, each in the main flow and not in an ECO: the
core straps now reach the cells beside the SRAMs, every SRAM clock pin has a buffer of its own, and global
route repairs slew once more after its timing repair. The SRAM pin vias were cut to an M4 enclosure that the
deck accepts on its own, and the M5 strap pairs were moved so that their via stacks stand on M3 tracks.

Outline
=======

The floorplan stage sizes the core from the netlist (``build/rf_part/reports/2_floorplan_outline.txt``):

.. code-block:: text

    cells after scan swap, um2            3521.1283
    macros, um2                           1404.4800
    placed area, um2                      4925.6083
    utilization target                       0.5200
    core width, um                         100.8180
    core height, um                         93.9600
    utilization at this core                 0.5200
    die width, um                          102.9780
    die height, um                          96.1200

.. list-table:: Outline and utilization
   :header-rows: 1

   * - Figure
     - rf_part_final (commit 5bcf512)
     - This run (commit 167dede)
   * - Die
     - 108.486 x 100.980 um, 10,955 um2
     - 102.978 x 96.120 um, 9,898 um2 (goal at most 9,900)
   * - Utilization at RTL freeze
     - 46.9%
     - 52.0%
   * - Utilization placed / routed
     - 46.3% / 49.7%
     - 51.3% / 55.5%
   * - Hold buffers (clock tree stage)
     - 1,505
     - 1,447

Placement to global route
=========================

Placement met setup by 195.4 ps with ideal clocks. The clock tree stage gave each of the eight SRAM clock
pins its own BUFx12f (the register files had one for both pins) and left hold at +7.9 ps at FF. Global route
had no overflow, with M2 and M3 about 5 points fuller than on the larger outline:

.. code-block:: text

    M2   139695   78259   56.02%   0 / 0 / 0
    M3   232875  128513   55.19%   0 / 0 / 0
    M4   223218   92943   41.64%   0 / 0 / 0
    M5   225321   57567   25.55%   0 / 0 / 0
    Global route, SS: setup 22.3 ps, hold 17.2 ps
    After repair, SS: setup 26.9 ps, hold 22.6 ps
    After repair, FF: setup 435.9 ps, hold 0.3 ps

The second slew repair, after hold repair, found 4 nets over the margin and buffered them.

Detailed route
==============

The route ended clean at its eighth pass, in 146 minutes, next to the top's route on the same machine
(``make route``, limit 12 passes):

.. list-table:: Detailed route passes
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed (min)
   * - 0
     - 12,284
     - 21.3
   * - 1
     - 2,962
     - 34.3
   * - 2
     - 2,553
     - 29.2
   * - 3
     - 188
     - 19.1
   * - 4
     - 26
     - 9.4
   * - 5
     - 3
     - 9.7
   * - 6
     - 3
     - 1.8
   * - 7
     - 0
     - 17.6

The three that held for two passes were not at the strap via stacks, as on the larger outline, but on the
root nets of two fill-entry clock gates (an M2 spacing at (31.93, 46.91) and an M5 spacing with a V4 cut
spacing at (60.12, 35.95)). None of the old VSS via stack violations came back.

Sign-off
========

The first whole sign-off run (``signoff run signoff/rf_part.toml -j 8 --record``, 20 minutes) passed every
check. Its verdict was SIGNOFF FAIL only because the pending rows for routing, ir and electrical no longer had
anything under them, and the command asks for such rows to be removed. With the rows removed, the second whole
run on the same database (``-j 6 --record``, commit c727206, whose changes since 167dede touch only the top)
is the partition's sign-off of record:

.. code-block:: text

    SIGNOFF PASS rf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the runs:

.. code-block:: text

    drop/VDD   0.22814 % (at most 0.4), 1.6 mV at clkbuf_sram_u_gpr_a_u_ram_wclk (13.284, 35.91)
    drop/VSS   0.20729 % (at most 0.4), 1.45 mV at u_wtf.u_ram (83.358, 69.888)
    slew/func/SS  0 pins over; worst place2917/A 0.3109 ns (at most 0.32)
    rules      0 violations
    deck       ran 258 rules (36 of the die's 110 windows)
    FAIL  routing  nothing fails under the pending row rf_part:routing: remove the row

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - rf_part_final
     - This run
   * - Setup, SS (func and mbist)
     - +7.7 ps
     - +4.4 ps
   * - Hold, FF
     - +5.5 ps
     - +4.3 ps
   * - Slew
     - 3 pins over, worst 324.9 ps
     - 0 over, worst 310.9 ps
   * - Routing
     - 3 violations
     - 0
   * - IR drop, VDD / VSS
     - 0.445% / passes
     - 0.228% / 0.207%
   * - Power at the workload
     - 38.9 mW
     - 38.9 mW
   * - core_clk skew at the partition's flip-flops
     - not recorded
     - 36.2 ps

The worst drop on VDD moved from the SRAM clock buffer beside ``u_wtf`` (3.11 mV) to the one beside
``u_gpr_a`` (1.6 mV), since the core straps now stop 0.5 um from every SRAM instead of at the cells' 2 um halo.
Setup lost 3.3 ps on the denser outline, and hold at FF 1.2 ps. Flat timing reads hold inside a partition a
few ps worse than the partition alone (runs flat_checks and rf_cluster_outline).

Not checked
===========

The drc deck ran on 36 of 110 windows, as sign-off draws them; other seeds were not run.
