# -----------------------------------------------------------------------------
# stage_key.tcl  Content key of a flow stage for make
# -----------------------------------------------------------------------------

# Arguments: the settings file, the sections that the stage reads (separated
# by commas) and its input files. Prints the sha256 of each.

set arguments [lassign $argv settings sections]
set sections  [split $sections ,]

set text [read [set channel [open $settings]]]
close $channel

# Sections open with a title between two ruled comment lines
set ruler {^# -{20,}$}
set lines [split $text \n]
set current ""
array set section_text {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp $ruler $line] && [regexp {^# (\w[\w ]*)$} [lindex $lines [expr {$index + 1}]] -> title]
      && [regexp $ruler [lindex $lines [expr {$index + 2}]]]} {
    set current [string trim $title]
    incr index 2
    continue
  }
  append section_text($current) $line \n
}

proc sha256 {data} {
  set channel [open "|sha256sum" r+]
  puts -nonewline $channel $data
  chan close $channel write
  set digest [lindex [read $channel] 0]
  close $channel
  return $digest
}

foreach section $sections {
  if {![info exists section_text($section)]} {
    error "stage_key: no section '$section' in $settings"
  }
  puts "[sha256 $section_text($section)]  settings: $section"
}
foreach file [lsort -unique $arguments] {
  puts [exec sha256sum $file]
}
