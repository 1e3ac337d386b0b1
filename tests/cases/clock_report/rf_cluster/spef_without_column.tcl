# -----------------------------------------------------------------------------
# spef_without_column.tcl  Final SPEF missing column 3's column net
# -----------------------------------------------------------------------------

# Expect: clock drivers without parasitics

# The net from column 3's driver at the split to its leaf buffers is cut from
# a copy of the final SPEF, as in an extraction that missed part of the
# trunk.
set leaf [$block findInst core_clk_column3_leaf0_buffer]
if {$leaf eq "NULL"} {
  error "case: no leaf buffer core_clk_column3_leaf0_buffer"
}
set trim_net [[[$leaf findITerm A] getNet] getName]

set file [open $spef]
set text [read $file]
close $file
if {![regexp -line "^\\*(\\d+) [regsub -all {[][\\.*+?^$(){}|]} $trim_net {\\&}]$" $text -> index]} {
  error "case: $trim_net not in the name map of $spef"
}
set start [string first "\n*D_NET *$index " $text]
set end   [string first "\n*END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "case: no D_NET section for $trim_net"
}
set spef $build/logs/[file rootname [file tail [info script]]].spef
set file [open $spef w]
puts -nonewline $file [string replace $text [expr {$start + 1}] [expr {$end + 5}]]
close $file
puts "Case: $trim_net cut from [file tail $spef]"
