=======================================================================================
Run release_repeat: release 1.3, one ``make signoff`` that passes whole
=======================================================================================

This run is the release run of release 1.3: one ``make signoff`` in a working tree equal to commit
873fcb6 (``git status`` empty), on the machine of run release_stages (15 cores at 2.0 GHz), in the build
folder that run release_stages used:

.. code-block:: text

    make signoff RELEASE_JOBS=4 RELEASE_PART_THREADS=6 RELEASE_TOP_THREADS=14

Commit 873fcb6 changed only records and documents after commit 85c57a9, the commit of run release_stages,
so the run used the same databases: the partition built from an empty build folder by the flow of commit
a922bb6 (run capture_hold), and the top built on the partition's hand-off views of its final database, with
its tree stage and every later stage from the flow of commit 9238f4d (run column_leaves). ``make handoff``
found every stage of both levels up to date, by the content of their inputs, and the checks then ran side by
side, four at a time, each logged in ``build/release/``:

.. code-block:: text

    insertion            pass     142 s
    signoff_rf_part      pass     882 s   (-j 6, --record)
    vt_share             pass      21 s
    scan_flush           pass     291 s
    utilization          pass      15 s
    gate                 pass   1,072 s
    handoff_check        pass      93 s
    sram_reads           pass       2 s
    xcheck               pass       5 s
    clock_reports        pass     141 s
    flat_timing          pass   1,297 s
    flat_ir              pass     859 s
    release_rf_part      pass     898 s   (-j 6, --release)
    signoff_rf_cluster   pass   2,385 s   (-j 14, --record)
    release_rf_cluster   pass   2,530 s   (-j 14, --release)
    RELEASE PASS         116 min from start to end (real 116m14s)

Both levels' clock balance comes from their tree stages: the partition's tree feeds each SRAM's clock
buffers from the tree level nearest the flip-flops' mean (run clock_stage_balance), and the top's gives each
column a driver at the split and each partition pin a leaf buffer (run column_leaves). Neither level's ECO
edits a clock net.

Partition
=========

.. code-block:: text

    signoff run signoff/rf_part.toml -j 6 --record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/rf_part.toml -j 6 --release --out build/signoff/rf_part_release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    figures: setup_slack_ns=0.022089 hold_slack_ns=0.007273 cell_area_um2=3821 wire_length_um=2.1164e+05
             power_mw=38.901 synth_cells=24045 timed_endpoints=27237

Top
===

.. code-block:: text

    signoff run signoff/rf_cluster.toml -j 14 --record
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 580 s
    PASS  drc          3 of 3 items passed, 2370 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
            note: 436825 markers lie in 19 rules that stock blocks break too, and are not judged
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    signoff run signoff/rf_cluster.toml -j 14 --release --out build/signoff/rf_cluster_release
    PASS  mutants      2 of 2 items passed, 588 s
    PASS  drc          3 of 3 items passed, 2515 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    figures: setup_slack_ns=0.077205 hold_slack_ns=0.010534 cell_area_um2=5084.6 wire_length_um=3.2917e+05
             power_mw=323.39 synth_cells=30256 timed_endpoints=47017

Both recorded runs wrote ``runs/signoff.csv`` with the rows that run release_stages had written, digit for
digit, so the file is unchanged, and both runs with the release bars matched it (``record`` 19 of 19). The
top's mutants check, whose bench could not start in run release_stages (``Text file busy``), passed in both
of this run's top runs (2 of 2 items each).

What the runs did not cover: drc at the top ran the deck on 226 of the die's 1,128 windows (the command's
sample) and at the partition on 36 of 110, with the SRAMs taken as their LEF pins, and leaves out the
markers of rules that the kit's stock blocks also break, as the command says.

Own checks
==========

Each with its bad cases, every figure equal to run release_stages:

.. code-block:: text

    flat_timing   FLAT TIMING PASS in 9 sessions: setup +22.1 ps SS; hold +22.8 ps SS, +15.2 ps TT,
                  +7.3 ps FF; core_clk late 556.5 ps, skew 90.3 ps SS (68.7 FF, 76.4 TT); no driver
                  without parasitics; its bad cases fail
    insertion     insertion 541.7 ps (limit 595), skew 69.9 ps (limit 100); both bad cases fail
    gate          GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles;
                  bad case (one SRAM model faulty) GATE BIST FAIL  done ff fail 20;
                  Scan flush: PASS  18 of 18 chains flushed, 40083 flip-flops; bad case fails
    scan_flush    Scan flush: PASS  2 of 2 chains flushed, 4198 flip-flops; bad case fails
    flat_ir       peak 312.084 mW; worse of the two solves VDD 11.71 mV (1.67%, OpenROAD) at u_part3,
                  VSS 13.35 mV (1.91%, OpenROAD) at u_part3; own solve VDD 8.56 mV (1.22%),
                  VSS 9.37 mV (1.34%); at most 3%; FLAT IR PASS; bad cases fail
    vt_share      rf_part 0.00% SLVT, rf_cluster 0.00% SLVT; bad case fails
    utilization   52.0% at RTL freeze, 51.3% placed, 55.2% routed; UTILIZATION PASS; bad case fails
    handoff_check HANDOFF CHECK PASS on both levels; bad cases fail
    clock_reports both levels' clock reports fail on each of their bad cases
    sram_reads    SRAM READS PASS in 4 cases; bad case fails
    xcheck        XCHECK PASS: no output unknown in 104 samples after reset; bad case fails

The IR maps are those of run release_stages (``img/ir_release_stages_<level>_<rail>.png``), since the
databases and every IR figure are the same.

Verdict
=======

``make signoff`` ended with RELEASE PASS: both levels give SIGNOFF PASS recorded (28 checks at the
partition, 29 at the top) and with the release bars (29 and 30), and flat timing, insertion, flat IR, the
gate-level runs and every own check pass with their bad cases. Release 1.3 is commit 561618e, which records
this run. Its figures equal those of run release_stages, and the README gives them.

The layout is that of run column_leaves (the same databases):

.. image:: img/rf_cluster_column_leaves.png
   :width: 640
   :alt: rf_cluster final database of run column_leaves
