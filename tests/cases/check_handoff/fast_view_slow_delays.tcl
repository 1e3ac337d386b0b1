# -----------------------------------------------------------------------------
# fast_view_slow_delays.tcl  Fast Liberty holding the slow delays
# -----------------------------------------------------------------------------

# This is what write_timing_model gives when the slow corner is loaded in
# the same session.

# Expect: arcs not ordered SS > TT > FF

set text(liberty,FF) [string map {rf_cluster_SS rf_cluster_FF} $text(liberty,SS)]
