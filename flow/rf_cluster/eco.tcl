# -----------------------------------------------------------------------------
# eco.tcl  Cluster top ECO on the routed database: trunk rule, slew and hold
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source flow/scripts/eco_route.tcl

# ECO settings. They stand here and not with the other stages' settings,
# which every earlier stage reads.
#
# The trunk moves to a rule of double width and spacing on the trunk layers
# alone. Slew and capacitance repair keep 10% from the limits on extracted
# parasitics; hold keeps hold_margin.
set trunk_eco_ndr   clock_trunk_upper
set eco_slew_margin 10
set eco_cap_margin  10

# The nets of cells within eco_neighbour_margin (um) of a changed cell are
# routed again with the changed ones. The route stops after pass 7: in the
# first run the top's count stood at 9 from pass 5 to pass 10, and the fix
# stage takes the rest.
set eco_neighbour_margin 0.5
set eco_route_iterations 8

# Hold repair here times the partitions with their global-route views, which
# read core_clk hold at FF 15 ps worse than their final views do (-21.1 ps
# against sign-off's -6.3 ps), so 5 ps of margin is kept instead of the
# earlier stages' 10. A 10 ps margin asked for 680 hold buffers.
set eco_hold_margin 5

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

# One extraction, read once for each corner. It runs in a session of its
# own, since in this one it would drop the wires' patches from the database
# that this stage saves.
proc read_extraction {name} {
  global build repair_corners platform_dir
  exec env EXTRACT_ODB=$build/7_route.odb EXTRACT_SPEF=$build/$name.spef \
    EXTRACT_RULES=$platform_dir/rcx_patterns.rules THREADS=$::env(THREADS) \
    openroad -exit -no_init -no_splash flow/scripts/extract.tcl \
    > $build/logs/$name.log 2>@1
  foreach kit_corner $repair_corners {
    read_spef -corner $kit_corner $build/$name.spef
  }
}
read_extraction 7_eco_before
report_clock_slack "routed" $reports/7_eco_timing.txt
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_electrical_before.txt

# Global route follows every change from here, so that the reopened nets get
# guides
global_route -start_incremental

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# The trunk's rule as the clock tree stage now builds it
create_ndr -name $trunk_eco_ndr -width $trunk_width -spacing $trunk_spacing

set trunk_nets {}
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_ndr} {
    assign_ndr -ndr $trunk_eco_ndr -net [$net getName]
    dict set trunk_nets [$net getName] $net
  }
}
puts "ECO: [dict size $trunk_nets] trunk nets moved to $trunk_eco_ndr"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells and their masters before repair, to find what it adds or resizes
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Nets that detailed routing left with violations are routed again
set violating {}
set file [open $reports/7_route_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set violating $name $net
  }
}
close $file
puts "ECO: [dict size $violating] nets with routing violations"

# -----------------------------------------------------------------------------
# Placement of the changes
# -----------------------------------------------------------------------------

# Only new and resized cells may move, so the routed cells keep their wires
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set reopened [dict merge $trunk_nets $violating \
  [eco_neighbour_nets [block] $changed [dbu $eco_neighbour_margin]]]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reopened [$net getName] $net
    }
  }
}
foreach net [dict values $reopened] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: [dict size $reopened] nets routed again"

# -----------------------------------------------------------------------------
# Detailed route of the reopened nets
# -----------------------------------------------------------------------------

checkpoint 7_eco_open
eco_route $build/7_eco_open.odb $build/7_eco.odb.tmp [dict keys $reopened] \
  $eco_route_iterations $reports/7_eco_drc.rpt
file delete $build/7_eco_open.odb

set file [open $reports/7_eco_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
close $file
set file [open $reports/7_eco_violations.txt w]
puts $file $violations
close $file
puts "ECO route: $violations violations"

# The final stage reads this database and checks antennas, placement,
# supplies and timing on it
file rename -force $build/7_eco.odb.tmp $build/7_eco.odb
