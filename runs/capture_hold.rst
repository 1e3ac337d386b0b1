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
paths from the partitions had nothing more.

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
later than the global route estimate, and their difference is what these shift paths lose. The margin of section 2 does not reach these paths; the ECO's 10 ps margin
asked for 37 hold buffers and one slew buffer and routed 76 nets again.
