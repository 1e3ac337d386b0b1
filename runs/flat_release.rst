=====================================================================
Run flat_release: flat timing, flat IR and gate-level runs of the release
=====================================================================

The project's own checks on the final databases of runs rf_part_release and rf_cluster_release (the top after
its ECO, commit b127a83), each started by its make target as ``make signoff`` lists it, side by side with the
top's sign-off run.

Flat timing
===========

``make flat-timing`` (9 sessions, 2 at a time), both final netlists and their extracted SPEF:

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC  verdict
    SS     func         4.4      0      25.3      0      0     568.7     426.5    116.7       0  FAIL  skew 116.7 ps over 100 ps
    SS     mbist        4.4      0      25.3      0      0     568.7     426.5    116.7       0  FAIL  skew 116.7 ps over 100 ps
    SS     shift      658.0      0      25.3      0      0     568.7     426.5    116.7       0  FAIL  skew 116.7 ps over 100 ps
    FF     func       374.9      0       2.4      0      0     366.7     262.5     88.7       0  pass
    FF     mbist      374.9      0       2.4      0      0     366.7     262.5     88.7       0  pass
    FF     shift      834.4      0       2.4      0      0     366.7     262.5     88.7       0  pass
    TT     func       281.0      0      10.7      0      0     438.8     321.2     98.5       0  pass
    TT     mbist      281.0      0      10.7      0      0     438.8     321.2     98.5       0  pass
    TT     shift      776.0      0      10.7      0      0     438.8     321.2     98.5       0  pass
    FLAT TIMING FAIL: 3 of 9 sessions miss or did not run

Setup and hold pass in every session. The pull request input that missed hold by 3.1 ps at FF in run
flat_outline now has margin, and the worst hold path at FF is a partition's pull data register to a top
flip-flop (+2.4 ps, ``u_part1/u_pull.pull_data[14]_reg`` to ``_53230_``). The same run on the top before its ECO
gave the same figures, but for FF setup (375.3 ps).

Skew misses at SS alone, at 116.7 ps (118.1 ps in run flat_outline), with the same pair as before:

.. code-block:: text

    latest             568.7  u_part5/u_gpr_a.u_ram/rclk
    earliest           426.5  u_part3/u_fill.g_entry[0].data_q[50]_reg/CLK
    skew               116.7  ... 25.5 ps credit
    flip-flop skew     106.1  u_part5/u_fill.hit_a_data[14]_reg/CLK late, u_part3/... early

    clock pins by copy            latest earliest
    top (163)                      541.6    456.5
    u_part3 (2694)                 545.6    426.5
    u_part5 (2694)                 568.7    447.0

The spread lies in the partition's tree (run clock_tree_balance), and skew stays on the pending list.

Flat IR
=======

``make flat-ir`` at 1.25 times peak power (cells at twice their OpenSTA power, SRAMs at 2.0 and 1.5 mW), on the
final databases (the top after its ECO; the run before the ECO gave the same drops):

.. code-block:: text

    rf_part     power  cells 25.815 srams 9.000 peak 34.815 mW
    rf_cluster  power  cells 33.105 partitions 278.520 peak 311.625 mW
    VDD   worst  top 4.75 mV + partition 3.82 mV = 8.57 mV, 1.22% at u_part3   pass (3.00%)
    VSS   worst  top 5.71 mV + partition 3.69 mV = 9.41 mV, 1.34% at u_part3   pass (3.00%)
    partition worst  VDD at clkbuf_sram_u_gpr_a_u_ram_wclk (13.284, 35.910),
                     VSS at clkbuf_3_7__f_core_clk_regs (70.254, 79.380)
    top cells worst  VDD at core_clk_column0_rep_0 (66.690, 112.050),
                     VSS at clkbuf_3_0__f_bus_clk_tap0 (16.146, 111.240)
    FLAT IR PASS

Its five bad cases failed as expected. The maps of both rails of both levels are committed:

.. image:: img/ir_rf_part_VDD.png
   :width: 240
.. image:: img/ir_rf_part_VSS.png
   :width: 240
.. image:: img/ir_rf_cluster_VDD.png
   :width: 480
.. image:: img/ir_rf_cluster_VSS.png
   :width: 480

Gate-level runs
===============

``make gate-bist gate-bist-bad gate-scan gate-scan-bad`` on the final netlists (the top after its ECO, the
partition's netlist in each of the eight copies):

.. code-block:: text

    GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles, status read 2700 core
                    cycles (135 tck cycles) after the start
    GATE BIST FAIL  done ff fail 20, 0 errors, 40 of 40 SRAMs cleared          (bad case: one SRAM model faulty)
    Scan flush: PASS  18 of 18 chains flushed, 40083 flip-flops, 339 s
    gate_scan_part_se_low.tcl: fails as expected (FLUSH FAIL  chain 4)        (bad case)

``make scan-flush LEVEL=rf_part DATABASE=build/rf_part/8_final.odb`` flushed both partition chains (2,703
and 1,529 bits, 4,198 flip-flops), and its bad case failed.

Other checks
============

.. code-block:: text

    make utilization     52.0% at RTL freeze (51.3% placed, 55.2% routed); channels 9.774 to 10.206 um   PASS
    make vt-share        rf_part 0.00% SLVT; rf_cluster 0.00% SLVT (22.53% LVT, 77.47% RVT)            PASS
    make handoff-check   rf_part and rf_cluster views PASS, each bad case fails
    make test-sram-reads, make xcheck, and their bad cases                                        PASS
