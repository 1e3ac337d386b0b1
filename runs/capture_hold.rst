==========================================================================================
Run capture_hold: the top's bus_clk capture flip-flops repaired for hold at global route
==========================================================================================

Run clock_stage_balance built both levels from an empty build folder, and its top stopped in the ECO stage:
the ECO's 10 ps hold margin added 11 buffers on bus_clk endpoints, and the incremental route around them left
20 violations (run clock_stage_balance, section 2.4). This run moves that margin into the top's global route
stage, for the flip-flops where routing loses it, so that the routed top needs no hold buffers.

Both levels were built again from an empty build folder by the flow of commit a922bb6, on a machine of 15
cores at 2.0 GHz, which ran the stages about 2.5 to 3 times slower than the machine of run
clock_stage_balance. Thread counts were the flow's (``ROUTE_THREADS`` 12 for the partition's route and ECO,
``RFC_LATE_THREADS`` 12 for the top's late stages).

1. Cause
========

The path that flat timing found short of 5 ps at FF in release 1.2 runs from a partition's pull data register
(``u_part1/u_pull.pull_data[14]_reg``) into a top flip-flop, 3.4 ps worse than the top alone (run
release_clean). The partition registers its pull data on bus_clk, so it is a bus_clk path; run
clock_stage_balance first took it for a core_clk path, and section 2.4 of that record is corrected.

On the top of run clock_stage_balance, the global route stage's hold repair left bus_clk at +14.6 ps at FF,
and the routed database read +6.1 ps: routing took up to 8.5 ps of hold from the bus_clk endpoints. The
top's own flip-flops hang on tap nets whose routed clock arrives later than its estimate (the reason for the
28 ps core_clk uncertainty of the same stage), while a partition's launch clock is its pin's, so the loss
falls on paths from a partition or a port into a top flip-flop. Ports already had 12 ps more at global route;
paths from the partitions had nothing more. Sections 4 and 5 show that this reading of the loss was wrong:
on both tops of this run the routed misses lie on other paths.

2. Fix
======

``flow/rf_cluster/grt.tcl`` finds the top's flip-flops whose data input a partition's output reaches through
the top's gates alone (``partition_capture_registers`` in ``flow/rf_cluster/session.tcl``, a walk from the
partitions' output nets forward through combinational cells, stopping at flip-flops, clock gates and
partitions) and, for those on bus_clk, repairs hold with a clock uncertainty of 18 ps, the SDC's 8 ps and
10 ps more (``bus_capture_repair_hold_uncertainty`` in ``flow/rf_cluster/backend.tcl``: the 8.5 ps lost and
1.5 ps more). The SDC is read again after the repair, as for the core_clk uncertainty. The stage fails if the
walk finds none. The ECO keeps its 10 ps margin.

The walk finds 600 flip-flops, 584 of them on bus_clk:

.. code-block:: text

    Hold repair: 163 top core_clk flip-flops at 28 ps, 584 top bus_clk flip-flops capturing partition outputs at 18 ps

3. Partition
============

The partition was built by the same flow as in run clock_stage_balance, and its detailed route did not
repeat that run's passes: on this machine the passes left 12,958, 2,981, 2,357, 180, 23, 1, 1 and 0
violations (12,921, 2,969, 2,413, 141, 21, 1, 1 and 0 there), in 5,120 s. For part of the first pass a
second route of the same stage ran beside it, started by a second make through the top's rule for the
partition's views, and was stopped after 29 minutes; both wrote the same log, so the first pass's count may
come from either, and they ran the same stage on the same database at the same thread count.

The ECO stage read the routed partition at setup +22.4 ps and hold +19.7 ps at SS and hold +7.0 ps at FF,
with no slew miss (worst slack 17.2 ps). Its 10% slew margin added 3 buffers and routed 6 nets again (passes
399, 150, 124, 10, 2, 1 and then clean; 3,239 s), with no clock edit. The final database's stage reports
(``reports/8_final_timing_func_SS.txt``, ``_FF.txt``) and clock report (``reports/8_final_clock.txt``, SS,
extracted parasitics):

.. code-block:: text

    rf_part at 8_final, mode func    setup SS     hold SS     hold FF
    core_clk                            +22.1       +19.9        +7.8
    bus_clk                            +715.1       +28.6        +7.3

    clock     kind    sinks  late min  late max  spread early min early max  spread
    core_clk  free      982     210.6     246.7    36.1     179.2     209.5    30.3
    core_clk  gated    1704     213.0     241.7    28.7     176.6     202.2    25.5
    core_clk  sram        8     221.4     228.9     7.4     192.8     197.4     4.7
    bus_clk   free     1512     115.3     139.9    24.6      93.8     114.0    20.2
    core_clk  spread of all 2694 sinks   70.1 ps (246.7 late less 176.6 early)

The SRAM clock pins lie inside the flip-flops' range, 17.8 ps before the latest flip-flop (70.5 ps core_clk
spread and 19 ps in run clock_stage_balance).

4. Top on views of the routed partition
=======================================

To learn early whether the routed top keeps its hold without buffers, a stand-in top was built beside the
partition's ECO, on views written by the flow's view rules from the partition's routed database
(``7_route``, before its ECO's 3 slew buffers), in a build folder of its own. Its figures are not the
release's; section 5 gives the top on the partition's final views.

Global route ended with no overflow. Its hold repair found 1,827 endpoints short and added 1,958 buffers
(1,282 in run clock_stage_balance), and after repair read setup +114.7 ps core_clk and +125.5 ps bus_clk at
SS, and hold +15.1 ps core_clk and +14.6 ps bus_clk at FF. The detailed route (2,038 s) left 13,338, 1,157,
695, 11, 4, 4 and 0 violations. On the routed top with extracted parasitics the ECO stage read:

.. code-block:: text

    routed       SS core_clk  setup endpoints   1485  WNS      69.8 ps
    routed       SS core_clk  hold  endpoints   1485  WNS      32.8 ps
    routed       SS bus_clk   setup endpoints  14033  WNS     157.0 ps
    routed       SS bus_clk   hold  endpoints  14033  WNS      16.8 ps
    routed       FF core_clk  hold  endpoints   1485  WNS      13.1 ps
    routed       FF bus_clk   hold  endpoints  14033  WNS      -6.2 ps  TNS  -28.4 ps
    routed       FF tck       hold  endpoints     64  WNS      14.5 ps

bus_clk hold at FF went from +14.6 ps at global route to -6.2 ps routed, and none of the 28 endpoints under
10 ps is a partition's capture flip-flop: 25 of them, all 24 under 5.3 ps among them, are scan inputs (SI)
of the top's own bus_clk flip-flops, fed from the output of a neighbour in the chain, and the other three
(7.4 to 8.3 ps) are a scan input from ``scan_in[17]`` and data inputs from ``pull_req_tag[5]`` and
``pull_credit``. The worst:

.. code-block:: text

    Startpoint: _56324_ (clocked by bus_clk)        clock network delay 251.8   tap net bus_clk_tap2
    Endpoint:   _58007_/SI (clocked by bus_clk)     clock network delay 308.9   tap net bus_clk_tap1
    clock uncertainty 8.0, reconvergence pessimism -15.8, library hold time 5.9, hold buffer hold5810
    slack -6.2 (VIOLATED)

The pairs lie in the spine at x 233 to 237 um, y 112 to 120 um, midway between columns 1 and 2, where the
tree stage hangs each top flip-flop on the tap net of the nearest column, so that neighbours in one scan chain
sit on the taps of two columns. For the three worst pairs, the clocks were 26 to 29 ps apart at global
route (187.3 to 189.3 against 215.6 to 216.4 ps at FF, hold +18.9 to +22.4 ps), and 57 to 61 ps apart routed
(249.4 to 251.9 against 308.8 to 310.8 ps). The routed tap trees came about 63 ps (tap 2) and 93 ps (tap 1)
later than the global route estimate, and their difference is what these shift paths lose. The margin of section 2 does not reach these paths.

The ECO's 10 ps margin added 37 hold buffers and its slew margin one buffer (38 cells), and it routed 76 nets
again. Unlike run clock_stage_balance, whose 11 hold buffers on bus_clk endpoints left 20
violations, this detailed route closed: its passes left 64, 2, 2 and 0 violations (1,632 s for the stage).
After the ECO:

.. code-block:: text

    after ECO    SS core_clk  setup  WNS   69.8 ps     SS bus_clk  setup  WNS  156.9 ps
    after ECO    SS core_clk  hold   WNS   32.8 ps     SS bus_clk  hold   WNS   31.4 ps
    after ECO    FF core_clk  hold   WNS   13.1 ps     FF bus_clk  hold   WNS   10.4 ps
    after ECO    FF tck       hold   WNS   14.5 ps
    After ECO: 0 max slew violations (worst slack 33.5 ps), 0 max capacitance violations

5. Top on the partition's final views
=====================================

The top of this run (``build/rf_cluster``, the flow's own) read the partition's hand-off views of section 3.
Its floorplan and power grid stages were run on an abstract written from the partition's global-route
database before the partition's route ended; the final abstract has the same content, so the flow kept them.

Global route ended with no overflow. Its hold repair found 1,811 endpoints short and added 1,939 buffers, and
after repair read setup +108.3 ps core_clk and +75.1 ps bus_clk at SS, and hold +4.3 ps core_clk and +15.0 ps
bus_clk at FF. The detailed route (2,467 s) left 13,874, 1,352, 745, 9, 5, 5 and 0 violations. The ECO
stage read the routed top and repaired it:

.. code-block:: text

                          routed       after ECO
    SS core_clk  setup     86.6 ps      86.6 ps
    SS bus_clk   setup     75.5 ps      75.5 ps
    SS core_clk  hold       5.5 ps      17.5 ps
    FF core_clk  hold       3.3 ps      10.2 ps
    FF bus_clk   hold       6.7 ps      10.3 ps
    FF tck       hold      14.1 ps      14.1 ps
    slew, worst slack      37.1 ps      37.1 ps   (no capacitance miss)

Its 10 ps hold margin added 48 hold buffers and routed 96 nets again, and the ECO's detailed route closed
(passes 5, 1, 1 and 0; 1,327 s for the stage). The top's final database of the present flow is therefore
built. Of the 47 routed endpoints under 10 ps at FF, the seven bus_clk ones (6.7 to 9.0 ps) are again scan
inputs of the top's own flip-flops fed from a neighbour in the chain; the 40 core_clk ones (3.3 to 9.6 ps)
are engine ports into partition inputs, 35 of them into ``u_part5`` and two into ``u_part1`` (column 1), and
three engine event ports into top flip-flops. None is a partition's capture flip-flop.

.. image:: img/rf_cluster_capture_hold.png
   :width: 640
   :alt: rf_cluster final database of run capture_hold

*The top's final database of this run (``reports/8_final.png``): the spine between the rows, the clock
trunks' and columns' repeaters in red.*

6. Clock arrival at the partitions
==================================

The top's clock reports (SS, func, late with derates) put the core_clk partition pins 1.2 ps apart at the
tree stage's estimate and 0.9 ps apart at global route, and 15.7 ps apart in the final database, where
``u_part5`` (column 1, north) comes last with 57.9 ps of slew against 41.5 to 49.3 ps at the others:

.. code-block:: text

    stage     core_clk partition pins, late      spread    bus_clk partition pins, late   spread
    5_cts     373.2 to 374.4 ps (estimate)        1.2 ps    380.1 to 384.2 ps              4.1 ps
    6_grt     230.7 to 231.5 ps                   0.9 ps    237.0 to 241.8 ps              4.8 ps
    8_final   333.2 to 348.9 ps (extracted)      15.7 ps    337.6 to 346.7 ps              9.1 ps

    8_final   core_clk top flip-flops 163, late 514.2 to 537.4 ps; bus_clk top flip-flops 6336, late 444.9 to 475.6 ps

The stand-in top of section 4 read 13.1 ps core_clk and 32.6 ps bus_clk in its final database. The columns'
balance built by the tree stage on estimates (run clock_stage_balance) does not hold through routing, and the
global route stage, where hold is repaired, reads the partition pins' clock arrival 102 to 117 ps earlier than
the final extraction. Both the shift paths of section 4 and the engine ports into ``u_part5`` of section 5 lose their
hold where the routed clock tree departs from what that stage read.

7. Flat timing and insertion
============================

``make flat-timing FLAT_JOBS=5`` on the final views of both levels of this run (the top of section 5), in
all nine sessions:

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC  verdict
    SS     func        22.1      0      20.8      0      0     573.0     444.6    102.1       0  FAIL  skew 102.1 ps over 100 ps
    SS     mbist       22.1      0      20.8      0      0     573.0     444.6    102.1       0  FAIL  skew 102.1 ps over 100 ps
    SS     shift      618.3      0      20.8      0      0     573.0     444.6    102.1       0  FAIL  skew 102.1 ps over 100 ps
    FF     func       361.9      0       7.3      0      0     371.6     273.8     78.3       0  pass
    FF     mbist      361.9      0       7.3      0      0     371.6     273.8     78.3       0  pass
    FF     shift      819.4      0       7.3      0      0     371.6     273.8     78.3       0  pass
    TT     func       262.2      0      14.5      0      0     444.1     337.1     87.0       0  pass
    TT     mbist      262.2      0      14.5      0      0     444.1     337.1     87.0       0  pass
    TT     shift      751.6      0      14.5      0      0     444.1     337.1     87.0       0  pass
    FLAT TIMING FAIL: 3 of 9 sessions miss or did not run

    latest             573.0  u_part5/u_fill.hit_a_data[14]_reg/CLK
    earliest           444.6  u_part3/u_fill.g_entry[2].data_q[18]_reg/CLK
    skew               102.1  ... 26.3 ps credit
    clock pins by copy   latest 553.4 (u_part3, u_part7) to 573.0 (u_part5)

Setup and hold pass in every session, and flat hold at FF is +7.3 ps (+2.5 ps in release 1.2), now on a
path inside a partition, the same figure as the partition's own final report. The pull data paths into the
top are no longer the worst. Insertion at SS is 573.0 ps, inside the target of 585 ps. Flat skew at SS is
102.1 ps, over the limit of 100 ps and the target of 95 ps (84.6 ps in release 1.2): the partition's own
core_clk spread (70.1 ps, section 3) and the routed 15.7 ps between its pins at the top, with ``u_part5``
last and ``u_part3`` first. The flat run on the stand-in top of section 4 (SS and FF, func and shift) read
skew 95.9 ps, insertion 561.1 ps and hold +7.3 ps at FF.

``make rf_cluster-insertion rf_cluster-insertion-bad`` (the top's final database on its final SPEF, the
partition's latency from its view) passes, and its bad cases fail as they must:

.. code-block:: text

    partition pins, late spread                15.7 ps
    partition flip-flops, derated skew         77.1 ps  (u_part5/core_clk late, u_part3/core_clk early)
    insertion    552.7 ps  limit   595.0 ps  pass
    skew          77.1 ps  limit   100.0 ps  pass

The two measures differ as before: the insertion check takes the partition's latency from its view, and
flat timing takes every sink with its own derated arrival.

8. State and next attempts
==========================

The top's final database of the present flow is built and its ECO route closes, with 48 hold buffers; flat
hold at FF is +7.3 ps. The core_clk balance of the top's tree stage, 1.2 ps at its estimate, is 15.7 ps in
the final database, and flat skew misses its limit, so the release run of this flow was not made and
release 1.2 stays the signed-off release. Next, in order:

- The column balance must hold on routed clocks: measure the columns on the routed clock nets (or on
  global-route parasitics that match the extraction) and size or delay the column drivers by rule in a stage
  that sees them, or route the column branches on the trunk rule so that their wires are matched. The
  global route stage reads the partition pins 102 to 117 ps earlier than the extraction (section 6), so its
  estimate cannot decide the trims.
- The shift paths between two columns' tap nets (section 4) lose 30 ps from global route to the routed
  database; keep each scan chain's neighbours on one tap net, or give those scan inputs the measured loss as
  hold margin at global route.
- The margin of section 2 gave the partitions' capture flip-flops no routed miss in either top, and added
  676 hold buffers against run clock_stage_balance (1,939 against 1,282); its need is to be judged again once
  the clocks above are matched.
- The top's column balance from its tree stage was tried at the estimate in run clock_stage_balance (trials
  a to d) and is measured routed in this run. Should one more attempt of those above miss the flat skew
  target, the top keeps release 1.2's column trims in its ECO, with the attempts recorded here.
