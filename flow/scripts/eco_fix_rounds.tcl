# -----------------------------------------------------------------------------
# eco_fix_rounds.tcl  Rounds of eco_fix.tcl on the ECO database (tclsh)
# -----------------------------------------------------------------------------
#
# Each database is judged by the router's check of the whole block
# (eco_check.tcl), not by the ECO route's own report, which misses corner
# spacings against held nets. A round runs eco_fix.tcl on the last check's
# markers, and the rounds stop when a check finds none or they run out, each
# in an OpenROAD session of its own. The database with the fewest markers
# becomes 7_fix.odb, with its check report.
#
# Environment: SETTINGS (the level's settings, with min_signal_layer and
# top_signal_layer), FIX_SETTINGS (eco_fix_rounds, eco_fix_margin,
# eco_fix_iterations, eco_fix_fanout and eco_fix_default_rule, if not in
# SETTINGS), LEVEL_BUILD, THREADS.

source $::env(SETTINGS)
if {[info exists ::env(FIX_SETTINGS)] && $::env(FIX_SETTINGS) ne ""} {
  source $::env(FIX_SETTINGS)
}
set build   $::env(LEVEL_BUILD)
set reports $build/reports
set script  [file join [file dirname [info script]] eco_fix.tcl]
set checker [file join [file dirname [info script]] eco_check.tcl]
if {![info exists eco_fix_default_rule]} {
  set eco_fix_default_rule {}
}

proc violations {report} {
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
  close $file
  return $count
}

# The check's report, whose count must match the markers that it logged
proc check {database report log} {
  exec env CHECK_IN=$database CHECK_REPORT=$report THREADS=$::env(THREADS) \
    openroad -exit -no_init -no_splash $::checker > $log 2>@1
  set file [open $log]
  set found [regexp -line {^ECO check: (\d+) markers$} [read $file] -> markers]
  close $file
  set count [violations $report]
  if {!$found || $markers != $count} {
    error "eco_fix_rounds: the check of $database logged no count or another one than $report"
  }
  return $count
}

set database $build/7_eco.odb
set report   $reports/7_eco_check.rpt
set best     [list [check $database $report $build/logs/7_eco_check.log] $database $report]
puts "ECO fix: [lindex $best 0] markers after the ECO route ([violations $reports/7_eco_drc.rpt] in its own report)"

for {set round 1} {$round <= $eco_fix_rounds && [lindex $best 0] > 0} {incr round} {
  set out $build/7_fix_r$round.odb
  set drc $reports/7_fix_r${round}_drc.rpt
  set checked $reports/7_fix_r${round}_check.rpt
  exec env FIX_IN=$database FIX_REPORT=$report FIX_OUT=$out FIX_DRC=$drc \
    FIX_MARGIN=$eco_fix_margin FIX_ITERATIONS=$eco_fix_iterations FIX_FANOUT=$eco_fix_fanout \
    FIX_LAYERS=[list $min_signal_layer $top_signal_layer] FIX_DEFAULT_RULE=$eco_fix_default_rule \
    THREADS=$::env(THREADS) \
    openroad -exit -no_init -no_splash $script > $build/logs/7_fix_r$round.log 2>@1
  set count [check $out $checked $build/logs/7_fix_r${round}_check.log]
  puts "ECO fix: round $round, $count markers ([violations $drc] in the route's report)"
  if {$count < [lindex $best 0]} {
    set best [list $count $out $checked]
  }
  set database $out
  set report   $checked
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
puts "ECO fix: 7_fix.odb with $count markers"
