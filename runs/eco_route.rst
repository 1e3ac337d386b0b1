=====================================================================
Run eco_route: ECO routing of the reopened nets on a routed database
=====================================================================

The earlier ECO stage (run rf_part_final) repaired slew and hold on the routed partition, but its detailed
route reported 491,245 violations in its first pass and was stopped. These trials found why, and the stage now
routes only the nets that the ECO reopens, with the rest held fixed.

Trials on the routed partition
==============================

Each trial opened ``build/rf_part/7_route.odb``, took the wire off a few nets and ran ``detailed_route`` (8
threads). The scripts are not kept; what they showed is:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup
     - Result
   * - ECO stage as it was
     - every net keeps its guides, 129 nets lose their wires
     - track assignment over all nets (140,767 vertical wires): the router routes every guided net again over its
       old wires; 491,245 violations at 10% of the first pass
   * - t1
     - 6 nets lose wires; every other net loses its guides and keeps its wires
     - only the 6 nets are assigned tracks and the other wires stay (214,061 um), but 15 min a pass, 128
       violations, and in the second pass ``DRT-1231 Pin u_fill.g_entry[11].data_q[19]_reg/SE does not have
       access point`` on a net that was not reopened: the router rips up unguided nets that meet a violation
   * - t2
     - as t1, but every other net is made special, its wire turned into special boxes
     - routed in 1 min 41 s, then a crash (signal 11) in ``drt::io::Writer::updateDbAccessPoints``: the access
       points that the first route left in the database
   * - t3
     - as t2, with those access points cleared first
     - 107 s, 2 violations after the first pass and none after the second; the routed wires copied into the
       ECO database opcode by opcode, each copy checked for the same shape and opcode count

The path iterator that turns a wire into boxes leaves out the patches (the router's RECT shapes that fill
minimum areas); they are read from the wire's opcodes instead. While checking that, a second fault showed up:
``extract_parasitics`` drops every patch from the wires that it extracts (1,306 patches in 2,000 partition nets
before, none after), so a database saved after extraction loses them. The top's final stage did so (run
rf_cluster_signoff), and the ECO stages now extract in a session of their own (``flow/scripts/extract.tcl``).

The stage
=========

``flow/scripts/eco.tcl`` (partition, ``make eco``) and ``flow/rf_cluster/eco.tcl`` (top, ``make rf_cluster-eco``)
read the routed database and its extraction per corner, repair slew, setup and hold, place the new cells with
every other cell locked, and reopen the nets of changed cells, the nets that detailed route left with
violations, the nets of cells within a margin of a changed cell, and at the top the clock trunk's nets, which
move to a rule of double width and spacing on M6 and M7 alone. ``flow/scripts/eco_route.tcl`` then holds every
other routed net as special in a scratch copy, routes the reopened nets, and copies their wires into the ECO
database, which the final stage reads.

Partition (``make eco final views``, 8 threads)
===============================================

The ECO repaired the three slew pins (three buffers) and found no hold miss (hold is repaired only where it
misses, since the routed partition had +5.5 ps at FF). It reopened 186 nets: the three left with violations by
detailed route, the nets of the new buffers and those of the cells within 1 um of them.

.. code-block:: text

    ECO: 3 cells added or resized
    ECO: 186 nets routed again
    ECO route: 25671 nets held as special, 186 nets to route
    passes: 1240, 396, 302, 26, 20, 20, 5, 5, 5, 5, 5 violations
    ECO fix: round 1, 74 nets (4 named, neighbours of 8 pins or fewer): 6 violations
    ECO fix: round 2, 46 nets: 0 violations

7_eco took 1,305 s and 16.4 GB, 7_fix 616 s. Two earlier settings were dropped on the way: a 10 ps hold margin
(60 hold buffers, 2,881 reopened nets, 45 violations that 11 passes did not clear, and stubborn-tile passes of
10 minutes and 27 GB each), and a first fix round that also reopened clock and high-fanout nets (147 nets,
1,300 violations in its first pass). The final stage found no antenna violation and every net routed; the
flow's own timing of the final database at SS, func: setup +3.4 ps to a fill-entry clock gate's enable, hold
+24.0 ps; at FF hold +3.7 ps (func and mbist) and +5.4 ps (shift), against +5.5 ps before the ECO
(``build/rf_part/reports/8_final_timing_*``).

.. image:: img/rf_part_eco.png
   :width: 360

Sign-off of the ECO'd partition, and why the final stage reads the routed one
-----------------------------------------------------------------------------

``signoff run signoff/rf_part.toml -j 6 --record`` on the final database made from ``7_fix.odb`` (commit
6258bf6 with the two pending rows that the ECO was to clear removed): 25 checks pass, electrical among them
(the three slew pins are gone) and slack (setup +3.4 ps, hold +5.4 ps), with power 38.85 mW. It fails routing
and drc, and ir stays open at 0.44457%:

.. code-block:: text

    FAIL  routing  rules/Corner_Spacing/M2: 73, M3: 180, M4: 4
                   e.g. _01999_ and _11473_ at 61.614 29.601 um, _03901_ and net1755 at 48.840 44.721 um
    FAIL  drc      rule/M2.S.6: 48, rule/M3.S.6: 126 ('Min. corner-to-corner spacing ... 20nm')

Every marker pairs a rerouted net with a held one: the high-fanout nets net1755, net2803, net1816 and net2051
grew from about 1,000 to 1,250-2,080 wire opcodes, while the others kept their wires. The router, routing
beside nets held as special nets, reported none of these corner spacings, and the fix rounds, which read its
reports, cannot see them either. The routed partition had 3 routing markers and a clean deck, so the partition's
final stage reads ``7_route.odb`` again (``final_input`` in its settings), and the two pending rows return.
The ECO stage stays in the flow with this result. Keeping clock and high-fanout nets out of the reopened set,
and checking the copied wires with the router's own checker before the copy lands, are the next steps.

Top (``make rf_cluster-eco rf_cluster-final RFC_PART_ODB=build/rf_part/6_grt.odb RFC_LATE_THREADS=6``)
=====================================================================================================

The top's ECO moved the 34 trunk nets to the rule ``clock_trunk_upper`` (double width and spacing on M6 and M7,
the default below), repaired 16 slew pins (6 resized cells, 12 buffers) and 284 hold endpoints (326 hold
buffers at a 5 ps margin against the partition's global-route views), and reopened 2,515 nets: the trunk, the
31 nets that detailed route had left with violations, the changed cells' nets and those of the cells within
0.5 um. Its route passes read 2,889, 369, 253, 23, 23, 9, 9 and 9 violations (6 Lef58EolKeepOut and 3 Metal
Spacing on three net pairs, one of them ``bus_clk`` and ``core_clk`` at the corner ports); no fix round ran.
The first attempt (11 passes, 66 minutes, the same counts) was lost when the copy stopped on the trunk's rule,
a fault fixed in commit 6258bf6.

Routed and extracted, in the flow's own report (the partitions timed by their global-route views, which read
hold about 15 ps worse at FF than their final views do):

.. code-block:: text

    before the ECO   SS core_clk setup 54.7  hold -15.1   FF core_clk hold -22.0 (TNS -322.1)
    after the ECO    SS core_clk setup 63.0  hold  10.6   FF core_clk hold -10.7 (TNS  -15.4)
                     SS bus_clk  setup 103.4 hold  22.5   FF bus_clk  hold   6.0

The final stage now writes its database ahead of extraction, so the routed top keeps its patches; KLayout drew
the GDS without joining any wire stub.

.. image:: img/rf_cluster_eco.png
   :width: 720
