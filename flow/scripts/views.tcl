# -----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views $build/views
file mkdir $views
open_design $build/8_final.odb

set view $::env(VIEW)
if {$view ni {abstract liberty sdc}} {
  error "views.tcl: unknown view '$view', expected abstract, liberty or sdc"
}

# -----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# -----------------------------------------------------------------------------

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef.tmp

  # Taps and fillers carry no logic, so the netlist leaves them out
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v.tmp

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$top.spef.tmp

  foreach file [list $top.lef $top.v $top.spef] {
    file rename -force $views/$file.tmp $views/$file
  }
}

# -----------------------------------------------------------------------------
# Liberty of one corner
# -----------------------------------------------------------------------------

if {$view eq "liberty"} {
  # write_timing_model counts the ports' driving cell into every arc, the
  # clock's too, and the top would then read hold 20 ps or more too good.
  # The constraints are read without it.
  rename ::sta::set_driving_cell ::sta::set_driving_cell_unused
  proc ::sta::set_driving_cell {args} {}
  rename ::set_driving_cell ::set_driving_cell_unused
  proc ::set_driving_cell {args} {}

  set ::clock_tree_built 1
  read_constraints $view_mode
  read_spef $views/$top.spef

  # The source latency belongs to the top's tree, not to the model
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib.tmp
  file rename -force $views/${top}_$corner.lib.tmp $views/${top}_$corner.lib
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_constraints $mode
  read_spef $views/$top.spef
  write_sdc -no_timestamp $views/${top}_$mode.sdc.tmp
  file rename -force $views/${top}_$mode.sdc.tmp $views/${top}_$mode.sdc
}
