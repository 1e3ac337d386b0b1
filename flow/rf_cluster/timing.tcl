# -----------------------------------------------------------------------------
# timing.tcl  Cluster top timing of one mode and corner
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl
source flow/scripts/shift_clocks.tcl

set build   $::env(LEVEL_BUILD)
set reports $build/reports
set mode    $::env(MODE)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set_thread_count $::env(THREADS)

# The placed database is reported at the settings' corner under its own
# name, a later stage at the corner given
set suffix ""
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set suffix _$corner
}
set prefix $reports/${stage}_

foreach lib [concat [corner_libs $corner $flavours] [list $::env(PART_LIB)]] {
  read_liberty $lib
}
source $platform_dir/liberty_suppressions.tcl
read_db $build/$stage.odb

set ::MODE $mode
set ::clock_tree_built [expr {$stage ne "4_place"}]
set held_pins [open_clock_gates $mode]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$top_signal_layer
if {$stage eq "4_place"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# -----------------------------------------------------------------------------
# Slack by clock
# -----------------------------------------------------------------------------

proc clock_slack {clock side} {
  set worst 1e9
  set total 0.0
  set paths [find_timing_paths -path_group $clock -path_delay $side -sort_by_slack \
               -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {![llength $paths]} {
    error "timing: no $side path ends on $clock"
  }
  return [list [llength $paths] $worst $total]
}

set report [open ${prefix}timing_$mode$suffix.txt w]
foreach clock {core_clk bus_clk tck} {
  foreach side {max min} {
    lassign [clock_slack $clock $side] endpoints worst total
    puts $report [format "%-6s %-9s %-5s endpoints %6d  WNS %9.1f ps  TNS %11.1f ps" \
      $mode $clock [dict get {max setup min hold} $side] $endpoints \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
puts $report ""
set unclocked [report_register_clocks $report $mode $held_pins]
close $report

# -----------------------------------------------------------------------------
# Paths and checks
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  > ${prefix}setup_$mode$suffix.txt
report_checks -path_delay min -group_path_count 3 > ${prefix}hold_$mode$suffix.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > ${prefix}electrical_$mode$suffix.txt
check_setup -verbose > ${prefix}check_setup_$mode$suffix.txt
if {$mode eq "func" && $stage eq "4_place"} {
  sta::redirect_file_begin $reports/4_place_cells.txt
  report_design_area
  report_cell_usage
  sta::redirect_file_end
}

if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins without their clock edge in $mode, first [lindex $unclocked 0]"
}
