=======================================================================================
Run release_stages: one ``make signoff`` on the flow's own clock balance
=======================================================================================

This run was made for release 1.3: one ``make signoff`` in a working tree equal to commit 85c57a9 (``git
status`` empty), on a machine of 15 cores at 2.0 GHz:

.. code-block:: text

    make signoff RELEASE_JOBS=4 RELEASE_PART_THREADS=6 RELEASE_TOP_THREADS=14

Its databases are those of the present flow. The partition was built from an empty build folder by the flow
of commit a922bb6 (run capture_hold), and its stages have not changed since. The top was built on the
partition's hand-off views, written from its final database, and its tree stage and every later stage were
run again by the flow of commit 9238f4d (run column_leaves); the stages before the tree, from an empty build
folder in run capture_hold, have not changed. ``make handoff`` found every stage of both levels up to date,
by the content of their inputs, and the 14 checks then ran side by side, four at a time, each logged in
``build/release/``:

.. code-block:: text

    insertion            pass     166 s
    scan_flush           pass     422 s
    vt_share             pass      23 s
    signoff_rf_part      pass     999 s   (-j 6, --record)
    utilization          pass      20 s
    gate                 pass   1,096 s
    handoff_check        pass     106 s
    clock_reports        pass     162 s
    xcheck               pass       7 s
    sram_reads           pass     139 s
    flat_ir              pass   1,022 s
    flat_timing          pass   1,873 s
    release_rf_part      pass   1,121 s   (-j 6, --release)
    signoff_rf_cluster   FAIL   2,734 s   (-j 14, --record): mutants could not start a bench
    release_rf_cluster   pass   2,682 s   (-j 14, --release)
    RELEASE FAIL: signoff_rf_cluster      134 min from start to end (real 134m10s)

Both levels' clock balance comes from their tree stages: the partition's tree feeds each SRAM's clock
buffers from the tree level nearest the flip-flops' mean (run clock_stage_balance), and the top's gives each
column a driver at the split and each partition pin a leaf buffer (run column_leaves). Neither level's ECO
edits a clock net: the partition's added 3 slew buffers and the top's 4 hold buffers, each by the router's
incremental mode.

Partition
=========

.. code-block:: text

    signoff run signoff/rf_part.toml -j 6 --record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/rf_part.toml -j 6 --release --out build/signoff/rf_part_release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    setup   +22.1 ps SS (func, mbist); hold +7.3 ps FF, +15.1 ps TT, +19.9 ps SS, every mode
    slew    worst _30485_/B2 0.276 ns at SS (at most 0.32)
    ir      VDD 0.215% (1.50 mV at clkbuf_sram_u_gpr_a_u_ram_wclk), VSS 0.207% (1.45 mV at u_wtf.u_ram)
    power   38.9 mW at the workload
    drc     clean on 36 of the die's 110 windows; 20,635 markers in 11 rules that stock blocks break
            are not judged

The recorded run wrote the partition's rows of ``runs/signoff.csv`` anew: setup slack 0.022089 ns
(0.010568 in release 1.2), hold slack 0.007273 ns (0.006188), cell area 3,820.97 um2 (3,822), wire length
211,642 um (211,700), power 38.9007 mW (38.9013).

Top
===

.. code-block:: text

    signoff run signoff/rf_cluster.toml -j 14 --record
    ERROR mutants      0 of 1 items passed, 324 s
            error run: the bench did not start: prlimit: failed to execute
            [build folder]/signoff/rf_cluster/mutants/bench0/test=random,seed=2.sh: Text file busy
    PASS  drc          3 of 3 items passed, 2723 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
            note: 436825 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rf_cluster (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, faults, record

    signoff run signoff/rf_cluster.toml -j 14 --release --out build/signoff/rf_cluster_release
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  drc          3 of 3 items passed, 2673 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    setup   +77.2 ps SS (push1_valid to a top flip-flop); hold +10.5 ps FF, +19.6 ps TT, +25.2 ps SS, every mode
    slew    worst place3039/A 0.282 ns at SS (at most 0.32)
    ir      VDD 1.127% (7.89 mV at u_part3), VSS 1.390% (9.73 mV at u_part7), at most 2%
    power   323.4 mW at the workload, each partition counted at its own run's 38.9 mW
    mutants 100% (100% of control mutants); coverage 100% of lines, 99.7% of branches

The top's recorded run failed on one check alone: its mutants check could not start one of its bench runs,
because the script that the command had just written for it was still held open for writing when the
command ran it (``Text file busy``). It is an error of the command's own run, before the bench, and no
mutant was judged. The same check passed in the top's run with the release bars, about 50 minutes later in the
same invocation on the same files (2 of 2 items), and again in a run of that check alone after the release
run (``signoff run signoff/rf_cluster.toml -j 2 --only mutants``, own folder: PASS, 2 of 2 items, 777 s).
The recorded run wrote its figures to ``runs/signoff.csv`` (``N/A record``), and the run with the release
bars then matched them (``record`` 19 of 19). Against release 1.2 the top's rows of ``runs/signoff.csv``
changed: setup slack 0.077205 ns (0.100545), hold slack 0.010534 ns (0.005905), cell area 5,084.56 um2
(5,066.97), wire length 329,170 um (327,441), power 323.395 mW (323.258). The top's setup is 23.3 ps less
than in release 1.2, on a bus input port's path, and its hold at FF 4.6 ps more.

What the runs did not cover: drc at the top ran the deck on 226 of the die's 1,128 windows (the command's
sample) and at the partition on 36 of 110, with the SRAMs taken as their LEF pins, and leaves out the
markers of rules that the kit's stock blocks also break, as the command says.

Own checks
==========

Each with its bad cases:

.. code-block:: text

    flat_timing   FLAT TIMING PASS in 9 sessions: setup +22.1 ps SS; hold +22.8 ps SS, +15.2 ps TT,
                  +7.3 ps FF; core_clk late 556.5 ps, skew 90.3 ps SS (68.7 FF, 76.4 TT); no driver
                  without parasitics; its three bad cases fail
    insertion     insertion 541.7 ps (limit 595), skew 69.9 ps (limit 100), partition pins 7.5 ps apart;
                  both bad cases fail
    gate          GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles;
                  bad case (one SRAM model faulty) GATE BIST FAIL  done ff fail 20;
                  Scan flush: PASS  18 of 18 chains flushed, 40083 flip-flops; bad cases fail
    scan_flush    Scan flush: PASS  2 of 2 chains flushed, 4198 flip-flops; bad cases fail
    flat_ir       peak 312.084 mW; worse of the two solves VDD 11.71 mV (1.67%, psm) at u_part3,
                  VSS 13.35 mV (1.91%, psm) at u_part3 and u_part7; own solve VDD 8.56 mV (1.22%),
                  VSS 9.37 mV (1.34%); at most 3%; FLAT IR PASS; bad cases fail
    vt_share      rf_part 0.00% SLVT, rf_cluster 0.00% SLVT; bad case fails
    utilization   52.0% at RTL freeze, 51.3% placed, 55.2% routed; UTILIZATION PASS
    handoff_check HANDOFF CHECK PASS on both levels; all 21 bad cases fail
    clock_reports both levels' clock reports fail on each of their bad cases
    sram_reads    SRAM READS PASS in 4 cases; bad case fails
    xcheck        XCHECK PASS: no output unknown in 104 samples after reset; bad case fails

The IR maps of this run are ``img/ir_release_stages_<level>_<rail>.png``.

Verdict
=======

``make signoff`` ended with RELEASE FAIL on ``signoff_rf_cluster`` alone. Every other check passed, and both
levels give SIGNOFF PASS with the release bars (29 checks at the partition, 30 at the top), but the
invocation did not pass whole, so release 1.3 is not marked on this run and release 1.2 (commit 15d5958)
stays the last marked release. The databases and the flow are those that release 1.3 is to carry; what is
left is one ``make signoff`` that passes whole, about 2 h 15 min on this machine with every stage up to
date.

The layout is that of run column_leaves (the same databases):

.. image:: img/rf_cluster_column_leaves.png
   :width: 640
   :alt: rf_cluster final database of run column_leaves
