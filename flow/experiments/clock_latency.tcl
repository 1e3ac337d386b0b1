# -----------------------------------------------------------------------------
# clock_latency.tcl  Clock arrival at every sink of one partition database
# -----------------------------------------------------------------------------

# Lists each flip-flop and SRAM clock pin with its clock port, kind (free,
# behind a clock gate, SRAM), top module, late and early arrival at SS (ps)
# and the number of cells between it and the port, and prints the range of
# each kind. Used by run clock_tree_balance:
#
#   env SETTINGS=flow/rf_part/settings.tcl LEVEL_BUILD=/tmp/latency THREADS=2 \
#     CORNERS=SS STAGE=6_grt ODB=build/rf_part/6_grt.odb OUT=latency.txt \
#     openroad -exit -no_init -no_splash flow/experiments/clock_latency.tcl
#
# STAGE 6_grt reads global-route parasitics, a SPEF named by SPEF is read
# where given, and placement estimates otherwise.

source flow/scripts/common.tcl
set stage $::env(STAGE)
open_design $::env(ODB)
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "6_grt"} { estimate_parasitics -global_routing } elseif {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }
  return ""
}
# classify each sink: walk back to port, list of masters
set rows {}
foreach inst [[block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[string match SDFH* $m] || [string match DFF* $m]} { set pins CLK } elseif {$m in $sram_masters} { set pins $sram_clock_pins } else { continue }
  foreach pin $pins {
  set it [$inst findITerm $pin]
  if {$it eq "NULL" || [$it getNet] eq "NULL"} { continue }
  set net [$it getNet]
  set chain {}
  set gated 0
  set depth 0
  set port ""
  while {$net ne "NULL" && $depth < 40} {
    foreach bt [$net getBTerms] { set port [$bt getName] }
    set d [driver_of $net]
    if {$d eq ""} break
    set dm [[$d getMaster] getName]
    if {[string match ICG* $dm]} { set gated 1 }
    lappend chain $dm
    set a [$d findITerm A]
    if {$a eq "NULL"} { set a [$d findITerm CLK] }
    if {$a eq "NULL"} break
    set net [$a getNet]
    incr depth
  }
  set p [get_pins [$inst getName]/$pin]
  set late [get_property $p arrival_max_rise]
  set early [get_property $p arrival_min_rise]
  set mod [lindex [split [$inst getName] .] 0]
  set kind [expr {$m in $sram_masters ? "sram" : ($gated ? "gated" : "flop")}]
  set kind ${port}_$kind
  lappend rows [list [$inst getName]/$pin $kind $mod $late $early [llength $chain]]
  }
}
set out [open $::env(OUT) w]
foreach r $rows { puts $out $r }
close $out
# summary
set kinds {}
foreach r $rows { lappend kinds [lindex $r 1] }
# A sink that reaches no port is listed as _flop or _gated
foreach kind [lsort -unique $kinds] {
  set ls {}; set es {}
  foreach r $rows { if {[lindex $r 1] eq $kind && [string is double [lindex $r 3]]} { lappend ls [lindex $r 3]; lappend es [lindex $r 4] } }
  puts [format "%-6s %5d late max %.1f min %.1f | early min %.1f max %.1f" $kind [llength $ls] [tcl::mathfunc::max {*}$ls] [tcl::mathfunc::min {*}$ls] [tcl::mathfunc::min {*}$es] [tcl::mathfunc::max {*}$es]]
}
