# -----------------------------------------------------------------------------
# eco.tcl  Cluster top routing repair of the nets left with violations
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

open_stage $build/7_route.odb
set ::clock_tree_built 1
read_constraints
set_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Nets with violations
# -----------------------------------------------------------------------------

set violating {}
set file [open $reports/7_route_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set violating $name $net
  }
}
close $file
puts "ECO: [dict size $violating] nets with routing violations"

# The clock trunk's double-width rule gives wide wires whose vias make
# shapes that are not rectangles, which M2 to M7 forbid. Those nets keep the
# default width and are routed again.
set narrowed 0
dict for {name net} $violating {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr narrowed
  }
}
puts "ECO: $narrowed clock nets back to the default rule"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

if {[dict size $violating]} {
  global_route -start_incremental
  dict for {name net} $violating {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route \
    -droute_end_iter [expr {min($route_iterations, 24)}] \
    -output_drc $reports/7_eco_drc.rpt \
    -verbose 1
  global_connect

  set file [open $reports/7_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
  close $file
} else {
  set violations 0
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {[check_antennas -report_file $reports/7_eco_antennas.txt]} {
  error "antenna violations after the ECO route"
}
set file [open $reports/7_eco_violations.txt w]
puts $file $violations
close $file
puts "ECO: $violations violations left"

report_design_area
checkpoint 7_eco
