# -----------------------------------------------------------------------------
# part_views.tcl  Partition abstract and timing model for the top
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# -----------------------------------------------------------------------------
# Partition database, one corner only
# -----------------------------------------------------------------------------

# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold at the top.
foreach lib [concat [corner_libs $corner {L R SL}] [sram_libs]] {
  read_liberty $lib
}
read_db $::env(PART_ODB)

# -----------------------------------------------------------------------------
# Constraints without driving cells
# -----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, which would
# count the top's own buffer twice. The partition's SDC is read with
# set_driving_cell ignored.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}

# A database with a built tree gives its latency and the tree's input pin to
# the view. Without one, the clock pin carries every flip-flop's load.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::MODE func
source $::env(PART_SDC)

rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set name [string tolower $corner]
write_timing_model -library_name ${part_cell}_$name -cell_name $part_cell $view_dir/${part_cell}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$part_cell.lef
}
