# -----------------------------------------------------------------------------
# signal_layer_m7.tcl  Settings that let signals route up to M7
# -----------------------------------------------------------------------------

# Expect: FAIL  signal layer

set top_signal_layer M7
