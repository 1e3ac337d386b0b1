# -----------------------------------------------------------------------------
# shift_clocks.tcl  Clock gates and register clocks by mode
# -----------------------------------------------------------------------------

# The kit's clock gate (ICGx*) has its rising CLK to GCLK delay only in the
# timing group without a when condition. OpenSTA drops that group once a
# constant makes the condition of another group (ENA | !ENA & SE) true, which
# scan_en at 1 does in shift, so no rising clock reaches the flip-flops behind
# the gates. In silicon the gate is then transparent. The SE pins are set
# unknown in shift, before the SDC is read, because the SDC takes its port
# budgets from the clock arrival at every register. CLOCK_GATES=sdc leaves
# the gates as the SDC's constants have them.
proc open_clock_gates {mode} {
  set method [expr {[info exists ::env(CLOCK_GATES)] ? $::env(CLOCK_GATES) : "transparent"}]
  if {$method ni {transparent sdc}} {
    error "CLOCK_GATES is '$method', expected transparent or sdc"
  }
  set test_pins {}
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set pin [get_pins -quiet [get_full_name $gate]/SE]
    if {$pin eq ""} {
      error "clock gate [get_full_name $gate] has no SE pin"
    }
    lappend test_pins $pin
  }
  set ::clock_gate_count [llength $test_pins]
  set ::clock_gate_method $method
  if {$mode ne "shift" || $method eq "sdc" || ![llength $test_pins]} {
    return {}
  }

  # OpenSTA warns for every pin set unknown here that scan_en holds at 1
  suppress_msg 1521
  set_logic_dc $test_pins
  return [lmap pin $test_pins {get_full_name $pin}]
}

# A gate that passes only the falling edge leaves its flip-flops with a
# clock, which check_setup accepts, and untimed. Every register clock pin
# must see the edge on which its register samples. The SE pins set unknown
# above are endpoints without clocked data, since scan_en is a constant, and
# are counted apart from the other unconstrained endpoints.
proc report_register_clocks {channel mode held_pins} {
  set unclocked {}
  set pins [all_registers -edge_triggered -clock_pins]
  foreach pin $pins {
    set edge rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set timing_edge [$edges next]
      if {[$timing_edge role] eq "Reg Clk to Q"} {
        set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    if {![llength [get_property $pin clocks]] || [get_property $pin arrival_max_$edge] eq "-INF"} {
      lappend unclocked [get_full_name $pin]
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set listed 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> listed
  set read 0
  set open 0
  foreach line [split $text \n] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      incr read
      if {$name ni $held_pins} {
        incr open
      }
    }
  }
  if {$read != $listed} {
    error "check_setup lists $listed unconstrained endpoints, $read read"
  }

  puts $channel "Register clocks in $mode"
  puts $channel [format "%-44s %8d  %s" "clock gates" $::clock_gate_count \
    [expr {[llength $held_pins] ? "SE set unknown" : "as the SDC has them"}]]
  puts $channel [format "%-44s %8d" "register clock pins" [llength $pins]]
  puts $channel [format "%-44s %8d" "without their clock edge" [llength $unclocked]]
  puts $channel [format "%-44s %8d" "unconstrained endpoints" $open]
  puts $channel [format "%-44s %8d" "clock gate SE pins held by scan_en, apart" [expr {$listed - $open}]]
  foreach name [lrange $unclocked 0 9] {
    puts $channel "  $name"
  }
  puts $channel ""
  puts "Register clocks in $mode: [llength $unclocked] of [llength $pins] without their clock edge,\
    $open unconstrained endpoints, [expr {$listed - $open}] gate SE pins apart"
  return $unclocked
}
