# -----------------------------------------------------------------------------
# gds_without_partition.tcl  Partition GDS whose structure has another name
# -----------------------------------------------------------------------------

# Expect: FAIL  GDS: no structure rf_part

set text(gds) [string map [list [structure_record rf_part] [structure_record rf_part_0]] $text(gds)]
