# -----------------------------------------------------------------------------
# clock_balance.tcl  Delay the early leaves of a built clock tree (experiment)
# -----------------------------------------------------------------------------

# The tree builder gives the clock gates' branches one buffer level less than
# the free ones, and spreads the leaves of each kind over about 35 ps at SS on
# global-route parasitics. Each leaf net whose latest sink arrives more than
# the window ahead of the tree's latest flip-flop gets one buffer between its
# driver and all its sinks, which moves its sinks later by one buffer delay
# and leaves the insertion unchanged. Arrivals are read on the parasitics in
# place (late, the slowest corner loaded).
#
# Not part of the flow. Run clock_tree_balance tried it at the end of the
# partition's clock tree stage, on a global route made there, and the tree's
# spread grew from 83.2 to 94.1 ps: one buffer moved a leaf by 35 to 40 ps,
# as much as the whole spread. The hook it ran with is in that run's record.

# Leaf nets of the clock, each with its sink pins and their latest arrival
proc clock_leaves {clock} {
  global sram_masters sram_clock_pins
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pins CLK
    } elseif {$master in $sram_masters} {
      set pins $sram_clock_pins
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set sta_pin [get_pins [$inst getName]/$pin]
      set clocks {}
      foreach found [get_property $sta_pin clocks] {
        lappend clocks [get_name $found]
      }
      if {$clock ni $clocks} {
        continue
      }
      set late [get_property $sta_pin arrival_max_rise]
      if {![string is double -strict $late]} {
        continue
      }
      dict lappend leaves [$net getName] [list $iterm $late [expr {$master in $sram_masters}]]
    }
  }
  return $leaves
}

# Returns the number of buffers inserted
proc balance_clock_leaves {clock window buffer_cell} {
  set leaves [clock_leaves $clock]
  set latest -1e9
  dict for {net sinks} $leaves {
    foreach sink $sinks {
      lassign $sink pin late sram
      if {!$sram} {
        set latest [expr {max($latest, $late)}]
      }
    }
  }
  set inserted 0
  set moved 0
  dict for {net sinks} $leaves {
    set leaf_latest -1e9
    set pins {}
    set has_sram 0
    foreach sink $sinks {
      lassign $sink pin late sram
      set leaf_latest [expr {max($leaf_latest, $late)}]
      lappend pins $pin
      if {$sram} {
        set has_sram 1
      }
    }
    if {$has_sram || $leaf_latest >= $latest - $window} {
      continue
    }
    # The tree's own buffers are placed by odb, as insert_buffer crashes in
    # the legaliser here; detailed placement legalises them afterwards
    set old_net [[ord::get_db_block] findNet $net]
    set x 0
    set y 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $buffer_cell] clkbal_$inserted]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create [ord::get_db_block] clkbal_net_$inserted]
    $new_net setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    incr inserted
    incr moved [llength $pins]
  }
  puts [format "Clock balance %s: latest flip-flop %.1f ps, window %.1f ps, %d leaf nets buffered, %d sinks" \
    $clock $latest $window $inserted $moved]
  return $inserted
}
