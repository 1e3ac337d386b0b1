# -----------------------------------------------------------------------------
# sinks.tcl  Clock arrival at the ECO's new flip-flops and their neighbours
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/rf_cluster/backend.tcl
source flow/scripts/libraries.tcl

set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS $flavours] [list $::env(PART_LIB)]] {
  read_liberty $lib
}
read_db $build/8_final.odb
set ::MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build/8_final.spef

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "sinks: no arrival at $pin"
  }
  return $value
}

# The change stage lists each new flip-flop with its chain neighbour and leaf
set file [open $build/reports/eco1_change.txt]
set sinks [regexp -all -inline -line {^sink  (\S+)  neighbour (\S+)  leaf (\S+)$} [read $file]]
close $file
if {![llength $sinks]} {
  error "sinks: no sink lines in eco1_change.txt"
}

set out [open $build/reports/eco1_sinks.txt w]
set line [format "%-36s %-30s %-34s %9s %9s %7s" "new flip-flop" "neighbour" "leaf" "new ps" "neigh. ps" "diff"]
puts $line
puts $out $line
set worst 0.0
foreach {- name neighbour leaf} $sinks {
  set new_arrival [arrival $name/CLK]
  set neighbour_arrival [arrival $neighbour/CLK]
  set difference [expr {$new_arrival - $neighbour_arrival}]
  set worst [expr {max($worst, abs($difference))}]
  set line [format "%-36s %-30s %-34s %9.1f %9.1f %7.1f" $name $neighbour $leaf $new_arrival $neighbour_arrival $difference]
  puts $line
  puts $out $line
}
set line [format "Largest difference %.1f ps (SS, func, SPEF of the final stage)" $worst]
puts $line
puts $out $line
close $out
