==========================================================================================
Run column_leaves: one leaf buffer for each partition clock pin at the top
==========================================================================================

Run capture_hold built both levels from an empty build folder and left one miss: flat core_clk skew at SS
was 102.1 ps, over its limit of 100 ps, because the top's tree, whose columns' partition pins lay 1.2 ps
apart at its estimate, clocked them 15.7 ps apart in the final database, with ``u_part5`` last (run
capture_hold, sections 6 and 7). This run finds the cause in the routed clock nets, changes the top's tree
stage, and builds the top again from that stage on the same partition.

The machine and the build folder are those of run capture_hold (15 cores at 2.0 GHz); the partition was not
built again, since its stages did not change. Thread counts were the flow's (``RFC_LATE_THREADS`` 12).

1. Cause
========

In the final database of run capture_hold, each column's leaf buffer (``core_clk_column<k>_rep_1``, a
BUFx12f midway between the column's two partition pins) drove one net to both pins, on the trunk rule, with
global route guides that give the net one M7 run over the column and a stack at each pin. The routed wires
of the four leaf nets, read from the database, and their resistance and capacitance from the final SPEF:

.. code-block:: text

    net                  M7 wires (x, from y to y, um)                     branch to north pin
    core_clk_column0_1   66.256  101.264-116.048, 66.448 116.048-130.960   187.7 ohm, 2.09 fF
    core_clk_column1_1   179.792 101.456-116.624, 179.088 101.456-130.896  369.5 ohm, 4.10 fF
    core_clk_column2_1   292.688 and 292.496, four pieces from 101.264 to 130.960, no overlap
    core_clk_column3_1   404.944 101.264-116.048, 404.944 116.048-130.960

Three leaf nets run from the buffer to each pin, 14.8 to 14.9 um each way. Column 1's net runs from its
buffer down to the south pin (``u_part1``), and from beside that pin a second M7 wire of 29.4 um runs back
past the buffer to the north pin (``u_part5``): the router chose the south pin as the branch point of the
net's two sinks, and the guide, one box over the whole column, allowed it. The north pin's branch has twice
the resistance and capacitance of the others, and ``u_part5`` took 57.9 ps of slew against 41.5 to 49.3 ps
at the other pins and came 15.7 ps after the earliest pin. The tree stage's and global route's estimates
draw a Steiner tree with the branch at the buffer, so neither could see it.

2. Fix
======

``flow/rf_cluster/cts.tcl`` gives each partition clock pin a leaf buffer of its own
(``<clock>_column<k>_leaf<n>_buffer``, driving net ``<clock>_column<k>_leaf<n>``, n = 0 south and 1
north), both standing midway between the column's two pins and fed by the column's driver at the split.
Every leaf net then has one driver and one sink, so it has no branch point for the router to choose, and the
global route stage gives it a straight M7 guide as before. Each leaf buffer drives one pin instead of two.
The rest of the tree is unchanged: the column drivers at the split, the tap heads and their delay stages
measured against the partitions' flip-flops. The case ``spef_without_column`` of the clock report's bad
cases cuts the net from column 3's driver to its leaf buffers, found by the new buffer's name.

The top was built again from its tree stage by ``make rf_cluster-final``.

3. Top stages
=============

The tree stage's estimate put the core_clk partition pins 1.3 ps apart (370.0 to 371.3 ps) and the bus_clk
pins 4.5 ps apart, as in run capture_hold. Global route ended with no overflow; its hold repair found 1,799
endpoints short and added 1,942 buffers (1,939 in run capture_hold), and after repair read setup +139.5 ps
core_clk and +69.4 ps bus_clk at SS, and hold +4.3 ps core_clk and +14.9 ps bus_clk at FF. The detailed
route left 13,826, 1,298, 739, 16 and 0 violations (1,687 s; seven passes and 2,467 s in run
capture_hold). The ECO stage read the routed top with extracted parasitics and repaired it:

.. code-block:: text

                          routed       after ECO     run capture_hold, routed
    SS core_clk  setup     74.3 ps      74.3 ps       86.6 ps
    SS bus_clk   setup     71.3 ps      71.3 ps       75.5 ps
    SS core_clk  hold      20.3 ps      20.3 ps        5.5 ps
    FF core_clk  hold       7.1 ps      10.7 ps        3.3 ps
    FF bus_clk   hold       9.3 ps      10.3 ps        6.7 ps
    FF tck       hold      14.5 ps      14.5 ps       14.1 ps
    slew, worst slack      38.5 ps      38.5 ps       37.1 ps   (no capacitance miss)

No routed endpoint had negative hold at any corner. The ECO's 10 ps margin added 4 hold buffers (48 in run
capture_hold) and routed 8 nets again, and its detailed route closed at its third pass (33, 1 and 0
violations; 1,529 s for the stage). The final stage's report (``reports/8_final_timing.txt``, extracted
parasitics) reads setup +76.8 ps core_clk and +71.3 ps bus_clk at SS, hold +20.4 ps core_clk at SS and
+11.7 ps core_clk and +10.5 ps bus_clk at FF.

4. Clock arrival at the partitions
==================================

The top's clock reports (SS, func, late with derates; ``reports/5_cts_clock.txt``, ``6_grt_clock.txt``,
``8_final_clock.txt``):

.. code-block:: text

    stage     core_clk partition pins, late   spread    bus_clk partition pins, late   spread
    5_cts     370.0 to 371.3 ps (estimate)     1.3 ps    380.0 to 384.5 ps              4.5 ps
    6_grt     228.2 to 229.5 ps                1.3 ps    238.1 to 243.3 ps              5.2 ps
    8_final   330.4 to 337.9 ps (extracted)    7.5 ps    334.0 to 351.3 ps             17.4 ps
    8_final, run capture_hold                 15.7 ps                                   9.1 ps

    8_final   core_clk by column (south, north): 0: 334.3 334.3  1: 337.7 337.9  2: 333.6 333.5  3: 330.6 330.4
              slew at the pins 25.9 to 26.7 ps (41.5 to 57.9 ps in run capture_hold)

The two pins of each column now lie within 0.2 ps of each other, and the leaf nets measure 2.01 to 2.22 fF
and 301 to 328 ohm in the final SPEF. What is left lies between columns: column 1 comes 7.3 ps after column
3. The nets from each column's driver at the split to its leaf buffers run about 58 um on M4 under the
router's guides, since their ends lie 4 um apart in y and the global route stage gives its trunk guides to
straight nets only; in the final SPEF they measure 8.47 fF (column 3) to 12.35 fF (column 1). The bus_clk
columns' spread grew from 9.1 to 17.4 ps, with column 3 first; flat timing judges bus_clk by its paths only,
and its hold is met (section 3).

5. Flat timing and insertion
============================

``make flat-timing FLAT_JOBS=5`` on the final views of the partition of run capture_hold and the top of this
run, in all nine sessions:

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC  verdict
    SS     func        22.1      0      22.8      0      0     556.5     440.6     90.3       0  pass
    SS     mbist       22.1      0      22.8      0      0     556.5     440.6     90.3       0  pass
    SS     shift      647.0      0      22.8      0      0     556.5     440.6     90.3       0  pass
    FF     func       363.7      0       7.3      0      0     359.8     274.0     68.7       0  pass
    FF     mbist      363.7      0       7.3      0      0     359.8     274.0     68.7       0  pass
    FF     shift      818.6      0       7.3      0      0     359.8     274.0     68.7       0  pass
    TT     func       263.3      0      15.2      0      0     430.5     334.9     76.4       0  pass
    TT     mbist      263.3      0      15.2      0      0     430.5     334.9     76.4       0  pass
    TT     shift      761.7      0      15.2      0      0     430.5     334.9     76.4       0  pass
    FLAT TIMING PASS

    latest             556.5  u_part5/u_fill.hit_a_data[14]_reg/CLK
    earliest           440.6  u_part7/u_fill.g_entry[2].data_q[18]_reg/CLK
    skew                90.3  ... 25.6 ps credit
    clock pins by copy   latest 548.7 (u_part7) to 556.5 (u_part5)

Flat skew at SS is 90.3 ps (102.1 ps in run capture_hold, 84.6 ps in release 1.2), inside the limit of 100 ps
and the target of 95 ps; insertion at SS is 556.5 ps (573.0 ps), inside the target of 585 ps; flat hold at
FF is +7.3 ps, on the partition's own path as in run capture_hold; setup at SS is +22.1 ps. The top's clock
tree is built by its tree stage alone, and neither level's ECO edits a clock net.

``make rf_cluster-insertion rf_cluster-insertion-bad`` passes, and its bad cases fail:

.. code-block:: text

    insertion    541.7 ps  limit   595.0 ps  pass
    skew          69.9 ps  limit   100.0 ps  pass

``make rf_cluster-clock-report-bad`` fails on both its cases as it must, ``spef_without_column`` among them
(``clock drivers without parasitics ... first core_clk_column3_rep_0/Y``).

.. image:: img/rf_cluster_column_leaves.png
   :width: 640
   :alt: rf_cluster final database of run column_leaves

*The top's final database of this run (``reports/8_final.png``): the spine between the rows, the clock
trunks' and columns' repeaters and the tap buffers in red. The picture's script marks cells by the names
of run capture_hold, so the new leaf buffers in the middle of each column's channel are not marked.*

6. Sign-off runs outside the release
====================================

To find early what the release run would find, each level's ``signoff run`` was made on the databases of
this run in a folder of its own (``build/signoff/preview_<level>``), without ``--record`` or
``--release``. These runs are not the release's and write nothing to ``runs/signoff.csv``.

The partition (``signoff run signoff/rf_part.toml -j 3``, its final database of run capture_hold, built by
commit a922bb6): SIGNOFF PASS, 29 checks passed, in 2,207 s; not applicable: frozen, antenna, rebuilt,
levels and faults. Its figures: setup +22.1 ps at SS, hold +7.3 ps at FF (+15.1 ps TT, +19.9 ps SS) in
every mode, IR drop 0.215%, power 38.9 mW at the workload, utilization 55.5%, no router violation. drc ran
on 36 of the die's 110 windows (20,635 markers in 11 rules that stock blocks
break are not judged, as the command notes), and the mutants check reports survivor 11 as before.

The top (``signoff run signoff/rf_cluster.toml -j 11``, the final database of this run, commit 9238f4d), in
3,143 s: SIGNOFF FAIL, on ``record`` alone, with the other 29 checks passed (not applicable: frozen,
antenna, rebuilt, faults). ``record`` compares the run's main figures with ``runs/signoff.csv``, which
holds release 1.2's: setup slack +77.2 ps against the recorded +100.5 ps, outside the bar of 20 ps. The
top of this run has other figures than release 1.2's, and the release run's recorded run writes them; the
check is not a miss of the design. Its figures: setup +77.2 ps at SS, hold +10.5 ps at FF (+19.6 ps TT,
+25.2 ps SS), IR drop 1.39% (9.73 mV) and 323.4 mW with the partitions counted, no router violation, drc
clean on 226 of the die's 1,128 windows (436,825 markers in 19 rules that stock blocks break are not
judged). ``levels`` read the partition's run above and passed.

The partition's hand-off views were written again, with the same content (the top's stage keys, which hash
them, are unchanged), by ``make`` targets started beside the first minutes of these runs; ``make handoff``
then wrote the partition's TT timing view again at 01:19, while the top's run was in its first checks.

Beside the top's run, ``make handoff handoff-check handoff-check-bad`` passed (570 s and 107 s), and
``make gate-bist gate-bist-bad gate-scan gate-scan-bad`` passed in 1,420 s on the final netlists of this run.
``make flat-ir`` was stopped unfinished when the release run started.

7. State and next
=================

Both levels of the present flow are built: the partition by commit a922bb6 from an empty build folder (run
capture_hold) and the top on the partition's final views by commit 9238f4d. The top's clock balance comes
from its tree stage, no ECO edits a clock net at either level, and flat timing passes in all nine sessions
with skew 90.3 ps and insertion 556.5 ps at SS and hold +7.3 ps at FF. Run release_stages made the release
run on these databases.

Left as they are:

- The columns still differ by 7.3 ps routed (section 4), from the nets between each column's driver at the
  split and its leaf buffers. Standing the driver level with its leaf buffers would make those nets straight,
  so that the global route stage gives them a run on M6 under the trunk rule; this was not tried, since flat
  skew meets its target without it.
- The bus_clk columns spread 17.4 ps (9.1 ps in run capture_hold). bus_clk has no skew limit of its own and
  its paths meet setup and hold.
- The 18 ps hold margin of the partitions' capture flip-flops at global route (run capture_hold, section 2)
  was kept; whether the routed top needs it was not tried again.
- The picture's script marks the clock cells by the names of the earlier tree, and the leaf buffers are not
  marked.
