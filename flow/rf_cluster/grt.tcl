# -----------------------------------------------------------------------------
# grt.tcl  Cluster top global route and repair on its parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

open_stage $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_layers
file delete $reports/6_grt_timing.txt $reports/6_grt_congestion.rpt $reports/6_grt_congestion_repair.rpt

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route is allowed to finish congested, so that the congestion can be
# read before anything else runs. Overflow stops the stage below.
pin_access
tee -variable route_log [list global_route \
  -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/6_grt_congestion.rpt \
  -allow_congestion \
  -verbose]

# The overflow that counts is the router's final one, after its extra
# iterations and layer assignment, from the total line of its last
# congestion table. The router keeps the report file's name and adds the
# edges of this stage's later incremental routes to it, so a file left by an
# earlier run stopped one run on an edge of 18 tracks on 17 (the report files
# are now deleted first). Its edges are counted and printed, and a route
# with no final table fails.
proc report_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
  close $file
  return $count
}
proc final_overflow {log report} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
  if {![llength $totals]} {
    error "global route: no final congestion table in the router's output"
  }
  set overflow [lindex $totals end]
  puts "Global route: final overflow $overflow, [report_edges $report] edges in [file tail $report]"
  return $overflow
}
set congested [final_overflow $route_log $reports/6_grt_congestion.rpt]
if {$congested} {
  error "global route overflows by $congested, see 6_grt_congestion.rpt"
}

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_slack "global route" $reports/6_grt_timing.txt

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
set top_clock_pins {}
foreach cell [get_cells [all_registers -clock core_clk]] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend top_clock_pins [get_pins [get_full_name $cell]/CLK]
  }
}
set_clock_uncertainty -hold $core_clk_repair_hold_uncertainty $top_clock_pins
set bus_registers {}
foreach cell [get_cells [all_registers -clock bus_clk]] {
  dict set bus_registers [get_full_name $cell] 1
}
set bus_capture_pins {}
foreach name [partition_capture_registers] {
  if {[dict exists $bus_registers $name]} {
    lappend bus_capture_pins [get_pins $name/CLK]
  }
}
if {![llength $bus_capture_pins]} {
  error "no top bus_clk flip-flop captures a partition output"
}
puts "Hold repair: [llength $top_clock_pins] top core_clk flip-flops at $core_clk_repair_hold_uncertainty ps,\
  [llength $bus_capture_pins] top bus_clk flip-flops capturing partition outputs at $bus_capture_repair_hold_uncertainty ps"
set_clock_uncertainty -hold $bus_capture_repair_hold_uncertainty $bus_capture_pins
set_input_delay {*}$::bus_outside -min [expr {-$bus_input_repair_hold_margin}] $::bus_inputs
repair_timing -hold -hold_margin $route_hold_margin -verbose
read_constraints

# Timing repair resizes and adds loads after the first slew repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_length
global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental \
  -congestion_report_file $reports/6_grt_congestion_repair.rpt]
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%} $route_log]} {
  set congested [final_overflow $route_log $reports/6_grt_congestion_repair.rpt]
} else {
  set congested [report_edges $reports/6_grt_congestion_repair.rpt]
  puts "Global route after repair: no congestion table, $congested edges in 6_grt_congestion_repair.rpt"
}
if {$congested} {
  error "global route after repair overflows by $congested, see 6_grt_congestion_repair.rpt"
}

global_connect
check_placement -verbose
check_supply_pins

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The kit has neither antenna rules nor a diode cell, so this only confirms
# that no net breaks a rule
if {[check_antennas -report_file $reports/6_grt_antennas.txt]} {
  error "antenna violations after global route"
}

estimate_parasitics -global_routing
report_clock_slack "after repair" $reports/6_grt_timing.txt

# -----------------------------------------------------------------------------
# Trunk guides
# -----------------------------------------------------------------------------

# The router has no layer range for single nets, so the straight trunk nets
# get guides of their own: a stack from M1 up to the trunk layer over each
# pin and one run on that layer between them, M7 for a vertical net and M6
# for a horizontal one. The port nets and the short legs down to the
# partition pins keep the router's guides.
set tech [[ord::get_db] getTech]
set die  [[block] getDieArea]
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gcell_box {x y size} {
  global die
  set x0 [expr {$x / $size * $size}]
  set y0 [expr {$y / $size * $size}]
  return [list $x0 $y0 [expr {min($x0 + $size, [$die xMax])}] [expr {min($y0 + $size, [$die yMax])}]]
}

set trunk_report [open $reports/6_grt_trunks.txt w]
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set points [lmap iterm [$net getITerms] {pin_point $iterm}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$dx < [dbu 2.0] && $dy > [dbu 10.0]} {
    set layer [$tech findLayer [dict get $trunk_layers north]]
  } elseif {$dy < [dbu 2.0] && $dx > [dbu 10.0]} {
    set layer [$tech findLayer [dict get $trunk_layers east]]
  } else {
    puts $trunk_report [format "%-24s router's guides" [$net getName]]
    continue
  }

  set size inf
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set size [expr {min($size, [$box dx], [$box dy])}]
  }
  $net clearGuides

  set stack {}
  foreach candidate [$tech getLayers] {
    if {[$candidate getType] eq "ROUTING"} {
      lappend stack $candidate
    }
    if {$candidate eq $layer} {
      break
    }
  }
  set run_box {}
  foreach point $points {
    set box [gcell_box {*}$point $size]
    foreach stack_layer $stack {
      odb::dbGuide_create $net $stack_layer $stack_layer [odb::new_Rect {*}$box] 0
    }
    if {![llength $run_box]} {
      set run_box $box
    } else {
      set run_box [list [expr {min([lindex $run_box 0], [lindex $box 0])}]                         [expr {min([lindex $run_box 1], [lindex $box 1])}]                         [expr {max([lindex $run_box 2], [lindex $box 2])}]                         [expr {max([lindex $run_box 3], [lindex $box 3])}]]
    }
  }
  odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$run_box] 0
  puts $trunk_report [format "%-24s %s, %.1f um" [$net getName] [$layer getName] [microns [expr {max($dx, $dy)}]]]
}
close $trunk_report

report_design_area
checkpoint 6_grt
