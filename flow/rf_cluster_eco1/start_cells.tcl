# -----------------------------------------------------------------------------
# start_cells.tcl  Cells of the start database for the comparison
# -----------------------------------------------------------------------------

read_db $::env(START_DB)

# Names as in the synthesized netlist, so without the escapes of brackets
set out [open $::env(OUTPUT).tmp w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[string map {\\[ [ \\] ]} [$inst getName]] [[$inst getMaster] getName]"
}
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
