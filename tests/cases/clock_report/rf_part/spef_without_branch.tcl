# -----------------------------------------------------------------------------
# spef_without_branch.tcl  Final SPEF missing the ECO's SRAM clock branch
# -----------------------------------------------------------------------------

# Expect: clock drivers without parasitics

# A SPEF extracted before the ECO has no net for the branch that the ECO
# adds. The branch's net is cut from a copy of the final SPEF.
set branch [[block] findInst [lindex $eco_clock_branches 0]]
set branch_net [[[$branch findITerm Y] getNet] getName]

set file [open $spef]
set text [read $file]
close $file
if {![regexp -line "^\\*(\\d+) [regsub -all {[][\\.*+?^$(){}|]} $branch_net {\\&}]$" $text -> index]} {
  error "case: $branch_net not in the name map of $spef"
}
set start [string first "\n*D_NET *$index " $text]
set end   [string first "\n*END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "case: no D_NET section for $branch_net"
}
set spef $build/logs/[file rootname [file tail [info script]]].spef
set file [open $spef w]
puts -nonewline $file [string replace $text [expr {$start + 1}] [expr {$end + 5}]]
close $file
puts "Case: $branch_net cut from [file tail $spef]"
