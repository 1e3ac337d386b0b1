# -----------------------------------------------------------------------------
# timing.tcl  Cluster top timing of one mode at placement
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set build   $::env(LEVEL_BUILD)
set reports $build/reports
set mode    $::env(MODE)
set_thread_count $::env(THREADS)

foreach lib [concat [corner_libs $corner $flavours] [list $::env(PART_LIB)]] {
  read_liberty $lib
}
source $platform_dir/liberty_suppressions.tcl
read_db $build/4_place.odb

set ::MODE $mode
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$top_signal_layer
estimate_parasitics -placement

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

set report [open $reports/4_place_timing_$mode.txt w]
foreach clock {core_clk bus_clk tck} {
  foreach side {max min} {
    lassign [clock_slack $clock $side] endpoints worst total
    puts $report [format "%-6s %-9s %-5s endpoints %6d  WNS %9.1f ps  TNS %11.1f ps" \
      $mode $clock [dict get {max setup min hold} $side] $endpoints \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
close $report

# -----------------------------------------------------------------------------
# Paths and checks
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  > $reports/4_place_setup_$mode.txt
report_checks -path_delay min -group_path_count 3 > $reports/4_place_hold_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_place_electrical_$mode.txt
check_setup -verbose > $reports/4_place_check_setup_$mode.txt
if {$mode eq "func"} {
  sta::redirect_file_begin $reports/4_place_cells.txt
  report_design_area
  report_cell_usage
  sta::redirect_file_end
}
