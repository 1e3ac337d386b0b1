# -----------------------------------------------------------------------------
# partition_cell_renamed.tcl  Partition master named as in no database
# -----------------------------------------------------------------------------

# Expect: core_clk reaches 0 partition pins

set part_cell rf_part_hard
