# -----------------------------------------------------------------------------
# session.tcl  Cluster top session at SS and FF for the late stages
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] backend.tcl]
source flow/scripts/libraries.tcl

set build   $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

set part_libs [dict create SS $::env(PART_LIB) FF $::env(PART_LIB_FF)]
define_corners {*}$repair_corners
foreach kit_corner $repair_corners {
  foreach lib [concat [corner_libs $kit_corner $flavours] [list [dict get $part_libs $kit_corner]]] {
    read_liberty -corner $kit_corner $lib
  }
}
source $platform_dir/liberty_suppressions.tcl

proc open_stage {file} {
  global dont_use
  read_db $file
  set_dont_use $dont_use
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Repair sessions time every mode at once, so the mode ports held by case
# analysis are freed after the SDC is read
proc read_constraints {} {
  global sdc_file timing_modes repair_free_ports
  set ::MODE [lindex $timing_modes 0]
  read_sdc $sdc_file
  foreach port $repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
}

proc set_layers {} {
  global platform_dir min_signal_layer top_signal_layer min_clock_layer clock_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers \
    -signal $min_signal_layer-$top_signal_layer \
    -clock  $min_clock_layer-$top_signal_layer
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Worst setup and hold slack and total negative slack by clock and corner
proc report_clock_slack {label file} {
  global repair_corners
  set out [open $file a]
  foreach kit_corner $repair_corners {
    foreach clock {core_clk bus_clk tck} {
      foreach side {max min} {
        set worst 1e9
        set total 0.0
        set paths [find_timing_paths -scenes $kit_corner -path_group $clock -path_delay $side \
                     -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
          set slack [$path slack]
          set worst [expr {min($worst, $slack)}]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
        if {![llength $paths]} {
          error "no $side path ends on $clock at $kit_corner"
        }
        set line [format "%-12s %-2s %-9s %-5s endpoints %6d  WNS %9.1f ps  TNS %11.1f ps" \
          $label $kit_corner $clock [dict get {max setup min hold} $side] [llength $paths] \
          [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        puts $line
        puts $out $line
      }
    }
  }
  close $out
}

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
}

# The top's flip-flops whose data input a partition's output reaches through
# the top's gates alone, by full name: a walk from the partitions' output
# nets forward through combinational cells, stopping at flip-flops, clock
# gates and partitions. Only data inputs named D count.
proc partition_capture_registers {} {
  set queue {}
  foreach pin [get_pins -of_objects [get_cells u_part*] -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      lappend queue $net
    }
  }
  if {![llength $queue]} {
    error "partition_capture_registers: no partition output nets"
  }
  set seen {}
  set registers {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {$master eq "rf_part" || [string match *ICG* $master]} {
        continue
      }
      if {[string match *DF* $master]} {
        if {[get_property $load lib_pin_name] eq "D"} {
          dict set registers [get_full_name $cell] 1
        }
        continue
      }
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        foreach next [get_nets -quiet -of_objects $out] {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $registers]
}

proc checkpoint {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}
