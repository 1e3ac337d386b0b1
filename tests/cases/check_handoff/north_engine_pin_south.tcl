# -----------------------------------------------------------------------------
# north_engine_pin_south.tcl  Engine 6 ready bit on the south edge
# -----------------------------------------------------------------------------

# Engines 4 to 7 sit beside the mirrored north row, so their pins belong on
# the north edge.

# Expect: FAIL  LEF: pin eng6_ready[3] on the south edge, expected north

set start [string first "\n  PIN eng6_ready\[3\]\n" $text(lef)]
set end   [string first "\n  END eng6_ready\[3\]\n" $text(lef) $start]
set block [string range $text(lef) $start $end]
regsub {RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $block {RECT \1 0 \2 0.084 ;} block
set text(lef) [string replace $text(lef) $start $end $block]
