# -----------------------------------------------------------------------------
# check_handoff.tcl  Ports, corners and modes of the hand-off views
# -----------------------------------------------------------------------------

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts "usage: tclsh check_handoff.tcl VIEW_DIR TOP ?CASE?"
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

# A bad case edits the views here
if {$case ne ""} {
  source $case
}

foreach {key file} $files {
  if {![info exists text($key)] || ![string length $text($key)]} {
    fail "$file missing or empty"
  }
}

# -----------------------------------------------------------------------------
# Ports of the netlist
# -----------------------------------------------------------------------------

# Bus ports are expanded to bits, as the LEF and Liberty name them
set ports {}
set start -1
if {[info exists text(netlist)]} {
  set start [string first "module $top " $text(netlist)]
}
if {$start >= 0} {
  set end    [string first "endmodule" $text(netlist) $start]
  set module [string range $text(netlist) $start $end]
  foreach {match direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $module] {
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {![dict size $ports]} {
  fail "netlist: no ports of module $top"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set lef_pins {}
set supplies {}
if {[info exists text(lef)]} {
  set in_macro 0
  set pin ""
  foreach line [split $text(lef) \n] {
    if {[regexp "^\\s*MACRO\\s+$top\\s*$" $line]} {
      set in_macro 1
    } elseif {$in_macro && [regexp "^\\s*END\\s+$top\\s*$" $line]} {
      set in_macro 0
    } elseif {$in_macro && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      lappend lef_pins $pin
    } elseif {$in_macro && $pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      lappend supplies $pin
    }
  }
  if {![llength $lef_pins]} {
    fail "LEF: no macro $top with pins"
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
# Constraints and parasitics
# -----------------------------------------------------------------------------

foreach {mode test_mode scan_en} $mode_ports {
  if {![info exists text(sdc,$mode)]} {
    continue
  }
  foreach clock {core_clk bus_clk tck} {
    if {![regexp "create_clock -name $clock " $text(sdc,$mode)]} {
      fail "$mode SDC: no clock $clock"
    }
  }
  foreach port {test_mode scan_en} {
    set expected [set $port]
    if {![regexp "set_case_analysis (\\d) \\\[get_ports \\{$port\\}\\\]" $text(sdc,$mode) -> value]} {
      fail "$mode SDC: no case analysis on $port"
    } elseif {$value != $expected} {
      fail "$mode SDC: $port held at $value, expected $expected"
    }
  }
}

if {[info exists text(spef)] && ![regexp "\\*DESIGN \"$top\"" $text(spef)]} {
  fail "SPEF: no *DESIGN \"$top\" header"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set signal_pins [llength [lmap pin $lef_pins {expr {$pin in $supplies ? [continue] : $pin}}]]
puts [format "Ports: %d bits in the netlist, %d signal pins in the LEF" [dict size $ports] $signal_pins]

if {[llength $failures]} {
  puts "HANDOFF CHECK FAIL  [llength $failures] faults"
  exit 1
}
puts "HANDOFF CHECK PASS"
