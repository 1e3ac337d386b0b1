# -----------------------------------------------------------------------------
# eco.tcl  Cluster top repair and incremental route after routing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source flow/scripts/eco_steps.tcl

# ECO settings. They stand here and not with the other stages' settings,
# which every earlier stage reads.
#
# Slew and capacitance repair keep 10% from the limits on extracted
# parasitics. Hold repair here times the partitions with their global-route
# views, which read core_clk hold at FF 15 ps worse than their final views
# do (-21.1 ps against sign-off's -6.3 ps), so 5 ps of margin is kept
# instead of the earlier stages' 10. A 10 ps margin asked for 680 hold
# buffers.
set eco_slew_margin   10
set eco_cap_margin    10
set eco_hold_margin   5
set eco_route_retries 3

# Column trims of the clock trunks. On the routed top of run
# rf_cluster_release the column leaf buffers, all BUFx12f, clocked the
# partitions' core_clk pins at SS at 327.6 and 329.1 ps (column 0), 330.0
# and 333.8 (column 1), 324.8 and 326.3 (column 2) and 312.7 and 314.1 ps
# (column 3): the half net reaches column 3's buffer 9 to 12 ps before the
# others, and flat skew counts the whole spread. Each listed column's leaf
# buffer gets the master given, and a delay stage ahead of it where one is
# named. The trims were chosen with the routed wires held (run
# clock_column_trim). A BUFx4 stage there put column 3 at 340.1 and
# 341.5 ps once routed, 6 ps later than with its net unannotated, so the
# stage is a BUFx3.
set eco_column_trims {
                  core_clk  0       BUFx24_ASAP7_75t_L   {}
                  core_clk  2       BUFx12_ASAP7_75t_L   {}
                  core_clk  3       BUFx12f_ASAP7_75t_L  BUFx3_ASAP7_75t_L
}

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

# Column trims, before repair so that hold repair sees the new clock. The
# trunk's cells are held in place (FIRM) and are let go for the legaliser.
set trimmed {}
foreach {clock column leaf_master stage_master} $eco_column_trims {
  set leaf [[block] findInst ${clock}_column${column}_rep_0]
  if {$leaf eq "NULL"} {
    error "eco: no leaf buffer ${clock}_column${column}_rep_0"
  }
  set master [[ord::get_db] findMaster $leaf_master]
  if {$master eq "NULL"} {
    error "eco: no master $leaf_master"
  }
  if {[[$leaf getMaster] getName] ne $leaf_master} {
    $leaf swapMaster $master
  }
  $leaf setPlacementStatus PLACED
  dict set trimmed [$leaf getName] $leaf
  if {$stage_master ne ""} {
    set input [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create [block] ${clock}_column${column}_trim]
    $net setSigType CLOCK
    set stage [odb::dbInst_create [block] [[ord::get_db] findMaster $stage_master] \
      ${clock}_column${column}_trim_rep]
    $stage setLocation {*}[$leaf getLocation]
    $stage setPlacementStatus PLACED
    [$leaf findITerm A] disconnect
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $net
    [$leaf findITerm A] connect $net
    dict set trimmed [$stage getName] $stage
  }
  puts "ECO: $clock column $column leaf buffer $leaf_master, delay stage [expr {$stage_master eq {} ? {none} : $stage_master}]"
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose

set changed [eco_changed_cells $masters]
eco_place $changed
dict for {name inst} $trimmed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

set opened [eco_open_nets $connections]
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
puts "ECO: [dict size $changed] cells added or resized, $opened nets routed again"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Passes capped as in the top's route stage
set violations [eco_detailed_route $eco_route_retries [list \
  -droute_end_iter [expr {min($route_iterations, 24)}] \
  -output_drc $reports/7_eco_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1]]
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
