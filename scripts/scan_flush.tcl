# -----------------------------------------------------------------------------
# scan_flush.tcl  Scan chain trace and netlist for the shift simulation
# -----------------------------------------------------------------------------

set database     $::env(DATABASE)
set out_dir      $::env(SCAN_DIR)
set chain_clocks $::env(SCAN_CHAINS)

# A netlist is linked against the kit's abstracts and, at the top, the
# partition's abstract
if {[file extension $database] eq ".v"} {
  source $::env(SCAN_SETTINGS)
  source flow/scripts/libraries.tcl
  foreach lef [concat [kit_lefs $flavours] $::env(SCAN_LEFS)] {
    read_lef $lef
  }
  read_verilog $database
  link_design $top
} else {
  read_db $database
}
set block [ord::get_db_block]

if {[info exists ::env(SCAN_OVERRIDE)] && $::env(SCAN_OVERRIDE) ne ""} {
  puts "Override: $::env(SCAN_OVERRIDE)"
  source $::env(SCAN_OVERRIDE)
}

# Clocks whose flip-flops the level keeps out of scan, such as the test
# access port's tck, from the level's settings
set settings [interp create]
$settings eval [list source $::env(SCAN_SETTINGS)]
set excluded_clocks [$settings eval {expr {[info exists scan_excluded_clocks] ? $scan_excluded_clocks : {}}}]
interp delete $settings

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Chains of the partition, traced in its own netlist: chain, clock, length
# and inversions from its scan_in to its scan_out
set part_cell   [expr {[info exists ::env(SCAN_PART_CELL)] ? $::env(SCAN_PART_CELL) : ""}]
set part_chains {}
if {$part_cell ne ""} {
  set stream [open $::env(SCAN_PART_CHAINS)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] >= 4 && ![string match #* $line]} {
      dict set part_chains [lindex $line 0] [lrange $line 1 3]
    }
  }
  close $stream
}

# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# The input of a single-input buffer, inverter or hold cell, or "" otherwise
proc repeater_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through the tree's buffers and the
# clock gates. An inverted clock is reported with a leading "~".
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {$inverted ? "~$driver" : $driver}]
    } elseif {$kind eq "none"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[set input [repeater_input $inst]] ne ""} {
      set inverted [expr {$inverted ^ [is_inverter $inst]}]
      set iterm $input
    } else {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return "too deep"
}

# Walks back from a net through repeaters to a scan flip-flop's QN, a
# partition's scan_out or an input port. Returns {kind name inversions}, kind
# being flop, port or the reason the walk stopped. A partition chain counts
# as a flop, named INSTANCE/chainN.
proc scan_source {net} {
  global part_cell
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected "" $inversions]
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver $inversions]
    } elseif {$kind eq "none"} {
      return [list undriven [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      return [list flop [$inst getName] $inversions]
    } elseif {$master eq $part_cell && [regexp {^scan_out\[(\d+)\]$} $pin -> chain]} {
      return [list flop "[$inst getName]/chain$chain" $inversions]
    } elseif {[set input [repeater_input $inst]] ne ""} {
      incr inversions [is_inverter $inst]
      set net [$input getNet]
    } else {
      return [list "driven by [$inst getName] ($master)" "" $inversions]
    }
  }
  return [list "too deep" "" $inversions]
}

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------

# Every element of a chain, a flip-flop or a partition chain, with its clock,
# its length and the element before it
set domain        {}
set predecessor   {}
set inversion     {}
set size          {}
set own_inversion {}
proc add_element {name clock scan_in length inversions} {
  global domain predecessor inversion size own_inversion
  dict set domain $name $clock
  dict set size $name $length
  dict set own_inversion $name $inversions
  lassign [scan_source [$scan_in getNet]] kind source before
  dict set inversion $name $before
  if {$kind eq "flop"} {
    dict set predecessor $name $source
  } elseif {$kind eq "port"} {
    dict set predecessor $name "port $source"
  } else {
    fail "$name: scan input $kind"
  }
}

# The test access port is built from the set-reset flip-flops and is kept out
# of the chains
set flops      0
set segments   0
set partitions 0
set non_scan   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    add_element [$inst getName] [clock_source [$inst findITerm CLK]] [$inst findITerm SI] 1 1
    incr flops
  } elseif {$master eq $part_cell} {
    incr partitions
    dict for {chain entry} $part_chains {
      lassign $entry clock length inversions
      set clock_pin [$inst findITerm $clock]
      set scan_in   [$inst findITerm "scan_in\[$chain\]"]
      if {$clock_pin eq "NULL" || $scan_in eq "NULL"} {
        fail "[$inst getName]: no pin $clock or scan_in\[$chain\]"
        continue
      }
      add_element "[$inst getName]/chain$chain" [clock_source $clock_pin] $scan_in $length $inversions
      incr segments
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]
             && [clock_source [$inst findITerm CLK]] ni $excluded_clocks} {
    lappend non_scan [$inst getName]
  }
}
puts "Scan flip-flops: $flops"
if {$part_cell ne ""} {
  puts "Partition chains: $segments in $partitions instances of $part_cell"
}
if {[llength $non_scan]} {
  fail "[llength $non_scan] flip-flops are not scan cells, first [lrange $non_scan 0 4]"
}

set successor {}
dict for {name source} $predecessor {
  if {[dict exists $successor $source]} {
    fail "$source drives the SI of both [dict get $successor $source] and $name"
  }
  dict set successor $source $name
}

# -----------------------------------------------------------------------------
# Chains, from scan_out back to scan_in
# -----------------------------------------------------------------------------

set chained {}
set chain_file [open $out_dir/chains.txt w]
puts $chain_file "# chain clock length inversions first last"
foreach {chain clock} $chain_clocks {
  set scan_in  "scan_in\[$chain\]"
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    fail "chain $chain: no port scan_out\[$chain\]"
    continue
  }

  lassign [scan_source [$scan_out getNet]] kind current inversions
  if {$kind ne "flop"} {
    fail "chain $chain: scan_out\[$chain\] traced to $kind $current"
    continue
  }

  set order {}
  set seen  {}
  while {1} {
    if {[dict exists $seen $current]} {
      fail "chain $chain: loop at $current"
      break
    }
    dict set seen $current 1
    set order [linsert $order 0 $current]
    incr inversions [expr {[dict get $own_inversion $current] + [dict get $inversion $current]}]
    if {![dict exists $predecessor $current]} {
      break
    }
    set current [dict get $predecessor $current]
    if {[string match "port *" $current]} {
      break
    }
  }
  if {$current ne "port $scan_in"} {
    fail "chain $chain: starts at $current, not at $scan_in"
  }

  set length  0
  set foreign 0
  foreach name $order {
    incr length [dict get $size $name]
    if {[dict get $domain $name] ne $clock} {
      if {$foreign < 5} {
        fail "chain $chain: $name is clocked by [dict get $domain $name], not $clock"
      }
      incr foreign
    }
    if {[dict exists $chained $name]} {
      fail "chain $chain: $name is already on chain [dict get $chained $name]"
    }
    dict set chained $name $chain
  }
  if {$foreign > 5} {
    fail "chain $chain: [expr {$foreign - 5}] more flip-flops of another clock"
  }

  puts [format "Chain %d  %-9s %5d flip-flops, %5d inversions, %s -> %s" \
    $chain $clock $length $inversions [lindex $order 0] [lindex $order end]]
  puts $chain_file "$chain $clock $length $inversions [lindex $order 0] [lindex $order end]"
  set order_file [open $out_dir/chain_$chain.txt w]
  puts $order_file [join $order \n]
  close $order_file
}
close $chain_file

set off_chain [expr {[dict size $domain] - [dict size $chained]}]
if {$off_chain} {
  set listed 0
  dict for {name source} $domain {
    if {![dict exists $chained $name] && $listed < 5} {
      fail "$name ($source) is on no chain"
      incr listed
    }
  }
  fail "$off_chain scan flip-flops on no chain"
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

write_verilog $out_dir/netlist.v

if {$failures} {
  puts "Trace: FAIL ($failures problems)"
  exit 1
}
puts "Trace: PASS"
