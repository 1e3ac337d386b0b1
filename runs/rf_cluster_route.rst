=====================================================================
Run rf_cluster_route: top with its own scan chains, routed
=====================================================================

The top was rebuilt from synthesis at commit 2a3260c with timing views and the abstract written from the
partition's global-route database (``build/rf_part/6_grt.odb``, one corner a session), and taken through its
clock trunk, trees, repair and global route to detailed route (``make rf_cluster-route
RFC_PART_ODB=build/rf_part/6_grt.odb RFC_THREADS=5 RFC_LATE_THREADS=6``). Three faults of the earlier top were
fixed for this run.

Fixes
=====

The top's own flip-flops were plain cells and ``scan_out[17:16]`` was tied low. The floorplan now swaps them to
``SDFHx1`` and placement stitches them by location, with the 34 flip-flops of the test access port left out:

.. code-block:: text

    Scan flip-flops: 6499 swapped to SDFHx1, 34 kept on tck
    Scan: 6499 flip-flops, 91 with a foreign input
    Scan chain 16 on core_clk: 163 flip-flops, last _54229_
    Scan chain 17 on bus_clk: 6336 flip-flops, last _59146_

Each partition stood at an x of 15.012 um plus whole columns, off the top's 0.048 um M5 track pitch, while its
pins lie on its own M5 tracks. Every wire to a pin then broke the rectangle and spacing rules. The origins now
fall on a step of 0.432 um, common to the track pitch and the site width, at 15.120, 133.488, 251.856 and
370.656 um, and the channels measure 9.882 to 10.314 um.

The top's grid took M5 and M6 straps at 2.7 um without stacks from every rail to M7 (run grid_drop).

Clock trees and global route
============================

.. code-block:: text

    after repair SS core_clk  setup endpoints   1485  WNS      44.5 ps  TNS         0.0 ps
    after repair SS core_clk  hold  endpoints   1485  WNS      16.0 ps  TNS         0.0 ps
    after repair SS bus_clk   setup endpoints  14033  WNS     131.8 ps  TNS         0.0 ps
    after repair FF core_clk  hold  endpoints   1485  WNS       9.8 ps  TNS         0.0 ps
    after repair FF bus_clk   hold  endpoints  14033  WNS      10.0 ps  TNS         0.0 ps

Global route had no overflow (M2 20.9%, M3 12.7%, M4 24.6%, M5 5.6%, M6 18.6%, M7 0.1% of the derated tracks)
and repair added 352 hold buffers. ``make rf_cluster-insertion`` on the global-route database, with the partition's
latency from its view, read 478.2 ps of core_clk insertion and 76.6 ps of skew through both levels, within 595
ps and 100 ps. The top's own flip-flops now arrive between 443.8 and 478.2 ps, where the earlier top spread them
over 79 ps.

Detailed route
==============

The route is capped at 24 passes, because its last violations are stubborn and each late pass takes minutes.
It took 14,881 s on 6 threads beside the partition's route. The passes fell from 13,656 after the first to
1,436 after the third, 275 after the twelfth and 302 after the last. Of those 302, 294 are Rect Only violations
on the clock trunk's double-width nets (``core_clk_east``, ``core_clk_north``, ``bus_clk_east`` and the column
nets), whose via landings make shapes that are not rectangles; 6 are rechecks and 2 metal spacings. No net
breaks an antenna rule.

.. code-block:: text

    violation type: Rect Only
        srcs: net:core_clk_column3_0
        bbox = (424.4640, 135.7970) - (424.4880, 135.8240) on Layer M5

The trunk's rule (double width and spacing, review finding R9) must change before the next route: a rule of
double spacing at the default width, or widths that the via landings match. The top's ECO stage that was to
route these nets again at the default width was removed untried, because the partition's incremental route
failed in the same way (run rf_part_final).

Fill and GDS
============

``make rf_cluster-final`` filled the top, renamed the 15 delay-stage nets that shared their buffer's name,
extracted the top's parasitics, read them back for each corner and wrote the hand-off netlist and SPEF; the GDS
merges the partition's. Timing at the final stage, with the partition's global-route views:

.. code-block:: text

    routed       SS core_clk  setup endpoints   1485  WNS      61.8 ps  TNS         0.0 ps
    routed       SS core_clk  hold  endpoints   1485  WNS     -12.6 ps  TNS       -38.2 ps
    routed       SS bus_clk   setup endpoints  14033  WNS      98.4 ps  TNS         0.0 ps
    routed       FF core_clk  hold  endpoints   1485  WNS     -21.1 ps  TNS      -192.4 ps
    routed       FF bus_clk   hold  endpoints  14033  WNS       1.9 ps  TNS         0.0 ps

Hold on core_clk misses by up to 21.1 ps at FF once the routed trunk is extracted, where global route read
+9.8 ps. The trunk's wide wires and their detours around the Rect Only spots are the likely cause; the paths
were not read before this record. A hold ECO on the routed top is the next step.

.. image:: img/rf_cluster_final.png
   :width: 600

Not checked
===========

The top's hand-off LEF and Liberty and its whole sign-off run were not made. Flat timing, BIST and scan ran on
this top's global-route netlist (run flat_checks).
