# -----------------------------------------------------------------------------
# grt.tcl  Global route, repair on its parasitics, antennas
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_design $build/5_cts.odb
set ::clock_tree_built 1
read_constraints [lindex $timing_modes 0]
free_mode_ports
source $platform_dir/setRC.tcl
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route \
  -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/6_grt_congestion.rpt \
  -verbose

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack "Global route"

# Extracted wires load nets more than the global routes do, so slew and
# capacitance keep a margin here
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Timing repair resizes and adds loads after the first slew repair, which
# left three pins over the limit once extracted
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt

global_connect
check_placement -verbose -report_file_name $reports/6_grt_check.txt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit has neither antenna rules nor a diode cell, so this only confirms
# that no net breaks a rule
if {[check_antennas -report_file $reports/6_grt_antennas.txt]} {
  error "antenna violations after global route"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supply_pins
estimate_parasitics -global_routing
report_corner_slack "After repair"

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/6_grt.odb.tmp
file rename -force $build/6_grt.odb.tmp $build/6_grt.odb
