# -----------------------------------------------------------------------------
# report.tcl  Timing and area of one stage in one mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] shift_clocks.tcl]

set mode  $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set built [expr {[scan $stage %d] >= 5}]
open_design $build/$stage.odb
set ::clock_tree_built $built
set held_pins [open_clock_gates $mode]
read_constraints $mode
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Placement estimates up to the tree, the global routes after it, and
# extracted wires once the design is routed
switch -- $stage {
  4_place - 5_cts {
    set parasitics "estimated parasitics"
    estimate_parasitics -placement
  }
  6_grt {
    set parasitics "global-route parasitics"
    estimate_parasitics -global_routing
  }
  default {
    set parasitics "extracted parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    # The timer sees extracted wires only through a SPEF
    set spef $build/${stage}_report_[pid].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
}

set suffix [expr {[info exists ::env(CORNERS)] ? "_$corner" : ""}]
set out [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "$reports/${stage}_timing_$mode$suffix.txt"}]
set channel [open $out w]
puts $channel "$top at $stage, mode $mode, corner $corner, $parasitics"
puts $channel ""

# -----------------------------------------------------------------------------
# Slack by clock
# -----------------------------------------------------------------------------

foreach {delay title} {max Setup min Hold} {
  puts $channel $title
  puts $channel [format "%-10s %10s %12s %10s %10s" clock "WNS (ps)" "TNS (ps)" endpoints failing]
  foreach clock [all_clocks] {
    set ends [find_timing_paths -path_delay $delay -to $clock -group_path_count 1000000 -endpoint_path_count 1]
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
}

# -----------------------------------------------------------------------------
# Register clocks
# -----------------------------------------------------------------------------

set unclocked [report_register_clocks $channel $mode $held_pins]

# -----------------------------------------------------------------------------
# Clock insertion at the flip-flops
# -----------------------------------------------------------------------------

# Late arrival of the rising edge, derated, at every flip-flop clock pin
# that a clock reaches. SRAM clock pins and clock gates are left out, as in
# the skew budget.
if {$built} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    dict lappend arrivals [get_name [lindex [get_property $pin clocks] 0]] [sta::time_sta_ui [$path arrival]]
  }
  puts $channel "Clock insertion at flip-flops, late, derated"
  puts $channel [format "%-10s %8s %10s %10s %10s %10s" clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  dict for {clock times} $arrivals {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
  }
  puts $channel ""
}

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

  # With the tree built, the path opens with the clock network
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set pins [lrange $pins [lsearch -exact $pins $pin] end]
      break
    }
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

if {$built} {
  report_clock_latency -digits 1 >> $out
  report_clock_skew -setup -digits 1 >> $out
  report_clock_skew -hold -digits 1 >> $out
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 1 -digits 1 >> $out
report_tns -digits 1 >> $out

if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins without their clock edge in $mode, first [lindex $unclocked 0]"
}
