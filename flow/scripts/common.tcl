# -----------------------------------------------------------------------------
# common.tcl  Kit, settings and checks shared by the OpenROAD stages
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]

set build   $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lef [kit_lefs $flavours] {
  read_lef $lef
}

# The settings' corner, or the kit corners that CORNERS names, each then a
# timing corner of its own (repair at SS and FF in one session)
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners [list $corner]
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach kit_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
  foreach lib [concat [corner_libs $kit_corner $flavours] [sram_libs]] {
    read_liberty {*}$corner_option $lib
  }
}

proc open_design {file} {
  global top dont_use
  if {[file extension $file] eq ".v"} {
    read_verilog $file
    link_design $top
  } else {
    read_db $file
  }
  set_dont_use $dont_use
}

# -----------------------------------------------------------------------------
# Strict constraints
# -----------------------------------------------------------------------------

# A pattern that matches nothing only warns in OpenSTA. The flow stops on it.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  ::sta::sta_warn_only $id $message
}

proc read_constraints {mode} {
  global sdc_file
  set ::MODE $mode
  read_sdc $sdc_file
}

# Repair sessions time the paths of every mode at once, so the ports that
# the SDC holds by case analysis are freed again after it is read
proc free_mode_ports {} {
  global repair_free_ports
  foreach port $repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

# Every supply pin of every instance must sit on a net
proc check_supply_pins {} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconnected supply pins, first [lrange $open 0 9]"
  }
  puts "Supply pins: every one connected"
}

# Macros must be placed inside the core, on the manufacturing grid and clear
# of each other
proc check_macros {} {
  set grid  [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
  set core  [[block] getCoreArea]
  set boxes {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and $other overlap"
      }
    }
    lappend boxes [$inst getName] $box
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed inside the core, on the grid, apart"
}

# Worst setup and hold slack at each corner of the session, in ps
proc report_corner_slack {label} {
  global corners
  foreach kit_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $kit_corner] : {}}]
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths {*}$scene -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend slacks [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    puts [format "%s, %s: setup %s ps, hold %s ps" $label $kit_corner {*}$slacks]
  }
}

# Every endpoint constrained, every port delayed, every register clocked
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup: unconstrained endpoints, missing port delays or unclocked registers"
  }
  puts "Constraints: every endpoint constrained"
}
