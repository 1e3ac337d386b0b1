=====================================================================
Run rf_cluster_outline: top on the 52% partition, routed clean
=====================================================================

The top was rebuilt from synthesis on the partition of run rf_part_outline (views of its global-route
database, ``RFC_PART_ODB=build/rf_part/6_grt.odb``), 7 threads, next to the partition's route. The die follows
the partition: 461.912 x 232.240 um (107,274 um2, goal at most 108,700 um2), channels of 9.774 to 10.206 um
(``make utilization``). The run carries the trunk rule of three times the minimum width on M6 and M7 only
(commit 167dede) and ended clean at detailed route without an ECO. The final stage now reads ``7_route``.

Trunk and clock tree
====================

With the smaller die the top's 163 core_clk flip-flops are nearest to three of the four column taps, and the
balancing stopped on the empty fourth tap (``domain error: argument not in valid range``, a mean of no
arrivals). A column without flip-flops now keeps no tap (commit 9ace1c0). Insertion and skew from the corner
pin with the partition's view, at global route (``scripts/clock_insertion.tcl``):

.. code-block:: text

    partition pins, late spread                 9.9 ps
    partition flip-flops, derated skew         74.9 ps  (u_part1/core_clk late, u_part3/core_clk early)
    insertion    456.0 ps  limit   595.0 ps  pass
    skew          74.9 ps  limit   100.0 ps  pass

Detailed route
==============

The first route stopped at 25 violations after five passes, all on M7 at the north die edge, between north
engine pins on M7 and VSS M7 straps:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:eng6_rd_a_xfer net:VSS
        bbox = (284.1520, 231.9890) - (284.1600, 232.0800) on Layer M7

The M7 straps run to the outermost M8 strap, and at an M8 offset of 2.0 um the last M8 strap (230.08 to 232.08
um) overran the core's north edge (231.129 um) by 0.95 um. The M7 straps then ended 0.09 um below pins that sat
8 nm beside them. The M8 offset became 1.0 um (commit 502214c), which keeps the last M8 strap inside the core,
and the route was run again from the grid:

.. list-table:: Detailed route passes
   :header-rows: 1

   * - Pass
     - First route (M8 offset 2.0)
     - Second route (M8 offset 1.0)
   * - 0
     - 13,141
     - 13,053
   * - 1
     - 1,245
     - 1,197
   * - 2
     - 752
     - 639
   * - 3
     - 36
     - 2
   * - 4
     - 25
     - 0
   * - 5
     - 25 (stopped)
     -
   * - Time
     - 55 min
     - 51 min (3,049 s)

The route of run rf_cluster_route took four hours and 25 passes to reach 302 violations, 294 of them Rect Only
where the trunk's double-width rule on every layer met the repeaters' pins. With the rule on M6 and M7 alone
no such violation appeared.

Sign-off
========

The whole sign-off run on that database (``signoff run signoff/rf_cluster.toml -j 7 --record``, 96 minutes,
next to other runs) passed 24 checks. drc, routing, IR and LVS pass:

.. code-block:: text

    rules      0 violations (routing)
    drop/VDD   0.18743 % (at most 2), 1.31 mV at clkbuf_3_0__f_bus_clk_tap2 (257.958, 112.59)
    drop/VSS   0.24614 % (at most 2), 1.72 mV at clkbuf_3_0__f_bus_clk_tap0 (16.146, 111.24)
    FAIL  drc  nothing fails under the pending row rf_cluster:drc:rule/M6.W.3: remove the row
    note: nothing fails under the pending row rf_cluster:drc:rule/M4.W.3 in signoff 1.6d: remove the row if
          its fault is mended

M2.S.6, M3.S.6 (the held-net ECO's corner spacings), M6.W.3 and M7.W.3 (the trunk's even-multiple width) and
M4.W.3 (the partition's 216 x 96 nm via enclosures, now 72 nm tall) are gone; their pending rows were removed
during the run, which had already read them. Two classes failed:

.. code-block:: text

    slew/func/SS   22 pins over; worst _35386_/B 0.3628 ns (at most 0.32), _35382_/B 0.3585 ns (at most 0.32)
    hold/func/SS   -0.008295 ns (at least 0), eng5_evt_engine[0] to _54565_/D; 1 of 14912 endpoints miss
    hold/func/FF   -0.007142 ns (at least 0), eng5_evt_engine[0] to _54565_/D; 2 of 14912 endpoints miss
    levels         rf_part: no run of its own has judged this GDS

The top's global route repaired slew without a margin and did not repair it again after timing repair, and
its hold repair kept 10 ps on every endpoint, while the routed clock of the top's core_clk flip-flop behind
the engine event input came out about 18 ps later than estimated. The global route now repairs slew with a 20%
margin before and after timing repair, hold with a 15 ps margin, and the top's own core_clk flip-flops with a
hold uncertainty of 28 ps in the repair (commits ba7d7bd, c727206 and the one that follows; on every core_clk
endpoint the larger margin asked for buffers on 1,588 paths into the partitions). The global route then left
hold at +13.6 ps (core_clk) and +13.9 ps (bus_clk) at FF with 1,187 hold buffers. The levels item failed because
the partition's own run had not finished when this one started; it passed the same GDS later.

.. list-table:: Top figures
   :header-rows: 1

   * - Figure
     - rf_cluster_signoff (commit 6f448e0)
     - This run
   * - Die
     - 483.944 x 241.960 um
     - 461.912 x 232.240 um
   * - Routing
     - 125 corner spacings after ECO and a fix round
     - 0, from the main flow
   * - drc
     - M2.S.6 28, M3.S.6 95, M6.W.3 18, M7.W.3 3, M4.W.3 4,787
     - none judged
   * - Setup, SS
     - +102.9 ps
     - +141.8 ps
   * - Hold
     - +3.6 ps FF
     - -8.3 ps SS (one endpoint)
   * - Slew
     - passes
     - 22 pins over
   * - IR drop, VDD / VSS
     - 1.218% / 1.214%
     - 0.187% / 0.246% (see below)
   * - Power at the workload
     - 323.1 mW
     - 12.0 mW (see below)

The power check read 12.0 mW, where run rf_cluster_signoff read 323.1 mW with the eight partitions counted.
This run's IR figures therefore rest on a current far below the cluster's, and are not the top's drop at the
workload; the levels failure above is the likely cause, since the partition's run had not judged the merged
GDS when this one started.

Second rebuild
==============

The top was rebuilt from the clock tree with the new margins (commit e0873f8; the clock tree stage reran
because its settings file changed, and gave the same tree). Global route added 1,187 hold buffers and left
+13.6 ps (core_clk) and +13.9 ps (bus_clk) at FF. The detailed route ended clean at its seventh pass in 47
minutes (13,213, 1,339, 666, 17, 2, 2, 0 violations). The final stage read, with extracted parasitics:

.. code-block:: text

    routed       SS core_clk  setup endpoints   1485  WNS     100.1 ps  TNS         0.0 ps
    routed       SS core_clk  hold  endpoints   1485  WNS      32.2 ps  TNS         0.0 ps
    routed       FF core_clk  hold  endpoints   1485  WNS      14.2 ps  TNS         0.0 ps
    routed       FF bus_clk   hold  endpoints  14033  WNS       2.5 ps  TNS         0.0 ps

The whole sign-off run on this database (``-j 10 --record``) passed slack in every mode and corner. Slew still
failed on three pins:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 671 s
    fail slew/func/SS: 3 pins over; worst output4664/A 0.333 ns (at most 0.32), wire392/A 0.3318 ns (at most 0.32)

Both are long nets between the west edge and the middle of the spine. ``tdo``'s output buffer at the west
edge (1.5, 95.6) is driven by an INVx2 of the test access port placed at (158.9, 103.4), and the port
``scan_in[11]`` drives a repeater that repair placed at (171.6, 103.1). The global route's slew estimate kept
both under its 20% margin. A maximum wire length for repair, or port buffers held beside their pins, is the fix,
with the top routed again; it did not fit in this run, and the three pins stand in ``signoff/pending``.

The run was cut off with the machine that ran it, before lvs, routing, ir, drc and levels had reported, and its
report was lost with the build folder. The figures above are those that its log had printed; the rebuild with
the slew fix (run rf_cluster_release) replaces it.

Not checked
===========

The drc deck ran on 226 of the die's 1,128 windows in the first run, and draws its own windows in each run.
