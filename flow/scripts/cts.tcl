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
