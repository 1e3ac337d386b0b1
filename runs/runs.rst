==============
Table of runs
==============

Each row is one run of the flow that decided something. Slack is the worst setup slack at SS in func mode
with 5% derates; hold is the worst hold slack (SS) where the run reached a clock tree. Overflow is the global
router's, and the DRC count is the detailed router's. Area is the standard-cell area without macros.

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
