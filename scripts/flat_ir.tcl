# -----------------------------------------------------------------------------
# flat_ir.tcl  Static drop of both levels and their flat sum
# -----------------------------------------------------------------------------

set step    $::env(STEP)
set out     [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir"}]
set python  [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# The requirement's margin on peak power, and the SRAM powers that it gives
# for drop analysis
set load_factor 1.25
set sram_mw {fakeregfile_64x64 2.0 fakeram7_256x32 1.5}

# Cell power from the stimulus below is doubled. Probabilistic propagation
# gives the mean of a random stream, without glitches or the correlated
# bursts of the peak workload, and gave the placed partition's cells 10 mW
# against the 21 mW of the specification's peak estimate. The SRAM figures
# are peak figures already.
set peak_factor [expr {[info exists ::env(PEAK_FACTOR)] ? $::env(PEAK_FACTOR) : 2.0}]

proc setting {file name} {
  set reader [interp create]
  $reader eval [list source $file]
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

proc need {args} {
  foreach file $args {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
}

# -----------------------------------------------------------------------------
# Design and power
# -----------------------------------------------------------------------------

# Liberty at TT, the database, and the parasitics that its stage allows
proc read_design {odb extra_libs sdc} {
  global flavours platform_dir level_out
  set ::env(LEVEL_BUILD) $level_out
  need $odb $sdc {*}$extra_libs
  foreach lib [concat [corner_libs TT $flavours] $extra_libs] {
    read_liberty $lib
  }
  source $platform_dir/liberty_suppressions.tcl
  read_db $odb

  set ::MODE func
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  if {[grt::have_detailed_routes]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $level_out/extracted.spef
    write_spef $spef
    read_spef $spef
    return "extracted"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global route"
  }
  estimate_parasitics -placement
  return "placement estimate"
}

# Random data on every input, the valid inputs held asserted, and the
# resets, test and scan inputs idle. OpenSTA propagates this through the
# logic and registers. The clock ports are left out, because -input would
# set them to the data's activity too.
proc set_peak_activity {held_ports idle_high idle_low} {
  set_power_activity -input_ports [all_inputs -no_clocks] -activity 0.5 -duty 0.5
  set_power_activity -input_ports [get_ports $held_ports] -activity 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports $idle_high] -activity 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports $idle_low] -activity 0.0 -duty 0.0
}

# Power of every instance at peak times the margin, into the analysis and
# into loads.csv. psm adds OpenSTA's own power of an instance to the power
# set for it, so each instance is set to the difference, which is negative
# for an SRAM.
proc set_loads {partition_mw} {
  global level_out sram_mw load_factor peak_factor part_cell
  set physical {TAPCELL* FILLER* DECAP*}
  set scene    [sta::cmd_scene]
  set channel  [open $level_out/loads.csv w]
  puts $channel "instance,kind,power_w,x_min,y_min,x_max,y_max"
  set totals   [dict create cells 0.0 srams 0.0 partitions 0.0]
  set unmodelled {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name     [$inst getName]
    set master   [[$inst getMaster] getName]
    set sta_inst [sta::find_instance $name]
    set sta_power 0.0
    if {[$sta_inst liberty_cell] ne "NULL"} {
      set sta_power [lindex [sta::instance_power $sta_inst $scene] 3]
    }
    if {[dict exists $sram_mw $master]} {
      set kind  sram
      set power [expr {[dict get $sram_mw $master] * 1e-3}]
      dict set totals srams [expr {[dict get $totals srams] + $power}]
    } elseif {[info exists part_cell] && $master eq $part_cell} {
      set kind  partition
      set power [expr {$partition_mw * 1e-3}]
      dict set totals partitions [expr {[dict get $totals partitions] + $power}]
    } else {
      set kind  cell
      if {[$sta_inst liberty_cell] eq "NULL"} {
        set physical_only 0
        foreach pattern $physical {
          if {[string match $pattern $master]} {
            set physical_only 1
          }
        }
        if {!$physical_only} {
          lappend unmodelled $name
        }
        set power 0.0
      } else {
        set power [expr {$sta_power * $peak_factor}]
      }
      dict set totals cells [expr {[dict get $totals cells] + $power}]
    }
    set power [expr {$power * $load_factor}]
    set_pdnsim_inst_power -inst $name -power [expr {$power - $sta_power}]
    set box [$inst getBBox]
    puts $channel [format "%s,%s,%.6e,%.4f,%.4f,%.4f,%.4f" $name $kind $power \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  close $channel
  if {[llength $unmodelled]} {
    error "[llength $unmodelled] instances have no Liberty cell, first [lindex $unmodelled 0]"
  }
  return $totals
}

proc loads_text {} {
  global peak_factor load_factor sram_mw
  return [format "loads     cells at OpenSTA power x %.2f, SRAMs at %s mW, analysed at %.2f x these" \
    $peak_factor [join [dict values $sram_mw] " and "] $load_factor]
}

# -----------------------------------------------------------------------------
# Drop of one rail
# -----------------------------------------------------------------------------

# psm builds the rail's network and solves it, and ngspice solves the same
# network again with each partition's current spread over its pin straps.
# Both figures are kept. The sinks of psm's netlist must match loads.csv.
proc analyze_rail {net level sources} {
  global level_out python supply summary
  set_pdnsim_net_voltage -net $net -voltage $level
  set error_file $level_out/${net}_psm_errors.txt
  file delete $error_file
  analyze_power_grid -net $net -vsrc $sources \
    -voltage_file $level_out/${net}_psm.csv -error_file $error_file
  if {[file exists $error_file] && [file size $error_file]} {
    error "psm reported errors on $net, see $error_file"
  }

  set network $level_out/$net.sp
  file delete $network
  write_pg_spice -net $net -vsrc $sources $network

  exec $python scripts/ir_solve.py --net $net --level $level --nominal $supply \
    --dbu [ord::microns_to_dbu 1.0] --network $network --terminals $level_out/${net}_psm.csv \
    --loads $level_out/loads.csv --sources $sources --out $level_out/$net.csv \
    --summary $level_out/${net}_solve.txt >@ stdout 2>@ stderr
  file delete $network

  # Map of the rail, with the macros or partitions outlined
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes --box [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
    }
  }
  set level_name [$block getName]
  file mkdir $::out/img
  exec $python scripts/ir_map.py $level_out/$net.csv $::out/img/ir_${level_name}_$net.png \
    --net $net --level $level --supply $supply \
    --die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
          [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
    {*}$boxes --title "$level_name $net static drop at 1.25 x peak power" >@ stdout 2>@ stderr

  set channel [open $level_out/${net}_solve.txt r]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      worst -
      psm {
        lassign $line key kind instance drop x y
        puts $summary [format "%-9s %-4s %-9s %-32s %9.4f %9.3f %9.3f" \
          [expr {$key eq "worst" ? "drop" : "psm"}] $net $kind $instance [expr {$drop * 1e3}] $x $y]
      }
      sinks {
        puts $summary [format "sinks     %-4s %s" $net [lrange $line 1 end]]
      }
      cells {
        lassign $line - - - difference - - instance
        puts $summary [format "cells     %-4s psm and own solve differ by at most %.4f mV, at %s" $net \
          [expr {$difference * 1e3}] $instance]
      }
    }
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

proc run_part {} {
  global out summary supply level_out flavours platform_dir
  set odb [expr {[info exists ::env(PART_ODB)] ? $::env(PART_ODB) : "build/rf_part/8_final.odb"}]
  uplevel #0 source flow/rf_part/settings.tcl
  uplevel #0 source flow/scripts/libraries.tcl
  set level_out $out/rf_part
  file mkdir $level_out

  set parasitics [read_design $odb [sram_libs] constraints/rf_part.sdc]
  set_peak_activity {*_valid pull_credit} {core_rst_n bus_rst_n} \
    {test_mode scan_en scan_in* mbist_start}
  set totals [set_loads 0.0]

  set summary [open $level_out/summary.txt w]
  set cells_mw [expr {[dict get $totals cells] * 1e3}]
  set srams_mw [expr {[dict get $totals srams] * 1e3}]
  puts $summary "level     rf_part"
  puts $summary "database  $odb"
  puts $summary "liberty   TT, $parasitics"
  puts $summary [loads_text]
  puts $summary [format "power     cells %.3f srams %.3f peak %.3f mW" $cells_mw $srams_mw \
    [expr {$cells_mw + $srams_mw}]]

  # Each supply pin feeds the grid along its whole length, as the top's
  # straps do over an abutted partition. A square over each pin covers every
  # node of the top layer of that net.
  foreach net {VDD VSS} {
    set sources $level_out/$net.vsrc
    set channel [open $sources w]
    set count 0
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set width  [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
          set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
          puts $channel [format "%.4f,%.4f,%.4f,%.3f" \
            [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [expr {max($width, $height)}] [expr {$net eq "VDD" ? $supply : 0.0}]]
          incr count
        }
      }
    }
    close $channel
    if {!$count} {
      error "no $net supply pin on rf_part"
    }
    analyze_rail $net [expr {$net eq "VDD" ? $supply : 0.0}] $sources
  }
  close $summary
}

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

proc run_top {} {
  global out summary supply level_out flavours platform_dir rc_m8 rc_m9
  set odb      [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/rf_cluster/8_final.odb"}]
  set part_lib [expr {[info exists ::env(PART_LIB)] ? $::env(PART_LIB) : "build/rf_part/views/rf_part_TT.lib"}]
  uplevel #0 source flow/rf_cluster/settings.tcl
  uplevel #0 source flow/scripts/libraries.tcl
  set level_out $out/rf_cluster
  file mkdir $level_out

  # Every copy draws the partition's own peak figure
  set part_summary $out/rf_part/summary.txt
  need $part_summary
  set part_mw ""
  foreach line [split [read_file $part_summary] \n] {
    if {[lindex $line 0] eq "power"} {
      set part_mw [lindex $line 6]
    }
  }
  if {![string is double -strict $part_mw]} {
    error "no peak power in $part_summary"
  }

  set parasitics [read_design $odb [list $part_lib] constraints/rf_cluster.sdc]
  set_layer_rc -layer M8 -resistance $rc_m8
  set_layer_rc -layer M9 -resistance $rc_m9
  set_peak_activity {*_valid pull_credit} {core_rst_n bus_rst_n trst_n} \
    {test_mode scan_en scan_in* tms tdi}
  set totals [set_loads $part_mw]

  set summary [open $level_out/summary.txt w]
  set cells_mw [expr {[dict get $totals cells] * 1e3}]
  set parts_mw [expr {[dict get $totals partitions] * 1e3}]
  puts $summary "level     rf_cluster"
  puts $summary "database  $odb"
  puts $summary "liberty   TT, $parasitics"
  puts $summary "[loads_text], each partition at the partition's peak"
  puts $summary [format "power     cells %.3f partitions %.3f peak %.3f mW" $cells_mw $parts_mw \
    [expr {$cells_mw + $parts_mw}]]

  # Sign-off's feed points on the M9 straps under each bump. Each point
  # feeds a square as wide as the 4 um between points, so that the squares
  # tile each strap under its pad and reach no strap beside it.
  set feed_file [expr {[info exists ::env(TOP_SOURCES)] ? $::env(TOP_SOURCES) : "signoff/rf_cluster.sources.toml"}]
  need $feed_file
  set feed_size 4.0
  foreach net {VDD VSS} {
    set level   [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources $level_out/$net.vsrc
    set channel [open $sources w]
    set count   0
    set inside  0
    foreach line [split [read_file $feed_file] \n] {
      if {[regexp {^sources\.(\w+)\s*=} $line -> list_net]} {
        set inside [expr {$list_net eq $net}]
      } elseif {$inside && [regexp {^\s*\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} {
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $feed_size $level]
        incr count
      }
    }
    close $channel
    if {!$count} {
      error "no $net feed point in $feed_file"
    }
    analyze_rail $net $level $sources
  }
  close $summary
}

proc read_file {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# -----------------------------------------------------------------------------
# Flat sum
# -----------------------------------------------------------------------------

# Drops of one level summary by solve, rail, kind and instance
proc read_drops {file level} {
  need $file
  set drops [dict create]
  set number 0
  set found ""
  foreach line [split [read_file $file] \n] {
    incr number
    if {[lindex $line 0] eq "level"} {
      set found [lindex $line 1]
    }
    set key [lindex $line 0]
    if {$key ni {drop psm}} continue
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 4]]} {
      error "$file line $number does not parse: $line"
    }
    lassign $line key net kind instance drop x y
    dict set drops [expr {$key eq "drop" ? "own" : "psm"}] $net $kind $instance [list $drop $x $y]
  }
  if {$found ne $level} {
    error "$file is not a summary of $level"
  }
  return $drops
}

# Worst of one solve over the partition's cells and SRAMs
proc partition_worst {drops} {
  set worst 0.0
  set worst_at ""
  dict for {kind instances} $drops {
    dict for {instance figure} $instances {
      if {[lindex $figure 0] > $worst} {
        set worst    [lindex $figure 0]
        set worst_at "$instance ([lindex $figure 1], [lindex $figure 2])"
      }
    }
  }
  return [list $worst $worst_at]
}

proc run_sum {} {
  global out supply load_factor
  set limit_pct [expr {[info exists ::env(FLAT_LIMIT_PCT)] ? $::env(FLAT_LIMIT_PCT) : 3.0}]
  set part_file [expr {[info exists ::env(PART_SUMMARY)] ? $::env(PART_SUMMARY) : "$out/rf_part/summary.txt"}]
  set top_file  [expr {[info exists ::env(TOP_SUMMARY)] ? $::env(TOP_SUMMARY) : "$out/rf_cluster/summary.txt"}]
  set part [read_drops $part_file rf_part]
  set top  [read_drops $top_file rf_cluster]
  set limit_mv [expr {$limit_pct / 100.0 * $supply * 1e3}]
  set solve_name {own "own solve" psm "analyze_power_grid"}

  set report [open $out/flat_ir.txt w]
  foreach file [list $part_file $top_file] {
    foreach line [split [read_file $file] \n] {
      if {[lindex $line 0] in {level database liberty loads power sinks cells}} {
        puts $report $line
      }
    }
    puts $report ""
  }
  set failed 0
  set misses {}
  foreach net {VDD VSS} {
    foreach solve {own psm} {
      foreach {name drops} [list rf_part $part rf_cluster $top] {
        if {![dict exists $drops $solve $net]} {
          error [expr {$solve eq "own" ? "no $net drops from $name" : "no $net analyze_power_grid drops from $name"}]
        }
      }
      foreach kind {partition cells} {
        if {![dict exists $top $solve $net $kind]} {
          error "no $net $kind drop of [dict get $solve_name $solve] from rf_cluster"
        }
      }
      lassign [partition_worst [dict get $part $solve $net]] inside($solve) inside_at($solve)
      dict for {instance figure} [dict get $top $solve $net cells] {
        set top_cell($solve) [lindex $figure 0]
        set top_cell_at($solve) "$instance ([lindex $figure 1], [lindex $figure 2])"
      }
    }

    # One row a copy and one for the top's cells, each with both solves
    set rows {}
    dict for {instance figure} [dict get $top own $net partition] {
      if {![dict exists $top psm $net partition $instance]} {
        error "no $net analyze_power_grid drop at $instance from rf_cluster"
      }
      set own_top [lindex $figure 0]
      set psm_top [lindex [dict get $top psm $net partition $instance] 0]
      lappend rows [list $instance $own_top $inside(own) [expr {$own_top + $inside(own)}] \
        $psm_top $inside(psm) [expr {$psm_top + $inside(psm)}]]
    }
    lappend rows [list "top cells" $top_cell(own) "" $top_cell(own) $top_cell(psm) "" $top_cell(psm)]
    set worst_flat -1.0
    foreach row $rows {
      set flat [expr {max([lindex $row 3], [lindex $row 6])}]
      if {$flat > $worst_flat} {
        set worst_flat $flat
        set worst [concat [list worst] [lrange $row 1 end] [list [lindex $row 0]]]
      }
    }
    lappend rows $worst

    puts $report [format "%s at %.2f x peak power, limit %.2f%% of %.3f V (%.2f mV), judged on the worse solve" \
      $net $load_factor $limit_pct $supply $limit_mv]
    puts $report ""
    puts $report [format "%-12s %-29s  %-29s  %s" "" "own solve" "analyze_power_grid" "worse of the two"]
    puts $report [format "%-12s %9s %9s %9s  %9s %9s %9s  %9s %6s" "" top partition flat top partition flat flat flat]
    puts $report [format "%-12s %9s %9s %9s  %9s %9s %9s  %9s %6s  %s" "" (mV) (mV) (mV) (mV) (mV) (mV) (mV) (%) result]
    foreach row $rows {
      lassign $row name own_top own_part own_flat psm_top psm_part psm_flat
      set flat   [expr {max($own_flat, $psm_flat)}]
      set result [expr {$flat <= $limit_mv ? "pass" : "FAIL"}]
      if {$result eq "FAIL"} {
        set failed 1
        if {$name ne "worst"} {
          set over {}
          foreach {solve figure} [list own $own_flat psm $psm_flat] {
            if {$figure > $limit_mv} {
              lappend over [dict get $solve_name $solve]
            }
          }
          lappend misses [format "over the limit: %s %s %.2f mV (%s)" $net $name $flat [join $over " and "]]
        }
      }
      set part_text [list - -]
      if {$own_part ne ""} {
        set part_text [list [format "%.2f" $own_part] [format "%.2f" $psm_part]]
      }
      set note [expr {$name eq "worst" ? "  [lindex $row 7]" : ""}]
      puts $report [format "%-12s %9.2f %9s %9.2f  %9.2f %9s %9.2f  %9.2f %6.2f  %s%s" $name \
        $own_top [lindex $part_text 0] $own_flat $psm_top [lindex $part_text 1] $psm_flat \
        $flat [expr {100.0 * $flat / $supply / 1e3}] $result $note]
    }
    puts $report ""
    foreach solve {own psm} {
      puts $report [format "%-19s partition worst at %s, top cells worst at %s" \
        [dict get $solve_name $solve] $inside_at($solve) $top_cell_at($solve)]
    }
    puts $report ""
  }
  foreach miss $misses {
    puts $report $miss
  }
  puts $report [expr {$failed ? "FLAT IR FAIL" : "FLAT IR PASS"}]
  close $report

  # Line by line, because OpenROAD repeats some bytes of a single write
  # longer than 4 kB to stdout
  foreach line [split [string trimright [read_file $out/flat_ir.txt] \n] \n] {
    puts $line
  }
  return $failed
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

set supply [setting flow/rf_cluster/settings.tcl supply_voltage]
file mkdir $out
if {$step ne "sum"} {
  set_thread_count $threads
}

set failed 0
if {[catch {
  switch -- $step {
    part    { run_part }
    top     { run_top }
    sum     { set failed [run_sum] }
    default { error "unknown STEP '$step', expected part, top or sum" }
  }
} message]} {
  puts "flat_ir: $message"
  puts "FLAT IR FAIL"
  exit 1
}
exit $failed
