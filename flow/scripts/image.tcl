# -----------------------------------------------------------------------------
# image.tcl  Picture of a placed or routed database
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]

set build   $::env(LEVEL_BUILD)
set reports $build/reports

# The GUI cannot save images without a display here, so KLayout draws the
# picture from a DEF.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db $build/$stage.odb
write_def $build/$stage.def

set ::env(IMAGE_ROUTES) [expr {[scan $stage %d] >= 7}]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] image.py] \
  $build/$stage.def $reports/$stage.png {*}[kit_lefs $flavours] >@ stdout 2>@ stderr
file delete $build/$stage.def
