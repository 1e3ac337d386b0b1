# -----------------------------------------------------------------------------
# eco_fix.tcl  One round of routing again the nets at the ECO's violations
# -----------------------------------------------------------------------------
#
# The ECO route leaves a few violations where a reopened net meets a held
# one. A round reads the routed database and a check of it, reopens every
# net named at a violation with the nets of the cells within FIX_MARGIN um
# of it, and routes them with the rest held (eco_route.tcl). Nets keep
# their global-route guides in the database, so no global route is needed.
# The nets in FIX_DEFAULT_RULE lose their non-default rule first.
#
# Environment: FIX_IN (database), FIX_REPORT (the check's report on it),
# FIX_OUT (database written), FIX_DRC (the router's report of this round),
# FIX_MARGIN, FIX_ITERATIONS, FIX_FANOUT, FIX_LAYERS (lowest and highest
# routing layer), FIX_DEFAULT_RULE, THREADS.

source [file join [file dirname [info script]] eco_route.tcl]

set_thread_count $::env(THREADS)
read_db $::env(FIX_IN)
lassign $::env(FIX_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets back on the default rule, routed again in the round that moves them
set moved {}
foreach name [expr {[info exists ::env(FIX_DEFAULT_RULE)] ? $::env(FIX_DEFAULT_RULE) : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_fix: no net $name to put on the default rule"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    dict set moved $name $net
    puts "ECO fix: net $name on the default rule"
  }
}

# Nets and places of the violations
set file [open $::env(FIX_REPORT)]
set text [read $file]
close $file
set names {}
set places {}
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
    dict set names $name 1
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x1 y1 x2 y2]} {
    error "eco_fix: a violation without a box in $::env(FIX_REPORT)"
  }
  lappend places [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}
if {![llength $places]} {
  error "eco_fix: no violation in $::env(FIX_REPORT)"
}
puts "ECO fix: [llength $places] violations on [dict size $names] nets"

# The nets named at the violations, and those of the cells around them. Clock
# nets and nets of more than FIX_FANOUT pins stay held unless named: in a
# first trial they spread 147 reopened nets into 1,300 violations across the
# block.
set margin [expr {round($::env(FIX_MARGIN) * $dbu)}]
set reopened $moved
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set reopened $name $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach place $places {
    lassign $place x1 y1 x2 y2
    if {[$box xMax] >= $x1 - $margin && [$box xMin] <= $x2 + $margin &&
        [$box yMax] >= $y1 - $margin && [$box yMin] <= $y2 + $margin} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
            && [$net getWire] ne "NULL" && [llength [$net getITerms]] <= $::env(FIX_FANOUT)} {
          dict set reopened [$net getName] $net
        }
      }
      break
    }
  }
}
set unguided [lmap net [dict values $reopened] {
  expr {[llength [$net getGuides]] ? [continue] : [$net getName]}
}]
if {[llength $unguided]} {
  error "eco_fix: [llength $unguided] nets without guides: [lrange $unguided 0 9]"
}
foreach net [dict values $reopened] {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO fix: [dict size $reopened] nets routed again"

set open [file rootname $::env(FIX_OUT)]_open.odb
write_db $open
eco_route $open $::env(FIX_OUT) [dict keys $reopened] $::env(FIX_ITERATIONS) $::env(FIX_DRC)
file delete $open

set file [open $::env(FIX_DRC)]
set violations [llength [regexp -all -inline -line {^violation type:.*$} [read $file]]]
close $file
puts "ECO fix: $violations violations"
