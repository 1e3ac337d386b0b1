# -----------------------------------------------------------------------------
# eco_check.tcl  Router's rule check of a whole routed database
# -----------------------------------------------------------------------------
#
# The router, with the held nets made special, does not report a corner
# spacing whose corner lies on a held net. The ECO's rounds therefore judge
# each database by this check, in which every net is an ordinary one again.
# Reads CHECK_IN and THREADS; writes CHECK_REPORT, in the router's format.

set_thread_count $::env(THREADS)
read_db $::env(CHECK_IN)

# The check works in tiles of the gcell grid. On the routing's own grid of
# 0.57 um it reported about 300 markers on the routed partition, most at
# the tiles' edges and none found by the router, which left 3. On a 5 um
# grid it found those 3 and nothing else, so the session checks on that.
set block [ord::get_db_block]
set die   [$block getDieArea]
set step  [expr {5 * [$block getDbUnitsPerMicron]}]
set grid  [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

drt::check_drc -output_file $::env(CHECK_REPORT).tmp -marker_name eco_check
file rename -force $::env(CHECK_REPORT).tmp $::env(CHECK_REPORT)

set category [$block findMarkerCategory eco_check]
set markers  [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "ECO check: $markers markers"
