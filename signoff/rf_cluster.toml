# -----------------------------------------------------------------------------
# rf_cluster.toml  Sign-off configuration of the cluster top
# -----------------------------------------------------------------------------

include = "signoff/rf_cluster.limits.toml"
design  = "designs/rf_cluster.json"

[files]
synth = "build/rf_cluster/1_synth.v"
odb   = "build/rf_cluster/6_final.odb"
gds   = "build/rf_cluster/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rf_cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rf_cluster.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc  = ["constraints/rf_cluster.sdc"]
vars = { MODE = "mbist" }

# -----------------------------------------------------------------------------
# Macros: the partition's SRAMs and the hardened partition
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "rf_part"
lef  = "build/rf_part/views/rf_part.lef"
gds  = "build/rf_part/8_final.gds"
lib  = { slow = "build/rf_part/views/rf_part_SS.lib", fast = "build/rf_part/views/rf_part_FF.lib" }
