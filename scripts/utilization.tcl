# -----------------------------------------------------------------------------
# utilization.tcl  Partition utilization and top channel widths
# -----------------------------------------------------------------------------

set freeze_odb        $::env(FREEZE_ODB)
set placed_odb        $::env(PLACED_ODB)
set part_odb          $::env(PART_ODB)
set top_odb           $::env(TOP_ODB)
set target            $::env(UTILIZATION_TARGET)
set tolerance         $::env(UTILIZATION_TOLERANCE)
set channel_limit     $::env(CHANNEL_LIMIT_UM)
set report_file       $::env(REPORT)
set part_cell         rf_part

set failures {}
set lines    {}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# -----------------------------------------------------------------------------
# Partition: cells and macros over the core
# -----------------------------------------------------------------------------

# Fillers, taps and end caps carry no logic and are left out, since they fill
# whatever the logic leaves. The figure at RTL freeze is read on the
# floorplan, where the cells are the synthesized netlist after the scan swap.
proc utilization {label file} {
  global lines
  set block [open_block $file]
  set core  [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set macros     0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} continue
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$core_area <= 0 || !$cells || !$macros} {
    error "utilization: $file holds no core, cells or macros"
  }
  set figure [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lappend lines [format "%-14s %s" $label $file]
  lappend lines [format "  core         %.3f x %.3f um, %.1f um2" \
    [microns $block [$core dx]] [microns $block [$core dy]] $core_area]
  lappend lines [format "  cells        %d, %.1f um2" $cells $cell_area]
  lappend lines [format "  macros       %d, %.1f um2" $macros $macro_area]
  lappend lines [format "  utilization  %.1f %%" $figure]
  return $figure
}

set freeze [utilization "RTL freeze" $freeze_odb]
utilization placed $placed_odb
utilization routed $part_odb
lappend lines [format "at RTL freeze  %.1f %% (target %.1f %% within %.1f point)" $freeze $target $tolerance]
if {abs($freeze - $target) > $tolerance} {
  lappend failures [format "utilization at RTL freeze %.1f %% off the %.1f %% target" $freeze $target]
}

# -----------------------------------------------------------------------------
# Top: channels between partitions
# -----------------------------------------------------------------------------

# The gap between two neighbours in a row is a channel; the gap between the
# rows is the spine and is not a channel
set block [open_block $top_odb]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_cell} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [microns $block [$box xMin]] [microns $block [$box yMin]] \
                        [microns $block [$box xMax]] [microns $block [$box yMax]]]
  }
}
if {[llength $boxes] != 8} {
  error "utilization: $top_odb holds [llength $boxes] partitions, not 8"
}
set widest 0.0
set channels 0
foreach left $boxes {
  lassign $left name x0 y0 x1 y1
  set gap ""
  foreach right $boxes {
    lassign $right other ox0 oy0 ox1 oy1
    if {$other eq $name || $ox0 < $x1 || $oy0 >= $y1 || $oy1 <= $y0} continue
    set distance [expr {$ox0 - $x1}]
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set neighbour $other
    }
  }
  if {$gap ne ""} {
    lappend lines [format "channel        %s to %s  %.3f um" $name $neighbour $gap]
    set widest [expr {max($widest, $gap)}]
    incr channels
  }
}
if {$channels != 6} {
  lappend failures "found $channels channels between partitions, expected 6"
}
lappend lines [format "widest channel %.3f um (limit %.1f um)" $widest $channel_limit]
if {$widest > $channel_limit} {
  lappend failures [format "channel of %.3f um over %.1f um" $widest $channel_limit]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $report_file w]
foreach line $lines {
  puts $out $line
  puts $line
}
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "miss: $failure"
    puts "miss: $failure"
  }
  puts $out "UTILIZATION FAIL"
  close $out
  error "UTILIZATION FAIL"
}
puts $out "UTILIZATION PASS"
close $out
puts "UTILIZATION PASS"
