# -----------------------------------------------------------------------------
# flat_summary.tcl  Summary and verdict of the flat timing sessions
# -----------------------------------------------------------------------------

set out      $::env(OUT)
set sessions $::env(SESSIONS)

proc input_line {label file} {
  if {![file exists $file]} {
    return [format "%-14s %s (missing)" $label $file]
  }
  set sha [lindex [exec sha256sum $file] 0]
  set date [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"]
  return [format "%-14s %s  %s  sha256 %s" $label $file $date [string range $sha 0 15]]
}

set lines {}
lappend lines "Flat timing of rf_cluster with eight rf_part netlists, OpenSTA [exec sta -version]"
lappend lines ""
lappend lines [input_line "top netlist" $::env(TOP_VERILOG)]
lappend lines [input_line "part netlist" $::env(PART_VERILOG)]
if {$::env(PARASITICS) eq "spef"} {
  lappend lines [input_line "top SPEF" $::env(TOP_SPEF)]
  lappend lines [input_line "part SPEF" $::env(PART_SPEF)]
} else {
  lappend lines "PARASITICS NOT READ: development figures, never a sign-off result"
}
lappend lines [input_line "constraints" $::env(SDC)]
lappend lines "kit flavours   $::env(FLAVOURS), SRAM typical Liberty at every corner"
lappend lines [format "limits         setup and hold slack >= 0 ps, core_clk insertion <= %s ps and skew <= %s ps at SS" \
  $::env(INSERTION_LIMIT_PS) $::env(SKEW_LIMIT_PS)]
lappend lines ""

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

set columns "%-6s %-6s %9s %6s %9s %6s %6s %9s %9s %8s %7s  %s"
lappend lines [format $columns corner mode setup fails hold fails open late early skew "no RC" verdict]

set failed 0
set notes [dict create]
foreach session $sessions {
  lassign [split $session _] corner mode
  set row_file $out/$session/row.txt
  if {[file exists $row_file]} {
    set file [open $row_file]
    set row [string trimright [read $file]]
    close $file
    set file [open $out/$session/notes.txt]
    foreach text [split [string trimright [read $file]] \n] {
      if {$text ne ""} {
        dict lappend notes $text $session
      }
    }
    close $file
    if {[lindex [regexp -all -inline {\S+} $row] 11] ne "pass"} {
      incr failed
    }
  } else {
    set row [format "%-6s %-6s %s" $corner $mode "no result, the session stopped (see $out/$session/sta.log)  FAIL"]
    incr failed
  }
  lappend lines $row
}

lappend lines ""
lappend lines "Setup and hold are the worst slacks in ps and fails the endpoints with negative slack. Open counts"
lappend lines "the endpoints that get no clocked data, or data but no setup check. Late and early are the derated"
lappend lines "core_clk arrivals in ps at the latest and earliest register or SRAM clock pin, and skew is the widest"
lappend lines "pair less its common path credit. No RC counts the drivers without parasitics."
lappend lines "Worst paths of each session are in $out/<corner>_<mode>/setup.txt and hold.txt, clock pins in core_clk.txt."

# Constraints added by the sessions to the SDC
if {[dict size $notes]} {
  lappend lines ""
  lappend lines "Added to the SDC by the sessions:"
  dict for {text where} $notes {
    lappend lines "  $text ([join $where {, }])"
  }
}

set file [open $out/summary.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts ""

if {$failed} {
  puts "FLAT TIMING FAIL: $failed of [llength $sessions] sessions miss or did not run"
  exit 1
}
puts "FLAT TIMING PASS"
