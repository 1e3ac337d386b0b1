# -----------------------------------------------------------------------------
# eco_fix_settings.tcl  Cluster top: rounds of routing again at the violations
# -----------------------------------------------------------------------------

# Each round reopens the nets at the check's markers and routes them for up
# to 8 passes. The router still does not see corners of the held nets, so
# every net reopened can leave new markers: the ECO's 2,515 nets left 169,
# and a first round on 515 nets left 125 new ones. With the nets of the
# cells within 1 um, that round reopened 4,305, so a round takes only the
# nets named and those of the cells under the marker. A round takes about
# 30 minutes and a check of the whole top 5 minutes and 18 GB, so two
# rounds are run.
set eco_fix_rounds     2
set eco_fix_margin     0.0
set eco_fix_fanout     8
set eco_fix_iterations 8

# The clock ports' own nets, from the corner pins to the first trunk
# repeaters 4 and 9 um away, leave the trunk's wide rule. Wide wires on the
# two pins 128 nm apart broke Rect Only and M6 spacing at the die's edge
# (run eco_route).
set eco_fix_default_rule {bus_clk core_clk}
