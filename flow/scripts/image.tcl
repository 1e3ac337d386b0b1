# -----------------------------------------------------------------------------
# image.tcl  Placement picture of the placed database
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]

set build   $::env(LEVEL_BUILD)
set reports $build/reports

# The GUI cannot save images without a display here, so KLayout draws the
# picture from a DEF.
read_db $build/4_place.odb
write_def $build/4_place.def

exec $::env(PYTHON_EXE) [file join [file dirname [info script]] image.py] \
  $build/4_place.def $reports/4_place.png {*}[kit_lefs $flavours] >@ stdout 2>@ stderr
file delete $build/4_place.def
