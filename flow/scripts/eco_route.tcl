# -----------------------------------------------------------------------------
# eco_route.tcl  Detailed route of the nets that an ECO reopened
# -----------------------------------------------------------------------------
#
# The router cannot be told to route some nets and keep the rest: nets that
# still have wires and guides are routed again over their old wires, and
# nets with wires but no guides are ripped up where they meet a violation,
# which stops it on pins without an access point (DRT-1231). So every
# routed net that the ECO did not reopen is held as a special net, whose
# shapes the router treats as fixed, in a scratch copy of the database. The
# router then routes only the reopened nets, whose wires are copied back
# into the ECO database, opcode by opcode. Both databases come from the same
# file, so nets, pins, layers and vias are found again by name.

# Every routed signal or clock net outside the list becomes special, with
# its wire's shapes as special boxes, and loses its guides. Returns the
# number of nets held.
proc eco_hold_nets {block reopened} {
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reopened [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set item  [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          if {[$shape getTechVia] ne "NULL"} {
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $item

    # The path shapes leave out the patches, which are taken from the
    # opcodes, relative to the last point on the current layer
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode == 4} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == 5} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == 8} {
        lassign [eco_rect $wire [$decoder getJunctionId]] x1 y1 x2 y2
        odb::dbSBox_create $swire [$decoder getLayer] \
          [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
      }
    }
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

# Copies the wire of a net in one block to the net of the same name in
# another block of the same origin
proc eco_copy_wire {source_net target_block} {
  set name   [$source_net getName]
  set target [$target_block findNet $name]
  if {$target eq "NULL"} {
    error "eco_copy_wire: no net $name in the ECO database"
  }
  set tech [[$target_block getDb] getTech]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set source_wire [$source_net getWire]
  if {$source_wire eq "NULL"} {
    error "eco_copy_wire: net $name was not routed"
  }

  set decoder [odb::new_dbWireDecoder]
  set encoder [odb::new_dbWireEncoder]
  $decoder begin $source_wire
  $encoder begin [odb::dbWire_create $target]
  set junctions {}
  set done 0
  while {!$done} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        # PATH, with the rule that may follow it
        set layer [eco_layer $tech [$decoder getLayer]]
        set type  [$decoder getWireType]
        if {[$decoder peek] == 11} {
          $decoder next
          $encoder newPath $layer $type [eco_rule $target_block [$decoder getRule]]
        } else {
          $encoder newPath $layer $type
        }
      }
      1 {
        # JUNCTION: a branch from an earlier point
        set from [dict get $junctions [$decoder getJunctionValue]]
        set type [$decoder getWireType]
        if {[$decoder peek] == 11} {
          $decoder next
          $encoder newPath $from $type [eco_rule $target_block [$decoder getRule]]
        } else {
          $encoder newPath $from $type
        }
      }
      2 {
        # SHORT
        set from [dict get $junctions [$decoder getJunctionValue]]
        $encoder newPathShort $from [eco_layer $tech [$decoder getLayer]] [$decoder getWireType]
      }
      3 {
        # VWIRE
        set from [dict get $junctions [$decoder getJunctionValue]]
        $encoder newPathVirtualWire $from [eco_layer $tech [$decoder getLayer]] [$decoder getWireType]
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
      }
      6 {
        set via [$target_block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "eco_copy_wire: via [[$decoder getVia] getName] of net $name is not in the ECO database"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      8 {
        $encoder addRect {*}[eco_rect $source_wire [$decoder getJunctionId]]
      }
      9 {
        set iterm [$decoder getITerm]
        set inst  [$target_block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$target_block findBTerm [[$decoder getBTerm] getName]]
      }
      11 {
        error "eco_copy_wire: a rule without a path in net $name"
      }
      12 {
        set done 1
      }
      default {
        error "eco_copy_wire: opcode $opcode in net $name"
      }
    }
  }
  $encoder end
  odb::delete_dbWireDecoder $decoder
  odb::delete_dbWireEncoder $encoder

  # The copy must have the original's shapes and opcodes
  set target_wire [$target getWire]
  if {[$source_wire count] != [$target_wire count] || [$source_wire length] != [$target_wire length]} {
    error "eco_copy_wire: the copy of net $name has other shapes"
  }
}

# A patch's corners relative to the last point: the four words from its
# opcode on. The decoder's own getRect takes references, which Tcl cannot
# pass.
proc eco_rect {wire index} {
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

proc eco_layer {tech layer} {
  set found [$tech findLayer [$layer getName]]
  if {$found eq "NULL"} {
    error "eco_copy_wire: no layer [$layer getName]"
  }
  return $found
}

proc eco_rule {block rule} {
  set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
  if {$ndr eq "NULL"} {
    error "eco_copy_wire: no rule [[$rule getNonDefaultRule] getName]"
  }
  set layer [[[$block getDb] getTech] findLayer [[$rule getLayer] getName]]
  set found [$ndr getLayerRule $layer]
  if {$found eq "NULL"} {
    error "eco_copy_wire: rule [$ndr getName] has no [$layer getName]"
  }
  return $found
}

# Signal nets with a pin on a cell within margin (dbu) of a changed cell.
# Held as special, they left the router no room beside the new cells' pins
# on M2 (shorts and spacing that no pass cleared), so they are routed again
# with the changed nets and keep their global-route guides.
proc eco_neighbour_nets {block changed margin} {
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
          && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Access points that the first route left in the database. The router's
# writer crashes on them once nets are held as special, while a database
# without them (read from DEF, say) routes, so they are cleared and the
# router computes them again.
proc eco_clear_access_points {block} {
  set indices {}
  foreach inst [$block getInsts] {
    dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master used} $indices {
    foreach index [dict keys $used] {
      $master clearPinAccess $index
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# The whole ECO route: the scratch session's database holds the reopened
# nets, unrouted with guides. The routed nets are copied into the database
# read again from eco_file, which is written to out_file.
proc eco_route {eco_file out_file reopened_names iterations drc_report} {
  set block [ord::get_db_block]
  set reopened {}
  foreach name $reopened_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      error "eco_route: reopened net $name still has a wire"
    }
    dict set reopened $name $net
  }
  eco_clear_access_points $block
  set held [eco_hold_nets $block $reopened]
  puts "ECO route: $held nets held as special, [dict size $reopened] nets to route"

  detailed_route \
    -droute_end_iter $iterations \
    -output_drc $drc_report \
    -verbose 1

  set unrouted {}
  dict for {name net} $reopened {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
  }

  # The routed scratch database is kept until the copy has been written, so
  # that a copy that fails can be made again without routing
  write_db [file rootname $out_file]_scratch.odb

  set target_db [odb::dbDatabase_create]
  odb::read_db $target_db $eco_file
  set target_block [[$target_db getChip] getBlock]
  dict for {name net} $reopened {
    if {[$net getWire] ne "NULL"} {
      eco_copy_wire $net $target_block
    }
  }
  odb::write_db $target_db $out_file.tmp
  file rename -force $out_file.tmp $out_file
  odb::dbDatabase_destroy $target_db
  file delete [file rootname $out_file]_scratch.odb
}
