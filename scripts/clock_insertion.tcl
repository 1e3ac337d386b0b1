# -----------------------------------------------------------------------------
# clock_insertion.tcl  Core clock insertion and skew through both levels
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/rf_cluster/backend.tcl
source flow/scripts/libraries.tcl

set odb             $::env(ODB)
set part_lib        $::env(PART_LIB)
set report          $::env(REPORT)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595.0}]
set skew_limit      [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
set clock           core_clk
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design at SS with the SDC's derates
# -----------------------------------------------------------------------------

foreach lib [concat [corner_libs SS $flavours] [list $part_lib]] {
  read_liberty $lib
}
source $platform_dir/liberty_suppressions.tcl
read_db $odb

set ::MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# A routed database is timed on the final stage's extraction, given as SPEF:
# the extraction in this session left the clock nets of the final top
# without parasitics (37,458 drivers unannotated, insertion read 140 ps
# short).
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {[grt::have_detailed_routes]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# -----------------------------------------------------------------------------
# Partition latency
# -----------------------------------------------------------------------------

# The partition's view gives the late delay from its clock pin to its
# flip-flops as max_clock_tree_path. A view from a database without a built
# tree gives min_clock_tree_path as 0, and the early figure is then taken as
# the late one scaled from the 5% late to the 5% early derate.
proc lib_latency {lib pin type} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern [format {pin\("%s"\) \{.*?%s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $pin $type]
  if {![regexp $pattern $text -> latency]} {
    error "no $type for $pin in $lib"
  }
  return $latency
}

set part_late  [lib_latency $part_lib $clock max_clock_tree_path]
set part_early [lib_latency $part_lib $clock min_clock_tree_path]
if {$part_early <= 0} {
  set part_early [expr {$part_late * 0.95 / 1.05}]
}

# -----------------------------------------------------------------------------
# Sinks and their paths from the port
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {name side} {
  set value [get_property [get_pins $name] arrival_${side}_rise]
  if {$value eq "" || abs($value) > 1e6} {
    error "no $side arrival at $name"
  }
  return $value
}

# Walk from the port through buffers and inverters. Each sink keeps the
# driver pins from the root down, so that the shared part of two paths is
# known.
set sinks {}
set queue [list [[$block findBTerm $clock] getNet] {}]
while {[llength $queue]} {
  set queue [lassign $queue net path]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $part_cell} {
      lappend sinks [list [pin_name $iterm] partition $path]
    } elseif {[$master isSequential]} {
      lappend sinks [list [pin_name $iterm] flop $path]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [concat $path [list [pin_name $output]]]
        }
      }
    }
  }
}

set partitions 0
set flops 0
foreach sink $sinks {
  lassign $sink name kind path
  set late  [arrival $name max]
  set early [arrival $name min]
  if {$kind eq "partition"} {
    incr partitions
    set late  [expr {$late + $part_late}]
    set early [expr {$early + $part_early}]
  } else {
    incr flops
  }
  dict set late_at $name $late
  dict set early_at $name $early
}
if {$partitions != 8 || $flops == 0} {
  error "$clock reaches $partitions partition pins and $flops flip-flops, expected 8 and some"
}

# Every driver on the clock's paths has parasitics, or the figures would
# leave its wires out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set drivers [dict create]
foreach sink $sinks {
  foreach pin [lindex $sink 2] {
    dict set drivers $pin 1
  }
}
set missing {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {[dict exists $drivers $pin]} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  error "[llength $missing] $clock drivers without parasitics ($parasitics), first [lrange $missing 0 4]"
}

# Pessimism of the shared path, late less early at the last shared driver
set credit_at [dict create]
proc credit {path_a path_b} {
  global credit_at
  set shared ""
  foreach a $path_a b $path_b {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  if {$shared eq ""} {
    return 0.0
  }
  if {![dict exists $credit_at $shared]} {
    dict set credit_at $shared [expr {[arrival $shared max] - [arrival $shared min]}]
  }
  return [dict get $credit_at $shared]
}

# -----------------------------------------------------------------------------
# Insertion and skew
# -----------------------------------------------------------------------------

set out [open $report w]
puts $out "$clock at SS, 5% derates, $parasitics parasitics, [file tail $odb]"
puts $out [format "partition latency from its view: late %.1f ps, early %.1f ps" $part_late $part_early]
puts $out ""
puts $out [format "%-24s %10s %10s %10s" sink "pin late" "pin early" insertion]

set insertion 0.0
set flop_late {}
foreach sink $sinks {
  lassign $sink name kind path
  set late [dict get $late_at $name]
  set insertion [expr {max($insertion, $late)}]
  if {$kind eq "partition"} {
    puts $out [format "%-24s %10.1f %10.1f %10.1f" $name [arrival $name max] [arrival $name min] $late]
  } else {
    lappend flop_late $late
  }
}
puts $out [format "%-24s %10s %10s %10.1f to %.1f, mean %.1f (%d flip-flops)" "top flip-flops" "" "" \
  [tcl::mathfunc::min {*}$flop_late] [tcl::mathfunc::max {*}$flop_late] \
  [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}] [llength $flop_late]]

# Worst pair: late arrival of one sink less early arrival of another, less
# the pessimism of their shared path
proc worst_skew {group} {
  global late_at early_at
  set worst -1e9
  set pair {}
  foreach a $group {
    lassign $a name_a kind_a path_a
    foreach b $group {
      lassign $b name_b kind_b path_b
      if {$name_a eq $name_b} {
        continue
      }
      set skew [expr {[dict get $late_at $name_a] - [dict get $early_at $name_b] - [credit $path_a $path_b]}]
      if {$skew > $worst} {
        set worst $skew
        set pair [list $name_a $name_b]
      }
    }
  }
  return [list $worst {*}$pair]
}

set part_sinks [lsearch -all -inline -index 1 $sinks partition]
lassign [worst_skew $part_sinks] part_skew part_a part_b
lassign [worst_skew $sinks] skew skew_a skew_b

# Without derates, the spread of the partition pins alone
set pin_late {}
foreach sink $part_sinks {
  lappend pin_late [arrival [lindex $sink 0] max]
}
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]

puts $out ""
puts $out [format "partition pins, late spread             %7.1f ps" $pin_spread]
puts $out [format "partition flip-flops, derated skew      %7.1f ps  (%s late, %s early)" $part_skew $part_a $part_b]
puts $out [format "all flip-flops, derated skew            %7.1f ps  (%s late, %s early)" $skew $skew_a $skew_b]
puts $out ""

set failed 0
foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $out [format "%-10s %7.1f ps  limit %7.1f ps  %s" $figure $value $limit $verdict]
}
close $out

set file [open $report]
puts [read $file]
close $file
if {$failed} {
  puts "CLOCK INSERTION FAIL"
  exit 1
}
puts "CLOCK INSERTION PASS"
