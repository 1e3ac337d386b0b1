=====================================================================
Run grid_drop: static drop of the partition and top grids
=====================================================================

Sign-off of the routed partition (run rf_part_signoff_layout) failed ir at 1.59% on VSS and 1.57% on VDD
against the partition's 0.4%, worst at the SRAM supply pins. The grids of both levels were rebuilt on their
placed databases and measured with OpenROAD's ``analyze_power_grid`` before the flow was run again. The
partition was fed at its M6 supply pins, the top at 12 points on the M9 straps under each bump. Currents were
OpenSTA's at TT with an input activity of 0.2, with each 64x64 SRAM at 2.0 mW and each 256x32 at 1.5 mW as the
specification gives. The partition's figure on the old grid equals sign-off's, so this analysis was taken as a
guide for the grid before sign-off judges the routed design.

Partition
=========

Each SRAM draws its current through M4 supply bars 0.77 um apart, which the core's M5 straps crossed only
every 5.4 um. The macro grid had no straps of its own. The fix gives each SRAM a grid of 0.216 um M5 straps
every 1.08 um, connected to its M4 bars and to M6, and halves the pitch of the core's M5 and M6 straps to
2.7 um, since cells beside ``u_wtf`` lost their nearest M5 strap to the SRAM grid's halo.

The table compares the partition's grids on the placed database of commit a9e7098 (``build/rf_part/4_place.odb``,
30.2 mW).

.. list-table:: Worst static drop of the partition
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VDD (%)
     - VSS (%)
     - Worst place
   * - M5 and M6 at 5.4 um, no SRAM straps (before)
     - 11.0
     - 1.57
     - 1.59
     - SRAM supply pins
   * - SRAM straps of 0.12 um every 1.08 um, core straps at 5.4 um
     - 4.0
     - 0.57
     - 0.32
     - cells west of ``u_wtf``
   * - SRAM straps of 0.12 um, core straps at 2.7 um
     - 2.3
     - 0.33
     - 0.32
     - SRAM supply pins
   * - SRAM straps of 0.216 um, core straps at 2.7 um (committed)
     - 1.6
     - 0.23
     - 0.19
     - cells in the northeast

Global route on the new grid had no overflow, with M5 at 22.9% of its derated tracks (run rf_part_final).

Top
===

The early run on the top's placed database read 11.0% on VDD and 10.9% on VSS at the top's own cells
(``make rf_cluster-ir``, estimated currents: 30 mW for each partition and 20 mW shared evenly among the top's
31,492 cells). The partitions' pins saw 1.3%. The worst cells lie in the west strip beside the spine, where the
buses' port buffers sit at about five cells to the square micron, and along the spine.

.. code-block:: text

    VDD  sources 415  partitions worst drop   8.94 mV   1.28 %
    VDD  sources 415  cells      worst drop  76.80 mV  10.97 %

.. list-table:: Worst static drop of the top's own cells (VDD)
   :header-rows: 1

   * - Grid
     - Worst (%)
   * - M5 and M6 at 5.4 um, rails also stacked to M7 (before)
     - 10.97
   * - M5 and M6 at 5.4 um, fed over every M9 strap instead of the bumps
     - 9.96
   * - M5 and M6 at 2.7 um, with or without the rail stacks to M7 (committed without)
     - 7.19
   * - As above, with M7 at 2.7 um
     - 6.63

Feeding every M9 strap took only a point off, so most of the drop lies below M9, in the rails and straps of the
crowded west strip and spine. The pitch of M5 and M6 was halved and the stacks from every rail to M7 were
removed, because they changed nothing in the drop and blocked M3 to M6 in a column every 5.4 um. The top's
drop stays far over its 2.0% with these estimated currents, and is judged again by sign-off on the workload's
power. Sign-off now feeds each rail at the M9 straps under its bumps (``signoff/rf_cluster.sources.toml``) rather
than over every strap.

Linearity of the top's figures
==============================

A resistive network's drop scales with its load, so the top's figure was tried with the loads split. With the
top's own cells at almost nothing and the partitions at 240 mW, psm read 49.5 mV at the worst cell; with the
partitions at almost nothing and the top's cells at 21 mW, it read 50.3 mV, at the same cells in the west
strip. A drop that does not change with an eleven-fold change of current is not a resistive drop, so psm's
figures at the top's cells are not taken as the grid's. The project's own flat analysis (``make flat-ir``,
``scripts/flat_ir.tcl``) solves psm's exported network exactly with ngspice and checks the current balance at
every node; on the same placed top and even loads it reads 2.7 mV at the top's cells. Sign-off's ir check is
judged again on the routed design, and where it repeats psm's figure the difference is stated in the pending
list.
