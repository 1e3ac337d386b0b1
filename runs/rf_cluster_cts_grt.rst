=====================================================================
Run rf_cluster_cts_grt: top clock trunk, tree and global route
=====================================================================

The top was taken from placement through its planned clock trunk, the clock trees, timing repair and global
route, against timing views written from the partition's clock-tree database (``build/rf_part/5_cts.odb``,
one corner a session), with the flow of this commit (``make rf_cluster-grt RFC_PART_ODB=build/rf_part/5_cts.odb
RFC_THREADS=6 RFC_LATE_THREADS=6``). Detailed routing was started and stopped, because it did not converge.

Clock trunk and trees
=====================

Each of core_clk and bus_clk runs from its corner pin north on M7 to the spine and east on M6, through 16
``BUFx12f_ASAP7_75t_L`` repeaters at most 60 um apart, on a double-width, double-spacing rule, then splits to
the four columns. Each column has a leaf buffer for its two partition pins and a tap net for the top's own
flip-flops, which get trees of their own and delay stages that bring them to the middle of the partition's
latency. tck has a tree of 80 sinks with 27 ps of skew. Repair added 1,545 hold buffers after the tree and 9
after global route. Global route had no overflow on any layer.

.. code-block:: text

    after repair SS core_clk  setup endpoints   1321  WNS      51.3 ps  TNS         0.0 ps
    after repair SS core_clk  hold  endpoints   1321  WNS      16.7 ps  TNS         0.0 ps
    after repair SS bus_clk   setup endpoints   7696  WNS     123.5 ps  TNS         0.0 ps
    after repair FF core_clk  hold  endpoints   1321  WNS       6.6 ps  TNS         0.0 ps

Insertion and skew
==================

``make rf_cluster-insertion`` (``scripts/clock_insertion.tcl``) measures core_clk from the corner pin at SS with
5% derates, taking the partition's latency from its view (late 231.5 ps, early 173.1 ps). It fails on skew:

.. list-table:: core_clk insertion and skew (limits 595 ps and 100 ps)
   :header-rows: 1

   * - Database
     - Partition pins (ps)
     - Insertion (ps)
     - Skew, partitions only (ps)
     - Skew, all flip-flops (ps)
   * - 5_cts, placement parasitics
     - 351 to 355
     - 586.7
     - 76.3
     - 111.0
   * - 6_grt, global-route parasitics
     - 234.7 to 236.2
     - 478.1
     - 70.6
     - 102.5

The partition pins lie within 4 ps of each other. The miss comes from the top's own flip-flops, whose
arrivals spread over about 70 ps, on top of the 58 ps spread inside the partition's view. The check was seen to
fail on a limit below the measured figure (``make rf_cluster-insertion-bad``).

Detailed route
==============

Detailed route ended its first pass with 14,936 violations after 19 minutes (15.4 GB), mostly M2 end-of-line
keep-outs (2,388), M5 shapes at the partition's pins (1,797) and M6 spacing (1,175), and was stopped. The next
run must look at the M5 pin access on the partition edges and the M6 use in the spine before it is restarted.
No routed timing, DRC count or GDS of the top exists yet, and bus_clk is not measured by the insertion script.

.. image:: img/rf_cluster_grt.png
   :width: 500
