=====================================================================
Run clock_tree_balance: the partition's core_clk spread, and its ECO
=====================================================================

Flat skew missed its limit at 118.1 ps (run flat_outline), with the fill entries' gated flip-flops the
earliest sinks and the register files' clock pins the latest, all inside the partition. This run measures
the partition's own spread on the release rebuild's databases (commit 84a6dc7, flow unchanged since
run rf_part_outline) and tries two changes of the tree, each from the same placed database, judged at global
route. Neither was kept; the release rebuild routes the unchanged tree. Attempts 3 and 4 then change the
register file's SRAM clock on the routed database, in the partition's ECO stage.

Measure
=======

The partition's clock report of the global-route stage (``build/rf_part/reports/6_grt_clock.txt``) gives
the late and early arrival at SS (5% derates, SRAM cells 10%) of every clock pin by kind, on global-route
parasitics, one corner loaded.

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
(a trial script that the flow does not keep, hooked at the end of ``cts.tcl`` with ``clock_balance_window 15``
and ``clock_balance_buffer BUFx4_ASAP7_75t_L`` in the partition's global-route settings). ``insert_buffer``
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

Attempt 3: the register file's SRAM clock buffers beside their feed's driver (ECO)
=================================================================================

The latest sinks of the routed partition (run rf_part_release; SS, its own extraction, one corner) are
u_gpr_a's two SRAM clock pins, 10.6 ps after the latest flip-flop:

.. code-block:: text

    u_gpr_a.u_ram/rclk   259.2 / 220.4 ps late / early    buffer input 212.0 ps, slew 102 ps
    latest flip-flop     248.6 ps (u_fill.hit_a_data[14]_reg, leaf 1 of clknet_3_1__leaf)
    other SRAM pins      232.3 to 240.8 ps                 buffer inputs 190.6 to 197.8 ps, slew 58 to 68 ps
    earliest core_clk    175.7 ps early (u_fill.g_entry[0].data_q[50]_reg, gated)

The two buffers stand 3.5 um from the pins (x 9.42 um, y 37.7 um on the macro's east edge), at the far end
of their feed net clknet_3_1__leaf, 38 um from its driver clkbuf_3_1__f (39.3, 24.6), and take 42 ps with
that slew. The ECO stage of the partition (``flow/scripts/eco.tcl``) moved them beside that driver, where
the clock reaches them at 187.4 ps with 55 ps of slew. Once routed (ECO passes 278, 139, 129, 13, 5, 5, 0;
with 2 slew and 8 hold buffers of the ECO's own repair):

.. code-block:: text

    clkbuf_sram_u_gpr_a_u_ram_rclk   A 187.4 ps   Y 216.6 ps
    u_gpr_a.u_ram/rclk, wclk         257.7 and 259.5 ps       (41 ps on the 43 um wire to the 25 fF pins)
    partition after the ECO          setup +10.7 ps SS, hold +6.1 ps FF, no slew or capacitance violation

The pins stayed as late: the wire now runs behind the buffer and carries the pins' 25 fF instead of the
buffers' inputs. With the top's column trims (run clock_column_trim), flat timing gave 101.0 ps of skew at
SS (569.3 ps latest, 442.8 ps earliest; 80.7 ps at FF), and the run was stopped before its TT sessions for
attempt 4.

Attempt 4: a clock branch for the register file's SRAM buffers (ECO)
===================================================================

The ECO stage adds one BUFx12f beside clkbuf_3_1__f, fed from that buffer's own input net (the level
above, 150 ps with 18 ps of slew), and connects the inputs of u_gpr_a's two SRAM clock buffers, left beside
the pins, to it (``eco_clock_branches`` in the partition's settings). The branch's net carries only the two
buffers' inputs over the 43 um. With placement estimates on the routed database, the pins went from 252.0
to 227.7 ps and the latest flip-flop from 240.5 to 236.2 ps (the feed net loses the two inputs at its far
end); the estimate reads the routed pins 7 ps early.

Once routed (ECO passes 251, 132, 125, 11, 1, 0 in 70 minutes at 8 threads, with 2 slew and 4 hold
buffers of the ECO's own repair; SS, the partition's own extraction):

.. code-block:: text

    clkbuf_sram_u_gpr_a_branch (38.7, 24.3)   A 151.9 ps (slew 21)   Y 173.9 ps
    clkbuf_sram_u_gpr_a_u_ram_rclk           A 185.3 ps (slew 39)   Y 219.0 ps
    u_gpr_a.u_ram/rclk, wclk                 224.4 and 224.2 ps late, 193.6 and 193.4 ps early   (259.2 before)
    latest SRAM pin                          u_rtf_b.u_ram/clk 241.1 ps
    latest core_clk sink                     243.4 ps, u_fill.g_entry[8].data_q[60]_reg (248.6 ps before,
                                             u_fill.hit_a_data[14]_reg, now 235.0 ps)
    earliest core_clk sink                   175.7 ps early (unchanged)
    partition after the ECO                  setup +10.6 ps SS, hold +21.3 ps SS and +6.2 ps FF, no slew or
                                             capacitance violation

The partition's own spread, latest late against earliest early, went from 83.5 to 67.7 ps. The register
file's pins now lie among the flip-flops, 19 ps after the earliest, and the latest sinks are flip-flops of
the fill entries' gated branches. The flat figures of this partition with the trimmed top are in run
release_balance.

Result
======

Attempts 1 and 2 changed nothing that was kept. Attempt 3 (buffers beside the feed's driver) left the
pins as late; attempt 4 (a branch from the level above) is the partition's ECO in the flow, and with the
top's column trims (run clock_column_trim) it is judged by flat timing in run release_balance.
