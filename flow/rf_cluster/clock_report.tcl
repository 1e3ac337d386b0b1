# -----------------------------------------------------------------------------
# clock_report.tcl  Clock arrival at the partitions' clock pins
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] backend.tcl]
source flow/scripts/libraries.tcl

set build  $::env(LEVEL_BUILD)
set stage  $::env(STAGE)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/${stage}_clock.txt"}]
set spef   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design at SS with the partitions' view
# -----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS $flavours] [list $::env(PART_LIB)]] {
  read_liberty $lib
}
read_db $build/$stage.odb
set block [ord::get_db_block]

set ::MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Sinks of every clock of the trunks: the partitions' pins, two rows of four
# columns, and the top's own flip-flops on the column taps
set partition_count 8
set column_count    4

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
# Sinks from each clock port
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

# Forward through buffers and inverters. Each sink keeps the driver pin
# ahead of it.
set drivers    [dict create]
set part_sinks [dict create]
set flop_sinks [dict create]
foreach {clock x_north y_east} $trunks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no port $clock"
  }
  dict set drivers $clock 1
  dict set part_sinks $clock {}
  dict set flop_sinks $clock {}
  set queue [list [$bterm getNet] $clock]
  while {[llength $queue]} {
    set queue [lassign $queue net driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $part_cell} {
        dict lappend part_sinks $clock [list $iterm $driver]
      } elseif {[[$inst getMaster] isSequential]} {
        dict lappend flop_sinks $clock [list $iterm $driver]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict set drivers [pin_name $output] 1
            lappend queue [$output getNet] [pin_name $output]
          }
        }
      }
    }
  }

  set partitions [llength [dict get $part_sinks $clock]]
  if {$partitions != $partition_count} {
    error "$clock reaches $partitions partition pins, expected $partition_count"
  }
  if {![llength [dict get $flop_sinks $clock]]} {
    error "$clock reaches none of the top's flip-flops"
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
# Columns and rows
# -----------------------------------------------------------------------------

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows south to north by the partition's centre, columns west to east by
# the clock pin
set parts_y {}
dict for {clock pins} $part_sinks {
  foreach sink $pins {
    lappend parts_y [lindex [center [[[lindex $sink 0] getInst] getBBox]] 1]
  }
}
set parts_y [lsort -integer -unique $parts_y]
if {[llength $parts_y] != 2} {
  error "partitions in [llength $parts_y] rows, expected 2"
}

set columns [dict create]
dict for {clock pins} $part_sinks {
  set columns_x [lsort -integer -unique [lmap sink $pins {lindex [center [[lindex $sink 0] getBBox]] 0}]]
  if {[llength $columns_x] != $column_count} {
    error "$clock: partition pins in [llength $columns_x] columns, expected $column_count"
  }
  dict set columns $clock $columns_x
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $report w]
puts $out "$top at $stage, corner SS, mode func, $parasitics"
puts $out "Rising clock arrival and slew at each partition clock pin in ps, late and early with the SDC's derates"

dict for {clock pins} $part_sinks {
  set rows {}
  foreach sink $pins {
    lassign $sink iterm driver
    set name   [pin_name $iterm]
    set column [lsearch -exact [dict get $columns $clock] [lindex [center [$iterm getBBox]] 0]]
    set row    [expr {[lindex [center [[$iterm getInst] getBBox]] 1] == [lindex $parts_y 0] ? "south" : "north"}]
    lappend rows [list $column $row [[$iterm getInst] getName] [lindex [split $driver /] 0] \
      [arrival $name max] [arrival $name min] [get_property [get_pins $name] slew_max_rise]]
  }
  set rows [lsort -index 0 -integer [lsort -index 1 -decreasing $rows]]

  puts $out ""
  puts $out [format "%-8s %-6s %-5s %-9s %-28s %7s %7s %7s" clock column row partition "leaf driver" late early slew]
  foreach row $rows {
    puts $out [format "%-8s %-6d %-5s %-9s %-28s %7.1f %7.1f %7.1f" $clock {*}$row]
  }
  set late  [lsort -real [lmap row $rows {lindex $row 4}]]
  set early [lsort -real [lmap row $rows {lindex $row 5}]]
  puts $out [format "%-8s late  %6.1f to %6.1f, spread %5.1f" $clock [lindex $late 0] [lindex $late end] \
    [expr {[lindex $late end] - [lindex $late 0]}]]
  puts $out [format "%-8s early %6.1f to %6.1f, spread %5.1f" $clock [lindex $early 0] [lindex $early end] \
    [expr {[lindex $early end] - [lindex $early 0]}]]
  puts $out [format "%-8s latest late less earliest early %5.1f" $clock [expr {[lindex $late end] - [lindex $early 0]}]]

  set flop_late {}
  set flop_early {}
  foreach sink [dict get $flop_sinks $clock] {
    lappend flop_late [arrival [pin_name [lindex $sink 0]] max]
    lappend flop_early [arrival [pin_name [lindex $sink 0]] min]
  }
  puts $out [format "%-8s top flip-flops %d, late %6.1f to %6.1f, early %6.1f to %6.1f" $clock [llength $flop_late] \
    [tcl::mathfunc::min {*}$flop_late] [tcl::mathfunc::max {*}$flop_late] \
    [tcl::mathfunc::min {*}$flop_early] [tcl::mathfunc::max {*}$flop_early]]
}
close $out

set file [open $report]
puts [read $file]
close $file
