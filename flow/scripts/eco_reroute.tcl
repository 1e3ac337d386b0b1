# -----------------------------------------------------------------------------
# eco_reroute.tcl  Detailed route of the whole ECO database again
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The ECO's own route holds the other nets as special nets, and the router
# does not see the corners of those: on the partition every net that it
# routed left about 0.7 corner spacings against held nets (run eco_rounds).
# This stage keeps the ECO's placement and global-route guides and routes
# every net again, all of them ordinary nets.
open_design $build/7_eco.odb
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer

set unguided {}
set cleared 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
if {[llength $unguided]} {
  error "eco_reroute: [llength $unguided] routed nets without guides: [lrange $unguided 0 9]"
}
puts "ECO reroute: $cleared nets routed again"

detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $reports/7_reroute_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if {[check_antennas -report_file $reports/7_reroute_antennas.txt]} {
  error "antenna violations after the ECO's reroute"
}
if {![design_is_routed]} {
  error "nets left unrouted after the ECO's reroute"
}
write_db $build/7_reroute.odb.tmp
file rename -force $build/7_reroute.odb.tmp $build/7_reroute.odb
