# -----------------------------------------------------------------------------
# scan.tcl  Scan flip-flops and chains of the top's own logic
# -----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates, buffers and
# inverters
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
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Swap to scan flip-flops
# -----------------------------------------------------------------------------

# scan_replace fails on ASAP7, so each DFFHQNx1 is rebuilt as its scan twin
# SDFHx1 of the same flavour, with SE on scan_en. The test access port stays
# out of scan: its flip-flops on tck keep their cells.
proc swap_scan_flops {excluded_clocks} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    if {[clock_port [$inst findITerm CLK]] in $excluded_clocks} {
      incr kept
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan flip-flops: $swapped swapped to SDFHx1, $kept kept on [join $excluded_clocks]"
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# A flip-flop whose D comes, through buffers and inverters, from another
# clock's register, a partition or a port may be a synchronizer's first
# stage, and so may one named as cdc_sync's first stage. No chain ends on one.
proc foreign_input {inst domain} {
  if {[string match *.meta* [[[$inst findITerm QN] getNet] getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[dict exists $domain $driver]} {
      return [expr {[dict get $domain $driver] ne [dict get $domain $inst]}]
    }
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Ordered by location in bands of four rows, alternating in direction, from
# the west edge eastward along the spine
proc chain_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(floor([ord::dbu_to_microns $x] / $band_height))}]
    set minor [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $minor [$inst getName] $inst]
  }
  set sorted [lsort -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Removes a net that nothing reads, with the tie cells and buffers that drove
# only it
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|INV)} $master]} {
      error "scan: a tied scan output is driven by [$inst getName] ($master)"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Each chain joins the scan flip-flops of one clock, from scan_in[N] to
# scan_out[N], whose tie cell is removed
proc stitch_chains {chains band_height} {
  set block [ord::get_db_block]
  set domain {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain $inst [clock_port [$inst findITerm CLK]]
    }
  }
  set avoid {}
  dict for {inst clock} $domain {
    if {[foreign_input $inst $domain]} {
      dict set avoid $inst 1
    }
  }
  puts "Scan: [dict size $domain] flip-flops, [dict size $avoid] with a foreign input"

  set chained 0
  foreach {chain clock} $chains {
    set flops {}
    dict for {inst inst_clock} $domain {
      if {$inst_clock eq $clock} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      error "scan chain $chain: no flip-flops on $clock"
    }
    set order [chain_order $flops $band_height]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $avoid [lindex $order $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan chain $chain: every flip-flop has a foreign input"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # The RTL ties the top's scan outputs low until the chains exist. The tie
    # and the buffers behind the port go once nothing else reads them.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      remove_unread $tied
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_$index"]
        $output connect $previous
      }
      incr index
    }
    $scan_out connect $previous
    incr chained [llength $order]
    puts "Scan chain $chain on $clock: [llength $order] flip-flops, last [[lindex $order end] getName]"
  }
  if {$chained != [dict size $domain]} {
    error "scan: [expr {[dict size $domain] - $chained}] flip-flops on no chain"
  }
}
