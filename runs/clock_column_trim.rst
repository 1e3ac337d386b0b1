=====================================================================
Run clock_column_trim: the top's column leaf buffers trimmed by ECO
=====================================================================

Flat skew missed its limit at 116.7 ps in run flat_release. Its pair spans two partitions
(``u_part5/u_gpr_a.u_ram/rclk`` late, ``u_part3/u_fill.g_entry[0].data_q[50]_reg`` early), and the
eight partitions' own core_clk pins were clocked 21 ps apart by the top: the spread inside one
partition is the same in every copy, so what the top adds counts in full. This run measures the top's
part on the routed database of run rf_cluster_release and trims its column leaf buffers in the ECO
stage, where the routed wires of everything else are held.

Measure
=======

The late and early arrival and the slew at each partition's clock pin are now the top's clock report of
the final stage (``build/rf_cluster/reports/8_final_clock.txt``). For this run, a trial script that the
flow does not keep read the top's final netlist and SPEF with the partition's SS timing view in OpenSTA,
printed those figures, then swapped the masters of the column leaf buffers (``core_clk_column<N>_rep_0``,
which drive the two partitions of column N) and added a delay stage ahead of column 3's, with the routed
parasitics held. Late/early/slew at SS in ps:

.. code-block:: text

    late/early/slew at SS (ps)                             u_part0          u_part4          u_part1          u_part5          u_part2          u_part6          u_part3          u_part7
    routed (all BUFx12f)                         327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 0 BUFx6f                              337.7/296.7/67.6 339.3/298.1/68.4 329.6/289.0/45.7 333.4/292.4/51.2 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 0 BUFx8                               343.1/301.4/56.9 344.7/302.9/58.0 329.5/288.9/45.7 333.3/292.3/51.1 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 0 BUFx10                              336.2/295.2/48.3 337.7/296.6/49.5 329.6/289.0/45.7 333.4/292.4/51.2 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 0 BUFx12                              337.4/296.2/44.1 338.9/297.6/45.5 329.6/289.0/45.7 333.4/292.4/51.2 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 0 BUFx16f                             329.2/288.4/36.6 330.7/289.7/38.2 330.0/289.3/45.8 333.8/292.7/51.2 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 0 BUFx24                              333.5/292.2/33.9 335.0/293.6/35.7 330.0/289.3/45.8 333.8/292.8/51.2 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 1 BUFx6f                              327.2/286.9/41.6 328.7/288.2/43.0 340.6/299.3/72.9 344.8/303.1/76.6 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 1 BUFx8                               327.1/286.7/41.6 328.6/288.1/43.0 346.1/304.2/61.8 350.3/307.9/66.1 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 1 BUFx10                              327.2/286.9/41.6 328.7/288.2/43.0 339.1/297.7/52.8 343.1/301.3/57.7 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 1 BUFx12                              327.2/286.9/41.6 328.7/288.2/43.0 340.3/298.8/48.4 344.2/302.4/53.6 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 1 BUFx16f                             327.6/287.1/41.6 329.1/288.5/43.0 331.8/290.7/40.5 335.5/294.1/46.4 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 1 BUFx24                              327.6/287.1/41.6 329.1/288.5/43.0 336.5/294.9/37.7 340.2/298.3/43.9 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    column 2 BUFx6f                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 335.1/294.4/68.1 336.7/295.8/68.9 312.3/273.6/40.9 313.7/274.9/42.3
    column 2 BUFx8                               327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 340.1/298.8/57.3 341.6/300.2/58.3 312.1/273.5/40.9 313.5/274.8/42.3
    column 2 BUFx10                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 333.2/292.5/48.5 334.8/293.9/49.8 312.3/273.6/40.9 313.7/274.8/42.3
    column 2 BUFx12                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 334.3/293.5/44.3 335.8/294.8/45.7 312.3/273.6/40.9 313.7/274.8/42.3
    column 2 BUFx16f                             327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 326.3/285.8/36.7 327.7/287.1/38.4 312.7/273.9/40.9 314.1/275.1/42.3
    column 2 BUFx24                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 330.3/289.4/34.0 331.7/290.7/35.8 312.7/273.9/40.9 314.1/275.1/42.3
    column 3 BUFx6f                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.2/284.2/41.8 325.7/285.6/43.3 322.5/283.2/67.1 324.0/284.5/67.9
    column 3 BUFx8                               327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.0/284.1/41.8 325.4/285.4/43.3 325.8/286.2/56.2 327.3/287.6/57.2
    column 3 BUFx10                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.2/284.2/41.8 325.7/285.6/43.3 319.7/280.5/47.5 321.1/281.8/48.6
    column 3 BUFx12                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.2/284.2/41.8 325.7/285.6/43.3 320.3/281.1/43.3 321.8/282.4/44.6
    column 3 BUFx16f                             327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.8/284.7/41.9 326.3/286.0/43.3 313.6/274.5/35.7 315.0/275.8/37.2
    column 3 BUFx24                              327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.8/284.7/41.9 326.3/286.0/43.3 316.8/277.4/32.7 318.2/278.7/34.4
    column 3 stage BUFx2                         327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 323.5/283.8/41.8 324.9/285.1/43.3 330.5/288.8/40.5 331.9/290.0/41.8
    column 3 stage BUFx3                         327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 323.5/283.8/41.8 324.9/285.1/43.3 326.3/285.7/40.5 327.7/286.9/41.8
    column 3 stage BUFx4                         327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 323.5/283.8/41.8 324.9/285.1/43.3 334.5/293.3/40.5 335.9/294.6/41.8
    column 3 stage BUFx4f                        327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 323.5/283.8/41.8 324.9/285.1/43.3 324.2/284.2/40.4 325.6/285.5/41.8
    column 0 BUFx24, 2 BUFx12, 3 stage BUFx4     333.5/292.2/33.9 335.0/293.6/35.7 330.0/289.3/45.8 333.8/292.8/51.2 332.9/292.6/44.2 334.4/294.0/45.6 334.1/293.2/40.5 335.5/294.5/41.8

On the routed top the half net reaches column 3's leaf buffer 9 to 12 ps before the other columns'
(272.8 ps at its input against 282.0 to 285.3 ps), and the column's two pins were 17 to 20 ps early.
Another leaf buffer moves a column by 2 to 16 ps, but BUFx6f and BUFx8 bring its pins' slew to 56 to 77
ps at SS, against the sign-off's clock-pin slew bar of 60 ps at TT; a delay stage keeps column 3's slew
at 41 ps. The step between masters is not monotonic in drive strength (column 3: BUFx8 +13.1 ps, BUFx10
+7.0, BUFx12 +7.6), so each trim was read from the table rather than from the cell's size.

Trims
=====

The ECO stage of the top (``flow/rf_cluster/eco.tcl``, ``eco_column_trims``) applies the trims before
its repair, so that hold repair sees the new clock, lets the trunk's cells go for the legaliser and
holds them again after it, and routes the changed nets with the router's incremental mode.

.. code-block:: text

    late/early/slew at SS (ps)        u_part0          u_part4          u_part1          u_part5          u_part2          u_part6          u_part3          u_part7
    routed, run rf_cluster_release    327.6/287.1/41.6 329.1/288.5/43.0 330.0/289.3/45.8 333.8/292.8/51.2 324.8/284.7/41.9 326.3/286.0/43.3 312.7/273.9/40.9 314.1/275.2/42.3
    ECO, column 3 stage BUFx4         333.4/292.1/33.9 334.9/293.4/35.7 329.8/289.1/45.8 333.6/292.6/51.3 332.6/292.2/44.0 334.9/294.3/46.2 340.1/298.3/40.5 341.5/299.5/41.8
    ECO, column 3 stage BUFx3         333.4/292.1/33.9 334.9/293.4/35.7 329.8/289.1/45.8 333.7/292.6/51.3 332.6/292.2/44.0 335.0/294.4/46.2 332.0/290.6/40.5 333.4/291.8/41.8

The first ECO, with a BUFx4 stage, put column 3 27.4 ps later instead of the 21.4 ps of the table: once
routed, the stage's net and its place beside the leaf buffer add 6 ps (the stage took 35.2 ps from its
input to its output). With a BUFx3 stage, whose table step is 8 ps smaller, the eight pins lie within
329.8 to 335.0 ps (21.1 ps before) and their early arrivals within 289.1 to 294.4 ps. Each ECO added 2
buffers for slew, found no hold endpoint under its 5 ps margin, routed 9 nets again and ended clean
(178, 2, 2, 0 violations). On the top's own extraction, after the ECO: core_clk setup +90.4 ps at SS,
hold +45.1 ps SS and +11.2 ps FF, no slew or capacitance violation.

Flat timing was not run on the trimmed top with the partition of run rf_part_release. With the partition's
first ECO (run clock_tree_balance, attempt 3) it gave 101.0 ps of skew at SS and 80.7 ps at FF (the TT
sessions were stopped); with the partition's clock branch (attempt 4), 84.6 ps at SS, 63.6 ps at FF and 69.2
ps at TT, and insertion 552.9 ps (run release_balance).
