# -----------------------------------------------------------------------------
# ir.tcl  Early static drop of the top grid from the bumps
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set build   $::env(LEVEL_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

foreach lib [concat [corner_libs $corner $flavours] [list $::env(PART_LIB)]] {
  read_liberty $lib
}
read_db $build/4_place.odb
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, so drop analysis stops without these
set_layer_rc -layer M8 -resistance $rc_m8
set_layer_rc -layer M9 -resistance $rc_m9

# -----------------------------------------------------------------------------
# Estimated currents
# -----------------------------------------------------------------------------

# Every partition draws its estimate, and the top's own cells share the rest
# of the cluster's evenly, since no activity exists yet
set partitions {}
set top_cells  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $part_cell} {
    lappend partitions [$inst getName]
  } elseif {[$master getType] eq "CORE"} {
    lappend top_cells [$inst getName]
  }
}
set top_mw  [expr {$cluster_power_mw - [llength $partitions] * $part_power_mw}]
set cell_mw [expr {$top_mw / [llength $top_cells]}]
foreach name $partitions {
  set_pdnsim_inst_power -inst $name -power [expr {$part_power_mw * 1e-3}]
}
foreach name $top_cells {
  set_pdnsim_inst_power -inst $name -power [expr {$cell_mw * 1e-3}]
}

# -----------------------------------------------------------------------------
# Sources under the bumps
# -----------------------------------------------------------------------------

# A bump feeds the M9 straps of its own rail over the whole pad, so each such
# strap gets source points every 4 um along the pad
proc bump_sources {net voltage file} {
  global bump_file
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                             [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set channel [open $bump_file r]
  set out     [open $file w]
  set count   0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "name,*" $line]} continue
    lassign [split $line ,] name bump_net x y size
    if {$bump_net ne $net} continue
    set half [expr {$size / 2.0}]
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      set middle [expr {($x_min + $x_max) / 2.0}]
      if {abs($middle - $x) <= $half && $y_min <= $y - $half && $y_max >= $y + $half} {
        for {set offset -8.0} {$offset <= 8.0} {set offset [expr {$offset + 4.0}]} {
          puts $out [format "%.3f,%.3f,%.3f,%.3f" $middle [expr {$y + $offset}] [expr {$x_max - $x_min}] $voltage]
          incr count
        }
      }
    }
  }
  close $channel
  close $out
  return $count
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

set report [open $reports/ir.txt w]
puts $report [format "power          partitions %d x %.1f mW, top cells %d x %.4f mW" \
  [llength $partitions] $part_power_mw [llength $top_cells] $cell_mw]
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set sources [bump_sources $net $voltage $build/ir_$net.vsrc]
  if {!$sources} {
    close $report
    error "ir: no M9 strap of $net under any of its bumps"
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $build/ir_$net.vsrc \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.rpt

  # Worst at the partitions' pins, which the top's share of the limit
  # covers, and at the top's own cells
  set worst [dict create partitions 0.0 cells 0.0]
  set channel [open $reports/ir_$net.csv r]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set level  [lindex $fields end]
    if {![string is double -strict $level]} continue
    set drop  [expr {$net eq "VDD" ? $supply_voltage - $level : $level}]
    set group [expr {[lindex $fields 0] in $partitions ? "partitions" : "cells"}]
    dict set worst $group [expr {max([dict get $worst $group], $drop)}]
  }
  close $channel
  dict for {group drop} $worst {
    puts $report [format "%-4s sources %3d  %-10s worst drop %6.2f mV  %5.2f %%" \
      $net $sources $group [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_voltage}]]
  }
}
close $report
