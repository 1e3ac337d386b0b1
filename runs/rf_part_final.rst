=====================================================================
Run rf_part_final: partition on the new grid, routed to GDS
=====================================================================

The partition was rebuilt from synthesis with the grid of commit a9e7098 (M5 and M6 straps at 2.7 um and a
grid of 0.216 um M5 straps every 1.08 um over each SRAM), on the RTL of commit 81af2af, and taken to GDS and
its hand-off views (``make synth floorplan pdn place cts grt route final views``, 8 threads). The commits of the
flow are a9e7098 to 5bcf512; the stages from synthesis to global route ran at a9e7098 and the route, fill, GDS
and views at 5bcf512, whose changes to those stages are the route's pass limit and the final stage's input.

Placement to global route
=========================

Placement put the cells and macros at 46.3% of the core. The clock trees and their repair at SS and FF left
setup at +111.2 ps (SS) and hold at +8.3 ps (FF), with 1,505 hold buffers. Global route had no overflow:

.. code-block:: text

    M2   158352   80021   50.53%   0 / 0 / 0
    M3   261670  130126   49.73%   0 / 0 / 0
    M4   250554   94107   37.56%   0 / 0 / 0
    M5   254258   58170   22.88%   0 / 0 / 0
    Global route, SS: setup 25.6 ps, hold 21.0 ps
    After repair, SS: setup 23.6 ps, hold 27.6 ps
    After repair, FF: setup 427.0 ps, hold 9.9 ps

Detailed route
==============

The first route ran to its sixth pass in 105 minutes and then spent half an hour on each stubborn-tile pass
without clearing its last three violations, so it was stopped and the pass limit was set to six. The second
route gave the same passes, because the router repeats exactly at a fixed thread count. The machine was shared
with the top's route, so the times are longer than on an idle machine.

.. list-table:: Detailed route passes (second route, 6,312 s in all)
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed (min)
   * - 0
     - 11,876
     - 14.9
   * - 1
     - 2,654
     - 22.9
   * - 2
     - 2,327
     - 20.3
   * - 3
     - 69
     - 13.6
   * - 4
     - 6
     - 17.9
   * - 5
     - 3
     - 10.9

The three left are two M3 spacings to a VSS via stack of the 2.7 um grid and one V3 cut spacing:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:net1944 net:VSS
        bbox = (44.6250, 39.9430) - (44.6400, 39.9440) on Layer M3
    violation type: Metal Spacing
        srcs: net:net2316 net:VSS
        bbox = (77.0250, 51.8230) - (77.0400, 51.8570) on Layer M3
    violation type: Lef58CutSpacingTable
        srcs: net:net2717
        bbox = (65.2680, 39.9120) - (65.2860, 39.9360) on Layer V3

The denser grid cost routing time: the first route of the old grid (run rf_part_route) converged to none in 59
minutes.

ECO
===

The ECO stage (``make eco``, ``flow/scripts/eco.tcl``) read the routed database with its extraction read for each
corner:

.. code-block:: text

    Routed, SS: setup 7.7 ps, hold 25.5 ps
    Routed, FF: setup 407.1 ps, hold 5.5 ps
    max slew: _35130_/B 324.89 ps against 320 ps, and two more pins

It inserted 3 buffers for slew and 60 hold buffers (10 ps margin) and reopened 129 nets, with the three nets
that had violations. Its incremental detailed route reported 491,245 violations in its first pass and was
stopped, so the final stage reads the routed database without the ECO's changes. The hold margin at FF (+5.5
ps), the three slew pins and the three route violations therefore stand in the final database.

Final
=====

Fill, GDS (10 s) and the views followed: abstract LEF, netlist and SPEF, Liberty at SS, TT and FF each in a
session of its own, and one SDC per mode. Cells and macros take 49.7% of the core (``make utilization``:
3,818.7 um2 of cells and 1,404.5 um2 of macros over 10,507.1 um2), under the 52% of the plan, and the SLVT
share is 0.00% (``make vt-share``).

.. image:: img/rf_part_final.png
   :width: 400
