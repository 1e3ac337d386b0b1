# -----------------------------------------------------------------------------
# rf_part.toml  Sign-off configuration of the partition
# -----------------------------------------------------------------------------

include = "signoff/rf_part.limits.toml"
design  = "designs/rf_part.json"

[files]
synth = "build/rf_part/1_synth.v"
odb   = "build/rf_part/6_final.odb"
gds   = "build/rf_part/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rf_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rf_part.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc  = ["constraints/rf_part.sdc"]
vars = { MODE = "mbist" }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
