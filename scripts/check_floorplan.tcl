# -----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of the placed partition
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts common.tcl]

open_design $::env(DATABASE)
read_constraints func

if {[info exists ::env(CHECK_OVERRIDE)]} {
  puts "Override: $::env(CHECK_OVERRIDE)"
  source $::env(CHECK_OVERRIDE)
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core. A placed design
# sits about five points below the outline's 52%, because the outline also
# holds the repair allowance and the SRAM hold buffers, which come later.
set utilization_band {0.45 0.58}

set halo_target    2.0
set wtf_clearance  6.0
set clock_window   2.0
set signal_layer   M5
set supply_layer   M6

# Instance, orientation, column, side that its pins face
set macro_targets {
  u_gpr_a MY west  east
  u_rtf_a MY west  east
  u_gpr_b R0 east  west
  u_rtf_b R0 east  west
  u_wtf   R0 inner west
}

set chain_targets {
  0 core_clk
  1 bus_clk
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

set die  [[block] getDieArea]
set core [[block] getCoreArea]

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set placed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$placed_area / $core_area}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.1f um2, band %.0f%% to %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [sram_instances] {
  regexp {^(u_\w+)} [$inst getName] -> short
  dict set macros $short $inst
}

lassign [box_microns $core] core_x0 core_y0 core_x1 core_y1
set middle_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
set middle_y [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]

foreach {name orient column facing} $macro_targets {
  if {![dict exists $macros $name]} {
    result "macro $name" 0 "not found"
    continue
  }
  set inst [dict get $macros $name]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1

  # Side that the signal pins face, from their position in the placed macro
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_x [microns $x]
      }
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set faces  [expr {$mean_x > ($x0 + $x1) / 2 ? "east" : "west"}]

  switch -- $column {
    west  { set in_column [expr {abs($x0 - $core_x0) < 0.001}] }
    east  { set in_column [expr {abs($x1 - $core_x1) < 0.001}] }
    inner { set in_column [expr {$x0 > $middle_x && ($y0 + $y1) / 2 > $middle_y && $x1 < $core_x1}] }
  }
  result "macro $name" [expr {[$inst getOrient] eq $orient && $faces eq $facing && $in_column}] \
    [format "%s at (%.3f, %.3f), pins face %s, %s column" [$inst getOrient] $x0 $y0 $faces $column]
}

# u_wtf clearance to u_rtf_b
if {[dict exists $macros u_wtf] && [dict exists $macros u_rtf_b]} {
  lassign [box_microns [[dict get $macros u_wtf] getBBox]] ax0 ay0 ax1 ay1
  lassign [box_microns [[dict get $macros u_rtf_b] getBBox]] bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  set gap [expr {hypot($dx, $dy)}]
  result "wtf clearance" [expr {$gap >= $wtf_clearance - 0.0005}] [format "%.3f um to u_rtf_b, at least %.1f" $gap $wtf_clearance]
}

# Halos: no standard cell within the halo of a macro
set intruders {}
foreach inst [sram_instances] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set hx0 [dbu [expr {$x0 - $halo_target}]]
  set hy0 [dbu [expr {$y0 - $halo_target}]]
  set hx1 [dbu [expr {$x1 + $halo_target}]]
  set hy1 [dbu [expr {$y1 + $halo_target}]]
  foreach cell [[block] getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set box [$cell getBBox]
    if {[$box xMin] < $hx1 && [$box xMax] > $hx0 && [$box yMin] < $hy1 && [$box yMax] > $hy0} {
      lappend intruders "[$cell getName] near [$inst getName]"
    }
  }
}
result halos [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $halo_target um of a macro"}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc pin_place {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {abs([microns [$box yMin]] - $die_y0) < 0.001} {
    return [list south $x]
  } elseif {abs([microns [$box yMax]] - $die_y1) < 0.001} {
    return [list north $x]
  } elseif {abs([microns [$box xMin]] - $die_x0) < 0.001} {
    return [list west $y]
  } elseif {abs([microns [$box xMax]] - $die_x1) < 0.001} {
    return [list east $y]
  }
  return [list none $x]
}

# Port groups: pattern, edge, part of the edge
set pin_targets {
  eng_rd_a_*  south west_half
  eng_rd_b_*  south east_half
  eng_*       south any
  push*       north any
  pull*       north any
  core_clk    north middle
  bus_clk     north middle
  *           north any
}
set misplaced {}
set seen {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern edge part} $pin_targets {
    if {[string match $pattern $name]} {
      break
    }
  }
  lassign [pin_place $bterm] found_edge position
  set good [expr {$found_edge eq $edge}]
  switch -- $part {
    west_half { set good [expr {$good && $position < $middle_x}] }
    east_half { set good [expr {$good && $position > $middle_x}] }
    middle    { set good [expr {$good && abs($position - $middle_x) <= $clock_window}] }
  }
  if {!$good} {
    lappend misplaced "$name ($found_edge, [format %.2f $position])"
  }
  dict incr seen $edge
}
result "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lrange $misplaced 0 4]" : "[dict get $seen south] south, [dict get $seen north] north, clocks within $clock_window um of the middle"}]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

result "signal layer" [expr {$top_signal_layer eq $signal_layer}] "top signal layer $top_signal_layer in the settings, target $signal_layer"

set supply_layers {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result "supply pins" [expr {$supply_layers eq [list $supply_layer]}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], target $supply_layer"

set above {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $signal_layer] getRoutingLevel]} {
        lappend above [$bterm getName]
      }
    }
  }
}
result "signal pins" [expr {![llength $above]}] "[llength $above] signal pins above $signal_layer"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Domains come from the timer, independent of the flow's own tracing. Names
# are compared without the escapes that either side may add.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

set domain {}
foreach {chain clock} $chain_targets {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [plain_name [get_full_name $cell]] $clock
  }
}

proc next_scan_cell {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set scan_flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend scan_flops [plain_name [$inst getName]]
  }
}

set on_chain {}
foreach {chain clock} $chain_targets {
  set scan_in  [[block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  set problems {}
  set length 0
  set last ""
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result "scan chain $chain" 0 "no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  while {$net ne "NULL"} {
    set next [next_scan_cell $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend problems "a scan net fans out to [llength $next] scan inputs"
      break
    }
    set inst [lindex $next 0]
    set name [plain_name [$inst getName]]
    if {[dict exists $on_chain $name]} {
      lappend problems "$name is met twice"
      break
    }
    dict set on_chain $name $chain
    if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
      lappend problems "$name is not on $clock"
    }
    incr length
    set last $name
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] [$scan_out getName]] < 0} {
    lappend problems "the chain does not reach [$scan_out getName]"
  }
  # cdc_sync names its first stage meta
  if {[string match *.meta_reg $last]} {
    lappend problems "it ends on the synchronizer first stage $last"
  }
  result "scan chain $chain" [expr {!$length ? 0 : ![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first [lindex $problems 0]" : "$length flip-flops on $clock, last $last"}]
}

set off_chain [lmap name $scan_flops {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
result "scan coverage" [expr {[llength $scan_flops] && ![llength $off_chain]}] \
  "[llength $scan_flops] scan flip-flops, [llength $off_chain] on no chain"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
