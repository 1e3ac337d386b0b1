# -----------------------------------------------------------------------------
# rf_part.toml  Sign-off configuration of the partition
# -----------------------------------------------------------------------------

include = "signoff/rf_part.limits.toml"
design  = "designs/rf_part.json"

[files]
synth = "build/rf_part/1_synth.v"
odb   = "build/rf_part/8_final.odb"
gds   = "build/rf_part/8_final.gds"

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

# -----------------------------------------------------------------------------
# Crossings between core_clk and bus_clk
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.core_idle_reg", "u_ingress.freed_gray[*]_reg", "u_ingress.u_fifo0.wr_gray[*]_reg", "u_ingress.u_fifo1.wr_gray[*]_reg", "u_pull.u_reply_fifo.wr_gray[*]_reg", "u_pull.u_req_fifo.wr_gray[*]_reg"]
reason = "Gray-coded FIFO write pointers and freed-entry count, and the fill path's idle level, each through cdc_sync"

[[crossing]]
scheme = "reset"
from   = ["u_reset.bus_rst_n_q_reg"]
modes  = ["func", "mbist"]
reason = "the link reset enters the core domain through cdc_sync to clear the crossing FIFOs' read pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_fifo0.storage[*][*]_reg", "u_ingress.u_fifo1.storage[*][*]_reg"]
to     = ["u_ingress.beat0_*", "u_ingress.beat1_*"]
reason = "push FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_pull.u_req_fifo.storage[*][*]_reg"]
to     = ["u_pull.req_tag[*]_reg", "u_pull.req_thread[*]_reg", "u_pull.req_word[*]_reg"]
reason = "pull request FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_pull.u_reply_fifo.storage[*][*]_reg"]
to     = ["u_pull.pull_data[*]_reg", "u_pull.pull_tag[*]_reg"]
reason = "pull reply FIFO words, read only behind the synchronized write pointer"

# -----------------------------------------------------------------------------
# Scan, stitched after placement
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan cells and stitched into chains by location after placement"
