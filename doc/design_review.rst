===============================
Okushiri-RF Design Review Table
===============================

.. sectnum::

The plan was reviewed before design work by readers who saw only the requirements and the plan, and a second
reading of the plan against the requirements followed. Each finding below names its failing case, its
severity, the fix that the design carries, and the test or run that covers it. A row stays open until that
test or run exists and passes. The rows marked closed were closed by the bench runs of commit 81af2af onward
and by the checks named in them. Run names refer to the benches' plusargs (``test=NAME``) and to the records in
``runs/``.

First review
============

The findings of the first review are numbered R1 to R11.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 8 32 30 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - A write-back to one register of a bank word and a read of the other register of that word meet at edge 2.
       A memory model that gives X on the whole word returns X for a register that nobody wrote. A pull of a
       write-transfer word in the cycle it is half-written meets the same way.
     - The SRAM models give X only on bits under ``wmask_in``. A pull read of the word written at the same edge
       waits one cycle.
     - partition bench ``test=hazards``
     - closed
   * - R2
     - high
     - Credits held by the sender and reset only by the bus reset overran the fill buffer after a bus reset, and a
       core reset alone stopped push for good.
     - Receiver-granted credits at every hop, counters restart at zero, and the link between the top and each
       partition is reset as one unit by the link reset.
     - message model; benches ``test=core_reset`` and ``test=bus_reset`` at both levels
     - closed
   * - R3
     - medium
     - Per-bus credits split the fill buffer in two halves, so a burst on one bus was only half absorbed.
     - One pool of ``FILL_ENTRIES`` credits per partition, one counter shared by both buses.
     - partition bench ``test=fills``
     - closed
   * - R4
     - medium
     - A beat needs two writes into each single-port copy, so a partition sinks at most 0.75 beat per bus cycle
       with idle ports, and push throughput falls when reads keep the copies busy.
     - The specification states the sustained drain rule; the peak workload follows it.
     - cluster bench ``test=workload`` (``push_beats_per_bus_cycle``); partition bench ``test=fills``
     - closed
   * - R5
     - medium
     - The kit's model of ``fakeram7_256x32`` ORs each write into the word, so March C- and rewrites with fewer
       ones fail.
     - The project's own models of both SRAMs replace the kit's.
     - partition bench ``test=hazards``; BIST runs ``test=mbist``
     - closed
   * - R6
     - medium
     - A chained reset pipeline let columns accept their first transfer at different edges.
     - Reset pipelines of equal depth to every column; every port accepts from one stated edge.
     - cluster bench ``test=core_reset`` and ``test=bus_reset`` on partitions 0 and 7
     - closed
   * - R7
     - medium
     - With synchronous resets only, the test access port is unknown while ``trst_n`` is low and ``tck`` stops.
     - The test access port uses flip-flops with ``trst_n`` as an asynchronous reset, out of scan.
     - four-state Icarus run ``make xcheck``
     - closed
   * - R8
     - high
     - The skew budget left no room for on-chip variation on the unshared clock paths.
     - Budget of 20 ps at the top, 40 ps in the partition and 35 ps for variation, judged flat with derates.
     - own insertion and skew script at SS (``make rf_cluster-insertion``); flat timing through both netlists
       (``make flat-timing``)
     - closed (flat timing on both final netlists: insertion 556.5 ps and skew 90.3 ps at SS, run
       release_stages; earlier 119.4 ps at SS in run flat_outline and 102.1 ps in run capture_hold. The
       partition's own core_clk sinks spread over 70.1 ps, more than the 40 ps planned, and the top's pins
       over 7.5 ps)
   * - R9
     - medium
     - The east-west clock trunk cannot run on M7 and was too slow on M6 with RVT repeaters.
     - Trunk north on M7 and east on M6 in LVT ``BUFx12f`` repeaters on a double-width rule.
     - clock tree stage of the top (runs rf_cluster_cts_grt and rf_cluster_route); the top's ECO (run eco_route)
     - closed (the rule's double width on every layer left 294 Rect Only violations at the repeaters, run
       rf_cluster_route, and the deck forbids an even multiple of the minimum width on M6 and M7, run
       rf_cluster_signoff; the trunk is now three times as wide on M6 and M7 only, routed clean and drc clean,
       run rf_cluster_outline)
   * - R10
     - high
     - The top grid could not hold 2.0% drop with point feeds at the bumps.
     - Split of 0.4% partition and 2.0% top at workload power, feeds over the bump pads, at least 15% of M8 and M9
       per rail, and an early IR run on estimated currents.
     - early IR run and grid changes (run grid_drop); ``signoff`` ir on the partition (run rf_part_final); own flat
       IR figure (``make flat-ir``)
     - closed (run release_stages: partition 0.215% VDD and 0.207% VSS at sign-off; the top's sign-off
       1.127% VDD and 1.390% VSS at 323.4 mW with the partitions counted; flat at 1.25 x peak 1.67% VDD and 1.91% VSS on the worse
       of OpenROAD's and the own solve, against 3%. Earlier: partition 0.445% in run rf_part_final before the
       core straps were carried to the SRAMs)
   * - R11
     - medium
     - ``u_wtf`` did not fit above the east column, and SRAM inputs need hold buffers at every corner.
     - ``u_wtf`` is placed inboard in the northeast, 6 um clear of ``u_rtf_b``; room is left for hold buffers.
     - floorplan check ``make check-floorplan``; hold at FF after routing (run rf_part_outline)
     - closed (clearance checked; the core is sized at 52% of the frozen netlist and its macros, and the 1,447
       hold buffers of the clock tree stage and the repairs bring the routed partition to 55.5%; hold at FF
       +4.3 ps at sign-off, run rf_part_outline)

Second review
=============

A second reading found four more cases, each of which held for the plan. They are numbered R12 to R15.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 8 32 30 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R12
     - high
     - After a short core reset, the top saw the reset later than the partition, which granted its credits while old
       beats were still in the spine; up to ten extra beats met a full grant and overflowed the fill buffer.
     - The top's link logic and each partition's bus side are reset by one link reset through pipelines of equal
       depth, so beats and credits in flight are cleared at the same edge on both sides.
     - message model; cluster bench ``test=core_reset``
     - closed
   * - R13
     - high
     - After a core reset alone, the tail of a request whose first beats were dropped still carried ``last`` and woke
       its thread, although half of its registers were never written.
     - The top discards the remaining beats of every request that was open at the link reset, up to its last beat,
       and returns their credits without a wake.
     - message model; cluster bench ``test=core_reset``
     - closed
   * - R14
     - medium
     - Pull beats from a near and a far partition reached the arbiter out of request order, with nothing to tell them
       apart.
     - Every pull request carries a tag that its beat returns; replies may come in any order.
     - cluster bench ``test=pull_order``
     - closed
   * - R15
     - medium
     - The plan's two peak-load figures (two thirds of reads on the read-transfer file, buses spread over at least
       three partitions) allowed traffic that cut each push bus to 0.375 beat per cycle.
     - One sustained rule per copy: the share of cycles in which it is read plus twice the partition's incoming beats
       per core cycle must not exceed 1.
     - specification, section on the drain limit; cluster bench ``test=workload``
     - closed

Hand-off review
===============

The flow was read again for hand-off. Six items held only for the present route or database, or for the
records, and are numbered H1 to H6. A row stays open until the release run that covers it passes.

.. list-table:: Findings of the hand-off review
   :header-rows: 1
   :widths: 5 8 32 30 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - H1
     - high
     - The top's stages timed the partitions by views of the partition's global-route database on placement
       estimates, which read core_clk hold at FF 15 ps worse than the final views (-21.1 ps against sign-off's
       -6.3 ps). The top's hold margins were set against a model that was not the one signed off, and flat
       hold at FF was +2.5 ps.
     - The top's stages read the partition's hand-off views, written from its final database with its
       extracted parasitics, one session a corner. The top's ECO keeps 10 ps of hold margin on them, because
       flat timing read hold 3.4 ps worse than the top alone.
     - runs capture_hold and column_leaves, on the top built on the final views; in run release_stages flat
       hold is +7.3 ps at FF, on a path inside the partition; run release_repeat, one ``make signoff`` on
       the same databases, gives RELEASE PASS with every figure the same
     - closed (release 1.3, run release_repeat)
   * - H2
     - high
     - Both levels' clock balance came from ECOs on the routed databases with values chosen on those databases:
       a branch beside a generated tree cell (``clkbuf_3_1__f_core_clk_regs``) in the partition, and a table of
       column leaf masters at the top. After any new route the values no longer fit and the name need not
       exist.
     - The partition's tree stage feeds each SRAM's clock buffers from the tree level and branch size whose
       measured arrival comes nearest the flip-flops' mean. The top's tree gives each column a driver of its
       own at the split, gives each partition pin a leaf buffer of its own midway between the column's two
       pins, and puts the tap heads behind one driver per half where the halves keep different taps. Neither
       ECO edits the clock.
     - runs clock_stage_balance and column_leaves. Run capture_hold read the top's partition pins 15.7 ps
       apart routed (one leaf net routed through its far pin) and flat skew 102.1 ps at SS; with a leaf
       buffer per pin the pins lie 7.5 ps apart, and in run release_stages flat skew is 90.3 ps and
       insertion 556.5 ps at SS; run release_repeat, one ``make signoff`` on the same databases, gives
       RELEASE PASS with every figure the same
     - closed (release 1.3, run release_repeat)
   * - H3
     - medium
     - ``flow/experiments/`` held scripts that the flow did not run, whose measurements the records cited.
     - Clock reports of the tree, global route and final stages at both levels (arrival by sink kind in the
       partition, at each partition pin at the top), each failing on a missing kind or an unannotated clock
       driver. The scripts are removed.
     - ``make clock-report-bad``, ``make rf_cluster-clock-report-bad``
     - closed
   * - H4
     - medium
     - In shift mode the flow's own timing left the 1,704 flip-flops behind clock gates without a clock edge,
       because OpenSTA passes no rising edge through a gate whose SE is held at 1.
     - The flow's shift sessions leave the gates' SE pins unknown, and every timing report fails on a register
       clock pin that its own edge does not reach.
     - run shift_timing; ``make shift-report-bad``
     - closed
   * - H5
     - medium
     - Flat IR judged the project's own solve alone, while OpenROAD's analysis read 10.4 mV on VSS at a top
       cell where the own solve read 8.3 mV.
     - Both figures are given per rail and level, with OpenROAD's loads made equal to the own solve's, and
       the limit is judged on the worse.
     - run flat_ir_tool; ``make flat-ir-bad``
     - closed
   * - H6
     - low
     - The README carried release history and named tags that the repository does not hold, and the
       integration notes opened with run provenance.
     - A short README, releases marked by commit in the document Releases, and every figure of the
       integration notes named with its run.
     - README, integration notes, Releases
     - closed

Functional ECO 1 review
=======================

Revision 1 of the top (the credit stall register and the revision field) was planned as a functional ECO on
the routed top of release 1.3, and is now built by the flow from its RTL. Its plan was read against the built
release before any ECO work, and the findings are numbered E1 to E5.

.. list-table:: Findings of the ECO review
   :header-rows: 1
   :widths: 5 8 32 30 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E1
     - high
     - A new flip-flop joined to a ``bus_clk`` tap net hangs above the tree's root buffer and clocks one tree
       early. A new flip-flop that drives its chain neighbour's SI then loses hold at FF, and about 100 um of new
       wire on the tap net delays every flip-flop under it, which the ECO may not repair.
     - Each new flip-flop takes the leaf net that clocks its neighbour in the scan chain, and only a leaf that
       feeds clock pins alone and stays below the largest leaf fanout of the chain. Tap nets are not touched.
     - ECO stage report (new sinks, their leaves and fanouts); hold at FF in the ECO's sign-off and flat timing
     - not needed: revision 1 is built by the flow from its RTL (run mends_build)
   * - E2
     - medium
     - The top's synthesis numbers its flip-flops and nets, so a register map by instance or net name pairs the
       wrong registers once the changed synthesis renumbers them.
     - Both syntheses are run again by the unchanged synthesis script with their generic designs kept, so each
       register is named by the RTL signals that it drives, and both netlists are checked equal to the ones
       that they name. The comparison stops on a register that is unmatched and not declared new, or matched
       twice.
     - ``make eco1-compare-bad`` (a renamed register, a register with two names); sign-off equivalence of the
       ECO netlist with the changed synthesis
     - closed: the comparison stopped on both bad cases (run eco1_first, commit fc6351b)
   * - E3
     - medium
     - After a bus, core or link reset, beats wait at a push head for the partition's initial credits for ten
       or more bus cycles, so every reset would set stall bits with no load on the cluster.
     - One arming flag for each partition, cleared by the link reset and set by its first returned credit. A
       bit is set only while armed.
     - cluster bench cases for each reset alone in mid-traffic, with a push and a configuration read in the
       first cycle after it
     - closed: the credit_stall case passes in the sign-off bench (release 1.4, run mends_release)
   * - E4
     - low
     - With a count of 1 and both heads requesting one partition, one bus is held back for want of a credit
       while the count is not zero, so a test of the count alone sets no bit.
     - A bit is set when a head requests partition k and is not granted, which covers a zero count and a lost
       contest.
     - cluster bench case with both buses pushing to one partition at a count of 1
     - closed: the credit_stall case passes in the sign-off bench (release 1.4, run mends_release)
   * - E5
     - low
     - Bit 28 of every configuration read is 0 in release 1.3, so the ECO was budgeted as 8 flip-flops and
       under 100 cells, while the revision field and the cones copied back to registers add more.
     - The ECO's goals are set from the comparison of the two syntheses, not from an estimate.
     - ECO run record (registers and cells added, removed and resized) and the goals of the ECO's sign-off
       configuration
     - not needed: revision 1 is built by the flow from its RTL (run mends_build)
