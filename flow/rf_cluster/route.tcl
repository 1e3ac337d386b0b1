# -----------------------------------------------------------------------------
# route.tcl  Cluster top detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

open_stage $build/6_grt.odb
if {![grt::have_routes]} {
  error "6_grt.odb holds no global routes"
}
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Past the first twenty passes only a few stubborn spots remain, and each
# further pass takes minutes for them, so the top stops earlier than the
# settings' limit
detailed_route \
  -droute_end_iter [expr {min($route_iterations, 24)}] \
  -output_drc $reports/7_route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set file [open $reports/7_route_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
close $file
puts "Detailed route: $violations violations"

if {[check_antennas -report_file $reports/7_route_antennas.txt]} {
  error "antenna violations after detailed route"
}

report_design_area
checkpoint 7_route

# Violations left here stay in the database for the ECO stage and for
# sign-off's routing and DRC checks, which judge them
set file [open $reports/7_route_violations.txt w]
puts $file $violations
close $file
if {$violations} {
  puts "WARNING: detailed route left $violations violations, see 7_route_drc.rpt"
}
