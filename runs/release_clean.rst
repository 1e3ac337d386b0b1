========================================================================
Run release_clean: one make signoff with the release bars of both levels
========================================================================

One ``make signoff RELEASE_JOBS=4 RELEASE_PART_THREADS=6 RELEASE_TOP_THREADS=12`` at commit 902df4c, in a
working tree equal to that commit (``git status`` empty), on the build folder of run release_balance. Commit
902df4c changes only the target ``signoff`` of the Makefile: each level's run with the release bars
(``signoff run --release``, in ``build/signoff/<level>_release``) now follows that level's recorded run, and
the top's recorded run waits for both of the partition's runs, since its check ``levels`` reads the
partition's latest run when it starts. ``make handoff`` found every stage of both levels up to date (GDS,
views, final netlists and SPEF of the ECO databases of commit 8288915's flow), and the 14 checks then ran
side by side, four at a time, each logged in ``build/release/``:

.. code-block:: text

    insertion            pass     140 s
    gate                 pass     962 s
    signoff_rf_part      pass   1,063 s   (-j 6, --record)
    vt_share             pass      35 s
    utilization          pass      23 s
    handoff_check        pass     121 s
    sram_reads           pass       2 s
    xcheck               pass       5 s
    scan_flush           pass     403 s
    flat_timing          pass   1,500 s
    flat_ir              pass     926 s
    release_rf_part      pass     942 s   (-j 6, --release)
    signoff_rf_cluster   pass   3,099 s   (-j 12, --record)
    release_rf_cluster   pass   2,767 s   (-j 12, --release)
    RELEASE PASS         135 min from start to end (real 135m9s)

The recorded runs wrote ``runs/signoff.csv`` again without a change: every figure of both levels is that of
run release_balance.

Partition
=========

.. code-block:: text

    signoff run signoff/rf_part.toml -j 6 --record
    SIGNOFF PASS rf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/rf_part.toml -j 6 --release --out build/signoff/rf_part_release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    setup   +10.6 ps SS (func, mbist); hold +6.2 ps FF, every mode
    slew    worst place2420/A 0.285 ns at SS (at most 0.32)
    ir      VDD 0.217% (1.52 mV at clkbuf_sram_u_gpr_a_u_ram_wclk), VSS 0.207% (1.45 mV at u_wtf.u_ram)
    power   38.9 mW at the workload

Top
===

.. code-block:: text

    signoff run signoff/rf_cluster.toml -j 12 --record
    PASS  levels       1 of 1 items passed (build/signoff/rf_part_release/report.json says PASS)
    PASS  drc          3 of 3 items passed, 3084 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
            note: 436923 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF PASS rf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup   +100.5 ps SS; hold +5.9 ps FF, every mode
    slew    worst _53444_/D 0.2836 ns at SS (at most 0.32)
    ir      VDD 1.127% (7.89 mV at u_part3), VSS 1.390% (9.73 mV at u_part7), at most 2%
    power   323.3 mW at the workload, each partition counted at its own run's 38.9 mW

The run with the release bars, after the recorded one:

.. code-block:: text

    signoff run signoff/rf_cluster.toml -j 12 --release --out build/signoff/rf_cluster_release
    PASS  drc          3 of 3 items passed, 2758 s (the same 226 of 1,128 windows)
    PASS  levels       1 of 1 items passed (build/signoff/rf_part_release/report.json says PASS)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of the recorded run (setup +100.5 ps, hold +5.9 ps, 323.3 mW, IR 1.127% and 1.390%).
The top's run with the release bars had not been run before this one.

What the runs did not cover: drc at the top ran the deck on 226 of the die's 1,128 windows (the command's
sample; another ``--seed`` draws others), and at the partition on 36 of 110 windows, with the SRAMs taken as
their LEF pins; both levels' drc leaves out, as the command says, the markers of rules that the kit's stock
blocks also break (436,923 markers in 18 rules at the top, 20,796 in 11 at the partition).

Own checks
==========

Each with its bad cases, as in run release_balance and with the same figures:

.. code-block:: text

    flat_timing   FLAT TIMING PASS in 9 sessions: setup +10.6 ps SS; hold +23.1 ps SS, +10.8 ps TT,
                  +2.5 ps FF; core_clk late 552.9 ps, skew 84.6 ps SS (63.6 FF, 69.2 TT); no driver
                  without parasitics
    insertion     insertion 562.6 ps (limit 595), skew 82.4 ps (limit 100); both bad cases fail
    gate          GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles;
                  bad case (one SRAM model faulty) GATE BIST FAIL  done ff fail 20;
                  Scan flush: PASS  18 of 18 chains flushed, 40083 flip-flops; bad cases fail
    scan_flush    Scan flush: PASS  2 of 2 chains flushed, 4198 flip-flops; bad cases fail
    flat_ir       peak 311.807 mW; VDD 8.57 mV (1.22%), VSS 9.41 mV (1.34%) at u_part3, at most 3%;
                  FLAT IR PASS
    vt_share      rf_part 0.00% SLVT, rf_cluster 0.00% SLVT; bad case fails
    utilization   52.0% at RTL freeze, 51.3% placed, 55.2% routed; UTILIZATION PASS
    handoff_check HANDOFF CHECK PASS on both levels; all 21 bad cases fail
    sram_reads    SRAM READS PASS in 4 cases; bad case fails
    xcheck        XCHECK PASS: no output unknown in 104 samples after reset; bad case fails

``make signoff`` ended with RELEASE PASS: every one of the 14 checks passed, both levels give SIGNOFF PASS
recorded and SIGNOFF PASS with the release bars. Release 1.2 is commit 15d5958, which records this run.

The layout is that of run release_balance (the same databases):

.. image:: img/rf_cluster_balance.png
   :width: 640
