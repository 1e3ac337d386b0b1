# -----------------------------------------------------------------------------
# route.tcl  Detailed route of the signal and clock nets
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_design $build/6_grt.odb
if {![grt::have_routes]} {
  error "6_grt.odb holds no global routes"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Cell pins on M1 are reached from M2, and nothing is routed above M5
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer

detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $reports/7_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {[check_antennas -report_file $reports/7_route_antennas.txt]} {
  error "antenna violations after detailed route"
}
if {![design_is_routed]} {
  error "nets left unrouted"
}

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/7_route.odb.tmp
file rename -force $build/7_route.odb.tmp $build/7_route.odb
