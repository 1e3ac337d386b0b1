# -----------------------------------------------------------------------------
# gds.tcl  Cluster top GDS with the partition merged
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set build    $::env(LEVEL_BUILD)
set part_gds $::env(PART_GDS)

read_db $build/8_final.odb
write_def $build/8_final.def

set cell_gds {}
foreach flavour $flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# The SRAMs have no layout in the kit. The partition stays empty too until
# its own GDS exists, and the log says so.
set allow_empty {fake.*}
if {[file exists $part_gds]} {
  lappend cell_gds $part_gds
} else {
  puts "gds: $part_gds does not exist, $part_cell is left empty"
  set allow_empty "(fake.*|$part_cell)"
}

exec $::env(PYTHON_EXE) flow/scripts/gds.py \
  --def $build/8_final.def \
  --tech $platform_dir/KLayout/asap7.lyt \
  --top $top \
  --out $build/8_final.tmp.gds \
  --allow-empty $allow_empty \
  --lef {*}[kit_lefs $flavours] $::env(PART_LEF) \
  --gds {*}$cell_gds >@ stdout 2>@ stderr
file rename -force $build/8_final.tmp.gds $build/8_final.gds

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

exec $::env(PYTHON_EXE) flow/rf_cluster/image.py $build/8_final.def $build/reports/8_final.png \
  $part_cell {*}[kit_lefs $flavours] $::env(PART_LEF) >@ stdout 2>@ stderr
file delete $build/8_final.def
