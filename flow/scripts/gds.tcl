# -----------------------------------------------------------------------------
# gds.tcl  GDS of the final database
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]

set build $::env(LEVEL_BUILD)

read_db $build/8_final.odb
write_def $build/8_final.def

set cell_gds {}
foreach flavour $flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

exec $::env(PYTHON_EXE) [file join [file dirname [info script]] gds.py] \
  --def $build/8_final.def \
  --tech $platform_dir/KLayout/asap7.lyt \
  --top $top \
  --out $build/8_final.tmp.gds \
  --allow-empty $gds_allow_empty \
  --lef {*}[kit_lefs $flavours] \
  --gds {*}$cell_gds >@ stdout 2>@ stderr
file rename -force $build/8_final.tmp.gds $build/8_final.gds
file delete $build/8_final.def
