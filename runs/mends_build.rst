==========================================================================================
Run mends_build: both levels rebuilt with revision 1 and the reset and BIST status mends
==========================================================================================

Four faults were found in the RTL against the documents, and the IR runs took M8 and M9 less resistive than
the Specification (Bumps and top grid). The mends change the partition and the top, so both levels are
built again by the flow from an empty build folder, with revision 1 of the top (``CREDIT_STALL``, ``ID`` and
``IDCODE`` 0x1052_4601) now in the RTL itself. The run was made on a new machine of 15 cores (AMD EPYC) with
an empty build folder, at the flow of commit 61ff1e1. Both levels were built to their hand-off views. Neither
has been through a whole sign-off run with the release bars yet.

1. Faults and mends
===================

.. table:: Faults, causes and mends

   ==================================== ============================================== =================================================
   Fault                                Cause                                          Mend
   ==================================== ============================================== =================================================
   a partition whose ``bus_rst_n`` is   ``part_reset.sv``: ``link_wait`` was set       the wait is set at the edge at which the core
   released 3 or more core cycles       while ``core_rst`` was high, with priority,    reset is first seen and cleared by any later
   before ``core_rst_n`` never grants   so a link reset seen and released during the   link reset; once one has been seen, the
   push credits nor answers pulls       core reset never cleared it                    bus-to-core read pointers are held until the
                                                                                       core side leaves reset
   a capture of the MBIST register      the TAP captured the synchronized status       the sequencer reads the status as not done while
   just after a start reads the         whatever start was in flight                   a start that it takes is seen; the TAP masks
   previous run's done                                                                 done and fail while such a start is held
   done and fail cross bit by bit, so   both set at one core edge                      each done bit rises two core cycles after its
   a receiving edge can read done 1                                                    fail bit has settled
   and a stale fail
   the ``trst_n`` crossing waived on    reason text                                    reason now the integration notes' rule, ``tms``
   a stopped ``tck``                                                                   held high while ``trst_n`` is released
   M8 and M9 at 0.336 and 0.356 ohm/sq  ``rc_m8`` 8.4e-3, ``rc_m9`` 8.9e-3             both 1.0e-2 (0.40 ohm/sq at 0.040 um)
   ==================================== ============================================== =================================================

The first form of the reset mend held the read pointers with ``core_rst`` itself. At the first core edge of a
core reset the wait is not yet set, so the pointers were reset for one edge while the bus side still held its
old write pointer, and the cluster bench's ``core_reset`` run (seed 6) fired the crossing FIFO's overflow
assertion in ``u_part4.u_ingress.u_fifo0``. The hold now takes the core reset delayed by one edge. The first
partition build, with that form, was stopped in its detailed route.

A start that the sequencer ignores (``test_mode`` 0) at first cleared the status too, while its request
crossed. The masks now apply only to a start that the sequencer takes (``test_mode`` 1, ``scan_en`` 0).

2. Tests
========

Each new test fails on the RTL before the mends and passes after them.

.. table:: New tests

   ============================================== ============================================ =================================================
   Test                                           Where                                        Failure before the mend
   ============================================== ============================================ =================================================
   release order: both resets low, ``bus_rst_n``  partition bench, end of ``bus_reset`` and    "bus_rst_n first by 3 core cycles: 0 of 24 push
   released 3 core cycles first, then 0 to 50     ``+test=reset_order``                        credits 40 bus cycles after both resets were
   core cycles either way, pulls sent while the                                                released"
   core reset is held
   three new starts after a run, MBIST polled by  cluster bench, ``mbist`` and                 "MBIST capture 60 ns after a new start read done
   the shortest path, no done or fail before      ``mbist_fault``                              ff fail 00"
   2,560 core cycles; BIST_STATUS read-backs
   around each start
   done rises two or more core cycles after its   ``make test-bist-order``, a checker bound    "BIST ORDER FAIL partition 5: done rose 0 core
   fail bit changed                               to the BIST sequencer                        cycles after fail changed" (``make
                                                                                               test-bist-order-bad``, done registered with fail)
   ============================================== ============================================ =================================================

The order check is an own check and not part of the sign-off bench, because the sign-off bench may not look
inside the design. The BIST_STATUS read-backs pass on the RTL before the mend too: its path clears within the
interface specification's bound (four core and three bus cycles after the start is taken) at every alignment
tried. Both design files already list the 12 runs that sign-off allows, so the new cases run inside existing
runs.

Function checks on the present RTL (``signoff run --only lock,design,bench,coverage,mutants``): partition 16
of 16 bench items, coverage 100% of lines and 99.5% of branches, mutants 29 of 30 (20 of 20 control), the
survivor in ``gpr_file.sv`` as before; top 17 of 17 bench items, 100% and 99.7%, mutants 100%. Of 19 mutants
made by hand on the new lines, three of the sequencer's delay are caught only by the order check, and two are
equivalent (the delayed core reset in the pointer hold is covered by the stretch count, and the priority of
the wait's set and clear differs only for inputs that the specification does not allow).

3. Partition outline
====================

The partition's floorplan sized its core from the synthesized cells. The mends add 6.6 um2 of cells (3,527.7
against 3,521.1 um2 after the scan swap), which moved the core up one row, to a die of 102.87 x 96.39 um
(9,915.6 um2, above the 9,900 um2 limit). The top's floorplan stopped on it:

.. code-block:: text

    Error: floorplan.tcl, 21 floorplan: rf_part abstract is 102.87 x 96.39 um, settings.tcl plans 102.978 x 96.12 um

The outline joined the limits at RTL freeze, so the partition now keeps it as a setting (``core_size``
100.818 x 93.96 um, die 102.978 x 96.12 um, 52.07% at this core). The partition was built again from its
floorplan.

4. Partition build
==================

.. table:: Partition stages (third build)

   ================ ========== ======================================================================
   Stage            Time (s)   Result
   ================ ========== ======================================================================
   synthesis        11         24,242 cells
   place            92
   clock tree       191
   global route     183        SS setup +62.8, hold +7.7 ps; FF hold -0.7 ps after repair (281 hold
                               buffers)
   detailed route   2,482      passes 13,821, 3,354, 2,845, 175, 32, 2, 1, 1 and 0
   ECO              1,525      routed SS setup +20.6 ps, FF hold -1.3 ps, 12 slew misses (-47.0 ps);
                               3 slew buffers and 2 hold buffers, passes 459, 189, 176, 12 and 0
   final, views     about 300
   ================ ========== ======================================================================

The final database's stage reports (``reports/8_final_timing_func_SS.txt`` and ``_FF.txt``, extracted
parasitics):

.. code-block:: text

    rf_part at 8_final, mode func    setup SS     hold SS     hold FF
    core_clk                            +21.7       +24.8        +7.0
    bus_clk                            +609.8       +28.8        +3.6

    core_clk  spread of all 2695 sinks   64.1 ps (244.8 late less 180.7 early)
    bus_clk   spread of all 1512 sinks   47.4 ps (142.2 late less 94.8 early)

Against release 1.3 (run release_repeat) setup is 0.4 ps lower, and hold at FF is 3.6 ps on bus_clk against
7.3 ps. Flat timing read hold inside a partition 4 to 6 ps worse than the partition alone in earlier runs, so
flat hold at FF is the figure to watch when the flat checks run.

.. image:: img/rf_part_mends_build.png
   :width: 480
   :alt: rf_part routed, run mends_build

5. Top build
============

The top was built on the partition's hand-off views, from synthesis to its hand-off, in 45 minutes: global
route 631 s, detailed route 1,027 s (passes 13,691, 1,470, 843, 52 and 0), ECO 547 s. The final database's
stage report (``reports/8_final_timing.txt``, extracted parasitics) and clock report:

.. code-block:: text

    routed       SS core_clk  setup endpoints   1517  WNS     113.6 ps
    routed       SS bus_clk   setup endpoints  14065  WNS      25.5 ps
    routed       FF core_clk  hold  endpoints   1517  WNS      12.9 ps
    routed       FF bus_clk   hold  endpoints  14065  WNS      10.6 ps
    routed       FF tck       hold  endpoints     64  WNS      13.6 ps
    core_clk late   331.2 to  338.6, spread   7.4

Against release 1.3 (run release_repeat, +77.2 ps at SS in sign-off) the top's bus_clk setup is lower, at
+25.5 ps in the flow's own report.

.. image:: img/rf_cluster_mends_build.png
   :width: 640
   :alt: rf_cluster routed, run mends_build

6. Sign-off runs on these databases
===================================

A sign-off run of each level, without the release bars and not recorded, was made on these databases, each in
a folder of its own. The partition's:

.. code-block:: text

    signoff run signoff/rf_part.toml -j 4 --out build/signoff/rf_part_mends
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 2.1599e+05, recorded as 2.1164e+05 (within 4.23e+03)
    SIGNOFF FAIL rf_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

    figures: synth_cells=24237 die_area_um2=9898.2 cell_area_um2=3821.6 wire_length_um=2.1599e+05
             power_mw=38.975 setup_slack_ns=0.021687 hold_slack_ns=0.007235 timed_endpoints=27243

Every check of the design passes, drc, lvs, slack in every mode and corner, IR, bench, coverage and mutants
among them. The one failure compares the new partition with the figures that release 1.3 recorded in
``runs/signoff.csv``: its wire is 2.1% longer than release 1.3's, outside the record's 2% band. That record is
written again by the recorded run of ``make signoff``, whose run with the release bars then compares with it.

The top's run (``-j 8``, ``build/signoff/rf_cluster_mends``) had passed 25 checks when this record was
written, lvs, slack, clocks, crossings, bench, coverage, gatesim, power and IR among them (1.13% VDD and
1.39% VSS, as in release 1.3, since sign-off takes its own 0.40 ohm/sq for M8 and M9). Mutants, drc, levels,
goals and record were still running. Routing failed on three M6 spacing misses beside the east clock trunks,
which the detailed router had reported clean:

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 953 s
    Metal Spacing/M6: _03936_ and bus_clk_east_3 at 224.144 120.800 um
    Metal Spacing/M6: _03936_ and bus_clk_east_3 at 224.148 120.800 um
    Metal Spacing/M6: core_clk_east_3 and net8768 at 250.188 111.872 um

The same class of miss, beside the double-width trunks, was met on the first route of functional ECO 1 (run
eco1_first). Its cause is not proven, and it stands in ``signoff/pending``.

7. Not yet run
==============

Sign-off with the release bars on a new record, flat timing, insertion, flat IR with the Specification's M8
and M9 resistance, the gate-level runs and the hand-off check have not run on these databases. They are made
by one ``make signoff``, which now builds the top beside the partition's sign-off runs.
