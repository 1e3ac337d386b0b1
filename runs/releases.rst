========
Releases
========

.. sectnum::

A release of Okushiri-RF is the commit that records its runs. Each release is named by that commit, and the
runs that it records give its figures.

Commits and runs
================

The releases are listed in the following table. Where a run was made at another commit than the release's,
that commit is given with the run.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 10 20 32 30

   * - Release
     - Commit
     - Runs
     - What changed
     - Open at the release
   * - 1.0
     - 73e0aed
     - rf_part_release (partition flow of commit 10ebc0e), rf_cluster_release and flat_release (top flow of
       commit b127a83)
     - Both levels signed off for the first time. The partition, rebuilt from an empty build folder, gives
       SIGNOFF PASS (28 checks, and 29 with the release bars). The top gives SIGNOFF PASS (29 checks) on its
       ECO database, which mends one slew pin. Flat timing passes setup and hold in all 9 sessions, and flat
       IR, memory BIST and the 18 scan chains pass on the final netlists.
     - Flat core_clk skew at SS, 116.7 ps against 100 ps (88.7 ps at FF, 98.5 ps at TT), the one pending
       row. The top's run with the release bars had not been made. The hold repair views and the shift
       timing were open as at release 1.2.
   * - 1.1
     - 1cda3ca
     - release_balance (one ``make signoff`` on the databases that the flow of commit 8288915 builds, with
       the top's sign-off run made again alone after the partition's)
     - Two clock-balancing ECOs. The top's column leaf buffers are trimmed (run clock_column_trim), and the
       partition's register file ``u_gpr_a`` takes its SRAM clock from a branch of its own (run
       clock_tree_balance). Flat skew is 84.6 ps at SS, both levels are signed off on their ECO databases and
       ``signoff/pending`` is empty.
     - The top's run with the release bars had not been made, and ``make signoff`` had not run clean as one
       invocation with the top's run ordered after the partition's. The other items were open as at
       release 1.2.
   * - 1.2
     - 15d5958
     - release_clean (made at commit 902df4c)
     - ``make signoff`` runs each level's release bars after its recorded run, and the top's runs after both
       of the partition's. One invocation gives RELEASE PASS in 135 minutes, with SIGNOFF PASS at both levels
       recorded (28 and 29 checks) and with the release bars (29 and 30 checks). Every figure is that of
       release 1.1.
     - The top's hold repair reads views of the partition's global-route database. The shift constraints
       leave the gated flip-flops untimed in the flow's own timing. The clock trims must be measured again
       after a new route of either level.
   * - 1.3
     - 561618e
     - release_repeat (made at commit 873fcb6)
     - The top is built on the partition's hand-off views of its final database, and each level's clock
       balance comes from its own tree stage: the partition feeds each SRAM's clock buffers from the tree
       level nearest the flip-flops' mean (run clock_stage_balance), and the top gives each column a driver
       and each partition pin a leaf buffer (run column_leaves). No ECO edits a clock net. One invocation of
       ``make signoff`` gives RELEASE PASS in 116 minutes, with SIGNOFF PASS at both levels recorded (28 and
       29 checks) and with the release bars (29 and 30). Flat skew is 90.3 ps and insertion 556.5 ps at SS,
       flat hold +7.3 ps at FF; partition setup +22.1 ps, top setup +77.2 ps at SS.
     - The top's columns differ by 7.3 ps routed, from their feed nets on M4. The SRAM views are the kit's
       estimates, and drc is judged on the command's sample of windows.
   * - 1.4
     - a4cf2e5
     - mends_release (made at commit c664d80), on the partition of run mends_build
     - Revision 1 of the top (``CREDIT_STALL``, ID 0x1052_4601) built from its RTL at both levels, with the
       mends of the partition's reset release, of the BIST status crossing (done two core cycles after fail)
       and of its mask (five core cycles from the start, so that ``tck`` may stop), the crossing reasons of
       the BIST status and ``trst_n``, M8 and M9 at 0.40 ohm/sq in the IR runs, the partition's outline kept
       as a setting, and the top's trunk rule at 0.072 um spacing. One ``make signoff`` gives RELEASE PASS in
       64 minutes, SIGNOFF PASS at both levels recorded (28 and 29 checks) and with the release bars (29 and
       30). Flat skew 86.4 ps and insertion 548.4 ps at SS, flat hold +7.2 ps at FF, flat IR 2.00% (VSS,
       worse solve); partition setup +21.7 ps, top +117.5 ps at SS.
     - The top's columns differ by 7.0 ps at their partition pins. Captures of the MBIST register up to the
       third ``tck`` edge after a start read not done. The SRAM views are the kit's estimates, and drc is
       judged on the command's sample of windows. Functional ECO 1 was not signed off; its scripts run at
       commit fc6351b.

Run release_stages, one ``make signoff`` at commit 85c57a9 on the same databases as release 1.3, ended
RELEASE FAIL on the top's recorded sign-off run alone, whose mutants check could not start a bench (``Text
file busy``, an error of the command's own run), and every other check passed. Release 1.3 was marked on the
next invocation, run release_repeat, which passed whole with every figure the same.

Source of the figures
=====================

Release 1.4 (commit a4cf2e5) records run mends_release, one ``make signoff`` at commit c664d80 in a working
tree equal to that commit. ``make handoff`` found every stage of both levels up to date by the content of
their inputs, so the run used the partition that the flow of commit 61ff1e1 built from an empty build folder
(run mends_build), and the top that the flow of commit b4d3c84 built from synthesis on the partition's
final views (run mends_release). The README gives this run's figures.

Release 1.3 (commit 561618e) records run release_repeat, one ``make signoff`` at commit 873fcb6 in a
working tree equal to that commit. Commit 873fcb6 changed only records and documents after commit 85c57a9, and ``make handoff``
found every stage of both levels up to date by the content of their inputs, so the run used the databases
that the flow of commit 9238f4d builds: the partition from an empty build folder by the flow of commit
a922bb6 (run capture_hold; its stages have not changed since), and the top on the partition's final views,
with its stages before the tree from run capture_hold and its tree stage and every later stage from run
column_leaves. The README gives this run's figures.

Release 1.2 records run release_clean, one ``make signoff`` at commit 902df4c in a working tree equal to that
commit. Commit 902df4c changed only the ``signoff`` target of the Makefile, and ``make handoff`` found every
stage up to date, so the run used the databases that the flow of commit 8288915 builds. These are the ECO
databases of both levels, with the partition's SRAM clock branch and the top's column trims. Run
release_balance, on the same databases, gave every figure the same, and the integration notes quote the
layout figures from it.

Where the integration notes quote a figure from an earlier run at the outline of 52% utilization
(rf_part_outline, rf_cluster_outline or rf_cluster_release), the later runs repeated that run's database or
that figure, or the ECOs did not touch what it measures. Two figures come from runs on the previous outline
(flat_checks and rf_cluster_signoff), and the notes say so where they quote them. Figures that the RTL, the
constraints or the flow settings fix are final.
