====================================
Run rf_cluster_place: top placement
====================================

The top was synthesized with ``rf_part`` as a black box, floorplanned from the partition's outline, given its
M7 to M9 grid and the bump map, and placed at commit 8d1c5c8 (``make rf_cluster-place``, 4 threads). The
partition is represented by an abstract and timing models written from its placed database, one corner a
session, so this run has no partition clock latency and its figures are estimates.

Result
======

The die is 485.024 x 241.960 um. The partitions sit in two rows of four with 9.996 um channels and a 30 um
spine, the north row in MX. Synthesis mapped the top's own logic to 30,334 cells with 6,579 flip-flops, 2.8
times the first estimate of 11,000, and the specification's plan was corrected.

.. code-block:: text

    func   core_clk  setup endpoints   1320  WNS     297.9 ps  TNS         0.0 ps
    func   core_clk  hold  endpoints   1320  WNS      14.1 ps  TNS         0.0 ps
    func   bus_clk   setup endpoints   7696  WNS     256.5 ps  TNS         0.0 ps
    func   bus_clk   hold  endpoints   7696  WNS      41.7 ps  TNS         0.0 ps
    func   tck       setup endpoints     64  WNS    4632.5 ps  TNS         0.0 ps

The grid uses M7 straps of 0.544 um at a 5.4 um pitch (10% per rail) onto the partitions' M6 pins and M8 and
M9 straps of 2.0 um at a 6.0 um pitch (33% per rail), with 10 x 5 bumps of 20 um on a 50 um pitch.

Early IR
========

An early static IR run on estimated currents (8 partitions of 30 mW at their pins, 20 mW spread evenly over
the top's cells, sources on each bump's M9 straps under its pad) gave:

.. code-block:: text

    VDD  sources 415  partitions worst drop  11.03 mV   1.58 %
    VDD  sources 415  cells      worst drop  89.56 mV  12.79 %
    VSS  sources 425  partitions worst drop  10.12 mV   1.45 %
    VSS  sources 425  cells      worst drop  97.58 mV  13.94 %

The partition pins are within the top's 2.0%. The top's own cells are not: the worst drop sits in the west
spine (x 0 to 40 um, y 100 to 140 um) and stays at 47 mV with every M9 strap taken as a source, so the cause
lies below M9, in the rail-to-strap connection of the spine. The first grid (15% on M8 and M9, M7 at a
10.8 um pitch, 9 x 4 bumps) gave 18 to 31 mV at the partition pins, which led to the denser M7 and the 10 x 5
array. This stays open.

.. image:: img/rf_cluster_place.png
   :width: 500

Not checked
===========

Clock trees, hold with propagated clocks, routing and the M6 to M7 cut pitch against the deck are not run.
Eight buffers on the partitions' ``scan_en`` pins see about 4.9 ns of slew, because the partition model shows
5.18 pF on that pin: the partition's own flow leaves the net unbuffered while case analysis holds it.
