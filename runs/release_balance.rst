=====================================================================
Run release_balance: both levels after the clock-balancing ECOs
=====================================================================

One ``make signoff RELEASE_JOBS=4`` on the databases that the flow of commit 8288915 builds: the partition's
ECO database (``7_eco``, the register file's SRAM clock branch of run clock_tree_balance) and the top's ECO
database (``7_eco``, the column trims of run clock_column_trim), with their GDS, hand-off views and final
netlists and SPEF. ``make handoff`` found every stage up to date but the top's ECO, which it ran again since
a script that it reads had changed, and which repeated its earlier result pass for pass (178, 2, 2, 0). The
checks then ran side by side, four at a time, each logged in ``build/release/``. A first invocation was
stopped: ``signoff run`` refuses ``--record`` together with ``--release``, and the insertion check read the
final top on its own extraction, which left the clock nets without parasitics (both fixed in commit
8288915).

Partition sign-off
==================

``signoff run signoff/rf_part.toml -j 4 --record`` on the ECO database:

.. code-block:: text

    SIGNOFF PASS rf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup   +10.6 ps SS (func, mbist), +296.5 ps TT, +437.9 ps FF; shift +688.7 ps SS
    hold    +21.3 ps SS, +13.1 ps TT, +6.2 ps FF, every mode
    slew    worst place2420/A 0.285 ns at SS (at most 0.32); clock-pin slew 34.2 ps at TT (at most 60)
    ir      VDD 0.217% (1.52 mV at clkbuf_sram_u_gpr_a_u_ram_wclk), VSS 0.207% (1.45 mV at u_wtf.u_ram)
    power   38.9 mW at the workload (SRAMs 31.3 mW)
    drc     258 rules, clean; router 0 violations; utilisation 55.5%, cell area 3,822 um2

Against run rf_part_release (the same route before the ECO): setup +10.6 against +4.4 ps, FF hold +6.2
against +4.3 ps, slew 0.285 against 0.311 ns; the ECO's own repair added 2 slew and 4 hold buffers.

Flat timing
===========

``make flat-timing flat-timing-bad`` on both final netlists and SPEF:

.. code-block:: text

    corner mode       setup  fails      hold  fails   open      late     early     skew   no RC  verdict
    SS     func        10.6      0      23.1      0      0     552.9     442.8     84.6       0  pass
    SS     mbist       10.6      0      23.1      0      0     552.9     442.8     84.6       0  pass
    SS     shift      657.8      0      23.1      0      0     552.9     442.8     84.6       0  pass
    FF     func       374.3      0       2.5      0      0     350.4     271.3     63.6       0  pass
    FF     mbist      374.3      0       2.5      0      0     350.4     271.3     63.6       0  pass
    FF     shift      834.4      0       2.5      0      0     350.4     271.3     63.6       0  pass
    TT     func       286.1      0      10.8      0      0     421.4     333.0     69.2       0  pass
    TT     mbist      286.1      0      10.8      0      0     421.4     333.0     69.2       0  pass
    TT     shift      775.9      0      10.8      0      0     421.4     333.0     69.2       0  pass
    FLAT TIMING PASS

    latest             552.9  u_part6/u_fill.g_entry[8].data_q[60]_reg/CLK
    earliest           442.8  u_part1/u_fill.g_entry[0].data_q[50]_reg/CLK
    skew                84.6  ... 25.5 ps credit

    clock pins by copy            latest earliest
    top (163)                      542.5    454.0
    u_part0 .. u_part7             548.0 to 552.9    442.8 to 447.7

Skew went from 116.7 ps (run flat_release) to 84.6 ps at SS and insertion from 568.7 to 552.9 ps. The eight
copies' latest sinks now lie within 4.9 ps (23.1 ps before), and the latest sink is a flip-flop, no longer
an SRAM clock pin. The worst hold path is as before, a partition's pull data register into a top flip-flop
(+2.5 ps at FF). The same sessions on the top before ``make handoff`` ran its ECO again gave the same table.

Core clock insertion from the corner pin
========================================

``make rf_cluster-insertion rf_cluster-insertion-bad`` (the top's final database on its final SPEF, the
partition's latency from its view):

.. code-block:: text

    partition pins, late spread                 5.4 ps   (331.5 to 336.9 ps)
    partition flip-flops, derated skew         75.0 ps
    insertion    562.6 ps  limit   595.0 ps  pass
    skew          82.4 ps  limit   100.0 ps  pass

Both bad cases failed as required: the insertion limit set to 100 ps, and the final database timed on the
session's own extraction (59 core_clk drivers without parasitics).

Top sign-off
============

``signoff run signoff/rf_cluster.toml -j 8 --record`` on the top's ECO database, started beside the
partition's run:

.. code-block:: text

    SIGNOFF FAIL rf_cluster (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna,
    rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail rf_part: no run of its own has judged this GDS; see 'signoff help levels'

Every other check passed: setup +100.5 ps at SS, hold +5.9 ps FF, +13.8 ps TT, +31.1 ps SS in every mode,
slew 0.2836 ns at SS, drc clean (258 rules on 226 of 1,128 windows), router 0 violations. The check levels
wants the partition's own run to have said PASS on the same GDS, and the top's run started while the
partition's, started beside it, had emptied its folder; the top then also counted the partitions without
their power (12.0 mW, IR 0.189% VDD and 0.249% VSS). ``make signoff`` now starts the top's run after the
partition's (the commit of this record). The top's run was made again, alone, once the partition's had passed
(``make release-check-signoff_rf_cluster RELEASE_TOP_THREADS=12``):

.. code-block:: text

    SIGNOFF PASS rf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  levels       1 of 1 items passed
    setup   +100.5 ps SS; hold +5.9 ps FF, +13.8 ps TT, +31.1 ps SS, every mode
    slew    worst _53444_/D 0.2836 ns at SS (at most 0.32)
    ir      VDD 1.127% (7.89 mV at u_part3), VSS 1.390% (9.73 mV at u_part7), at most 2%
    power   323.3 mW at the workload, each partition counted at its own run's 38.9 mW
    drc     258 rules on 226 of the die's 1,128 windows, clean; router 0 violations

It took 2,972 s at 12 threads. Slack, slew and drop are those of run rf_cluster_release: the trims moved the
partitions' clock pins by at most 20 ps, and the worst paths at the top are on bus_clk.

Release bars
============

``signoff run signoff/rf_part.toml -j 4 --release`` after the partition's recorded run:

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run with the release bars (about an hour) has not been run.

Own checks
==========

Each with its bad cases, in ``build/release/``:

.. code-block:: text

    gate          GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles, status
                  read 2700 core cycles (135 tck cycles) after the start
                  GATE BIST FAIL  done ff fail 20 (bad case: one SRAM model faulty)
                  Scan flush: PASS  18 of 18 chains flushed, 40083 flip-flops, 332 s
                  gate_scan_part_se_low.tcl fails as expected (FLUSH FAIL  chain 4)
    scan_flush    Scan flush: PASS  2 of 2 chains flushed, 4198 flip-flops (partition's final database);
                  scan_se_low.tcl and scan_swap_si.tcl fail as expected
    flat_ir       rf_part peak 34.836 mW, rf_cluster peak 311.807 mW (cells 33.119, partitions 278.688)
                  VDD worst 8.57 mV, 1.22% at u_part3; VSS worst 9.41 mV, 1.34% at u_part3; FLAT IR PASS
    vt_share      rf_part 0.00% SLVT (85.61% LVT), rf_cluster 0.00% SLVT (22.53% LVT); bad case fails
    utilization   52.0% at RTL freeze, 51.3% placed, 55.2% routed; UTILIZATION PASS
    handoff_check HANDOFF CHECK PASS on both levels; every bad case fails
    sram_reads, xcheck   pass, with their bad cases

The IR maps of both rails and levels are in ``runs/img/ir_<level>_<rail>.png``. The flat drops are those of
run flat_release to the hundredth of a millivolt: the ECOs moved no supply and added 7 cells to each
partition.

.. image:: img/rf_cluster_balance.png
   :width: 640
