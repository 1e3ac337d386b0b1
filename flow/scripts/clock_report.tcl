# -----------------------------------------------------------------------------
# clock_report.tcl  Partition clock arrival by sink kind
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage  $::env(STAGE)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$reports/${stage}_clock.txt"}]
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

open_design $build/$stage.odb
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Every partition has sinks of these kinds, and the report fails without one
set expected_kinds {
  core_clk {free gated sram}
  bus_clk  {free}
}

if {[info exists ::env(CLOCK_REPORT_CASE)] && $::env(CLOCK_REPORT_CASE) ne ""} {
  puts "Case: $::env(CLOCK_REPORT_CASE)"
  source $::env(CLOCK_REPORT_CASE)
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$stage eq "5_cts"} {
  estimate_parasitics -placement
  set parasitics "placement estimates, clock wires on $clock_wire_layer"
} elseif {$stage eq "6_grt"} {
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  error "$stage: a routed database is reported on its SPEF"
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {name side} {
  set value [get_property [get_pins $name] arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $side arrival at $name"
  }
  return $value
}

# Each clock pin is traced back to its port. Clock gates pass the clock from
# CLK, buffers and inverters from A.
set sinks   {}
set found   [dict create]
set drivers [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set pins {CLK}
    set base free
  } elseif {$master in $sram_masters} {
    set pins $sram_clock_pins
    set base sram
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [pin_name $iterm] is not connected"
    }
    set port  ""
    set cells 0
    set gated 0
    while {$port eq ""} {
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      if {$port ne ""} {
        break
      }
      set output ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set output $candidate
        }
      }
      if {$output eq "" || $cells > 64} {
        error "[pin_name $iterm]: clock path ends at net [$net getName] without a port"
      }
      dict set drivers [pin_name $output] 1
      set cell [$output getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gated 1
        set input [$cell findITerm CLK]
      } else {
        set input [$cell findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "[pin_name $iterm]: clock path ends at [$cell getName] ([[$cell getMaster] getName])"
      }
      set net [$input getNet]
      incr cells
    }
    dict set drivers $port 1
    set kind [expr {$base eq "free" && $gated ? "gated" : $base}]
    set name [pin_name $iterm]
    lappend sinks [list $port $kind $name [arrival $name max] [arrival $name min] $cells]
    dict incr found "$port $kind"
  }
}

dict for {clock kinds} $expected_kinds {
  foreach kind $kinds {
    if {![dict exists $found "$clock $kind"]} {
      error "no $kind sink of $clock found"
    }
  }
}

# Drivers whose nets the SPEF leaves out would read as ideal wires
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation \n] {
    if {[dict exists $drivers [string trim $line]]} {
      lappend missing [string trim $line]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] clock drivers without parasitics in [file tail $spef], first [lrange $missing 0 4]"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc extreme {rows column pick} {
  set best [lindex $rows 0]
  foreach row $rows {
    if {($pick eq "max" && [lindex $row $column] > [lindex $best $column])
        || ($pick eq "min" && [lindex $row $column] < [lindex $best $column])} {
      set best $row
    }
  }
  return $best
}

set out [open $report w]
puts $out "$top at $stage, corner $corner, mode func, $parasitics"
puts $out "Rising clock arrival at each sink in ps, late and early with the SDC's derates"
puts $out ""
puts $out [format "%-9s %-6s %6s %9s %9s %7s %9s %9s %7s %6s" \
  clock kind sinks "late min" "late max" spread "early min" "early max" spread cells]

set clocks [dict keys $expected_kinds]
foreach sink $sinks {
  if {[lindex $sink 0] ni $clocks} {
    lappend clocks [lindex $sink 0]
  }
}
foreach clock $clocks {
  set of_clock [lsearch -all -inline -exact -index 0 $sinks $clock]
  foreach kind {free gated sram} {
    set rows [lsearch -all -inline -exact -index 1 $of_clock $kind]
    if {![llength $rows]} {
      continue
    }
    set late_low   [lindex [extreme $rows 3 min] 3]
    set late_high  [lindex [extreme $rows 3 max] 3]
    set early_low  [lindex [extreme $rows 4 min] 4]
    set early_high [lindex [extreme $rows 4 max] 4]
    set depth      [lsort -integer -unique [lmap row $rows {lindex $row 5}]]
    puts $out [format "%-9s %-6s %6d %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f %6s" $clock $kind [llength $rows] \
      $late_low $late_high [expr {$late_high - $late_low}] $early_low $early_high [expr {$early_high - $early_low}] \
      [expr {[llength $depth] > 1 ? "[lindex $depth 0]-[lindex $depth end]" : $depth}]]
  }
}
puts $out ""

puts $out "Latest and earliest sinks"
puts $out [format "%-9s %-6s %9s  %-48s %9s  %s" clock kind late "latest sink" early "earliest sink"]
foreach clock $clocks {
  set of_clock [lsearch -all -inline -exact -index 0 $sinks $clock]
  foreach kind {free gated sram all} {
    set rows [expr {$kind eq "all" ? $of_clock : [lsearch -all -inline -exact -index 1 $of_clock $kind]}]
    if {![llength $rows]} {
      continue
    }
    set latest   [extreme $rows 3 max]
    set earliest [extreme $rows 4 min]
    puts $out [format "%-9s %-6s %9.1f  %-48s %9.1f  %s" $clock $kind \
      [lindex $latest 3] [string map {\\ ""} [lindex $latest 2]] \
      [lindex $earliest 4] [string map {\\ ""} [lindex $earliest 2]]]
  }
}
puts $out ""

# Spread: the latest late arrival less the earliest early one
foreach clock $clocks {
  set of_clock [lsearch -all -inline -exact -index 0 $sinks $clock]
  set latest   [lindex [extreme $of_clock 3 max] 3]
  set earliest [lindex [extreme $of_clock 4 min] 4]
  puts $out [format "%-9s spread of all %d sinks %6.1f ps (%.1f late less %.1f early)" \
    $clock [llength $of_clock] [expr {$latest - $earliest}] $latest $earliest]
}
close $out

set file [open $report]
puts [read $file]
close $file
