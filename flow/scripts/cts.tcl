# -----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_design $build/4_place.odb
read_constraints [lindex $timing_modes 0]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every port that switches must meet a buffer of its own. Synthesis merged
# some inputs straight into logic, and a chain's last flip-flop drives its
# scan output beside other loads. Clocks go to the tree, and the mode ports
# are constant in every mode. insert_buffer crashes without -buffer_name.
set constant_ports $repair_free_ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend constant_ports [get_full_name $source]
  }
}
proc buffer_like {iterm} {
  return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $constant_ports || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1 || ![buffer_like [lindex $iterms 0]]} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
      incr port_buffers
    }
  } elseif {[llength $iterms] != 1 || ![buffer_like [lindex $iterms 0]]} {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "Port buffers: $port_buffers added"

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks an SRAM
# well ahead of its flip-flops. The pins leave the clock net here and join
# the register tree once it is built.
set sram_clocks {}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins: [expr {[llength $sram_clocks] / 2}] taken off their nets"

# -----------------------------------------------------------------------------
# Clock tree synthesis
# -----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# SRAMs onto the register tree
# -----------------------------------------------------------------------------

# Whether a net reaches the clock port through buffers alone, so that a
# clock gate never sits between the port and an SRAM
proc ungated {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets that feed flip-flops, with their clock pins, by clock port
set leaves {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  foreach port [lsort -unique [dict values $sram_clocks]] {
    if {[ungated $net $port]} {
      dict lappend leaves $port [list $net {*}[center [$clock_pin getBBox]]]
    }
  }
}

# Each SRAM clock pin gets a buffer of its own beside the nearest ungated
# flip-flop, fed from the net ahead of that flip-flop's leaf buffer. On the
# leaf net itself, the 25 fF clock pins would clock the SRAM 45 ps after the
# latest flip-flop. One level further up, the extra load on the tree's upper
# nets delays every flip-flop beneath them by 15 ps. A register file's two
# clock pins on one BUFx12f took 47 ps through it and were the latest sinks
# of core_clk, so they get one buffer each.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_feeds {}
foreach {iterm port} $sram_clocks {
  set name [[$iterm getInst] getName]
  set pin  [[$iterm getMTerm] getName]
  lassign [center [$iterm getBBox]] x y
  set nearest ""
  set distance inf
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net leaf_x leaf_y
    set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_distance < $distance} {
      lassign $leaf nearest near_x near_y
      set distance $leaf_distance
    }
  }
  if {$nearest eq ""} {
    error "no ungated leaf of $port for $name"
  }
  foreach candidate [$nearest getITerms] {
    if {[$candidate isOutputSignal]} {
      set feed [[[$candidate getInst] findITerm A] getNet]
    }
  }

  set suffix [regsub -all {\W} $name _]_$pin
  set buffer [odb::dbInst_create [block] $sram_buffer_master clkbuf_sram_$suffix]
  dict lappend sram_feeds [list $name $port [$feed getName]] $buffer
  $buffer setLocation $near_x $near_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] clknet_sram_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "SRAM clock %-16s %-4s from %-36s %6.2f um from its flip-flop" $name $pin [$feed getName] [microns $distance]]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place
set ::clock_tree_built 1
read_constraints [lindex $timing_modes 0]
estimate_parasitics -placement
check_constraints

# -----------------------------------------------------------------------------
# SRAM clock feeds
# -----------------------------------------------------------------------------

# A leaf's feed net can run 40 um from its driver, and an SRAM buffer at its
# far end clocked the SRAM's pins after every flip-flop (u_gpr_a, 10.6 ps
# after the latest, runs rf_part_release and flat_release). Each SRAM's
# buffers are therefore fed from the tree level, directly or through a branch
# buffer beside that level's driver, whose estimated late arrival at the
# SRAM's pins comes nearest the mean of the flip-flops of its clock. Every
# choice is measured here, none is named.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_port_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

set flop_clock_pins {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set port [clock_port_of [$clock_pin getNet]]
    if {$port ne ""} {
      dict lappend flop_clock_pins $port "[$inst getName]/CLK"
    }
  }
}

proc flop_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [late_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

proc sram_arrival {buffers} {
  set latest 0
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set latest [expr {max($latest, [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
      }
    }
  }
  return $latest
}

# The net that the tree level above a net's driver drives, or "" at a
# port or a clock gate
proc level_above {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return [list $driver [[$driver findITerm A] getNet]]
}

proc feed_buffers {buffers net} {
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  }
}

# A branch buffer beside a tree cell, fed from that cell's input net and
# driving the SRAM buffers
proc add_branch {name master_name beside buffers} {
  set branch [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  $branch setLocation {*}[$beside getLocation]
  $branch setPlacementStatus PLACED
  set net [odb::dbNet_create [block] [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$branch findITerm A] connect [[$beside findITerm A] getNet]
  [$branch findITerm Y] connect $net
  feed_buffers $buffers $net
  return $branch
}

proc remove_branch {branch buffers feed} {
  set net [[$branch findITerm Y] getNet]
  feed_buffers $buffers $feed
  odb::dbInst_destroy $branch
  odb::dbNet_destroy $net
}

set feed_report [open $reports/5_cts_sram_clocks.txt w]
puts $feed_report [format "%-16s %-8s %-40s %-20s %8s %8s %8s %8s" \
  SRAM clock "tree net" branch arrival "flop min" "flop mean" "flop max"]
dict for {key buffers} $sram_feeds {
  lassign $key name port feed_name
  set feed [[block] findNet $feed_name]
  set branch_name clkbuf_sram_[regsub -all {\W} $name _]_branch
  lassign [flop_arrivals [dict get $flop_clock_pins $port]] flop_min flop_mean flop_max

  # The feed net itself, then a branch of each size beside the driver of
  # each of the two levels above it
  set candidates [list [list $feed_name none "" [sram_arrival $buffers]]]
  set net $feed
  for {set level 1} {$level <= 2} {incr level} {
    set above [level_above $net]
    if {$above eq ""} {
      break
    }
    lassign $above beside net
    foreach master_name $clock_buffers {
      set branch [add_branch $branch_name $master_name $beside $buffers]
      estimate_parasitics -placement
      lappend candidates [list [$net getName] $master_name [$beside getName] [sram_arrival $buffers]]
      remove_branch $branch $buffers $feed
    }
  }

  set best ""
  foreach candidate $candidates {
    lassign $candidate net_name master_name beside_name arrival
    puts $feed_report [format "%-16s %-8s %-40s %-20s %8.1f %8.1f %8.1f %8.1f" \
      $name $port $net_name $master_name $arrival $flop_min $flop_mean $flop_max]
    if {$best eq "" || abs($arrival - $flop_mean) < abs([lindex $best 3] - $flop_mean)} {
      set best $candidate
    }
  }
  lassign $best net_name master_name beside_name
  if {$master_name ne "none"} {
    add_branch $branch_name $master_name [[block] findInst $beside_name] $buffers
  }
  estimate_parasitics -placement
  set arrival [sram_arrival $buffers]
  puts $feed_report [format "%-16s %-8s %-40s %-20s %8.1f  chosen" $name $port $net_name $master_name $arrival]
  puts [format "SRAM clock %-16s from %-36s branch %-20s %6.1f ps, flip-flops %.1f to %.1f ps" \
    $name $net_name $master_name $arrival $flop_min $flop_max]
}
close $feed_report

free_mode_ports

# The mode ports are constant in every mode, so placement left their fanout
# unbuffered
repair_design

report_corner_slack "Before repair"

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/5_cts_check.txt
global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supply_pins
estimate_parasitics -placement
report_corner_slack "After repair"
report_clock_skew -setup
report_cts

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/5_cts.odb.tmp
file rename -force $build/5_cts.odb.tmp $build/5_cts.odb
