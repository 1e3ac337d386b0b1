# -----------------------------------------------------------------------------
# push_pin_on_m4.tcl  Partition pin push0_valid on M4
# -----------------------------------------------------------------------------

# Expect: FAIL  LEF: pin push0_valid on M4, expected M5

set start [string first "\n  PIN push0_valid\n" $text(lef)]
set end   [string first "\n  END push0_valid\n" $text(lef) $start]
set block [string map {"LAYER M5 ;" "LAYER M4 ;"} [string range $text(lef) $start $end]]
set text(lef) [string replace $text(lef) $start $end $block]
