# -----------------------------------------------------------------------------
# final.tcl  Cluster top fill, extraction, final timing and database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

open_stage $build/$::env(FINAL_INPUT).odb
set ::clock_tree_built 1
read_constraints

# Routing checks of the database that the final stage reads
set_layers
if {[check_antennas -report_file $reports/8_final_antennas.txt]} {
  error "antenna violations in $::env(FINAL_INPUT)"
}
if {![design_is_routed]} {
  error "nets left unrouted in $::env(FINAL_INPUT)"
}
file delete $reports/8_final_timing.txt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

# The clock-tree stage names each delay stage's output net after the stage,
# which Verilog does not allow in one module. Such nets take a suffix.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Names: $renamed nets renamed apart from instances"

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the wires' patches (the router's
# minimum-area fills) from the database in memory
report_design_area
checkpoint 8_final

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules. The SPEF is read back for each
# corner, because one annotation shared by both left fast-corner hold off.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_final.spef
foreach kit_corner $repair_corners {
  read_spef -corner $kit_corner $build/8_final.spef
}
report_clock_slack "routed" $reports/8_final_timing.txt

sta::redirect_file_begin $reports/8_final_paths.txt
foreach kit_corner $repair_corners {
  report_checks -scenes $kit_corner -path_delay max -group_path_count 3 -fields {slew cap fanout}
  report_checks -scenes $kit_corner -path_delay min -group_path_count 3
  report_clock_latency -scenes $kit_corner -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end


# -----------------------------------------------------------------------------
# Hand-off netlist and parasitics
# -----------------------------------------------------------------------------

# Fillers and taps carry no logic, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $build/views
write_verilog -remove_cells $physical $build/views/$top.v
file copy -force $build/8_final.spef $build/views/$top.spef
