=====================================================================
Run clock_stage_balance: core_clk balanced in each level's tree stage
=====================================================================

Release 1.2 balanced core_clk by two ECOs on the routed databases, with values chosen on those databases:
a clock branch beside ``clkbuf_3_1__f_core_clk_regs`` for the register file u_gpr_a's SRAM buffers in the
partition (run clock_tree_balance) and a table of column leaf masters at the top (run clock_column_trim). A
new route changes both the values and the generated names. This run moves both into the clock tree stages,
where the choices are made by measurement and by construction, and takes the clock edits out of both ECOs.
Both levels were built by the flow of commit 1b7ee12 from an empty build folder (``make handoff``, with
``ROUTE_THREADS`` 12 for the partition's route and ECO), and every figure of the partition below and of the
top in section 2.3 comes from that build.

1. Partition: SRAM clock feeds chosen by measurement
====================================================

1.1 Cause
---------

The tree stage hangs each SRAM clock pin on a buffer of its own beside the nearest ungated flip-flop, fed
from the net ahead of that flip-flop's leaf buffer. Where that feed net is long, the buffer sits at its far
end: u_gpr_a's buffers were 38 um from the feed's driver, and its pins were the latest core_clk sinks of the
routed partition, 10.6 ps after the latest flip-flop (run clock_tree_balance). At the tree stage's own
estimate the SRAM pins were already the latest sinks (243.7 to 251.5 ps against flip-flops up to 242.8 ps).

1.2 Fix
-------

After the tree is built and the constraints are read with it, the stage measures (placement estimates, clock
wires on M5, SS, late) the mean arrival of the flip-flops of each SRAM's clock and, for each SRAM, the
arrival at its pins for each candidate feed: the feed net as before, and a branch buffer of each of the three
clock buffer sizes beside the driver of each of the two tree levels above the feed, fed from that driver's
input net and driving the SRAM's buffers. The candidate whose arrival comes nearest the flip-flops' mean is
kept. The stage writes every candidate to ``reports/5_cts_sram_clocks.txt``:

.. code-block:: text

    SRAM             tree net                        branch     arrival  flop mean  flop max
    u_gpr_a.u_ram    clknet_3_1__leaf_core_clk_regs  none         251.1      235.0     244.1
    u_gpr_a.u_ram    clknet_2_0_0_core_clk_regs      BUFx6f       232.6      235.0     244.1   chosen
    u_gpr_b.u_ram    clknet_3_3__leaf_core_clk_regs  none         244.3      235.0     245.1
    u_gpr_b.u_ram    clknet_2_1_0_core_clk_regs      BUFx4        238.9      235.0     245.1   chosen
    u_rtf_a.u_ram    clknet_3_4__leaf_core_clk_regs  none         248.9      234.9     245.1
    u_rtf_a.u_ram    clknet_0_core_clk_regs          BUFx4        234.3      234.9     245.1   chosen
    u_rtf_b.u_ram    clknet_3_7__leaf_core_clk_regs  none         252.8      235.0     245.5
    u_rtf_b.u_ram    clknet_2_3_0_core_clk_regs      BUFx4        240.9      235.0     245.5   chosen
    u_wtf.u_ram      clknet_3_7__leaf_core_clk_regs  none         245.4      234.9     245.5
    u_wtf.u_ram      clknet_2_3_0_core_clk_regs      BUFx4        236.1      234.9     245.5   chosen

A branch moves the pins by 4 to 20 ps for each step of buffer size and by about 20 ps for each level, so the
candidates cover the flip-flops' range in steps smaller than the range. The ECO stage no longer edits the
clock, and it keeps the routed database when its repair changes nothing.

1.3 Global route setup margin
-----------------------------

With the SRAM clocks earlier, the global route stage first read setup +3.0 ps at SS after repair, on a path
into u_wtf's write data (``u_mbist.bist_active_reg`` to ``u_wtf.u_ram/wdata_in[37]``, the SRAM's clock at
208.4 ps early), against +26.9 ps in release 1.2. The routed partition of release 1.2 had read 22.5 ps
worse than its global route (+4.4 against +26.9 ps), so the stage now repairs setup to 25 ps
(``grt_setup_margin``): after repair, setup +32.2 ps and hold +22.4 ps at SS, +8.5 ps hold at FF.

1.4 Arrival by sink kind
------------------------

The partition's clock reports (``reports/5_cts_clock.txt``, ``6_grt_clock.txt``) give, at SS, late arrival
(ps) and the spread of all core_clk sinks (latest late less earliest early):

.. list-table:: Partition core_clk arrival, release 1.2 and this run
   :header-rows: 1

   * - Stage
     - Flip-flops, free
     - Flip-flops, gated
     - SRAM pins
     - Spread
   * - tree, release 1.2
     - 219.7 to 242.8
     - 220.1 to 242.4
     - 243.7 to 251.5
     - 68.2
   * - tree, this run
     - 220.6 to 244.6
     - 220.1 to 242.4
     - 230.7 to 241.5
     - 61.3
   * - global route, release 1.2
     - 225.5 to 262.7
     - 227.7 to 260.1
     - 252.1 to 273.4
     - 83.2
   * - global route, this run
     - 226.4 to 258.9
     - 228.2 to 256.5
     - 238.7 to 248.0
     - 68.1

   * - final, this run
     - 211.3 to 247.7
     - 213.6 to 241.5
     - 220.4 to 228.7
     - 70.5

At global route the SRAM pins now lie inside the flip-flops' range, 11 ps before the latest, where they had
been 10.7 ps after it, and in the final database (``reports/8_final_clock.txt``, extracted parasitics) they
are 19 ps before the latest flip-flop. In release 1.2 the routed partition's SRAM pins were 10.6 ps after the
latest flip-flop before the ECO's clock branch (run clock_tree_balance).

1.5 Route, ECO and final
------------------------

The detailed route took 2,064 s at 12 threads, its passes leaving 12,921, 2,969, 2,413, 141, 21, 1, 1 and 0
violations. The ECO stage read the routed database at setup +20.4 ps and hold +20.0 ps at SS and hold +7.3 ps
at FF, with no slew miss (worst slack 7.3 ps). Its repair added one slew buffer and routed two nets again
(passes 201, 140, 123, 5, 3, 3 and then clean; 1,552 s in all), and edited no clock net. The final
database's stage report (``reports/8_final_timing_func_SS.txt``, ``_FF.txt``) reads:

.. code-block:: text

    rf_part at 8_final, mode func, corner SS, extracted parasitics
    Setup
    clock        WNS (ps)     TNS (ps)  endpoints    failing
    core_clk         20.9          0.0       6137          0
    bus_clk         713.8          0.0       3168          0
    Hold
    core_clk         20.6          0.0       5969          0
    bus_clk          28.0          0.0       3088          0

    rf_part at 8_final, mode func, corner FF, extracted parasitics
    Hold
    core_clk          7.3          0.0       5969          0
    bus_clk           7.3          0.0       3088          0

Release 1.2's flow read setup +4.4 ps at SS on its routed partition; sign-off of release 1.2 read +10.6 ps.

.. image:: img/rf_part_stage_balance.png
   :width: 480
   :alt: rf_part final database of this build

*rf_part final database of this build (the flow's stage picture, ``reports/8_final.png``), written by
flow/scripts/image.tcl and image.py.*

2. Top: column drivers by construction
======================================

2.1 Cause
---------

The trunk's half net fed both columns' leaf buffers and, beside them, the tap heads of the top's own
flip-flops. Core_clk column 3 has none of the top's flip-flops nearest to it and so keeps no tap, and its leaf
saw a lighter branch of the half net. The partition pins of column 3 arrived first at every stage: 361.6 ps
against 369.3 to 374.8 ps at the tree's estimate (spread 13.2 ps), and 9 to 12 ps early once routed, which the
ECO's column trims (run clock_column_trim) then mended with masters chosen on that route.

2.2 Trials at the tree stage
----------------------------

Each trial ran the top's tree stage on the placed top of release 1.2 with the partition's hand-off views of
release 1.2, at 3 threads. The arrivals are the late rising arrival at the eight partition core_clk pins, at
SS on the tree stage's placement estimates (``reports/5_cts_balance.txt`` and the clock report of the stage).

.. list-table:: Core_clk partition pins at the tree's estimate
   :header-rows: 1

   * - Structure
     - Columns 0 and 1 (ps)
     - Columns 2 and 3 (ps)
     - Spread (ps)
     - Bus_clk spread (ps)
   * - release 1.2: leaves and tap heads on the half net
     - 369.3 to 374.8
     - 361.6 to 373.0
     - 13.2
     - not read
   * - a: a driver for each column at the split, tap heads beside the leaf
     - 376.2 to 381.9
     - 367.9 to 382.2
     - 14.3
     - not read
   * - b: as a, tap heads on the half net
     - 390.3 to 394.0
     - 379.5 to 383.1
     - 14.5
     - 6.3
   * - c: as b, every half's tap heads behind one tap driver, leaves midway between the pins
     - within 1.2
     - within 1.2
     - 1.2
     - 1.8
   * - d: as c, the tap driver only where the halves keep different numbers of taps
     - within 1.2
     - within 1.2
     - 1.2
     - 4.7

In trial a the column without a tap (column 3) stayed early, and in trial b the half that keeps two core_clk
taps (columns 0 and 1) was 10 ps later than the half with one, because each tap head's delay chain adds its
wire to the half net. Trial c made both halves alike, but the tap driver put the top's bus_clk flip-flops 37 to
47 ps after the partitions' (against 26 to 31 ps before), where no delay stage can help. Trial d keeps the tap
driver for core_clk alone, whose halves differ, and the bus_clk gaps are 8 to 15 ps. It is the flow's tree
stage (``flow/rf_cluster/cts.tcl``).

With trial d the stand-in top's global route stage added 1,544 hold buffers (1,279 in release 1.2) and ended
with setup +107.5 ps at SS and hold +15.2 ps core_clk and +14.4 ps bus_clk at FF.

2.3 Top built on the rebuilt partition's views
----------------------------------------------

The top's stages of the same build read the rebuilt partition's hand-off views. The tree stage's balance
report (``reports/5_cts_balance.txt``, placement estimates, clock wires on M5, SS) puts the core_clk partition
pins at 373.3 to 374.6 ps, a spread of 1.3 ps (13.2 ps in release 1.2), and the bus_clk partition pins at
379.8 to 384.2 ps, a spread of 4.5 ps.

Global route (430 s) ended with no overflow. Its hold repair added 1,282 buffers (1,279 in release 1.2), and
after repair it read setup +121.4 ps core_clk and +110.6 ps bus_clk at SS, and hold +12.9 ps core_clk and
+14.6 ps bus_clk at FF. Detailed route took 720 s at 12 threads, its passes leaving 13,692, 1,243, 692, 22,
7, 3, 3 and 0 violations. On the routed top with extracted parasitics the ECO stage read:

.. code-block:: text

    routed       SS core_clk  setup endpoints   1485  WNS      99.5 ps
    routed       SS core_clk  hold  endpoints   1485  WNS      19.9 ps
    routed       SS bus_clk   setup endpoints  14033  WNS     116.5 ps
    routed       FF core_clk  hold  endpoints   1485  WNS      11.9 ps
    routed       FF bus_clk   hold  endpoints  14033  WNS       6.1 ps
    routed       FF tck       hold  endpoints     64  WNS      14.1 ps
    Routed: 0 max slew violations (worst slack 31.0 ps), 0 max capacitance violations

2.4 Open: the top's ECO route
-----------------------------

The ECO stage, with its 10 ps hold margin and 10% slew margin, added one slew buffer and 11 hold buffers on
bus_clk endpoints (those between +6.1 and +10 ps at FF) and routed 24 nets again. Its detailed route left 20
violations after 18 passes, the count unchanged from the fifth pass on: shorts and spacing on M2 to M6 among
19 signal nets, seven of them on net ``_03847_`` alone, three between old nets and the new buffer nets
``net8042``, ``net8051`` and ``net8052``, and two between ``_05361_`` and the rails. The stage stops on them
(``reports/7_eco_drc.rpt``), as it must, and the top's final database was not built.

One further attempt was made in the ECO script: after such a route, destroy the wires of every signal net that
the violation report names and route again. The route repeated the first one exactly (20 violations), and the
round with 19 nets drawn anew went from 93 violations back to the same 20. The attempt was taken out of the
flow again. The next attempts, in order: give the new buffers' nets fresh global-route guides (the
violations lie along their guides, near the spine at y 103 to 118 um), and judge whether the 10 ps hold
margin, which asks for the 11 bus_clk buffers, is needed on bus_clk. It is: the path that was short in flat
timing of release 1.2, a partition's pull data register into a top flip-flop, is a bus_clk path (the
partition registers its pull data on bus_clk), so run capture_hold gives the partitions' capture flip-flops
that margin in the global route stage instead, and records the top's ECO and final database that follow.

Flat skew and insertion, flat hold at FF and the top's routed spread of the partition pins are therefore
not measured in this build.
