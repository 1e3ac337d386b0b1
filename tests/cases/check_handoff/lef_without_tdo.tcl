# -----------------------------------------------------------------------------
# lef_without_tdo.tcl  Abstract that lost the pin of port tdo
# -----------------------------------------------------------------------------

# Expect: FAIL  LEF: no pin for port tdo

set start [string first "\n  PIN tdo\n" $text(lef)]
set end   [string first "\n  END tdo\n" $text(lef) $start]
set text(lef) [string replace $text(lef) $start [expr {$end + [string length "\n  END tdo"] - 1}]]
