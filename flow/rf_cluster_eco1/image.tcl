# -----------------------------------------------------------------------------
# image.tcl  Picture of the ECO top from its final database
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set build $::env(LEVEL_BUILD)
read_db $build/8_final.odb
write_def $build/8_final_image.def
exec $::env(PYTHON_EXE) flow/rf_cluster_eco1/image.py $build/8_final_image.def $build/reports/8_final_eco.png \
  $part_cell eco1. {*}[kit_lefs $flavours] $::env(PART_LEF) >@ stdout 2>@ stderr
file delete $build/8_final_image.def
