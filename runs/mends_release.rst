=============================================================================================
Run mends_release: the top rebuilt with the BIST status mask mend, and one ``make signoff``
=============================================================================================

The partition's databases are those of run mends_build (flow of commit 61ff1e1), whose RTL had no change
since. The top was built again from synthesis on the partition's hand-off views, by the flow of commit
b4d3c84, for two changes: the BIST status mask of the top's RTL and the spacing of the clock trunk rule. One
``make signoff`` then ran in a working tree equal to commit c664d80 (``git status`` empty), on a machine of
15 cores (AMD EPYC), in the build folder of both builds:

.. code-block:: text

    make signoff RELEASE_JOBS=4 RELEASE_PART_THREADS=6 RELEASE_TOP_THREADS=14

1. Changes
==========

.. table:: Faults, causes and mends

   ==================================== ============================================== =================================================
   Fault                                Cause                                          Mend
   ==================================== ============================================== =================================================
   with ``tck`` stopped after a BIST    ``mbist_seq.sv`` masked the status while the   the sequencer masks the status for five core
   start, ``BIST_STATUS`` read 0 after  synchronized start request was high, and the   edges from the start pulse, by which the
   the run had ended, and the first     request drops only at a ``tck`` edge after     partitions have cleared done and fail (at the
   capture after ``tck`` ran again      its acknowledge; the cleared status then had   third edge); the TAP's mask is unchanged and
   read not done                        to cross twice more                            still ends one synchronizer stage after the
                                                                                       cleared status has crossed into ``tck``
   three M6 spacing misses beside the   the trunk rule (M6 and M7, three times the     the rule's M6 and M7 spacing is 0.072 um, the
   east clock trunks in sign-off's      minimum width) kept neighbours 0.064 um away,  table's figure
   routing check, which the detailed    and the deck's spacing table asks 0.072 um
   router reported clean                beside a wire wider than 0.033 um; the router
                                        held rule nets to the rule's spacing
   ==================================== ============================================== =================================================

The TAP masks captures while the start request is held, and the request drops at the ``tck`` edge after the
synchronized acknowledge, so captures read the status from the fourth ``tck`` edge after the edge that leaves
the start's Update-DR, however long ``tck`` stopped in between. The interface specification and the
integration notes now say so. After a stop right behind the start, a capture reached from Run-Test/Idle
without one more cycle there (Select-DR, Capture-DR) is the third edge and reads not done; a second capture
reads the result.

2. Tests
========

.. table:: New cases of the cluster bench, runs ``mbist`` and ``mbist_fault``

   ============================================== =================================================================
   Case                                           Result
   ============================================== =================================================================
   start, one edge into Run-Test/Idle, ``tck``    fails in both runs on the RTL of commit 1fb0b33, before the mend:
   stopped low; ``BIST_STATUS`` read back 3,300   "pull tag 22 (owner 8 thread 0 word 2) returned 0000000000000000,
   core cycles later; ``tck`` runs again, one     allowed low {000000ff}" (``{000020ff}`` in ``mbist_fault``); passes
   cycle in Run-Test/Idle, Select-DR, Capture-DR  after it, first capture done ff, fail 00 (20)
   a start with ``test_mode`` 0 after a run:      passes; two mutants, the TAP's mask without ``test_mode`` and the
   four captures by the shortest path and 14      sequencer's mask on any request edge, each fail both runs ("capture 0
   read-backs while the request crosses, and one  after a start with test_mode 0 read done 00" and a read-back of 0)
   of each 3,300 core cycles later, all keep the
   run's result
   ============================================== =================================================================

Sign-off's top bench (``--only bench``) passed 17 of 17 items with both cases before the layout.

3. Top build
============

Built from synthesis to its hand-off in 47 minutes, on the partition's hand-off views of run mends_build:

.. table:: Top stages

   ================ ========== ======================================================================
   Stage            Time (s)   Result
   ================ ========== ======================================================================
   synthesis        15         30,542 cells (sign-off figure ``synth_cells``)
   floorplan, grid  104
   place            132
   clock tree       103
   global route     622        overflow 0; after repair SS setup +98.5 ps core, +137.8 ps bus, FF hold
                               +12.8 ps core, +14.2 ps bus
   detailed route   823        passes 13,242, 1,399, 770, 10 and 0
   ECO              616        5 slew buffers, 23 hold buffers; passes 130, 4, 2 and 0
   final, GDS       128
   ================ ========== ======================================================================

The final database's stage report (``reports/8_final_timing.txt``, extracted parasitics) and clock report:

.. code-block:: text

    routed       SS core_clk  setup endpoints   1523  WNS     120.5 ps
    routed       SS bus_clk   setup endpoints  14065  WNS     131.4 ps
    routed       FF core_clk  hold  endpoints   1523  WNS      12.8 ps
    routed       FF bus_clk   hold  endpoints  14065  WNS      10.2 ps
    routed       FF tck       hold  endpoints     64  WNS      14.7 ps
    core_clk late   324.3 to  331.3, spread   7.0
    bus_clk  late   341.5 to  360.1, spread  18.6

Sign-off's routing check alone on this database, with the M6 row still in ``signoff/pending``, found nothing
under the row (7 of 7 items, 284 s), and the row was removed before ``make signoff``.

.. image:: img/rf_cluster_mends_release.png
   :width: 640
   :alt: rf_cluster routed, run mends_release

4. make signoff
===============

``make handoff`` found every stage of both levels up to date by the content of their inputs. The checks ran
four at a time, each logged in ``build/release/``:

.. code-block:: text

    xcheck               pass       3 s
    sram_reads           pass      51 s
    scan_flush           pass     256 s
    bist_order           pass     513 s
    signoff_rf_part      pass     553 s   (-j 6, --record)
    insertion            pass      68 s
    vt_share             pass      15 s
    utilization          pass      10 s
    handoff_check        pass      59 s
    clock_reports        pass      93 s
    flat_ir              pass     545 s
    flat_timing          pass     818 s
    gate                 pass     917 s
    release_rf_part      pass     569 s   (-j 6, --release)
    signoff_rf_cluster   pass   1,185 s   (-j 14, --record)
    release_rf_cluster   pass   1,094 s   (-j 14, --release)
    RELEASE PASS         64 minutes from start to end (07:19:07 to 08:23:19)

Partition:

.. code-block:: text

    signoff run signoff/rf_part.toml -j 6 --record
    SIGNOFF PASS rf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/rf_part.toml -j 6 --release --out build/signoff/rf_part_release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    figures: synth_cells=24237 die_area_um2=9898.2 cell_area_um2=3821.6 wire_length_um=2.1599e+05
             power_mw=38.975 setup_slack_ns=0.021687 hold_slack_ns=0.007235 timed_endpoints=27243

    hold: +24.8 ps SS, +13.6 ps TT, +7.2 ps FF; slew 0.2789 ns (place2030/A, SS)
    IR: VDD 0.201% (1.41 mV), VSS 0.207% (1.45 mV)
    coverage: lines 100% (411 of 411), branches 99.5% (199 of 200)
    mutants: 96.7% (29 of 30), control 100% (20 of 20); survivor 11 in gpr_file.sv, as before

Top:

.. code-block:: text

    signoff run signoff/rf_cluster.toml -j 14 --record
    PASS  routing      6 of 6 items passed, 516 s
    PASS  drc          3 of 3 items passed, 1179 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
            note: 438121 markers lie in 19 rules that stock blocks break too, and are not judged
    SIGNOFF PASS rf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    signoff run signoff/rf_cluster.toml -j 14 --release --out build/signoff/rf_cluster_release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    figures: synth_cells=30542 cell_area_um2=5119.6 wire_length_um=3.2942e+05 power_mw=324.03
             setup_slack_ns=0.11746 hold_slack_ns=0.010199 timed_endpoints=47227

    hold: +30.1 ps SS, +19.1 ps TT, +10.2 ps FF; slew 0.2866 ns (SS)
    IR: VDD 1.13% (7.91 mV), VSS 1.392% (9.75 mV) at 324.0 mW with the partitions counted
    coverage: lines 100% (691 of 691), branches 99.7% (364 of 365)
    mutants: 100% (30 of 30), control 100% (20 of 20)

The recorded runs wrote ``runs/signoff.csv`` again. Against release 1.3's rows the partition has 192 more
synthesized cells and 2.1% more wire, and the top 286 more cells and setup +117.5 ps against +77.2 ps.

Own checks, each with its bad cases failing:

.. code-block:: text

    flat_timing   FLAT TIMING PASS in 9 sessions: setup +21.7 ps SS; hold +24.9 ps SS, +14.1 ps TT,
                  +7.2 ps FF; core_clk late 548.4 ps, early 436.6 ps, skew 86.4 ps SS (69.8 FF,
                  74.9 TT); no driver without parasitics
    insertion     insertion 534.8 ps (limit 595), skew 72.7 ps (limit 100); partition pins 7.0 ps apart
    gate          GATE BIST PASS  done ff fail 00, 40 SRAMs in 8 partitions, run 2565 core cycles,
                  status read 2700 core cycles after the start; bad case (one SRAM model faulty)
                  GATE BIST FAIL  done ff fail 20; Scan flush: PASS 18 of 18 chains, 40126 flip-flops
    scan_flush    Scan flush: PASS  2 of 2 chains flushed, 4199 flip-flops
    flat_ir       peak 314.488 mW; worse of the two solves VDD 12.08 mV (1.73%, OpenROAD) at u_part3,
                  VSS 13.99 mV (2.00%, OpenROAD) at u_part3 and u_part7; own solve VDD 8.52 mV (1.22%),
                  VSS 9.88 mV (1.41%); at most 3%; FLAT IR PASS
    vt_share      rf_part 0.00% SLVT, rf_cluster 0.00% SLVT
    utilization   52.1% at RTL freeze, 51.3% placed, 55.2% routed; channels 9.774 to 10.206 um
    handoff_check HANDOFF CHECK PASS on both levels; 21 bad cases fail
    clock_reports both levels' clock reports fail on each of their bad cases
    sram_reads    SRAM READS PASS; bad case fails
    bist_order    BIST ORDER PASS, 40 done rises each two or more core cycles after its fail bit changed
    xcheck        XCHECK PASS: no output unknown in 104 samples after reset; bad case fails

Flat IR is judged for the first time with M8 and M9 at the Specification's 0.40 ohm/sq. Against release
1.3 the worse solve rose from 1.67% to 1.73% (VDD) and from 1.91% to 2.00% (VSS). Flat hold at FF is
+7.2 ps, inside the partition, as the partition alone reads +7.2 ps (sign-off, FF).

.. image:: img/ir_mends_release_rf_cluster_VSS.png
   :width: 640
   :alt: rf_cluster VSS drop of the own solve at 1.25 x peak power, run mends_release

The maps of both levels and rails are ``img/ir_mends_release_<level>_<rail>.png`` (own solve).

5. Verdict
==========

``make signoff`` ended with RELEASE PASS: both levels give SIGNOFF PASS recorded (28 checks at the partition,
29 at the top) and with the release bars (29 and 30), and flat timing, insertion, flat IR, the gate-level
runs and every own check pass with their bad cases. What the runs did not cover is as in earlier releases:
drc at the top ran the deck on 226 of 1,128 windows and at the partition on 36 of 110, with the SRAMs taken
as their LEF pins, and leaves out the markers of rules that the kit's stock blocks also break.
