# -----------------------------------------------------------------------------
# report.tcl  Timing and area of the placed design in one mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
open_design $build/4_place.odb
read_constraints $mode
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set out $reports/4_place_timing_$mode.txt
set channel [open $out w]
puts $channel "Placed $top, mode $mode, corner $corner, estimated parasitics"
puts $channel ""

# -----------------------------------------------------------------------------
# Slack by clock
# -----------------------------------------------------------------------------

puts $channel [format "%-10s %10s %12s %10s %10s" clock "WNS (ps)" "TNS (ps)" endpoints failing]
foreach clock [all_clocks] {
  set ends [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 -endpoint_path_count 1]
  set worst 1e30
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $channel [format "%-10s %10.1f %12.1f %10d %10d" [get_name $clock] $worst $total [llength $ends] $failing]
}
puts $channel ""

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# Logic depth counts the cells between the launching and the capturing register
puts $channel [format "%9s %6s  %-10s %-60s %s" "slack" depth clock startpoint endpoint]
set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set pins [[$end path] pins]
  if {[lindex $pins 0] eq [$end pin]} {
    set pins [lreverse $pins]
  }
  if {[llength $pins] > 1 && [sta::is_clock_src [lindex $pins 0]]} {
    set pins [lrange $pins 1 end]
  }
  set start [lindex $pins 0]
  set cells {}
  foreach pin [lrange $pins 1 end-1] {
    if {[$pin is_driver] && ![$pin is_top_level_port] && [$pin instance] ne [$start instance]} {
      lappend cells [get_name [$pin instance]]
    }
  }
  set clock [$end target_clk]
  puts $channel [format "%9.1f %6d  %-10s %-60s %s" [sta::time_sta_ui [$end slack]] [llength [lsort -unique $cells]] \
    [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] [get_full_name $start] [get_full_name [$end pin]]]
}
puts $channel ""

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set counts {}
set area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set flavour [expr {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> found] ? $found : "other"}]
  dict incr counts $flavour
  dict incr counts all
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach flavour [lsort [dict keys $counts]] {
  if {$flavour ne "all"} {
    puts $channel [format "%-6s %8d cells %6.1f%%" $flavour [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / [dict get $counts all]}]]
  }
}
puts $channel [format "%-6s %8d cells, %.1f um2" all [dict get $counts all] $area]
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $channel [format "macros %.1f um2, core %.1f um2, utilization %.1f%%" $macro_area $core_area \
  [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 1 -digits 1 >> $out
report_tns -digits 1 >> $out
