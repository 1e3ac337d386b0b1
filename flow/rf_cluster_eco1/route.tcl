# -----------------------------------------------------------------------------
# route.tcl  ECO 1 detailed route of the new and changed nets
# -----------------------------------------------------------------------------

source flow/rf_cluster/session.tcl
source flow/scripts/eco_steps.tcl

set eco1_route_retries 3

open_stage $build/6_change.odb
set ::clock_tree_built 1
read_constraints
set_layers
if {![grt::have_routes]} {
  error "6_change.odb holds no global routes"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Only the nets without wires are routed; every other wire stays as routed
set violations [eco_detailed_route $eco1_route_retries [list \
  -droute_end_iter [expr {min($route_iterations, 24)}] \
  -output_drc $reports/eco1_route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1]]
set file [open $reports/eco1_route_violations.txt w]
puts $file $violations
close $file
puts "ECO 1 route: $violations violations"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {$violations} {
  error "the ECO route left $violations violations, see eco1_route_drc.rpt"
}
if {[check_antennas -report_file $reports/eco1_antennas.txt]} {
  error "antenna violations after the ECO route"
}
if {![design_is_routed]} {
  error "nets left unrouted after the ECO route"
}
check_supply_pins

report_design_area
checkpoint 7_eco
