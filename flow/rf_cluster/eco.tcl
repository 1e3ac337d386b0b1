# -----------------------------------------------------------------------------
# eco.tcl  Cluster top repair and incremental route after routing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source flow/scripts/eco_steps.tcl

# ECO settings. They stand here and not with the other stages' settings,
# which every earlier stage reads.
#
# Slew and capacitance repair keep 10% from the limits on extracted
# parasitics. Hold repair times the partitions by their hand-off views.
# Flat timing read hold at FF 3.4 ps worse than the top alone, on a
# partition's pull data register into a top flip-flop (+2.5 against
# +5.9 ps, run release_clean), so hold keeps 10 ps here, for 5 ps or more
# in flat timing.
set eco_slew_margin   10
set eco_cap_margin    10
set eco_hold_margin   10
set eco_route_retries 3

open_stage $build/7_route.odb
set ::clock_tree_built 1
read_constraints
set_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/7_eco_timing.txt

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

eco_read_extraction $build/7_route.odb 7_eco_before $repair_corners
report_clock_slack "routed" $reports/7_eco_timing.txt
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
check_placement -verbose
global_connect

set opened [eco_open_nets $connections]
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
puts "ECO: [dict size $changed] cells added or resized, $opened nets routed again"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Passes capped as in the top's route stage. With nothing to repair the
# routed database is kept as it is.
if {$opened} {
  set violations [eco_detailed_route $eco_route_retries [list \
    -droute_end_iter [expr {min($route_iterations, 24)}] \
    -output_drc $reports/7_eco_drc.rpt \
    -drc_report_iter_step 1 \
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

eco_read_extraction $build/7_eco.odb.tmp 7_eco_after $repair_corners
report_clock_slack "after ECO" $reports/7_eco_timing.txt
eco_report_electrical "After ECO" $reports/7_eco_electrical_after.txt

file rename -force $build/7_eco.odb.tmp $build/7_eco.odb
