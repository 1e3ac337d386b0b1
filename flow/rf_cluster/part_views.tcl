# -----------------------------------------------------------------------------
# part_views.tcl  Partition abstract and timing model for the top
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The kit holds two SIMPLE_RVT_FF libraries. The one dated like every other
# library of the kit is taken, where corner_libs stops on the pair.
proc view_libs {corner vts} {
  global platform_dir
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      lappend libs [lindex $found 0]
    }
  }
  return $libs
}

# -----------------------------------------------------------------------------
# Partition database, one corner only
# -----------------------------------------------------------------------------

# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold at the top.
foreach lib [concat [view_libs $corner {LVT RVT SLVT}] [sram_libs]] {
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
