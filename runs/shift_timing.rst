====================================================================
Run shift_timing: the flip-flops behind the clock gates in shift mode
====================================================================

The flow's own shift reports were run on the final databases of release 1.2 (commit 15d5958), before and after
the change below. The partition's report read ``build/rf_part/8_final.odb`` with its own extraction, which uses
the same rules as the hand-off SPEF and gave the same SS figures when that SPEF was read instead. The top's
report read ``build/rf_cluster/8_final.odb`` with ``build/rf_cluster/8_final.spef``, and timed the partitions
by the views of their final database (``build/rf_part/views/rf_part_SS.lib`` and ``rf_part_FF.lib``). Each
session on a final database ran with two threads, in 60 to 95 s.

Cause
=====

In shift mode both SDC files hold ``scan_en`` at 1 by case analysis, and the constant reaches the SE pin of
every clock gate (``ICGx1_ASAP7_75t_R``). The kit's Liberty gives the rising CLK to GCLK delay only in the
timing group without a when condition, and OpenSTA drops that group once a constant makes the condition of
another group true. The gate then passes the falling edge alone. The flip-flops behind it keep a clock, so
``check_setup`` reported no unclocked register, but none of their checks was timed. The partition contains 24
gates, one for each fill-buffer entry, with 1,704 flip-flops behind them. The top's own netlist contains no
clock gate.

Before the change, the partition's shift report on the final database read as follows:

.. code-block:: text

    Register clocks in shift
    clock gates                                        24  as the SDC has them
    register clock pins                              4203
    without their clock edge                         1704
    unconstrained endpoints                          1704
      u_fill.g_entry[0].data_q[0]_reg/CLK
      ...

Fix
===

``flow/scripts/shift_clocks.tcl`` sets the SE pins of the clock gates unknown (``set_logic_dc``) in shift mode,
as flat timing already did. The rising CLK to GCLK arc is then timed, and the scan multiplexers still select
the scan input, because ``scan_en`` stays at 1 on every other load. The pins are set before the SDC is read,
because the SDC takes its port budgets from the mean clock arrival at the registers. The 24 SE pins then have
no clocked data, since their net is a constant, and are counted apart from the unconstrained endpoints. The
SDC files are unchanged.

Both report scripts (``flow/scripts/report.tcl`` for the partition, ``flow/rf_cluster/timing.tcl`` for the
top) now count in every mode the register clock pins that the register's own clock edge does not reach, and
fail when there is one. ``make shift-report-bad`` runs the partition's shift report with the gates as the
SDC has them (``CLOCK_GATES=sdc``) and must fail, and it is part of ``make test-flow``. ``make
rf_cluster-final-timing`` times the top's final database in each mode at SS and FF, where the top's flow had
timed only the placed database by mode.

Results
=======

The partition's final database gave the figures in the following table. Setup and hold are the worst slack
over both clocks.

.. list-table:: Partition shift reports, final database (ps)
   :header-rows: 1

   * - Corner
     - Clock gates
     - Clock pins without their edge
     - Unconstrained endpoints
     - core_clk setup endpoints
     - Setup
     - Hold
   * - SS
     - as the SDC has them
     - 1,704 of 4,203
     - 1,704
     - 2,596
     - +688.7
     - +27.3 (bus_clk)
   * - SS
     - SE unknown
     - 0
     - 0 (24 SE pins apart)
     - 6,137
     - +688.7
     - +21.3
   * - FF
     - as the SDC has them
     - 1,704 of 4,203
     - 1,704
     - 2,596
     - +838.7
     - +7.7 (bus_clk)
   * - FF
     - SE unknown
     - 0
     - 0 (24 SE pins apart)
     - 6,137
     - +838.7
     - +5.2

The core_clk endpoints are now those of func mode. At SS the worst hold is a gated flip-flop's scan input
(``u_fill.g_entry[2].data_q[12]_reg/SI``, +21.3 ps), and setup (+688.7 ps, ``u_ingress.beat0_data[5]_reg/D``)
and hold are those of the sign-off run of release 1.2 (run release_clean), which times these flip-flops. At FF
the worst gated path runs from ``u_fill.g_entry[21].data_q[48]_reg`` to ``u_fill.g_entry[14].data_q[48]_reg/SI``
at +6.19 ps, the pair and figure of sign-off's FF shift hold (+6.188 ps). The report's FF hold of +5.2 ps is the
input port ``eng_wb_thread[1]`` to ``u_gpr_ctl.wb_thread[1]_reg/D``. The flow's func report at FF reads the
same path at the same slack, because shift now takes the same port reference as func. Sign-off's worst hold
is +6.2 ps in every mode, and this difference on the input port was not examined further.

The top's final database gave the figures in the following table. The setup figure is the worst of the
``path delay`` group, the crossings bounded to 1,000 ps, which the per-clock lines of the top's report leave
out (they read +6,306.3 ps at bus_clk in SS). It is given in the report's paths file
(``8_final_setup_shift_SS.txt``).

.. list-table:: Top shift reports, final database (ps)
   :header-rows: 1

   * - Corner
     - Clock gates
     - Clock pins without their edge
     - Unconstrained endpoints
     - Setup
     - Hold
   * - SS
     - none in the netlist, as the SDC has them
     - 0 of 6,595
     - 3
     - +657.8
     - +31.1
   * - SS
     - none in the netlist, SE unknown
     - 0 of 6,595
     - 3
     - +657.8
     - +31.1
   * - FF
     - none in the netlist, SE unknown
     - 0 of 6,595
     - 3
     - +834.4
     - +5.9

The change does not alter the top, which has no clock gate. Its setup (+657.8 ps), its hold (+31.1 ps at SS,
+5.9 ps at FF, ``_58217_`` to ``_58081_/SI``) and its 6,595 clock pins are those of sign-off. The three
unconstrained endpoints are the D pins of ``_54482_``, ``_54484_`` and ``_54486_``, fed by the input buffers
of ``core_rst_n`` and ``bus_rst_n``, which carry no input delay. They are unconstrained with or without the
change, and flat timing gives those ports 0 ps for this reason.

Bad case
========

``make shift-report-bad`` fails as it must, on the placed database (its default) and on the final one
(``SHIFT_BAD_STAGE=8_final``):

.. code-block:: text

    shift-report-bad: fails as expected (1704 register clock pins without their clock edge in shift)

Other modes
===========

The partition's func and mbist reports on the final database at SS pass the new count (no register clock pin
without its edge) with the figures of sign-off (setup +10.6 ps, hold +21.3 ps). The top's func report at SS
passes it too. Its worst setup at bus_clk (+108.8 ps) is not sign-off's +100.5 ps (``push0_valid``), and
that difference was not examined. The placed reports of both levels (``make place`` and ``make
rf_cluster-place``) pass the count in all three modes, the partition's shift report with the 24 SE pins apart.

Not checked
===========

The shift report of the top before the change was run at SS only, because the top contains no clock gate
and the session is then the same as after it. The other modes at FF and the stage reports at clock tree,
global route and route were not run again.
