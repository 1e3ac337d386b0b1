==============
Table of runs
==============

Each row is one run of the flow that decided something. Slack is the worst setup slack at SS in func mode
with 5% derates; hold is the worst hold slack (SS) where the run reached a clock tree. Overflow is the global
router's, and the DRC count is the detailed router's. Area is the standard-cell area without macros. A
release is the commit that records its runs. Release 1.0 is commit 73e0aed, release 1.1 is commit 1cda3ca,
release 1.2 is commit 15d5958, release 1.3 is commit 561618e and release 1.4 is commit a4cf2e5, and the document Releases says what each
changed. The runs of each release are marked with it in the following table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS core / bus (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - rf_part_place
     - 2ab0807
     - rf_part
     - placement
     - +175.2 / +714.9
     - 0
     - not run
     - not run
     - not run
     - 3,494.7
   * - rf_part_place (RTL fixes)
     - 8355ad2
     - rf_part
     - placement
     - +195.4 / +702.7
     - 0
     - not run
     - not run
     - not run
     - 3,521.1 (synthesis, scan cells)
   * - rf_part_route
     - 273da42
     - rf_part
     - GDS
     - +34.6 / +676 (reports with parasitics read back)
     - 0
     - +21.2 SS, +2.7 FF (core_clk)
     - 0
     - 0
     - 5,256 (with macros)
   * - rf_part_signoff_layout
     - 273da42
     - rf_part
     - sign-off (timing, layout, decks)
     - +34.6 (SS, sign-off)
     - 0
     - +2.7 FF (sign-off)
     - 0
     - 0 (DRC beyond stock)
     - 3,814.0 cells, 1,404.5 macros
   * - rf_cluster_place
     - 8d1c5c8
     - rf_cluster
     - placement
     - +297.9 / +256.5
     - 0
     - +14.1 / +41.7 (ideal clocks)
     - not run
     - not run
     - 3,998 (synthesis)
   * - rf_cluster_cts_grt
     - cdf32de
     - rf_cluster
     - global route (detailed route stopped)
     - +51.3 / +123.5
     - 0
     - +16.7 SS, +6.6 FF (core_clk)
     - 0
     - 14,936 after the first pass
     - not measured
   * - grid_drop
     - a9e7098, bed54e6
     - both
     - placement (grid trials)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - rf_part_final
     - 5bcf512
     - rf_part
     - GDS and whole sign-off run
     - +7.7 (sign-off, worst mode at SS)
     - 0
     - +5.5 FF (sign-off)
     - 0
     - 3
     - 3,818.7 cells, 1,404.5 macros
   * - rf_cluster_route
     - 2a3260c
     - rf_cluster
     - GDS
     - +61.8 / +98.4 (routed, extracted)
     - 0
     - -12.6 SS, -21.1 FF (core_clk, routed)
     - 0
     - 302 after 25 passes (294 Rect Only on the trunk)
     - not measured
   * - rf_cluster_signoff
     - 0ab6aab
     - rf_cluster
     - whole sign-off run (stopped in drc)
     - +61.8 / +98.4 (flow, routed)
     - 0
     - -6.3 FF (sign-off)
     - 0
     - 35,670 sign-off markers (patches lost to extraction)
     - not measured
   * - eco_route (partition)
     - 6258bf6
     - rf_part
     - ECO, fix rounds, GDS and whole sign-off run
     - +3.4 (sign-off, worst mode at SS)
     - 0
     - +5.4 FF (sign-off)
     - 0
     - 0 by the router; 257 Corner Spacing at sign-off
     - 3,819.1 cells
   * - eco_route (top)
     - 9fe8314
     - rf_cluster
     - ECO and GDS
     - +103.4 (sign-off, SS)
     - 0
     - +3.7 FF (sign-off)
     - 0
     - 9 by the router
     - not measured
   * - rf_cluster_signoff (whole)
     - 9fe8314 (run at e088a1d)
     - rf_cluster
     - whole sign-off run, drc included
     - +103.4 (sign-off, SS)
     - 0
     - +3.7 FF (sign-off)
     - 0
     - 176 routing markers; drc 4,975 markers in 5 rules (245 of 1,225 windows)
     - 4,994.8 (top's own cells)
   * - eco_rounds (partition)
     - 25b7e49
     - rf_part
     - ECO with the SRAM clock and IR changes
     - +7.7 (flow, SS, before the ECO route)
     - 0
     - +7.2 FF (flow, before the ECO route)
     - 0
     - 11 by the router; 304 by the check (298 Corner Spacing)
     - not measured
   * - eco_rounds (top)
     - 708f4d7
     - rf_cluster
     - ECO fix rounds and GDS
     - see rf_cluster_signoff
     - 0
     - see rf_cluster_signoff
     - 0
     - 125 by the check after round 1 (169 before, 137 after round 2)
     - not measured
   * - rf_part_outline
     - 167dede (sign-off at c727206)
     - rf_part
     - GDS and whole sign-off run: SIGNOFF PASS
     - +4.4 (sign-off, SS)
     - 0
     - +4.3 FF (sign-off)
     - 0
     - 0 by the router (pass 7); 0 at sign-off, drc clean (36 of 110 windows)
     - 3,821.3 cells, 1,404.5 macros (55.5% of the core)
   * - rf_cluster_outline (first route)
     - 9ace1c0
     - rf_cluster
     - detailed route, stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 25 after 5 passes (M7 spacing at the north engine pins)
     - not measured
   * - rf_cluster_outline
     - 502214c (sign-off at c727206)
     - rf_cluster
     - GDS and whole sign-off run
     - +141.8 (sign-off, SS)
     - 0
     - -8.3 SS (sign-off, one endpoint)
     - 0
     - 0 by the router (pass 4); 0 at sign-off, drc clean (226 of 1,128 windows); 22 slew pins
     - 4,946.4 (top's own cells)
   * - flat_outline
     - 502214c
     - both
     - flat timing on the final netlists of rf_part_outline and rf_cluster_outline
     - +4.4 (SS)
     - 0
     - -15.4 SS, -9.2 FF (top input ports)
     - not run
     - not run
     - not measured
   * - clock_tree_balance
     - 08019d8
     - rf_part
     - clock tree and global route, two trials of the tree from the placed database
     - +26.9 unchanged; +0.4 with leaf buffers
     - 0
     - +22.6 SS unchanged; +10.3 SS with leaf buffers
     - 0
     - not run
     - not measured
   * - rf_part_release (release 1.0, commit 73e0aed)
     - 10ebc0e (stages to the route as 167dede)
     - rf_part
     - rebuilt from an empty build folder to GDS and views; whole sign-off run: SIGNOFF PASS
     - +4.4 (sign-off, SS)
     - 0
     - +4.3 FF (sign-off)
     - 0
     - 0 by the router (pass 7, the same passes as rf_part_outline); drc clean (36 of 110 windows)
     - 3,821.3 cells, 1,404.5 macros (55.2% of the core)
   * - rf_cluster_release (route)
     - 3765c0c
     - rf_cluster
     - detailed route; whole sign-off run stopped after routing, IR and slack had passed
     - +112.6 (flow, SS, extracted)
     - 0
     - +5.9 FF bus_clk (flow, extracted)
     - 0
     - 0 by the router (pass 6); one slew pin 2.8 ps over at sign-off
     - not measured
   * - rf_cluster_release, ECO (release 1.0, commit 73e0aed)
     - b127a83
     - rf_cluster
     - incremental ECO (2 buffers, 4 nets), GDS, views and whole sign-off run
     - +100.5 (sign-off, SS)
     - 0
     - +5.9 FF (sign-off)
     - 0
     - 0 by the router (ECO pass 2); 0 at sign-off, drc clean (226 of 1,128 windows); SIGNOFF PASS
     - not measured
   * - flat_release (release 1.0, commit 73e0aed)
     - b127a83
     - both
     - flat timing on the final netlists of rf_part_release and rf_cluster_release
     - +4.4 (SS)
     - 0
     - +2.4 FF, +10.7 TT, +25.3 SS; skew 116.7 SS (miss)
     - not run
     - not run
     - not measured
   * - clock_column_trim
     - 90f5f80
     - rf_cluster
     - ECO on the routed database of rf_cluster_release: column leaf buffers trimmed, 9 nets routed again
     - +90.4 (flow, SS, extracted)
     - 0
     - +11.2 FF core_clk (flow, extracted); partition pins within 5.4 ps (21.1 before)
     - not run
     - 0 by the router (ECO pass 3)
     - not measured
   * - clock_tree_balance (ECO, attempt 3)
     - 90f5f80
     - rf_part
     - ECO: u_gpr_a's SRAM clock buffers beside their feed's driver; flat timing with the trimmed top
     - +10.7 (flow, SS, extracted)
     - 0
     - +6.1 FF (flow); SRAM pins 257.7 and 259.5 ps (unchanged); flat skew 101.0 SS (miss)
     - not run
     - 0 by the router (ECO pass 6)
     - not measured
   * - release_balance (release 1.1, commit 1cda3ca)
     - 8288915
     - both
     - ECO databases (partition SRAM clock branch, top column trims), GDS, views, ``make signoff``: both sign-off
       runs and every own check
     - +10.6 partition (sign-off, SS); top +100.5 (sign-off, SS; SIGNOFF PASS, 29 checks, run again after the partition's)
     - 0
     - +6.2 FF partition, +5.9 FF (sign-off); flat +2.5 FF, skew 84.6 SS
     - 0
     - 0 by the router (partition ECO pass 5, top ECO pass 3); drc clean at both levels
     - 3,822 (partition)
   * - release_clean (release 1.2, commit 15d5958)
     - 902df4c
     - both
     - the databases of release_balance; one ``make signoff`` with each level's release bars after its
       recorded run: RELEASE PASS, 135 min
     - +10.6 partition, +100.5 top (sign-off, SS); SIGNOFF PASS at both levels, recorded and with the release
       bars
     - 0
     - +6.2 FF partition, +5.9 FF top (sign-off); flat +2.5 FF, skew 84.6 SS
     - 0
     - 0 (sign-off routing); drc clean at both levels
     - 3,822 (partition)
   * - shift_timing
     - 15d5958
     - both
     - the flow's shift reports on the final databases of release 1.2, before and after the clock gates' SE
       pins were set unknown in shift
     - shift: +688.7 partition, +657.8 top (flow, SS); unchanged
     - 0
     - shift: +21.3 SS (+27.3 before), +5.2 FF partition; +31.1 SS, +5.9 FF top (flow, extracted); 1,704
       partition clock pins without their edge before, 0 after
     - not run
     - not run
     - not measured
   * - flat_ir_tool
     - 15d5958
     - both
     - ``make flat-ir`` on the final databases of release 1.2 with OpenROAD's analysis beside the own solve,
       its loads made equal to the own solve's, the limit judged on the worse
     - not timed
     - not timed
     - flat VDD 11.72 mV (1.67%), VSS 13.39 mV (1.91%) by OpenROAD's analysis, 1.22% and 1.34% by the own
       solve
     - not run
     - not run
     - not measured
   * - clock_stage_balance
     - 1b7ee12
     - both
     - ``make handoff`` from an empty build folder: the partition to its final database and views, the top on
       those views to its ECO, which stops on 20 route violations
     - +20.9 partition (flow, SS); top +99.5 core_clk routed (flow, SS)
     - 0
     - +7.3 FF partition (flow); top routed +11.9 core_clk, +6.1 bus_clk FF (flow); flat not run
     - 0 at both levels' global route
     - partition 0 by the router (ECO pass 7); top route 0 (pass 8), its ECO route left 20
     - not measured
   * - capture_hold
     - a922bb6
     - both
     - both levels from an empty build folder: the partition to its final views, the top on them to its final
       database and handoff views, with its capture flip-flops' hold margin at global route; flat timing and
       insertion on them
     - +22.1 partition (flow, SS); top +86.6 core_clk, +75.5 bus_clk (ECO stage, SS); flat +22.1 SS
     - 0
     - +7.3 FF partition (flow); top +10.2 core_clk, +10.3 bus_clk FF after ECO; flat +7.3 FF, skew 102.1 SS
       (fail), insertion 573.0 SS
     - 0 at both levels' global route
     - partition route 0 (pass 8), ECO 0 (pass 7); top route 0 (pass 7), ECO 0 (pass 4)
     - not measured
   * - column_leaves
     - 9238f4d
     - both
     - the top of the present flow rebuilt from its tree stage with a leaf buffer per partition clock pin, on
       the partition of run capture_hold, to its final database; flat timing, insertion, and each level's
       sign-off run outside the release
     - top +76.8 core_clk, +71.3 bus_clk (final stage, SS); flat +22.1 SS
     - 0
     - top +11.7 core_clk, +10.5 bus_clk FF (final stage); flat +7.3 FF, skew 90.3 SS, insertion 556.5 SS
     - 0 at the top's global route
     - top route 0 (pass 5), ECO 0 (pass 3)
     - not measured
   * - release_stages
     - 85c57a9
     - both
     - one ``make signoff`` on the databases of runs capture_hold (partition) and column_leaves (top): RELEASE
       FAIL on the top's recorded sign-off run alone (mutants could not start a bench, ``Text file busy``);
       both levels SIGNOFF PASS with the release bars, every own check passes
     - +22.1 partition, +77.2 top (sign-off, SS); flat +22.1 SS
     - 0
     - +7.3 partition, +10.5 top (sign-off, FF); flat +7.3 FF, skew 90.3 SS, insertion 556.5 SS
     - not run
     - sign-off routing and drc pass at both levels
     - partition 3,821.0, top 5,084.6 (sign-off)
   * - release_repeat (release 1.3, commit 561618e)
     - 873fcb6
     - both
     - one ``make signoff`` on the databases of run release_stages: RELEASE PASS in 116 minutes, both levels
       SIGNOFF PASS recorded and with the release bars, every own check passes with its bad cases
     - +22.1 partition, +77.2 top (sign-off, SS); flat +22.1 SS
     - 0
     - +7.3 partition, +10.5 top (sign-off, FF); flat +7.3 FF, skew 90.3 SS, insertion 556.5 SS
     - not run
     - sign-off routing and drc pass at both levels
     - partition 3,821.0, top 5,084.6 (sign-off)
   * - mends_build
     - 61ff1e1
     - both
     - both levels to hand-off views from an empty build folder, with revision 1 and the reset and BIST status
       mends; not signed off
     - partition +21.7 / +609.8, top +113.6 / +25.5 (final reports, SS)
     - 0
     - partition +3.6 FF, top +10.6 FF (final reports)
     - not read
     - partition route clean at pass 9 and ECO route at pass 5; top route clean at pass 5
     - partition 3,856 (5,261 with macros, flow report)
   * - mends_release (release 1.4, commit a4cf2e5)
     - c664d80
     - both
     - the top rebuilt from synthesis with the BIST status mask mend and the trunk rule's 0.072 um spacing
       (flow of commit b4d3c84), then one ``make signoff``: RELEASE PASS in 64 minutes, both levels SIGNOFF
       PASS recorded and with the release bars, every own check passes with its bad cases
     - +21.7 partition, +117.5 top (sign-off, SS); flat +21.7 SS
     - 0
     - +7.2 partition, +10.2 top (sign-off, FF); flat +7.2 FF, skew 86.4 SS, insertion 548.4 SS
     - 0
     - top route clean at pass 5 and ECO route at pass 4; sign-off routing and drc pass at both levels
     - partition 3,821.6, top 5,119.6 (sign-off)
