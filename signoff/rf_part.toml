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

# -----------------------------------------------------------------------------
# Port budgets, from the specification's partition port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = ["eng*"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]
