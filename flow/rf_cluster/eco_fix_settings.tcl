# -----------------------------------------------------------------------------
# eco_fix_settings.tcl  Cluster top: rounds of routing again at the violations
# -----------------------------------------------------------------------------

# No round at the top for now: the rounds clear the router's own violations,
# but not the corner spacing that sign-off finds between rerouted and held
# nets (run eco_route), and a pass over the whole top takes minutes however
# few nets it routes. Each round would reopen the nets at the violations with
# those of the cells within 1 um and route them for up to 8 passes.
set eco_fix_rounds     0
set eco_fix_margin     1.0
set eco_fix_fanout     8
set eco_fix_iterations 8
