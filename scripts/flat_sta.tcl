# -----------------------------------------------------------------------------
# flat_sta.tcl  Flat timing of the cluster through both levels
# -----------------------------------------------------------------------------

source flow/rf_cluster/settings.tcl
source flow/scripts/libraries.tcl

set corner       $::env(CORNER)
set mode         $::env(MODE)
set out          $::env(OUT)
set part_verilog $::env(PART_VERILOG)
set part_spef    $::env(PART_SPEF)
set top_verilog  $::env(TOP_VERILOG)
set top_spef     $::env(TOP_SPEF)
set sdc          $::env(SDC)
set parasitics   $::env(PARASITICS)
set clock_gates  $::env(CLOCK_GATES)

file mkdir $out
file delete -force $out/row.txt $out/notes.txt $out/unconstrained.txt $out/reset.txt
sta::set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Result row
# -----------------------------------------------------------------------------

set failures {}
set notes    {}
set figures [dict create setup - setup_fail - hold - hold_fail - unconstrained - \
  insertion - earliest - skew - unannotated -]

proc miss {reason} {
  global failures
  lappend failures $reason
  puts "FLAT MISS: $reason"
}

# Constraints that this script adds to the SDC, listed under the summary
proc note {text} {
  global notes
  lappend notes $text
  puts "FLAT NOTE: $text"
}

# Every session ends here, so that a row exists even when an input is bad
proc finish {} {
  global corner mode out failures figures notes
  set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
  set row [format "%-6s %-6s" $corner $mode]
  foreach {key format} {setup %9s setup_fail %6s hold %9s hold_fail %6s unconstrained %6s
                        insertion %9s earliest %9s skew %8s unannotated %7s} {
    append row " " [format $format [dict get $figures $key]]
  }
  append row "  $verdict"
  if {[llength $failures]} {
    append row "  [join $failures {; }]"
  }
  set file [open $out/notes.txt w]
  puts -nonewline $file [join [lmap text $notes {string cat $text \n}] ""]
  close $file
  set file [open $out/row.txt.tmp w]
  puts $file $row
  close $file
  file rename -force $out/row.txt.tmp $out/row.txt
  stage done
  puts $row
  exit [expr {$verdict eq "FAIL"}]
}

set started [clock seconds]
proc stage {name} {
  puts [format "Stage %-12s at %4d s" $name [expr {[clock seconds] - $::started}]]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Tool messages of one command, echoed to the log and returned
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    error $result
  }
  return $text
}

# Whether a driver pin or input port reaches any load, in either level
proc drives_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set inputs [list $part_verilog $top_verilog $sdc]
if {$parasitics eq "spef"} {
  lappend inputs $part_spef $top_spef
} elseif {$parasitics ne "none"} {
  miss "PARASITICS is '$parasitics', expected spef or none"
  finish
}
if {$clock_gates ni {transparent sdc}} {
  miss "CLOCK_GATES is '$clock_gates', expected transparent or sdc"
  finish
}
foreach file $inputs {
  if {![file readable $file]} {
    miss "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# -----------------------------------------------------------------------------
# Kit Liberty
# -----------------------------------------------------------------------------

stage liberty

# Liberty groups in output pins, harmless and numerous in the kit
suppress_msg 1212
foreach lib [concat [corner_libs $corner $::env(FLAVOURS)] [sram_libs]] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Netlists of both levels
# -----------------------------------------------------------------------------

stage netlists
read_verilog $part_verilog
read_verilog $top_verilog
set text [captured {set linked [link_design $top]}]
if {!$linked || [llength [warnings $text]]} {
  miss "link of $top: [join [lrange [warnings $text] 0 2] { / }]"
  finish
}

# Each copy must be the partition's own netlist, never a timing model or a
# black box
set copies [get_cells -quiet -filter "ref_name == $part_cell" *]
if {[llength $copies] != 8} {
  miss "$top holds [llength $copies] instances of $part_cell, expected 8"
}
foreach copy $copies {
  if {![get_property $copy is_hierarchical]} {
    miss "[get_full_name $copy] is a leaf cell, not the $part_cell netlist"
  }
}

set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf]} {
    incr leaves
    if {[$cell liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $cell]
    }
  }
}
puts "Netlist: $leaves leaf cells, [llength $copies] copies of $part_cell"
if {[llength $unlinked]} {
  miss "[llength $unlinked] cells without Liberty, first [lrange $unlinked 0 2]"
}
if {[llength $failures]} {
  finish
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The partition SPEF is read once for every copy, below its instance. The
# top is read first: read after the copies, it is not joined to their port
# nets, and every net across the boundary stays partially annotated.
if {$parasitics eq "spef"} {
  set text [captured {read_spef $top_spef}]
  foreach copy $copies {
    set path [get_full_name $copy]
    append text [captured {read_spef -path $path $part_spef}]
  }
  if {[llength [warnings $text]]} {
    miss "SPEF not read cleanly: [join [lrange [warnings $text] 0 2] { / }]"
    finish
  }

  # The report lists each driver indented by one space and, for a partial
  # annotation, the loads it misses by two. Drivers that load nothing (dummy
  # clock loads, spare ports) have no net in the SPEF and are not counted.
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found \d+ unannotated} $text] || ![regexp {Found \d+ partially unannotated} $text]} {
    miss "no annotation count from report_parasitic_annotation"
  }
  set unannotated 0
  set unloaded 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[drives_load $name]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  puts "Parasitics: $unannotated drivers without all of them, $unloaded more that drive no load"
  dict set figures unannotated $unannotated
  if {$unannotated} {
    set file [open $out/unannotated.txt w]
    puts -nonewline $file $text
    close $file
    miss "$unannotated drivers without parasitics (unannotated.txt)"
  }
} else {
  puts ""
  puts "############################################################"
  puts "#  NOTE: PARASITICS NOT READ. Wires count as zero here.    #"
  puts "#  These figures are for development and never sign off.   #"
  puts "############################################################"
  puts ""
  dict set figures unannotated none
  miss "parasitics not read"
}

# -----------------------------------------------------------------------------
# Clock gates held open by scan_en
# -----------------------------------------------------------------------------

# The kit's ICG Liberty gives the rising CLK to GCLK delay only in the timing
# group without a when condition. OpenSTA drops that group once a constant
# makes the condition of another group (ENA | !ENA & SE) true, which scan_en at
# 1 does in shift, so no rising clock reaches the flip-flops behind the gates.
# In silicon the gate is then transparent. The SE pins of the gates are set
# unknown in shift, before the SDC is read, because the SDC takes its port
# budgets from the clock arrival at every register. No check is removed, and
# the SE checks, whose net is still held at 1, are listed apart below.
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]
set gate_test_pins {}
foreach gate $gates {
  foreach name {CLK GCLK SE} {
    if {[$gate find_pin $name] eq "NULL"} {
      miss "clock gate [get_full_name $gate] has no $name pin"
      finish
    }
  }
  lappend gate_test_pins [$gate find_pin SE]
}

# OpenSTA warns once for every pin set unknown here that its driver holds at 1
suppress_msg 1521
if {$mode eq "shift" && $clock_gates eq "transparent" && [llength $gate_test_pins]} {
  set_logic_dc $gate_test_pins
  note "[llength $gate_test_pins] clock gate SE pins set unknown in shift, so that their rising CLK to GCLK arc is timed"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A pattern that matches nothing only warns in OpenSTA. Here it stops the
# session, because the top SDC alone must constrain every path.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  ::sta::sta_warn_only $id $message
}

stage constraints
set ::MODE $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  miss "constraints: $message"
  finish
}

# -----------------------------------------------------------------------------
# Clock gates after the SDC
# -----------------------------------------------------------------------------

# Every gate must pass a rising clock unless constants close it, as they would
# in silicon, and the flip-flops behind a closed gate are counted below. An SE
# pin set unknown must be driven at 1, since only then is the gate open.
stage clock_gates
set held_names [dict create]
set blocked {}
set closed {}
foreach gate $gates {
  set test_pin   [$gate find_pin SE]
  set test_value [sta::pin_sim_logic_value $test_pin]
  if {$test_value eq "X"} {
    set edges [[lindex [$test_pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        continue
      }
      set driven [sta::pin_sim_logic_value [$edge from_pin]]
      if {$driven eq "1"} {
        dict set held_names [get_full_name $test_pin] 1
      } elseif {$driven eq "0"} {
        miss "[get_full_name $test_pin] is set unknown but held at 0"
      }
    }
    $edges finish
  }
  foreach edge [get_timing_edges -from [$gate find_pin CLK] -to [$gate find_pin GCLK]] {
    if {[$edge cond] ne "" || ![$edge is_disabled_constant]} {
      continue
    }
    set causes [lmap pin [$edge disabled_constant_pins] {get_full_name $pin}]
    if {$causes eq [list [get_full_name $test_pin]] && $test_value eq "1"} {
      lappend blocked [get_full_name $gate]
    } else {
      lappend closed "[get_full_name $gate] ([join $causes {, }])"
    }
  }
}
puts "Clock gates: [llength $gates], [dict size $held_names] with SE unknown and held at 1,\
  [llength $blocked] held open by SE without a rising clock, [llength $closed] closed by constants"
if {[llength $blocked]} {
  miss "[llength $blocked] clock gates held open by SE pass no rising clock, first [lindex $blocked 0]"
}
if {[llength $closed]} {
  puts "Closed clock gates: [join [lrange $closed 0 9] {; }]"
}

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------

# Whether any arrival at the port belongs to a clock, once arrivals are found
proc clocked_port {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set clocked 0
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      if {![string match "* unclocked *" [[$paths next] tag]]} {
        set clocked 1
      }
    }
    $paths finish
  }
  return $clocked
}

# OpenSTA times a reset port without an input delay from an unclocked
# arrival against the SDC's set_max_delay, but check_setup lists the first
# stages of the synchronizers as unconstrained, since no clocked data reaches
# them. Such a port gets 0 ps at the clock of its own synchronizer here. The
# bound still sets the requirement, so the slack stays as it was, and the
# false path still cuts hold.
stage resets

# Arrivals, for the tags at the ports
sta::worst_slack_cmd max

set reset_ports {}
foreach {name clock} {core_rst_n core_clk bus_rst_n bus_clk} {
  set port [get_ports $name]
  lappend reset_ports $port
  if {![clocked_port $port]} {
    set_input_delay -clock [get_clocks $clock] 0 $port
    note "$name gets an input delay of 0 ps at $clock, so that check_setup takes its bounded route as constrained"
  }
}

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

stage checks
foreach {side key} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  dict set figures $key [ps $worst]
  dict set figures ${key}_fail [sta::endpoint_violation_count $side]
  puts [format "%s: worst %s ps, total %s ps, %d failing endpoints" $key [ps $worst] \
    [ps [sta::total_negative_slack_cmd $side]] [dict get $figures ${key}_fail]]
  if {$worst < 0} {
    miss "$key slack [ps $worst] ps"
  }
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$key.txt
}

# Reset routes against their bound
set reset_ends [find_timing_paths -from $reset_ports -group_path_count 100 -endpoint_path_count 1]
foreach port $reset_ports {
  set reached 0
  foreach path_end $reset_ends {
    if {[get_full_name [get_property $path_end startpoint]] eq [get_full_name $port]} {
      incr reached
      puts [format "Reset: %s to %s, slack %.1f ps" [get_full_name $port] \
        [get_full_name [get_property $path_end endpoint]] [sta::time_sta_ui [$path_end slack]]]
    }
  }
  if {!$reached} {
    miss "[get_full_name $port] reaches no timed endpoint"
  }
}
report_checks -from $reset_ports -group_path_count 100 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out/reset.txt

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# check_setup lists the endpoints that no clocked data reaches. Gate SE pins
# left unknown while scan_en holds their net at 1 are listed apart.
set text [captured {check_setup -verbose -unconstrained_endpoints}]
set listed 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> listed
set open_pins [dict create]
set held_pins {}
foreach line [split $text \n] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  if {[dict exists $held_names $name]} {
    lappend held_pins $name
  } else {
    dict set open_pins $name "no clocked data"
  }
}
if {[llength $held_pins] + [dict size $open_pins] != $listed} {
  miss "check_setup lists $listed unconstrained endpoints, [expr {[llength $held_pins] + [dict size $open_pins]}] read"
}

# check_setup passes an endpoint whose data arrives while its register gets no
# clock edge, as behind a clock gate that passes no rise. Every data pin with
# an enabled setup or recovery check must end with a slack.
set unchecked 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] < 1e30} {
    continue
  }
  if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} {
    continue
  }
  set checked 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup recovery} && ![$edge is_disabled_constant]
        && ![$edge is_disabled_constraint] && ![$edge is_disabled_cond_default]} {
      set checked 1
      break
    }
  }
  $edges finish
  set name [get_full_name $pin]
  if {$checked && ![dict exists $open_pins $name]} {
    dict set open_pins $name "data without a setup check"
    incr unchecked
  }
}

set unconstrained [dict size $open_pins]
dict set figures unconstrained $unconstrained
puts "Unconstrained: $unconstrained endpoints, $unchecked of them with data but no setup check,\
  [llength $held_pins] gate SE pins held by scan_en apart"
if {$unconstrained || [llength $held_pins]} {
  set file [open $out/unconstrained.txt w]
  puts $file "$unconstrained unconstrained endpoints"
  dict for {name reason} $open_pins {
    puts $file "  $name  $reason"
  }
  puts $file ""
  puts $file "[llength $held_pins] clock gate SE pins held at 1 by scan_en, set unknown to pass the clock, not counted"
  foreach name $held_pins {
    puts $file "  $name"
  }
  close $file
}
if {$unconstrained} {
  miss "$unconstrained unconstrained endpoints (unconstrained.txt)"
}

# -----------------------------------------------------------------------------
# core_clk from the corner pin
# -----------------------------------------------------------------------------

stage core_clk
set clock core_clk

# Clock arrival in ps after the source edge, by transition and side
proc clock_arrival {vertex} {
  global clock
  set found {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
          continue
        }
        if {$name ne $clock} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if {[dict exists $found $rf $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $rf $side]]
        }
        dict set found $rf $side $time
      }
      $paths finish
    }
  }
  return $found
}

# Walk from the port through buffers, inverters and clock gates to the
# register and SRAM clock pins, keeping each pin's children
set root    [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
set order   [list $root]
set seen    [dict create $root 1]
set sinks   [dict create]
set children [dict create]
for {set index 0} {$index < [llength $order]} {incr index} {
  set vertex [lindex $order $index]
  set next {}
  set edge_of_sink ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {wire combinational}} {
      if {[$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]} {
        continue
      }
      lappend next [$edge to]
    } elseif {$role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set edge_of_sink [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {![llength $next] && $edge_of_sink ne ""} {
    dict set sinks $vertex $edge_of_sink
    continue
  }
  foreach child $next {
    if {![dict exists $seen $child]} {
      dict set seen $child 1
      dict lappend children $vertex $child
      lappend order $child
    }
  }
}

# Late and early arrival of every sink
set sink_at   [dict create]
set sink_rows {}
foreach {vertex edge} $sinks {
  set arrival [clock_arrival $vertex]
  if {![dict exists $arrival $edge max] || ![dict exists $arrival $edge min]} {
    continue
  }
  set name  [get_full_name [$vertex pin]]
  set kind  [expr {[get_property [[$vertex pin] instance] ref_name] in $sram_masters ? "sram" : "flop"}]
  set late  [dict get $arrival $edge max]
  set early [dict get $arrival $edge min]
  lappend sink_rows [list $name $late $early $kind]
  dict set sink_at $vertex [list $late $early $name $kind]
}

# Common path pessimism at a branch pin, on the transition that gives less
set credit_at [dict create]
proc credit {vertex} {
  global credit_at
  if {![dict exists $credit_at $vertex]} {
    set arrival [clock_arrival $vertex]
    set credit 1e9
    foreach rf {rise fall} {
      if {[dict exists $arrival $rf max] && [dict exists $arrival $rf min]} {
        set credit [expr {min($credit, [dict get $arrival $rf max] - [dict get $arrival $rf min])}]
      }
    }
    dict set credit_at $vertex [expr {$credit > 1e8 ? 0.0 : $credit}]
  }
  return [dict get $credit_at $vertex]
}

# Widest pair of sinks of the given kinds: the late arrival of one less the
# early arrival of the other, less the credit where their paths part. Each
# branch pin keeps the latest and earliest sink below it, so the tree is
# walked once from the sinks up.
proc widest_pair {kinds} {
  global order children sink_at
  set late_at  [dict create]
  set early_at [dict create]
  dict for {vertex sink} $sink_at {
    lassign $sink late early name kind
    if {$kind in $kinds} {
      dict set late_at  $vertex [list $late $name]
      dict set early_at $vertex [list $early $name]
    }
  }
  set skew -1e9
  set pair {}
  foreach vertex [lreverse $order] {
    if {![dict exists $children $vertex]} {
      continue
    }
    set lates {}
    set earlies {}
    foreach child [dict get $children $vertex] {
      if {[dict exists $late_at $child]} {
        lappend lates [concat [dict get $late_at $child] $child]
        lappend earlies [concat [dict get $early_at $child] $child]
      }
    }
    if {![llength $lates]} {
      continue
    }
    set lates   [lsort -real -decreasing -index 0 $lates]
    set earlies [lsort -real -increasing -index 0 $earlies]
    dict set late_at  $vertex [lrange [lindex $lates 0] 0 1]
    dict set early_at $vertex [lrange [lindex $earlies 0] 0 1]
    if {[llength $lates] < 2} {
      continue
    }
    foreach late [lrange $lates 0 1] {
      foreach early [lrange $earlies 0 1] {
        if {[lindex $late 2] ne [lindex $early 2]} {
          set value [expr {[lindex $late 0] - [lindex $early 0] - [credit $vertex]}]
          if {$value > $skew} {
            set skew $value
            set pair [list [lindex $late 1] [lindex $early 1] [credit $vertex]]
          }
          break
        }
      }
    }
  }
  return [concat $skew $pair]
}

if {[llength $sink_rows] < 2} {
  miss "$clock reaches [llength $sink_rows] clock pins"
  finish
}

set reached {}
foreach row $sink_rows {
  if {[regexp {^([^/]+)/} [lindex $row 0] -> instance] && [string match u_part* $instance]} {
    dict incr reached $instance
  }
}
foreach copy $copies {
  if {![dict exists $reached [get_full_name $copy]]} {
    miss "$clock reaches no clock pin in [get_full_name $copy]"
  }
}

set lates     [lsort -real -index 1 $sink_rows]
set earlies   [lsort -real -index 2 $sink_rows]
set insertion [lindex $lates end 1]
set earliest  [lindex $earlies 0 2]
lassign [widest_pair {flop sram}] skew late_pin early_pin credit
lassign [widest_pair {flop}] flop_skew flop_late_pin flop_early_pin flop_credit
dict set figures insertion [format %.1f $insertion]
dict set figures earliest  [format %.1f $earliest]
dict set figures skew      [format %.1f $skew]

set file [open $out/core_clk.txt w]
puts $file "$clock at $corner in $mode, [llength $sink_rows] clock pins, derated arrivals in ps"
puts $file ""
puts $file [format "latest          %8.1f  %s" $insertion [lindex $lates end 0]]
puts $file [format "earliest        %8.1f  %s" $earliest [lindex $earlies 0 0]]
puts $file [format "skew            %8.1f  %s late, %s early, %.1f ps credit" \
  $skew $late_pin $early_pin $credit]
puts $file [format "flip-flop skew  %8.1f  %s late, %s early, %.1f ps credit" \
  $flop_skew $flop_late_pin $flop_early_pin $flop_credit]
puts $file ""
puts $file [format "%-50s %8s %8s" "clock pins by copy" latest earliest]
set groups [dict create]
foreach row $sink_rows {
  set group [expr {[regexp {^(u_part\d+)/} [lindex $row 0] -> instance] ? $instance : "top"}]
  dict lappend groups $group $row
}
foreach group [lsort [dict keys $groups]] {
  set rows [dict get $groups $group]
  puts $file [format "%-50s %8.1f %8.1f" "$group ([llength $rows])" \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] \
    [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]]
}
close $file

# OpenSTA's own latency and skew for comparison. Its skew takes only pairs
# with a path between them. report_clock_skew -clocks fails in this OpenSTA
# build, so both reports cover every clock.
report_clock_latency -digits 1 >> $out/core_clk.txt
report_clock_skew -setup -digits 1 >> $out/core_clk.txt

# The limits hold at SS, where the tree is slowest
if {$corner eq "SS"} {
  if {$insertion > $::env(INSERTION_LIMIT_PS)} {
    miss [format "insertion %.1f ps over %s ps" $insertion $::env(INSERTION_LIMIT_PS)]
  }
  if {$skew > $::env(SKEW_LIMIT_PS)} {
    miss [format "skew %.1f ps over %s ps" $skew $::env(SKEW_LIMIT_PS)]
  }
}

finish
