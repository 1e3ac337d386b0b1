# -----------------------------------------------------------------------------
# rf_cluster_eco1.toml  Sign-off configuration of the top's functional ECO 1
# -----------------------------------------------------------------------------

include = ["signoff/rf_cluster_eco1.limits.toml", "signoff/rf_cluster.sources.toml", "signoff/rf_cluster.common.toml"]
design  = "designs/rf_cluster_eco1.json"

# The patched RTL is synthesized by the release's script and settings; that
# netlist is the reference of the ECO's database
[files]
synth = "build/rf_cluster_eco1/1_synth.v"
odb   = "build/rf_cluster_eco1/8_final.odb"
gds   = "build/rf_cluster_eco1/8_final.gds"
