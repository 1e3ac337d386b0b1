# -----------------------------------------------------------------------------
# eco.tcl  Hold and slew repair on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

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
# fast corner's hold several ps away from sign-off's.
proc read_extraction {name} {
  global build corners platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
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

# Cells and their masters before repair, to find what it adds or resizes
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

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

# -----------------------------------------------------------------------------
# Placement and routing of the changes
# -----------------------------------------------------------------------------

# In its one trial the incremental route below reported 491,245 violations
# in its first pass on the 129 reopened nets and was stopped, so the final
# stage reads the routed database and not this stage's.

if {[llength $changed] || [dict size $violating]} {
  # Only new and resized cells may move, so the routed cells keep their wires
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a changed cell is routed again
  set touched $violating
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $reports/7_eco_drc.rpt \
    -verbose 1
  global_connect

  set file [open $reports/7_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
  close $file
  if {$violations} {
    error "the ECO route left $violations violations, see 7_eco_drc.rpt"
  }

  if {[check_antennas -report_file $reports/7_eco_antennas.txt]} {
    error "antenna violations after the ECO route"
  }
  if {![design_is_routed]} {
    error "nets left unrouted after the ECO route"
  }
  check_placement -verbose -report_file_name $reports/7_eco_check.txt
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supply_pins
read_extraction 7_eco_after
report_corner_slack "After ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_electrical_after.txt

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/7_eco.odb.tmp
file rename -force $build/7_eco.odb.tmp $build/7_eco.odb
