# -----------------------------------------------------------------------------
# floorplan.tcl  Cluster top die, partitions, rows and pins
# -----------------------------------------------------------------------------

source flow/scripts/common.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_lef $::env(PART_LEF)
read_verilog $build/1_synth.v
link_design rf_cluster

set part_master [[ord::get_db] findMaster $part_cell]
set lef_width   [ord::dbu_to_microns [$part_master getWidth]]
set lef_height  [ord::dbu_to_microns [$part_master getHeight]]
if {abs($lef_width - $part_width) > 0.001 || abs($lef_height - $part_height) > 0.001} {
  error "floorplan: $part_cell abstract is $lef_width x $lef_height um, settings.tcl plans\
    $part_width x $part_height um; update part_width, part_height and rerun make_bumps.tcl"
}

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops $scan_excluded_clocks

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# South row in R0 and north row in MX, so every spine edge faces the spine.
# Partition k and k + 4 share column k.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $part_cell} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 2 * $columns} {
  error "floorplan: found [llength $partitions] instances of $part_cell, expected [expr {2 * $columns}]"
}

# The partition's pins lie on its own M5 tracks, so each origin must fall on
# the top's M5 track pitch as well as on the site width. Off the tracks, every
# wire to a pin breaks the rectangle and spacing rules.
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set track_pitch [lindex [[[block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
set site_width  [[[lindex [[block] getRows] 0] getSite] getWidth]
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set origin_step [expr {$track_pitch * $site_width / [gcd $track_pitch $site_width]}]

set north_y [expr {$south_margin + $part_height + $spine}]
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % $columns}]
  set x [expr {$west_strip + $column * ($part_width + $channel)}]
  set x [expr {round($x * $dbu / $origin_step) * $origin_step / double($dbu)}]
  if {$index < $columns} {
    place_macro -macro_name $name -location [list $x $south_margin] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
  set inst [[block] findInst $name]
  $inst setPlacementStatus FIRM
  if {[lindex [$inst getLocation] 0] % $origin_step} {
    error "floorplan: $name at x [lindex [$inst getLocation] 0] dbu, off the $origin_step dbu step"
  }
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell \
  -distance       $tap_pitch \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc partition_span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Engine k beside partition k: south edge for 0 to 3, north edge for 4 to 7
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  lassign [partition_span $name] x_min x_max
  set edge [expr {$index < $columns ? "bottom" : "top"}]
  set_io_pin_constraint -region $edge:$x_min-$x_max -pin_names [port_names "eng${index}_*"]
}

# Buses and configuration at the spine's height on the west edge
set spine_low  [expr {$south_margin + $part_height}]
set spine_high [expr {$spine_low + $spine}]
set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [concat [port_names push*] [port_names pull*]]

# Test ports on the west edge of the south half
set test_low  [expr {$south_margin + 10.0}]
set test_high [expr {$spine_low - 2.0}]
set_io_pin_constraint -region left:$test_low-$test_high \
  -pin_names [concat {tck tms tdi tdo trst_n test_mode scan_en} [port_names scan_*]]

# Clocks and resets at the southwest corner
set_io_pin_constraint -region left:[expr {$core_margin + 1.0}]-[expr {$core_margin + 4.0}] \
  -pin_names {core_clk bus_clk core_rst_n bus_rst_n}

place_pins \
  -hor_layers $pin_h_layers \
  -ver_layers $pin_v_layers \
  -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 0

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------

set report [open $reports/floorplan.txt w]
puts $report [format "die              %.3f x %.3f um" $die_width $die_height]
foreach name $partitions {
  set inst [[ord::get_db_block] findInst $name]
  set box  [$inst getBBox]
  puts $report [format "%-16s %-3s (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Channels between neighbours in each row
foreach row [list [lrange $partitions 0 [expr {$columns - 1}]] [lrange $partitions $columns end]] {
  for {set column 1} {$column < $columns} {incr column} {
    set west [[[block] findInst [lindex $row [expr {$column - 1}]]] getBBox]
    set east [[[block] findInst [lindex $row $column]] getBBox]
    set gap  [microns [expr {[$east xMin] - [$west xMax]}]]
    puts $report [format "channel          %s to %s  %.3f um" \
      [lindex $row [expr {$column - 1}]] [lindex $row $column] $gap]
    if {$gap <= 0.0 || $gap > $max_channel} {
      close $report
      error "floorplan: channel of $gap um between [lindex $row [expr {$column - 1}]] and [lindex $row $column]"
    }
  }
}
set south_top [microns [[[[block] findInst [lindex $partitions 0]] getBBox] yMax]]
set north_low [microns [[[[block] findInst [lindex $partitions $columns]] getBBox] yMin]]
puts $report [format "spine            %.3f um" [expr {$north_low - $south_top}]]
close $report

write_db $build/2_floorplan.odb
