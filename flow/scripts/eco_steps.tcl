# -----------------------------------------------------------------------------
# eco_steps.tcl  ECO steps shared by the partition and the top
# -----------------------------------------------------------------------------

set eco_extract_script [file join [file dirname [info script]] extract.tcl]

# Parasitics of a routed database, read once for each corner. The extraction
# runs in a session of its own, because in this one it would drop the wires'
# patches from the database that the ECO saves.
proc eco_read_extraction {database name corners} {
  global build platform_dir eco_extract_script
  exec env EXTRACT_ODB=$database EXTRACT_SPEF=$build/$name.spef \
    EXTRACT_RULES=$platform_dir/rcx_patterns.rules THREADS=$::env(THREADS) \
    openroad -exit -no_init -no_splash $eco_extract_script \
    > $build/logs/$name.log 2>@1
  foreach kit_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
    read_spef {*}$corner_option $build/$name.spef
  }
}

# Slew and capacitance limits over all corners of the session
proc eco_report_electrical {label file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  puts [format "%s: %d max slew violations (worst slack %.1f ps), %d max capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
    [sta::max_capacitance_violation_count]]
}

# Every signal net's pins, each with its cell's master, place and orientation
proc eco_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Cells that repair added or gave another master, by name
proc eco_changed_cells {masters_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalises the changed cells alone. Every other placed cell is locked for
# the placer, so that the routed cells keep their places and wires.
proc eco_place {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Destroys the wires of the nets whose pins changed, so that the router
# routes them again on their new guides. Returns their number.
proc eco_open_nets {connections_before} {
  set opened 0
  dict for {name pins} [eco_connections] {
    if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr opened
  }
  return $opened
}

# Detailed route with the level's options. It can stop on a pin without an
# access point (DRT-1231) on a net that the ECO did not touch. That net's
# wire is destroyed too and the route runs again, up to retries times.
# Returns the router's last violation count.
proc eco_detailed_route {retries options} {
  set block [ord::get_db_block]
  set destroyed {}
  while {[catch {tee -variable log [list detailed_route {*}$options]} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      if {$pin in $destroyed} {
        error "eco: DRT-1231 again on $pin after its net's wire was destroyed"
      }
      if {[llength $destroyed] >= $retries} {
        error "eco: DRT-1231 on $pin, after $retries routes again"
      }
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      if {$separator < 0 || $inst eq "NULL"
          || [set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]] eq "NULL"
          || [set net [$iterm getNet]] eq "NULL"} {
        error "eco: no net for the pin $pin of DRT-1231"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend destroyed $pin
      puts "ECO: [$net getName] routed again after DRT-1231 on $pin"
    }
  }

  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "eco: the router logged no violation count"
  }
  return [lindex $counts end]
}
