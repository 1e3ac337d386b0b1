# -----------------------------------------------------------------------------
# eco_fix_settings.tcl  Cluster top: rounds of routing again at the violations
# -----------------------------------------------------------------------------

# Up to two rounds, each reopening the nets at the violations with those of
# the cells within 1 um, routed for up to 8 passes: a pass over the whole top
# takes minutes however few nets it routes
set eco_fix_rounds     2
set eco_fix_margin     1.0
set eco_fix_fanout     8
set eco_fix_iterations 8
