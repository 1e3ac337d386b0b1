# -----------------------------------------------------------------------------
# spef_of_top.tcl  Partition views with the top's parasitics
# -----------------------------------------------------------------------------

# Expect: FAIL  SPEF: no *DESIGN "rf_part" header

set text(spef) [string map {{*DESIGN "rf_part"} {*DESIGN "rf_cluster"}} $text(spef)]
