# -----------------------------------------------------------------------------
# rf_cluster_eco1.toml  Sign-off configuration of the top's functional ECO 1
# -----------------------------------------------------------------------------

include = [
  "signoff/rf_cluster_eco1.limits.toml",
  "signoff/rf_cluster.sources.toml",
  "signoff/rf_cluster.common.toml",
  "signoff/rf_cluster_eco1.frozen.toml",
]
design  = "designs/rf_cluster_eco1.json"

# The patched RTL is synthesized by the release's script and settings; that
# netlist is the reference of the ECO's database
[files]
synth = "build/rf_cluster_eco1/1_synth.v"
odb   = "build/rf_cluster_eco1/8_final.odb"
gds   = "build/rf_cluster_eco1/8_final.gds"

# -----------------------------------------------------------------------------
# Frozen against release 1.3's final top
# -----------------------------------------------------------------------------

[frozen]
start = "build/rf_cluster/8_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The exceptions are written by the ECO stage's report into an include
reason = """The ECO adds the cone cells and flip-flops named eco1.*, and its flip-flops join bus_clk leaves of the \
tree. It removes the release cells that its new connections left without a load: the old input cones of the \
changed registers and the hold buffers of the scan links that the new flip-flops split."""

# -----------------------------------------------------------------------------
# Targets of the ECO, from the comparison of the two syntheses
# -----------------------------------------------------------------------------

# 174 cone cells and 16 flip-flops
[[goal]]
figure = "cells_added"
max    = 190

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
