# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, taps and scan flip-flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_design $build/1_synth.v

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------

# scan_replace fails on ASAP7, so each DFFHQNx1 is rebuilt as its scan twin
# SDFHx1 of the same flavour, with SE on scan_en. SI is joined when the chains
# are stitched after placement.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flip-flops: $swapped swapped to SDFHx1"

# Remove a net that feeds nothing, with the cells that only drove it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# The RTL ties scan_out low. The ties go now, while no timer state refers to
# them, and the ports are joined to the chains after placement.
foreach bterm [[block] getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [set tied [$bterm getNet]] ne "NULL"} {
    $bterm disconnect
    remove_dangling $tied
  }
}

set remaining 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "Not a scan flip-flop: [$inst getName] ([$master getName])"
    incr remaining
  }
}
if {$remaining} {
  error "$remaining registers have no scan twin"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The core is sized for the target utilization of the synthesized cells
# after the scan swap and the macros. Hold buffers, clock trees and repair
# come later and raise the routed figure above it.
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area + $macro_area}]

foreach lib [[ord::get_db] getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]

# A level whose outline is frozen keeps it, since the level above places it
# at that size
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area   [expr {$placed_area / $utilization}]
  set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set channel [open $reports/2_floorplan_outline.txt w]
foreach {label value} [list \
    "cells after scan swap, um2"       $cell_area \
    "macros, um2"                      $macro_area \
    "placed area, um2"                 $placed_area \
    "utilization target"               $utilization \
    "core width, um"                   $core_width \
    "core height, um"                  $core_height \
    "core area, um2"                   [expr {$core_width * $core_height}] \
    "utilization at this core"         [expr {$placed_area / ($core_width * $core_height)}] \
    "die width, um"                    $die_width \
    "die height, um"                   $die_height] {
  puts $channel [format "%-34s %12.4f" $label $value]
}
close $channel
puts [exec cat $reports/2_floorplan_outline.txt]

initialize_floorplan \
  -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core   [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Origins are kept on the pitch of the tracks of the macros' pin layer, so
# that their M4 pins line up with the routing tracks, and on the manufacturing
# grid.
set tech     [[ord::get_db] getTech]
set macro_track_pitch [microns [lindex [[[block] findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]]
proc on_track {value pitch {round floor}} {
  set tolerance [expr {$round eq "floor" ? 1e-6 : -1e-6}]
  set tracks [tcl::mathfunc::$round [expr {$value / $pitch + $tolerance}]]
  return [expr {round($tracks * $pitch * 1000) / 1000.0}]
}

set macro_by_role {}
foreach {pattern column role orient} $macro_places {
  set matches {}
  foreach inst [sram_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro pattern $pattern matches [llength $matches] instances"
  }
  set inst   [lindex $matches 0]
  set width  [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  switch -- $column {
    west  { set x $core_x0 }
    east  { set x [expr {$core_x1 - $width}] }
    inner {
      set rtf_b [dict get $macro_by_role east rtf]
      set x [expr {[dict get $rtf_b x] - $wtf_clearance - $width}]
    }
  }
  switch -- $role {
    gpr { set y [on_track [expr {$core_y0 + $gpr_offset}] $macro_track_pitch] }
    rtf {
      set gpr [dict get $macro_by_role $column gpr]
      set y [on_track [expr {[dict get $gpr y] + [dict get $gpr height] + $column_gap}] $macro_track_pitch ceil]
    }
    wtf {
      set rtf_b [dict get $macro_by_role east rtf]
      set y [on_track [expr {[dict get $rtf_b y] + [dict get $rtf_b height] - $height}] $macro_track_pitch]
    }
  }
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set macro_by_role $column $role [dict create \
    x [microns [$box xMin]] y [microns [$box yMin]] width $width height $height]
  puts [format "Macro %-28s %-4s at (%8.3f, %8.3f)" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Ports are spread by group over the span between the macro columns, each on
# a track of the pin layer. Snapping to the track moves a pin by up to half a
# pitch, so the spread keeps one pitch more than the minimum step.
set layer       [$tech findLayer $pin_layer]
lassign [[[block] findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set pin_offset  [microns $track_origin]
set pin_pitch   [microns $track_step]
set pin_width   [microns [$layer getWidth]]
set span_x0 [expr {$core_x0 + [dict get $macro_by_role west gpr width] + $macro_halo}]
set span_x1 [expr {$core_x1 - [dict get $macro_by_role east gpr width] - $macro_halo}]

set ports_by_name [lsort -dictionary [lmap bterm [[block] getBTerms] {$bterm getName}]]
set placed_ports {}
foreach {edge groups} [list south $south_pins north $north_pins] {
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set start $span_x0
  foreach {group share patterns} $groups {
    set ports {}
    foreach pattern $patterns {
      set matched 0
      foreach name $ports_by_name {
        if {[string match $pattern $name] && $name ni $placed_ports} {
          lappend ports $name
          lappend placed_ports $name
          incr matched
        }
      }
      if {!$matched} {
        error "pin pattern $pattern of group $group matches no port"
      }
    }
    set length [expr {$share * ($span_x1 - $span_x0)}]
    set step   [expr {$length / [llength $ports]}]
    if {$step < $pin_min_step + $pin_pitch} {
      error "group $group: [llength $ports] pins on [format %.2f $length] um"
    }
    set index 0
    foreach port $ports {
      set x [expr {$start + ($index + 0.5) * $step}]
      set x [expr {$pin_offset + round(($x - $pin_offset) / $pin_pitch) * $pin_pitch}]
      place_pin -pin_name $port -layer $pin_layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary -placed_status
      incr index
    }
    puts [format "Pins %-10s %-5s %4d pins from %7.2f to %7.2f um" $group $edge [llength $ports] $start [expr {$start + $length}]]
    set start [expr {$start + $length}]
  }
}

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getName] ni $placed_ports} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports in no pin group: $unplaced"
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell \
  -distance $tap_pitch \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/2_floorplan.odb.tmp
file rename -force $build/2_floorplan.odb.tmp $build/2_floorplan.odb
