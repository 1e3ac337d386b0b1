=====================================================================
Run clock_tree_balance: the partition's core_clk spread at global route
=====================================================================

Flat skew missed its limit at 118.1 ps (run flat_outline), with the fill entries' gated flip-flops the
earliest sinks and the register files' clock pins the latest, all inside the partition. This run measures
the partition's own spread on the release rebuild's databases (commit 84a6dc7, flow unchanged since
run rf_part_outline) and tries two changes of the tree, each from the same placed database, judged at global
route. Neither was kept; the release rebuild routes the unchanged tree.

Measure
=======

``flow/experiments/clock_latency.tcl`` lists every clock pin with its late and early arrival at SS (5%
derates, SRAM cells 10%), by kind, on global-route parasitics (``STAGE=6_grt``), one corner loaded.

.. code-block:: text

    kind            pins   late max  late min   early min  early max   cells from the port
    core_clk flop    982      262.7     225.5       192.9      222.8   7
    core_clk gated  1704      260.1     227.7       190.2      218.6   6 (clock gate included)
    core_clk sram      8      273.4     252.1       215.8      233.2   7
    bus_clk flop    1512      155.4     127.6       105.3      128.2

Inside one partition the widest pair is 273.4 - 190.2 = 83.2 ps (``u_gpr_a.u_ram/rclk`` late,
``u_fill.g_entry[2].data_q[62]_reg`` early), before any credit for the shared path. At the clock tree stage
the placement estimate gives 251.5 - 183.3 = 68.2 ps: the global routes widen the spread by 15 ps, and the
routed database of run flat_outline by more again. The gated branches have one cell fewer between the port
and the flip-flop than the free ones, but the early arrivals of both kinds spread over about 30 ps each
(190 to 225 ps), so the spread is the tree's leaves as a whole and not the gated branches alone.

Attempt 1: a buffer ahead of each early leaf
============================================

At the end of the clock tree stage, a global route was made, and every core_clk leaf net whose latest sink
arrived more than 15 ps before the latest flip-flop got one BUFx4 between its driver and all its sinks
(``flow/experiments/clock_balance.tcl``, hooked at the end of ``cts.tcl`` with ``clock_balance_window 15`` and
``clock_balance_buffer BUFx4_ASAP7_75t_L`` in the partition's global-route settings). ``insert_buffer``
crashed in the legaliser (``dpl::Opendp::pointOffMacro``, signal 8) and, called at the global route stage,
the next repair stopped with ``EST-0104 inconsistent parasitics state``, so the buffers are made by odb and
legalised by ``detailed_placement``.

.. code-block:: text

    Clock balance core_clk: latest flip-flop 262.9 ps, window 15.0 ps, 189 leaf nets buffered, 1946 sinks

    kind            pins   late max  late min   early min  early max
    core_clk flop    982      297.4     244.0       208.7      254.1
    core_clk gated  1704      297.2     242.1       203.3      251.4
    core_clk sram      8      275.7     256.7       221.5      235.5

    After repair, SS: setup 0.4 ps, hold 10.3 ps     (26.9 ps and 22.6 ps without the buffers)

The widest pair grew to 297.4 - 203.3 = 94.1 ps. One buffer and its wire moved a leaf by 35 to 40 ps, as much
as the leaves' whole spread, so the buffered leaves overshot the latest ones, and leaves that the tree-stage
estimate had put inside the window stayed early on the global routes. Setup lost 26.5 ps. A delay step of
about 10 ps (a smaller leaf driver, or a buffer beside the driver on a light load), chosen on the routed
parasitics, would be needed; none was tried.

Attempt 2: the tree builder's level balancing
=============================================

``clock_tree_synthesis -balance_levels`` was added to ``cts.tcl``. The tool ignores it in this version:

.. code-block:: text

    [WARNING CTS-0132] -balance_levels is obsolete.

and the global route stage gave the same slack and the same arrivals as without it.

Result
======

The partition's tree is unchanged, and flat skew stays on the pending list with the release run's figure.
Together with the earlier change that gave each SRAM clock pin its own buffer (run rf_part_outline), after
which the register files' pins are still the latest, 10.7 ps after the latest flip-flop here (273.4 against
262.7 ps), three changes of the tree have not brought the flat skew under its limit. The next step is a
balancing of the leaves in steps of about 10 ps on extracted parasitics, or a tree built from the routed
latencies, each judged by flat timing after a full route of the partition (about 2.5 hours).
