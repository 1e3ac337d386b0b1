# -----------------------------------------------------------------------------
# spef_without_branch.tcl  Final SPEF missing an SRAM's clock branch
# -----------------------------------------------------------------------------

# Expect: clock drivers without parasitics

# A SPEF extracted before the tree stage's branch was in place has no net
# for it. The net that feeds u_gpr_a's SRAM clock buffers is cut from a copy
# of the final SPEF.
set sram_pin [[[block] findInst u_gpr_a.u_ram] findITerm wclk]
set sram_buffer ""
foreach iterm [[$sram_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set sram_buffer [$iterm getInst]
  }
}
if {$sram_buffer eq ""} {
  error "case: no driver of u_gpr_a.u_ram/wclk"
}
set branch_net [[[$sram_buffer findITerm A] getNet] getName]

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
