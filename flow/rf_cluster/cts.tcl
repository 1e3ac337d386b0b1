# -----------------------------------------------------------------------------
# cts.tcl  Cluster top clock trunks, leaf trees and repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

open_stage $build/4_place.odb
read_constraints
set_layers
estimate_parasitics -placement
file delete $reports/5_cts_timing.txt

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

create_ndr -name $trunk_ndr -width $trunk_width -spacing $trunk_spacing

# -----------------------------------------------------------------------------
# Trunk procedures
# -----------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_nets   {}
set trunk_insts  {}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y input output} {
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Repeaters from the input net through every point, the last point driving
# the returned net
proc repeat {name input points} {
  global trunk_master trunk_nets trunk_insts
  set net $input
  set index 0
  foreach {x y} $points {
    set output [new_net ${name}_$index]
    lappend trunk_insts [new_buffer ${name}_rep_$index $trunk_master $x $y $net $output]
    lappend trunk_nets $output
    set net $output
    incr index
  }
  return $net
}

# Points from one end to the other, at most trunk_step apart, with or
# without the start
proc leg {x0 y0 x1 y1 with_start} {
  global trunk_step
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $trunk_step)))}]
  set points {}
  for {set step [expr {$with_start ? 0 : 1}]} {$step <= $count} {incr step} {
    lappend points [expr {$x0 + ($x1 - $x0) * $step / double($count)}] \
                   [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
  }
  return $points
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------

# Every sink leaves the port net. Partition pins go to leaf buffers of
# their column and the top's flip-flops to the tap net of the nearest column.
set tap_master [[ord::get_db] findMaster $tap_buffer]
set tap_nets   {}
set taps       {}
set column_leaves {}
foreach {clock x_north y_east} $trunks {
  set port_net [[[block] findBTerm $clock] getNet]
  lassign [pin_center [lindex [[[block] findBTerm $clock] getBPins] 0]] port_x port_y

  set part_pins {}
  set flop_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $part_cell} {
      lappend part_pins $iterm
    } else {
      lappend flop_pins $iterm
    }
    $iterm disconnect
  }

  set columns_x {}
  foreach iterm $part_pins {
    lappend columns_x [lindex [pin_center $iterm] 0]
  }
  set columns_x [lsort -real -unique $columns_x]
  if {[llength $columns_x] != 4} {
    error "$clock: partition pins in [llength $columns_x] columns, expected 4"
  }
  set center [expr {([lindex $columns_x 0] + [lindex $columns_x end]) / 2}]
  set halves [list [expr {([lindex $columns_x 0] + [lindex $columns_x 1]) / 2}] \
                   [expr {([lindex $columns_x 2] + [lindex $columns_x 3]) / 2}]]

  # North on M7 and east on M6 to the middle of the columns
  set north  [repeat ${clock}_north $port_net [leg $x_north $port_y $x_north $y_east 1]]
  set middle [repeat ${clock}_east $north [leg $x_north $y_east $center $y_east 0]]

  # Binary split to the columns, each column feeding the leaf buffers of
  # both its partitions. With both columns' leaf buffers and the tap heads on one
  # half net, the column without a tap (column 3 of core_clk, with none of
  # the top's flip-flops nearest to it) was clocked 9 to 12 ps ahead of the
  # others (run clock_column_trim). Each column therefore has a driver of
  # its own at the split, so that the two columns of a half are mirror
  # images, and the tap heads of the top's flip-flops hang on the half net
  # at the split. The column's leaf buffers stand midway between its two
  # partition pins.
  foreach half {0 1} half_x $halves {
    set half_net [repeat ${clock}_half$half $middle [leg $center $y_east $half_x $y_east 0]]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set column_x [lindex $columns_x $column]
      set column_pins {}
      set pins_y {}
      foreach iterm $part_pins {
        if {abs([lindex [pin_center $iterm] 0] - $column_x) < 1e-3} {
          lappend column_pins $iterm
          lappend pins_y [lindex [pin_center $iterm] 1]
        }
      }
      set leaf_y [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
      set feed [repeat ${clock}_column$column $half_net [list $half_x $y_east]]

      # One leaf buffer for each partition pin, so that every leaf net has
      # two pins and no topology to choose. With one leaf buffer driving
      # both pins of a column, the router fed column 1's north pin from its
      # south pin (29.4 um of M7 against 14.9 um at the other columns), and
      # u_part5 came 15.7 ps after the earliest partition in the routed top
      # (run capture_hold, section 6).
      set leaves {}
      set by_y [lsort -real -index 1 [lmap iterm $column_pins {list $iterm [lindex [pin_center $iterm] 1]}]]
      foreach iterm [lmap pair $by_y {lindex $pair 0}] {
        set leaf [new_net ${clock}_column${column}_leaf[llength $leaves]]
        lappend trunk_insts [new_buffer ${clock}_column${column}_leaf[llength $leaves]_buffer \
          $trunk_master $column_x $leaf_y $feed $leaf]
        lappend trunk_nets $leaf
        $iterm connect $leaf
        lappend leaves [$leaf getName]
      }
      dict set column_leaves $clock $column $leaves

      set tap [new_net ${clock}_tap$column]
      set head [new_buffer ${clock}_tap${column}_head $tap_master $half_x $y_east $half_net $tap]
      lappend tap_nets $tap
      dict set taps $clock $column [dict create head $head x $column_x]
    }
  }

  foreach iterm $flop_pins {
    set x [lindex [pin_center $iterm] 0]
    set nearest 0
    foreach column {1 2 3} {
      if {abs($x - [lindex $columns_x $column]) < abs($x - [lindex $columns_x $nearest])} {
        set nearest $column
      }
    }
    $iterm connect [[block] findNet ${clock}_tap$nearest]
  }

  # A column with none of the top's flip-flops nearest to it keeps no tap
  dict for {column tap} [dict get $taps $clock] {
    set tap_net [[block] findNet ${clock}_tap$column]
    if {[llength [$tap_net getITerms]] > 1} {
      continue
    }
    set head [dict get $tap head]
    set tap_nets [lsearch -all -inline -not -exact $tap_nets $tap_net]
    odb::dbInst_destroy $head
    odb::dbNet_destroy $tap_net
    dict unset taps $clock $column
  }

  # Where the halves keep different numbers of taps, the lighter half net
  # clocked its columns 10 ps early at the tree's estimate, so each half's
  # tap heads move behind one tap driver at the split
  set heads [dict create 0 {} 1 {}]
  dict for {column tap} [dict get $taps $clock] {
    dict lappend heads [expr {$column / 2}] [dict get $tap head]
  }
  if {[llength [dict get $heads 0]] != [llength [dict get $heads 1]]} {
    foreach half {0 1} half_x $halves {
      if {![llength [dict get $heads $half]]} {
        error "$clock: half $half feeds none of the top's flip-flops, and its half net would be lighter"
      }
      set half_net [[[lindex [dict get $heads $half] 0] findITerm A] getNet]
      set feed [new_net ${clock}_taps$half]
      new_buffer ${clock}_taps${half}_driver $trunk_master $half_x $y_east $half_net $feed
      foreach head [dict get $heads $half] {
        [$head findITerm A] disconnect
        [$head findITerm A] connect $feed
      }
    }
    puts "$clock: tap heads behind a tap driver at each split"
  }
  puts [format "%s: %d partition pins, %d flip-flops on %d taps" \
    $clock [llength $part_pins] [llength $flop_pins] [dict size [dict get $taps $clock]]]
}

# The port nets keep the default rule. Wide wires on the two corner pins,
# 128 nm apart, broke Rect Only and M6 spacing at the die's edge.
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_ndr -net [$net getName]
}

# Trunk and tap buffers are legalized once and then held in place
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
puts "Trunks: [llength $trunk_insts] repeaters, [llength $trunk_nets] nets on $trunk_ndr"

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------

# tck has its own small tree from the port, and one behind the inverter that
# clocks the falling-edge stage
set tck_nets [list tck]
foreach iterm [[[block] findNet tck] getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend tck_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
  }
}

clock_tree_synthesis \
  -clk_nets [concat [lmap net $tap_nets {$net getName}] $tck_nets] \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -apply_ndr none

# -----------------------------------------------------------------------------
# Top flip-flops level with the partitions' flip-flops
# -----------------------------------------------------------------------------

# The partition's view gives the delay from its clock pin to its earliest
# and latest flip-flops as min_ and max_clock_tree_path. The top's flip-flops
# are aimed at the middle of the two.
proc part_latency {lib pin} {
  set text [read [set file [open $lib]]]
  close $file
  set latencies {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {pin\("%s"\) \{.*?%s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $pin $type]
    if {![regexp $pattern $text -> latency]} {
      error "no $type for $pin in $lib"
    }
    lappend latencies $latency
  }
  return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay buffers between the half net and the tap head, coarse ones first
# and fine ones after them
set delay_masters [dict create \
  coarse [[ord::get_db] findMaster $delay_buffer] \
  fine   [[ord::get_db] findMaster $fine_delay_buffer]]
proc set_stages {clock column kind count} {
  global taps delay_masters
  set head   [dict get $taps $clock $column head]
  set stages [dict get $taps $clock $column $kind]
  while {[llength $stages] < $count} {
    set input [[$head findITerm A] getNet]
    set name ${clock}_tap${column}_${kind}[llength $stages]
    set net [new_net $name]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    lassign [pin_center [$head findITerm A]] x y
    lappend stages [new_buffer $name [dict get $delay_masters $kind] $x $y $input $net]
  }
  while {[llength $stages] > $count} {
    set last [lindex $stages end]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $last} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set stages [lrange $stages 0 end-1]
  }
  dict set taps $clock $column $kind $stages
}

# Gap in ps between a partition's flip-flops and the top's on one column
proc column_gap {clock column} {
  global part_cell
  set part_arrivals {}
  foreach leaf [dict get $::column_leaves $clock $column] {
    foreach iterm [[[block] findNet $leaf] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $part_cell} {
        lappend part_arrivals [arrival $iterm]
      }
    }
  }
  set flop_arrivals {}
  foreach iterm [column_flops $clock $column] {
    lappend flop_arrivals [arrival $iterm]
  }
  set latency [part_latency $::env(PART_LIB) $clock]
  return [expr {[mean $part_arrivals] + $latency - [mean $flop_arrivals]}]
}

# Flip-flop clock pins below a tap net, through the tree's buffers
proc column_flops {clock column} {
  set found {}
  set nets [list [[block] findNet ${clock}_tap$column]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $iterm
      } else {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set_propagated_clock [all_clocks]

# Each kind of stage is measured by adding one to every column. Coarse
# stages then fill the gap from below, and fine stages round off the rest.
proc measure_gaps {} {
  global taps
  estimate_parasitics -placement
  set gaps {}
  dict for {clock columns} $taps {
    dict for {column tap} $columns {
      dict set gaps $clock $column [column_gap $clock $column]
    }
  }
  return $gaps
}

proc fill_gaps {kind rounding} {
  global taps max_delay_stages
  set before [measure_gaps]
  dict for {clock columns} $taps {
    dict for {column tap} $columns {
      set_stages $clock $column $kind [expr {[llength [dict get $taps $clock $column $kind]] + 1}]
    }
  }
  set after [measure_gaps]
  dict for {clock columns} $taps {
    dict for {column tap} $columns {
      set gap   [dict get $before $clock $column]
      set delay [expr {max(1.0, $gap - [dict get $after $clock $column])}]
      set count [expr {$rounding eq "floor" ? floor($gap / $delay) : round($gap / $delay)}]
      set count [expr {max(0, min($max_delay_stages, int($count)))}]
      set_stages $clock $column $kind $count
    }
  }
}

dict for {clock columns} $taps {
  dict for {column tap} $columns {
    dict set taps $clock $column coarse {}
    dict set taps $clock $column fine {}
  }
}
fill_gaps coarse floor
fill_gaps fine round

estimate_parasitics -placement
set balance [open $reports/5_cts_balance.txt w]
dict for {clock columns} $taps {
  dict for {column tap} $columns {
    set line [format "%-8s column %d  coarse %2d  fine %2d  partition flip-flops less top flip-flops %7.1f ps" \
      $clock $column [llength [dict get $taps $clock $column coarse]] \
      [llength [dict get $taps $clock $column fine]] [column_gap $clock $column]]
    puts $line
    puts $balance $line
  }
}

# Arrival at the partitions' clock pins, which the columns must share
foreach {clock x_north y_east} $trunks {
  set arrivals {}
  for {set column 0} {$column < 4} {incr column} {
    set pins {}
    foreach leaf [dict get $column_leaves $clock $column] {
      foreach iterm [[[block] findNet $leaf] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $part_cell} {
          lappend pins [format %.1f [arrival $iterm]]
          lappend arrivals [arrival $iterm]
        }
      }
    }
    puts $balance [format "%-8s column %d  partition pins %s ps" $clock $column [join $pins " "]]
  }
  set line [format "%-8s partition pins spread %.1f ps" $clock \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  puts $line
  puts $balance $line
}
close $balance

detailed_placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_slack "before repair" $reports/5_cts_timing.txt
sta::redirect_file_begin $reports/5_cts_paths_before.txt
foreach kit_corner $repair_corners {
  report_checks -scenes $kit_corner -path_delay min -group_path_count 2
}
report_checks -scenes SS -path_delay max -group_path_count 2
sta::redirect_file_end

repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_slack "after repair" $reports/5_cts_timing.txt

# -----------------------------------------------------------------------------
# Insertion and skew
# -----------------------------------------------------------------------------

sta::redirect_file_begin $reports/5_cts_latency.txt
foreach kit_corner $repair_corners {
  report_clock_latency -scenes $kit_corner -include_internal_latency
  report_clock_skew -setup -scenes $kit_corner -include_internal_latency
}
sta::redirect_file_end

report_design_area
checkpoint 5_cts

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

write_def $build/5_cts.def
exec $::env(PYTHON_EXE) flow/scripts/image.py $build/5_cts.def $reports/5_cts.png \
  {*}[kit_lefs $flavours] $::env(PART_LEF) >@ stdout 2>@ stderr
file delete $build/5_cts.def
