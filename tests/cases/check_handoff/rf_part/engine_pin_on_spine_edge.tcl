# -----------------------------------------------------------------------------
# engine_pin_on_spine_edge.tcl  Port B data bit moved to the north edge
# -----------------------------------------------------------------------------

# Expect: FAIL  LEF: pin eng_rd_b_data[5] on the north edge, expected south

regexp {SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)} $text(lef) -> height
set start [string first "\n  PIN eng_rd_b_data\[5\]\n" $text(lef)]
set end   [string first "\n  END eng_rd_b_data\[5\]\n" $text(lef) $start]
set block [string range $text(lef) $start $end]
regsub {RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $block "RECT \\1 [expr {$height - 0.192}] \\2 $height ;" block
set text(lef) [string replace $text(lef) $start $end $block]
