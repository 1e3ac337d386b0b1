# -----------------------------------------------------------------------------
# eco.tcl  Hold and slew repair on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set extract_script [file join [file dirname [info script]] extract.tcl]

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

# One extraction, read once for each corner. A single read_spef leaves the
# fast corner's hold several ps away from sign-off's. The extraction runs in
# a session of its own, since in this one it would drop the wires' patches
# from the database that this stage saves.
proc read_extraction {name} {
  global build corners platform_dir extract_script
  exec env EXTRACT_ODB=$build/7_route.odb EXTRACT_SPEF=$build/$name.spef \
    EXTRACT_RULES=$platform_dir/rcx_patterns.rules THREADS=$::env(THREADS) \
    openroad -exit -no_init -no_splash $extract_script \
    > $build/logs/$name.log 2>@1
  foreach kit_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
    read_spef {*}$corner_option $build/$name.spef
  }
}

read_extraction 7_eco_before
report_corner_slack "Routed"
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_electrical_before.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Global route follows every change from here, so that the reopened nets get
# guides
global_route -start_incremental

# Cells and their masters before repair, to find what it adds or resizes
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A second clock buffer for an SRAM's read clock pin, fed like the first,
# placed eco_sram_clock_offset um further from the macro
set split {}
foreach sram_name $eco_split_sram_clocks {
  set sram [[block] findInst $sram_name]
  if {$sram eq "NULL"} {
    error "eco: no SRAM $sram_name"
  }
  set read_pin [$sram findITerm rclk]
  set net      [$read_pin getNet]
  set buffer   ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
    error "eco: no clock buffer drives $sram_name/rclk"
  }
  set second [odb::dbInst_create [block] [$buffer getMaster] [$buffer getName]_rclk]
  set second_net [odb::dbNet_create [block] [$net getName]_rclk]
  $second_net setSigType CLOCK
  [$second findITerm A] connect [[$buffer findITerm A] getNet]
  [$second findITerm Y] connect $second_net
  $read_pin disconnect
  $read_pin connect $second_net

  set sram_box [$sram getBBox]
  lassign [$buffer getLocation] x y
  set offset [expr {round($eco_sram_clock_offset * [[block] getDbUnitsPerMicron])}]
  if {$x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set offset [expr {-$offset}]
  }
  $second setLocation [expr {$x + $offset}] $y
  $second setPlacementStatus PLACED
  lappend split $buffer
  puts "ECO: [$second getName] drives $sram_name/rclk"
}
report_corner_slack "SRAM clocks"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Nets that detailed routing left with violations are routed again with
# the changed ones
set violating {}
if {[file exists $reports/7_route_drc.rpt]} {
  set file [open $reports/7_route_drc.rpt]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set violating $name $net
    }
  }
  close $file
}
puts "ECO: [dict size $violating] nets with routing violations"

set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"
lappend changed {*}$split

# Pairs of cells in one row trade places, with nothing placed between them
foreach {west_name east_name} $eco_swaps {
  set west [[block] findInst $west_name]
  set east [[block] findInst $east_name]
  if {$west eq "NULL" || $east eq "NULL"} {
    error "eco: no cell $west_name or $east_name to swap"
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west_box yMin] != [$east_box yMin] || [$west_box xMax] > [$east_box xMin]} {
    error "eco: $west_name does not lie west of $east_name in its row"
  }
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {$inst ne $west && $inst ne $east && [$box yMin] < [$west_box yMax] && [$box yMax] > [$west_box yMin]
        && [$box xMin] < [$east_box xMin] && [$box xMax] > [$west_box xMax]} {
      error "eco: [$inst getName] lies between $west_name and $east_name"
    }
  }
  set span_west [$west_box xMin]
  set span_east [$east_box xMax]
  set row_y     [$west_box yMin]
  $east setLocation $span_west $row_y
  $west setLocation [expr {$span_east - [$west_box getDX]}] $row_y
  lappend changed $west $east
  puts "ECO: $west_name and $east_name swapped"
}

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
check_placement -verbose -report_file_name $reports/7_eco_check.txt

# Every net on a changed cell is routed again, with the nets of the cells
# around it
set reopened [dict merge $violating \
  [eco_neighbour_nets [block] $changed [expr {round($eco_neighbour_margin * [[block] getDbUnitsPerMicron])}]]]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reopened [$net getName] $net
    }
  }
}
foreach net [dict values $reopened] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [dict size $reopened] nets routed again"

# -----------------------------------------------------------------------------
# Detailed route of the reopened nets
# -----------------------------------------------------------------------------

write_db $build/7_eco_open.odb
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

# The final stage reads the ECO database and checks antennas, placement,
# supplies and timing on it
file rename -force $build/7_eco.odb.tmp $build/7_eco.odb
