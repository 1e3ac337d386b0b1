# -----------------------------------------------------------------------------
# fast_view_slow_delays.tcl  Partition fast Liberty holding the slow delays
# -----------------------------------------------------------------------------

# Expect: arcs not ordered SS > TT > FF

set text(liberty,FF) [string map {rf_part_SS rf_part_FF} $text(liberty,SS)]
