# -----------------------------------------------------------------------------
# check_handoff.tcl  Ports, corners and modes of the hand-off views
# -----------------------------------------------------------------------------

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts "usage: \[GDS=FILE\] tclsh check_handoff.tcl VIEW_DIR TOP ?CASE?"
  exit 2
}
lassign $argv view_dir top case

set corners {SS TT FF}

#          mode   test_mode scan_en
set mode_ports {
           func   0         0
           shift  1         1
           mbist  1         0
}

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# Clock periods in ps by mode, the RTL module that sets the ports, signal pin
# rules of the abstract (first match wins), pins that must lie below every
# other west-edge pin, the GDS structures that must hold shapes, and the bump
# map
set levels {
  rf_part {
    clocks {
      core_clk   {func  1000 shift 10000 mbist  1000}
      bus_clk    {func  1500 shift 10000 mbist  1500}
    }
    rtl      rtl/part/rf_part.sv
    pins {
      eng_*      south {M5}
      *          north {M5}
    }
    corner   {}
    cells    {rf_part}
    bumps    {}
  }
  rf_cluster {
    clocks {
      core_clk   {func  1000 shift 10000 mbist  1000}
      bus_clk    {func  1500 shift 10000 mbist  1500}
      tck        {func 20000 shift 20000 mbist 20000}
    }
    rtl      rtl/cluster/rf_cluster.sv
    pins {
      eng[0-3]_* south {M5 M7}
      eng[4-7]_* north {M5 M7}
      *          west  {M4 M6}
    }
    corner   {core_clk bus_clk core_rst_n bus_rst_n}
    cells    {rf_cluster rf_part}
    bumps    flow/rf_cluster/bumps.csv
  }
}
if {![dict exists $levels $top]} {
  puts "HANDOFF CHECK FAIL  no rules for level '$top', expected one of [join [dict keys $levels] {, }]"
  exit 1
}
set level [dict get $levels $top]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc slurp {file {size -1}} {
  set channel [open $file]
  set content [expr {$size < 0 ? [read $channel] : [read $channel $size]}]
  close $channel
  return $content
}

# GDS STRNAME record of a structure
proc structure_record {name} {
  set padded [expr {[string length $name] % 2 ? "$name\x00" : $name}]
  return "[binary format S [expr {4 + [string length $padded]}]]\x06\x06$padded"
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set files [list netlist $top.v lef $top.lef spef $top.spef]
foreach corner $corners {
  lappend files liberty,$corner ${top}_$corner.lib
}
foreach {mode test_mode scan_en} $mode_ports {
  lappend files sdc,$mode ${top}_$mode.sdc
}

# Only the SPEF header is read
foreach {key file} $files {
  if {[file exists $view_dir/$file]} {
    set text($key) [slurp $view_dir/$file [expr {$key eq "spef" ? 4096 : -1}]]
  }
}

set repository [file dirname [file dirname [file normalize [info script]]]]
set rtl_file   [file join $repository [dict get $level rtl]]
if {[file exists $rtl_file]} {
  set text(rtl) [slurp $rtl_file]
}

set bump_map [dict get $level bumps]
if {$bump_map ne "" && [file exists [file join $repository $bump_map]]} {
  set text(bumps) [slurp [file join $repository $bump_map]]
}

# The GDS is checked when it is named, as the hand-off of both levels does
set gds_file [expr {[info exists ::env(GDS)] ? $::env(GDS) : ""}]
if {$gds_file ne "" && [file exists $gds_file]} {
  set channel [open $gds_file rb]
  set text(gds) [read $channel]
  close $channel
}

# A bad case edits the views here
if {$case ne ""} {
  source $case
}

foreach {key file} $files {
  if {![info exists text($key)] || ![string length $text($key)]} {
    fail "$file missing or empty"
  }
}
if {![info exists text(rtl)]} {
  fail "RTL [dict get $level rtl] missing"
}
if {$bump_map ne "" && ![info exists text(bumps)]} {
  fail "bump map $bump_map missing"
}

# -----------------------------------------------------------------------------
# Ports of the netlist and of the RTL
# -----------------------------------------------------------------------------

# Bus ports are expanded to bits, as the LEF and Liberty name them. A port
# declaration that the pattern does not take fails, so that no port is lost
# without a message.
proc module_ports {source content module end_marker} {
  set ports {}
  set start [string first "module $module " $content]
  if {$start < 0} {
    set start [string first "module $module\n" $content]
  }
  if {$start < 0} {
    return {}
  }
  set end  [string first $end_marker $content $start]
  set body [string range $content $start $end]
  foreach line [split $body \n] {
    if {![regexp {^\s*(input|output|inout)\M} $line]} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:(?:logic|wire)\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*[,;]?\s*(?://.*)?$} \
        $line -> direction msb lsb name]} {
      fail "$source: port declaration not understood: [string trim $line]"
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  return $ports
}

set ports {}
if {[info exists text(netlist)]} {
  set ports [module_ports netlist $text(netlist) $top endmodule]
}
if {![dict size $ports]} {
  fail "netlist: no ports of module $top"
}

set rtl_ports {}
if {[info exists text(rtl)]} {
  set rtl_ports [module_ports RTL $text(rtl) $top "\n);"]
  if {![dict size $rtl_ports]} {
    fail "RTL: no ports of module $top"
  }
}
if {[dict size $ports] && [dict size $rtl_ports]} {
  dict for {port direction} $rtl_ports {
    if {![dict exists $ports $port]} {
      fail "netlist: no port $port of the RTL"
    } elseif {[dict get $ports $port] ne $direction} {
      fail "netlist: port $port is [dict get $ports $port], the RTL has $direction"
    }
  }
  foreach port [dict keys $ports] {
    if {![dict exists $rtl_ports $port]} {
      fail "netlist: port $port is not in the RTL"
    }
  }
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set lef_pins {}
set supplies {}
set shapes   {}
set width    ""
set height   ""
if {[info exists text(lef)]} {
  set in_macro 0
  set pin   ""
  set layer ""
  foreach line [split $text(lef) \n] {
    if {[regexp "^\\s*MACRO\\s+$top\\s*$" $line]} {
      set in_macro 1
    } elseif {$in_macro && [regexp "^\\s*END\\s+$top\\s*$" $line]} {
      set in_macro 0
    } elseif {!$in_macro} {
      continue
    } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      lappend lef_pins $pin
    } elseif {[regexp {^\s*OBS\M} $line] || ($pin ne "" && [string trim $line] eq "END $pin")} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      lappend supplies $pin
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
      dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
    }
  }
  if {![llength $lef_pins]} {
    fail "LEF: no macro $top with pins"
  }
  if {$width eq ""} {
    fail "LEF: macro $top has no SIZE"
  }
  foreach port [dict keys $ports] {
    if {$port ni $lef_pins} {
      fail "LEF: no pin for port $port"
    }
  }
  foreach pin $lef_pins {
    if {$pin ni $supplies && ![dict exists $ports $pin]} {
      fail "LEF: pin $pin is no port of the netlist"
    }
  }
}

# Edges that a shape touches, within half a database unit
proc shape_edges {x1 y1 x2 y2} {
  global width height
  set edges {}
  foreach {edge value bound} [list west $x1 0 east $x2 $width south $y1 0 north $y2 $height] {
    if {abs($value - $bound) < 0.0005} {
      lappend edges $edge
    }
  }
  return $edges
}

# Each signal pin on the edge and layers of its rule
set pin_count {}
set west_low  {}
if {$width ne ""} {
  foreach pin $lef_pins {
    if {$pin in $supplies} {
      continue
    }
    if {![dict exists $shapes $pin]} {
      fail "LEF: pin $pin has no shape"
      continue
    }
    foreach {pattern edge layers} [dict get $level pins] {
      if {[string match $pattern $pin]} {
        break
      }
    }
    foreach shape [dict get $shapes $pin] {
      lassign $shape layer x1 y1 x2 y2
      set edges [shape_edges $x1 $y1 $x2 $y2]
      if {$layer ni $layers} {
        fail "LEF: pin $pin on $layer, expected [join $layers { or }]"
      }
      if {$edge ni $edges} {
        set found [expr {[llength $edges] ? "the [join $edges { and }] edge" : "no edge"}]
        fail "LEF: pin $pin on $found, expected $edge"
      }
      dict incr pin_count "[lindex $edges 0] $layer"
      if {"west" in $edges} {
        dict set west_low $pin [expr {min($y1, $y2)}]
      }
    }
  }
}

# Clocks and resets at the southwest corner
set corner_pins [dict get $level corner]
if {[llength $corner_pins] && [dict size $west_low]} {
  set others [dict filter $west_low script {pin y} {expr {$pin ni $corner_pins}}]
  set sorted [lsort -real -stride 2 -index 1 $others]
  foreach pin $corner_pins {
    if {![dict exists $west_low $pin]} {
      fail "LEF: corner pin $pin is not on the west edge"
    } elseif {[llength $sorted] && [dict get $west_low $pin] >= [lindex $sorted 1]} {
      fail [format "LEF: corner pin %s at y %.3f um is not below every other west-edge pin (lowest %s at %.3f um)" \
        $pin [dict get $west_low $pin] {*}[lrange $sorted 0 1]]
    }
  }
}

if {[llength $corner_pins] && [dict size $west_low]} {
  set corner_y [lmap pin $corner_pins {expr {[dict exists $west_low $pin] ? [dict get $west_low $pin] : [continue]}}]
  if {[llength $corner_y] && [llength $sorted]} {
    puts [format "LEF: %s at y %.3f to %.3f um, the next west-edge pin at %.3f um" [join $corner_pins {, }] \
      [tcl::mathfunc::min {*}$corner_y] [tcl::mathfunc::max {*}$corner_y] [lindex $sorted 1]]
  }
}
if {$width ne ""} {
  set summary [lmap {key count} [lsort -stride 2 $pin_count] {format "%s %d" $key $count}]
  puts [format "LEF: %s x %s um, signal pins %s" $width $height [join $summary {, }]]
}

# -----------------------------------------------------------------------------
# Liberty of each corner
# -----------------------------------------------------------------------------

# Clock-to-output arcs by output pin, clock and edge, each the delay at the
# smallest load of its rise and fall tables, whichever is larger
proc liberty_arcs {corner content} {
  global top ports supplies
  set library ""
  set cell    ""
  set pins    {}
  set arcs    {}
  set pin     ""
  set table   ""
  foreach line [split $content \n] {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} {
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin]} {
      dict set pins $pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin $direction
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type    ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> delay]} {
      if {$table in {cell_rise cell_fall} && $type in {rising_edge falling_edge}} {
        set key [list $pin $related $type]
        if {![dict exists $arcs $key] || $delay > [dict get $arcs $key]} {
          dict set arcs $key $delay
        }
      }
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table]} {
    }
  }

  if {$library ne "${top}_$corner"} {
    fail "$corner Liberty: library '$library', expected ${top}_$corner"
  }
  if {$cell ne $top} {
    fail "$corner Liberty: cell '$cell', expected $top"
  }
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      fail "$corner Liberty: no pin for port $port"
    } elseif {[dict get $pins $port] ne $direction} {
      fail "$corner Liberty: pin $port is [dict get $pins $port], the netlist has $direction"
    }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $supplies && ![dict exists $ports $pin]} {
      fail "$corner Liberty: pin $pin is no port of the netlist"
    }
  }
  if {![dict size $arcs]} {
    fail "$corner Liberty: no clock-to-output arc"
  }
  puts [format "%s Liberty: %d pins, %d clock-to-output arcs" $corner [dict size $pins] [dict size $arcs]]
  return $arcs
}

set arcs {}
foreach corner $corners {
  if {[info exists text(liberty,$corner)]} {
    dict set arcs $corner [liberty_arcs $corner $text(liberty,$corner)]
  }
}

# Each corner must be faster than the one before it on every arc. A view
# written with another corner loaded shows the slow delays here.
if {[dict size $arcs] == [llength $corners]} {
  set slow [dict get $arcs SS]
  set disordered {}
  dict for {key delay} $slow {
    set delays [list $delay]
    foreach corner {TT FF} {
      if {![dict exists $arcs $corner $key]} {
        fail "$corner Liberty: no arc [join $key { }]"
        continue
      }
      lappend delays [dict get $arcs $corner $key]
    }
    if {[llength $delays] == 3 && !([lindex $delays 0] > [lindex $delays 1] && [lindex $delays 1] > [lindex $delays 2])} {
      lappend disordered "[join $key { }] ([join $delays { / }] ps)"
    }
  }
  if {[llength $disordered]} {
    fail "clock to output: [llength $disordered] arcs not ordered SS > TT > FF, first [lindex $disordered 0]"
  }

  # The slowest arc at SS, and tdo, as figures for the record
  set worst [lindex [lsort -real -decreasing -stride 2 -index 1 $slow] 0]
  foreach key [list $worst [list tdo tck falling_edge]] {
    if {[dict exists $slow $key]} {
      set values {}
      foreach corner $corners {
        lappend values [expr {[dict exists $arcs $corner $key] ? [dict get $arcs $corner $key] : "-"}]
      }
      puts [format "Arc %s: SS %s, TT %s, FF %s ps" [join $key { }] {*}$values]
    }
  }
}

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------

proc port_names {line} {
  set names {}
  foreach {match list} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
    lappend names {*}$list
  }
  return $names
}

# Names of a short list, or the first few and a count
proc few {names} {
  if {[llength $names] <= 4} {
    return [join $names {, }]
  }
  return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
}

foreach {mode test_mode scan_en} $mode_ports {
  if {![info exists text(sdc,$mode)]} {
    continue
  }
  foreach port {test_mode scan_en} {
    set expected [set $port]
    if {![regexp "set_case_analysis (\\d) \\\[get_ports \\{$port\\}\\\]" $text(sdc,$mode) -> value]} {
      fail "$mode SDC: no case analysis on $port"
    } elseif {$value != $expected} {
      fail "$mode SDC: $port held at $value, expected $expected"
    }
  }

  # write_sdc continues long commands over several lines
  set periods  {}
  set covered  {}
  set inputs   {}
  set outputs  {}
  foreach line [split [string map [list "\\\n" " "] $text(sdc,$mode)] \n] {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> clock period]} {
      dict set periods $clock $period
      lappend covered {*}[port_names $line]
    } elseif {[regexp {^(set_case_analysis|set_max_delay)\M} $line]} {
      lappend covered {*}[port_names $line]
    } elseif {[regexp {^set_(input|output)_delay\M} $line -> direction] && ![regexp {\s-min\M} $line]} {
      lappend ${direction}s {*}[port_names $line]
    }
  }

  dict for {clock expected} [dict get $level clocks] {
    if {![dict exists $periods $clock]} {
      fail "$mode SDC: no clock $clock"
    } elseif {abs([dict get $periods $clock] - [dict get $expected $mode]) > 0.01} {
      fail [format "%s SDC: %s period %g ps, expected %g ps" $mode $clock [dict get $periods $clock] [dict get $expected $mode]]
    }
  }

  # Every port takes a budget, unless it is a clock, a mode pin or the start
  # of an exception
  set unbudgeted {input {} output {}}
  dict for {port direction} $ports {
    if {$port in $covered} {
      continue
    }
    if {($direction eq "input" && $port ni $inputs) || ($direction eq "output" && $port ni $outputs)} {
      dict lappend unbudgeted $direction $port
    }
  }
  dict for {direction names} $unbudgeted {
    if {[llength $names]} {
      fail "$mode SDC: no $direction delay on [few $names]"
    }
  }
}

if {[info exists text(spef)] && ![regexp "\\*DESIGN \"$top\"" $text(spef)]} {
  fail "SPEF: no *DESIGN \"$top\" header"
}

# -----------------------------------------------------------------------------
# Bump map
# -----------------------------------------------------------------------------

# The map is made for one die by its generator, so a new outline needs a new
# map. Pads lie inside the die, and neighbours in a row or column carry
# different rails.
if {[info exists text(bumps)] && $width ne ""} {
  if {![regexp {die ([0-9.]+) x ([0-9.]+) um} $text(bumps) -> bump_width bump_height]} {
    fail "bump map: no die in its header"
  } elseif {abs($bump_width - $width) > 0.0005 || abs($bump_height - $height) > 0.0005} {
    fail "bump map: made for a die of $bump_width x $bump_height um, the LEF has $width x $height um"
  }
  set nets {}
  set rails {VDD 0 VSS 0}
  foreach line [split $text(bumps) \n] {
    if {$line eq "" || [string match #* $line] || [string match name,* $line]} {
      continue
    }
    if {![regexp {^bump_r(\d+)_c(\d+),(VDD|VSS),([-0-9.]+),([-0-9.]+),([0-9.]+)$} $line -> row column net x y size]} {
      fail "bump map: line not understood: $line"
      continue
    }
    dict set nets $row,$column $net
    dict incr rails $net
    set half [expr {$size / 2.0}]
    if {$x - $half < 0 || $y - $half < 0 || $x + $half > $width || $y + $half > $height} {
      fail "bump map: pad bump_r${row}_c$column at ($x, $y) reaches outside the die"
    }
  }
  dict for {place net} $nets {
    lassign [split $place ,] row column
    foreach neighbour [list [expr {$row + 1}],$column $row,[expr {$column + 1}]] {
      if {[dict exists $nets $neighbour] && [dict get $nets $neighbour] eq $net} {
        fail "bump map: bump_r${row}_c$column and its neighbour at $neighbour both carry $net"
      }
    }
  }
  if {![dict size $nets]} {
    fail "bump map: no bumps"
  }
  set places [lmap place [dict keys $nets] {split $place ,}]
  set columns_b [expr {[tcl::mathfunc::max 0 {*}[lmap place $places {lindex $place 1}]] + 1}]
  set rows_b    [expr {[tcl::mathfunc::max 0 {*}[lmap place $places {lindex $place 0}]] + 1}]
  puts [format "Bump map: %d columns x %d rows, %d VDD and %d VSS pads" $columns_b $rows_b \
    [dict get $rails VDD] [dict get $rails VSS]]
}

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# A structure is found by its STRNAME record. One whose next record is
# ENDSTR holds nothing, as the partition does in the top's GDS when that
# was written before the partition's own.
if {$gds_file eq ""} {
  puts "GDS: not named, not checked"
} elseif {![info exists text(gds)] || ![string length $text(gds)]} {
  fail "GDS $gds_file missing or empty"
} elseif {[string range $text(gds) 0 3] ne "\x00\x06\x00\x02"} {
  fail "GDS: $gds_file does not begin with a GDSII header"
} else {
  set empty_structure "\x00\x04\x07\x00"
  foreach cell [dict get $level cells] {
    set record [structure_record $cell]
    set start  [string first $record $text(gds)]
    if {$start < 0} {
      fail "GDS: no structure $cell"
      continue
    }
    set next [expr {$start + [string length $record]}]
    if {[string range $text(gds) $next [expr {$next + 3}]] eq $empty_structure} {
      fail "GDS: structure $cell is empty"
    }
  }
  puts [format "GDS: %.1f MB, structures %s" [expr {[string length $text(gds)] / 1e6}] [join [dict get $level cells] {, }]]
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set signal_pins [llength [lmap pin $lef_pins {expr {$pin in $supplies ? [continue] : $pin}}]]
puts [format "Ports: %d bits in the RTL, %d in the netlist, %d signal pins in the LEF" \
  [dict size $rtl_ports] [dict size $ports] $signal_pins]

if {[llength $failures]} {
  puts "HANDOFF CHECK FAIL  [llength $failures] faults"
  exit 1
}
puts "HANDOFF CHECK PASS"
