# -----------------------------------------------------------------------------
# liberty_without_tt.tcl  No Liberty at the typical corner
# -----------------------------------------------------------------------------

# Expect: FAIL  rf_cluster_TT.lib missing or empty

unset text(liberty,TT)
