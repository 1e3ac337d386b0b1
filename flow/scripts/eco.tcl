# -----------------------------------------------------------------------------
# eco.tcl  Repair and incremental route of the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

open_design $build/7_route.odb
set ::clock_tree_built 1
read_constraints [lindex $timing_modes 0]
free_mode_ports
source $platform_dir/setRC.tcl
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# A single read_spef leaves the fast corner's hold several ps away from
# sign-off's, so the extraction is read for each corner
eco_read_extraction $build/7_route.odb 7_eco_before $corners
report_corner_slack "Routed"
eco_report_electrical "Routed" $reports/7_eco_electrical_before.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set masters     [eco_masters]
set connections [eco_connections]
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose

set changed [eco_changed_cells $masters]
eco_place $changed
check_placement -verbose -report_file_name $reports/7_eco_check.txt
global_connect

set opened [eco_open_nets $connections]
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
puts "ECO: [dict size $changed] cells added or resized, $opened nets routed again"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# With nothing to repair the routed database is kept as it is, because the
# router's incremental mode still runs its first passes over the whole
# partition (an hour here).
if {$opened} {
  set violations [eco_detailed_route $eco_route_retries [list \
    -droute_end_iter $route_iterations \
    -output_drc $reports/7_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1]]
} else {
  set violations 0
  puts "ECO route: nothing changed, the routed wires are kept"
}
set file [open $reports/7_eco_violations.txt w]
puts $file $violations
close $file
puts "ECO route: $violations violations"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {$violations} {
  error "the ECO route left $violations violations, see 7_eco_drc.rpt"
}
if {[check_antennas -report_file $reports/7_eco_antennas.txt]} {
  error "antenna violations after the ECO route"
}
if {![design_is_routed]} {
  error "nets left unrouted after the ECO route"
}
check_supply_pins

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/7_eco.odb.tmp

eco_read_extraction $build/7_eco.odb.tmp 7_eco_after $corners
report_corner_slack "After ECO"
eco_report_electrical "After ECO" $reports/7_eco_electrical_after.txt

file rename -force $build/7_eco.odb.tmp $build/7_eco.odb
