# -----------------------------------------------------------------------------
# change.tcl  ECO 1 netlist change on the release's routed top
# -----------------------------------------------------------------------------

source flow/rf_cluster/session.tcl
source flow/scripts/eco_steps.tcl
package require json

# Hold repair of the new nets keeps the release ECO's margin
set eco1_hold_margin 10

# Highest layer of the new and changed signal nets, below the clock trunks
set eco1_top_signal_layer M5

set file [open $::env(CONES)]
set cones [json::json2dict [read $file]]
close $file

open_stage $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report [open $reports/eco1_change.txt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

set start_masters     [eco_masters]
set start_connections [eco_connections]
set start_places {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
set start_nets {}
foreach net [[block] getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental

# Fill goes back in the final stage
remove_fillers

# -----------------------------------------------------------------------------
# Nets of the cones
# -----------------------------------------------------------------------------

# A cone names each input as a new net, a register's or partition's output,
# a port, or the output pin of a release cell whose net it reuses
proc cone_net {source} {
  set block [block]
  set kind [lindex $source 0]
  switch -- $kind {
    net {
      set name [lindex $source 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    new {
      set inst [$block findInst [db_name [lindex $source 1]]]
      return [[$inst findITerm [lindex $source 2]] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco1: no net on port [lindex $source 1]"
      }
      return [$bterm getNet]
    }
    register - pin - release {
      lassign $source - inst_name pin_name
      set inst [$block findInst [db_name $inst_name]]
      if {$inst eq "NULL"} {
        error "eco1: the start database has no cell $inst_name ($kind)"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: no net on $inst_name/$pin_name ($kind)"
      }
      return [$iterm getNet]
    }
  }
  error "eco1: unknown cone source $source"
}

# The database keeps the brackets of escaped Verilog names escaped, apart
# from bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no master $name"
  }
  return $master
}

# -----------------------------------------------------------------------------
# New registers and cone cells
# -----------------------------------------------------------------------------

# The new registers are scan flip-flops from the start, as the scan stage
# made every flip-flop of the top outside the test access port
set added {}
dict for {name register} [dict get $cones new] {
  set synthesized [dict get $register master]
  if {![regsub {^DFFHQNx1_} $synthesized SDFHx1_ scan_master]} {
    error "eco1: new register $name is a $synthesized, not a DFFHQNx1"
  }
  set inst [odb::dbInst_create [block] [master $scan_master] [db_name $name]]
  set output [odb::dbNet_create [block] [db_name ${name}_qn]]
  [$inst findITerm QN] connect $output
  dict set added [db_name $name] $inst
}

dict for {name cell} [dict get $cones cells] {
  set inst [odb::dbInst_create [block] [master [dict get $cell master]] [db_name $name]]
  dict set added [db_name $name] $inst
}
dict for {name cell} [dict get $cones cells] {
  set inst [dict get $added [db_name $name]]
  foreach connection [dict get $cell pins] {
    lassign $connection pin source
    [$inst findITerm $pin] connect [cone_net $source]
  }
}
note "Cells added: [dict size [dict get $cones new]] registers, [dict size [dict get $cones cells]] cone cells"

# -----------------------------------------------------------------------------
# Register inputs
# -----------------------------------------------------------------------------

# Each changed register takes its cone's output; the net that it read is kept
# for removal once nothing reads it
set freed_nets {}
set changed_registers {}
foreach endpoint [dict get $cones endpoints] {
  lassign $endpoint target source
  lassign $target kind inst_name pin_name
  set inst [[block] findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco1: no register $inst_name for an endpoint"
  }
  if {[dict exists $added [db_name $inst_name]] && $pin_name eq "CLK"} {
    if {$source ne {port bus_clk}} {
      error "eco1: new register $inst_name is clocked by $source, not bus_clk"
    }
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed_nets $old
  }
  $iterm connect [cone_net $source]
  if {![dict exists $added [db_name $inst_name]]} {
    lappend changed_registers $inst_name
  }
}
note "Registers given a new input: [llength $changed_registers]"

# -----------------------------------------------------------------------------
# Cells left without a load
# -----------------------------------------------------------------------------

# Removes a net that nothing reads and, in turn, every gate, buffer and tie
# that drove only such nets. Registers and partitions are never removed.
proc remove_unloaded {nets} {
  set names [lmap net $nets {$net getName}]
  set removed {}
  while {[llength $names]} {
    set net [[block] findNet [lindex $names end]]
    set names [lreplace $names end end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
      continue
    }
    set drivers {}
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set read 1
        break
      }
      lappend drivers [$iterm getInst]
    }
    if {$read} {
      continue
    }
    set keep 0
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *DF* [$master getName]]} {
        set keep 1
      }
    }
    if {$keep} {
      continue
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      lappend removed [$inst getName] [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

set removed [remove_unloaded $freed_nets]
set freed_nets {}
note "Cells removed without a load: [expr {[llength $removed] / 2}]"

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, taken
# three times so that cells between new cells settle, and is then legalised
# with every start cell locked
proc pin_places {inst placed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lappend places [dict get $placed [$other_inst getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

set placed {}
foreach inst [[block] getInsts] {
  if {![dict exists $added [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
  }
}
for {set round 0} {$round < 3} {incr round} {
  dict for {name inst} $added {
    set places [pin_places $inst $placed]
    if {![llength $places]} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    dict set placed $name [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  }
}
dict for {name inst} $added {
  if {![dict exists $placed $name]} {
    error "eco1: new cell $name has no placed neighbour"
  }
  $inst setLocation {*}[dict get $placed $name]
  $inst setPlacementStatus PLACED
}
eco_place $added

# -----------------------------------------------------------------------------
# Scan chain of bus_clk
# -----------------------------------------------------------------------------

# The next scan input that a net reaches, through the buffers and inverters
# that repair put on the chain and beside it: a flip-flop's SI pin or the
# chain's scan_out port
proc next_scan_input {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "eco1: a scan output reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc term_place {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$term getInst] getLocation]
}

# Links of the chain in order: the net that leaves a flip-flop (or the
# scan_in port) and the scan input that it reaches
proc chain_links {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set links {}
  while {1} {
    set target [next_scan_input $net]
    if {$target eq ""} {
      set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
      error "eco1: scan chain $chain breaks after [llength $links] links, at net [$net getName] ([join $pins])"
    }
    lappend links [list $net $target]
    if {[string match *dbBTerm* $target]} {
      return $links
    }
    set net [[[$target getInst] findITerm QN] getNet]
  }
}

proc net_source_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return [term_place [lindex [$net getBTerms] 0]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chain [dict get [lreverse $scan_chains] bus_clk]
set links [chain_links $chain]
note "Scan chain $chain (bus_clk): [llength $links] links before the ECO"

# The bus_clk leaves' largest fanout at the start, the bound for an added sink
proc clock_leaf {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return [expr {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]}]
}

set leaf_fanout 0
foreach link $links {
  set target [lindex $link 1]
  if {![string match *dbBTerm* $target]} {
    set leaf [[[$target getInst] findITerm CLK] getNet]
    if {[clock_leaf $leaf]} {
      set leaf_fanout [expr {max($leaf_fanout, [llength [$leaf getITerms]] - 1)}]
    }
  }
}
note "Largest bus_clk leaf fanout on the chain: $leaf_fanout"

# Each new register goes where it lengthens the chain least and a neighbour
# in the chain has a clock leaf with room: a net from a clock buffer that
# feeds clock pins alone, so never a tap net or a gated clock. The register
# takes that neighbour's scan enable and leaf.
proc leaf_neighbour {net target leaf_fanout} {
  set neighbours {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend neighbours [$iterm getInst]
    }
  }
  if {![string match *dbBTerm* $target]} {
    lappend neighbours [$target getInst]
  }
  foreach candidate $neighbours {
    set leaf [[$candidate findITerm CLK] getNet]
    if {[clock_leaf $leaf] && [llength [$leaf getITerms]] - 1 < $leaf_fanout} {
      return $candidate
    }
  }
  return ""
}

set new_sinks {}
dict for {name register} [dict get $cones new] {
  set inst [dict get $added [db_name $name]]
  set place [$inst getLocation]
  set costs {}
  set position 0
  foreach link $links {
    lassign $link net target
    set from [net_source_place $net]
    set to [term_place $target]
    lappend costs [list [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}] $position]
    incr position
  }
  set neighbour ""
  foreach entry [lsort -integer -index 0 $costs] {
    lassign $entry cost position
    lassign [lindex $links $position] net target
    set neighbour [leaf_neighbour $net $target $leaf_fanout]
    if {$neighbour ne ""} {
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco1: no place in chain $chain for $name has a neighbour on a bus_clk leaf with room"
  }
  set best [list $cost [lindex $links $position]]

  [$inst findITerm SI] connect $net
  if {[string match *dbBTerm* $target]} {
    $target disconnect
    $target connect [[$inst findITerm QN] getNet]
  } else {
    set old [$target getNet]
    $target disconnect
    $target connect [[$inst findITerm QN] getNet]
    lappend freed_nets $old
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set new_sinks $name [list [$neighbour getName] [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}]]
  note [format "  %-36s after link %4d (+%.1f um), clock %s from %s, leaf fanout %d" $name $position \
    [microns [lindex $best 0]] [$leaf getName] [$neighbour getName] [expr {[llength [$leaf getITerms]] - 1}]]

  set links [lreplace $links $position $position [list $net [$inst findITerm SI]] \
    [list [[$inst findITerm QN] getNet] $target]]
}
set removed [concat $removed [remove_unloaded $freed_nets]]
note "Scan chain $chain: [llength [chain_links $chain]] links after the ECO"

# -----------------------------------------------------------------------------
# Repair of the new and changed nets
# -----------------------------------------------------------------------------

# Every other net is held as it is, so that repair can only buffer what the
# ECO made. Hold repair inserts buffers and resizes nothing; slew and
# capacitance repair would resize start cells, which must keep their places,
# so the new nets are only reported here and judged on the routed database.
proc changed_nets {before} {
  set changed {}
  dict for {name pins} [eco_connections] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

set eco_nets [changed_nets $start_connections]
set held {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getName] in $eco_nets} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
note "Nets new or changed by the ECO: [llength $eco_nets]"

estimate_parasitics -placement
repair_timing -hold -hold_margin $eco1_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
foreach net $held {
  $net setDoNotTouch 0
}
eco_report_electrical "After ECO hold repair" $reports/eco1_electrical.txt

set repaired [eco_changed_cells $start_masters]
eco_place $repaired
check_placement -verbose
global_connect
check_supply_pins

# -----------------------------------------------------------------------------
# Start cells and global route
# -----------------------------------------------------------------------------

set moved {}
set lost 0
dict for {name place} $start_places {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    incr lost
  } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco1: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# The new and changed signal nets are routed below the clock trunks, which
# run on M6 and M7 with a double-width rule. Routed up to M7, the detailed
# route ended clean but sign-off found 13 M6 spacing violations between
# rerouted nets and the east trunks (run eco1, first route).
set opened [eco_open_nets $start_connections]
set_routing_layers -signal $min_signal_layer-$eco1_top_signal_layer -clock $min_clock_layer-$top_signal_layer
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

set added_count 0
foreach inst [[block] getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added_count
  }
}
note "ECO cells: $added_count added (with repair), $lost start cells removed, none moved"
note "Nets routed again: $opened"
foreach {name master} $removed {
  puts $report "removed  $name  $master"
}
dict for {name sink} $new_sinks {
  puts $report "sink  $name  neighbour [lindex $sink 0]  leaf [lindex $sink 1]"
}
close $report

report_design_area
checkpoint 6_change
