# -----------------------------------------------------------------------------
# place.tcl  Placement, scan stitching, repair and placement checks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_design $build/3_pdn.odb
read_constraints [lindex $timing_modes 0]
source $platform_dir/setRC.tcl
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The register that drives a pin through buffers and inverters, if any
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domain {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_port [$inst findITerm CLK]]
  }
}

# A synchronizer's first stage samples a register of the other clock
set first_stages {}
dict for {inst clock} $domain {
  set source [source_register [$inst findITerm D]]
  if {$source ne "" && [dict get $domain $source] ne $clock} {
    lappend first_stages $inst
  }
}
puts "Scan: [dict size $domain] flip-flops, [llength $first_stages] synchronizer first stages"

# Chains are ordered by location: the west half from north to south, then
# the east half from south to north, each in rows of bands that alternate in
# direction. A chain never ends on a synchronizer's first stage, whose output
# would then reach scan_out straight from a crossing.
set die         [[block] getDieArea]
set band_height [expr {4 * [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]}]
set middle_x    [expr {([$die xMin] + [$die xMax]) / 2}]

proc chain_order {flops band_height middle_x} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(floor([microns $y] / $band_height))}]
    if {$x < $middle_x} {
      set major [expr {-$band}]
      set minor [expr {$band % 2 ? -$x : $x}]
      set half 0
    } else {
      set major $band
      set minor [expr {$band % 2 ? $x : -$x}]
      set half 1
    }
    lappend keyed [list $half $major $minor [$inst getName] $inst]
  }
  set sorted [lsort -index 3 $keyed]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 4}]
}

set chained 0
foreach {chain clock} $scan_chains {
  set flops {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock eq $clock} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "scan chain $chain: no flip-flops on $clock"
  }
  set order [chain_order $flops $band_height $middle_x]

  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[lindex $order $last] ni $first_stages} {
      break
    }
  }
  if {$last < 0} {
    error "scan chain $chain: every flip-flop is a synchronizer first stage"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set scan_in  [[block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  if {[$scan_out getNet] ne "NULL"} {
    error "[$scan_out getName] is already driven"
  }
  $scan_out connect $previous
  incr chained [llength $order]
  puts "Scan chain $chain on $clock: [llength $order] flip-flops, last [[lindex $order end] getName]"
}

if {$chained != [dict size $domain]} {
  error "scan: [expr {[dict size $domain] - $chained}] flip-flops on no chain"
}

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/4_place_check.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_macros
check_supply_pins

estimate_parasitics -placement
check_constraints

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/4_place.odb.tmp
file rename -force $build/4_place.odb.tmp $build/4_place.odb
