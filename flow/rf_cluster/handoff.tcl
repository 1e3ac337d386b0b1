# -----------------------------------------------------------------------------
# handoff.tcl  Cluster top hand-off views from the final database
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] backend.tcl]
source flow/scripts/libraries.tcl

set handoff    $::env(HANDOFF)
set part_views $::env(PART_VIEWS)
file mkdir $handoff
set_thread_count $::env(THREADS)

set view $::env(VIEW)
if {$view ni {abstract liberty sdc}} {
  error "handoff.tcl: unknown view '$view', expected abstract, liberty or sdc"
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# A Liberty session loads its own corner only, because with several corners
# loaded write_timing_model gives the fast view the slow delays. The
# constraints are written at the corners the top was closed at, which pick
# the mean-arrival reference registers.
if {$view eq "liberty"} {
  set corners [list $::env(CORNER)]
} elseif {$view eq "sdc"} {
  set corners $repair_corners
} else {
  set corners {}
}

source $platform_dir/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach kit_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
  foreach lib [concat [corner_libs $kit_corner $flavours] [list $part_views/${part_cell}_$kit_corner.lib]] {
    read_liberty {*}$corner_option $lib
  }
}

read_db $::env(ODB)

# Taps and fillers carry no logic or timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

# An instance without a Liberty cell would drop out of the timing model
# without a message, so every logic master must be found
if {[llength $corners]} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $physical && $name ni $missing && ![llength [get_lib_cells -quiet */$name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "handoff.tcl: no Liberty cell for [join $missing {, }]"
  }
}

# -----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# -----------------------------------------------------------------------------

# Extraction drops the routes' patches from the database in memory, so it
# comes last and nothing is written back to the database after it
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef.tmp
  write_verilog -remove_cells $physical $handoff/$top.v.tmp

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff/$top.spef.tmp

  foreach file [list $top.lef $top.v $top.spef] {
    file rename -force $handoff/$file.tmp $handoff/$file
  }
}

# -----------------------------------------------------------------------------
# Liberty of one corner
# -----------------------------------------------------------------------------

# write_timing_model counts the ports' driving cell into every arc, the
# clock's as well, which would make hold look better at the level above.
# The constraints are read without it.
if {$view eq "liberty"} {
  set corner [lindex $corners 0]
  rename ::sta::set_driving_cell ::sta::set_driving_cell_unused
  proc ::sta::set_driving_cell {args} {}
  rename ::set_driving_cell ::set_driving_cell_unused
  proc ::set_driving_cell {args} {}

  # Functional mode, as the partition's model
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $handoff/$top.spef

  # The source latency belongs to the chip's tree, not to the model
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib.tmp
  file rename -force $handoff/${top}_$corner.lib.tmp $handoff/${top}_$corner.lib
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::MODE $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
  write_sdc -no_timestamp $handoff/${top}_$mode.sdc.tmp
  file rename -force $handoff/${top}_$mode.sdc.tmp $handoff/${top}_$mode.sdc
}
