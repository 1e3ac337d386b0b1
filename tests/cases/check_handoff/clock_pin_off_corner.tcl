# -----------------------------------------------------------------------------
# clock_pin_off_corner.tcl  core_clk placed among the bus pins
# -----------------------------------------------------------------------------

# Expect: FAIL  LEF: corner pin core_clk at y

regexp {SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)} $text(lef) -> height
set start [string first "\n  PIN core_clk\n" $text(lef)]
set end   [string first "\n  END core_clk\n" $text(lef) $start]
set block [string range $text(lef) $start $end]
set y     [format %.3f [expr {$height / 2.0}]]
regsub {RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $block "RECT \\1 $y \\2 [expr {$y + 0.032}] ;" block
set text(lef) [string replace $text(lef) $start $end $block]
