# -----------------------------------------------------------------------------
# rf_cluster.toml  Sign-off configuration of the cluster top
# -----------------------------------------------------------------------------

include = ["signoff/rf_cluster.limits.toml", "signoff/rf_cluster.sources.toml", "signoff/rf_cluster.common.toml"]
design  = "designs/rf_cluster.json"

[files]
synth = "build/rf_cluster/1_synth.v"
odb   = "build/rf_cluster/8_final.odb"
gds   = "build/rf_cluster/8_final.gds"

