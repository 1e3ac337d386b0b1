# -----------------------------------------------------------------------------
# eco_fix_rounds.tcl  Rounds of eco_fix.tcl on the ECO database (tclsh)
# -----------------------------------------------------------------------------
#
# Runs eco_fix.tcl on build/LEVEL/7_eco.odb with the ECO route's report, then
# on each round's result, until a round leaves no violation or the rounds
# run out, each round in an OpenROAD session of its own. The database with
# the fewest violations becomes 7_fix.odb, with its report.
#
# Environment: SETTINGS (the level's settings, with min_signal_layer and
# top_signal_layer), FIX_SETTINGS (eco_fix_rounds, eco_fix_margin,
# eco_fix_iterations and eco_fix_fanout, if not in SETTINGS), LEVEL_BUILD, THREADS.

source $::env(SETTINGS)
if {[info exists ::env(FIX_SETTINGS)] && $::env(FIX_SETTINGS) ne ""} {
  source $::env(FIX_SETTINGS)
}
set build   $::env(LEVEL_BUILD)
set reports $build/reports
set script  [file join [file dirname [info script]] eco_fix.tcl]

proc violations {report} {
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
  close $file
  return $count
}

set database $build/7_eco.odb
set report   $reports/7_eco_drc.rpt
set best     [list [violations $report] $database $report]
puts "ECO fix: [lindex $best 0] violations after the ECO route"

for {set round 1} {$round <= $eco_fix_rounds && [lindex $best 0] > 0} {incr round} {
  set out $build/7_fix_r$round.odb
  set drc $reports/7_fix_r${round}_drc.rpt
  exec env FIX_IN=$database FIX_REPORT=$report FIX_OUT=$out FIX_DRC=$drc \
    FIX_MARGIN=$eco_fix_margin FIX_ITERATIONS=$eco_fix_iterations FIX_FANOUT=$eco_fix_fanout \
    FIX_LAYERS=[list $min_signal_layer $top_signal_layer] THREADS=$::env(THREADS) \
    openroad -exit -no_init -no_splash $script > $build/logs/7_fix_r$round.log 2>@1
  set count [violations $drc]
  puts "ECO fix: round $round, $count violations"
  if {$count < [lindex $best 0]} {
    set best [list $count $out $drc]
  }
  set database $out
  set report   $drc
}

lassign $best count database report
file copy -force $database $build/7_fix.odb.tmp
file copy -force $report $reports/7_fix_drc.rpt
set file [open $reports/7_fix_violations.txt w]
puts $file $count
close $file
foreach old [glob -nocomplain $build/7_fix_r*.odb] {
  file delete $old
}
file rename -force $build/7_fix.odb.tmp $build/7_fix.odb
puts "ECO fix: 7_fix.odb with $count violations"
