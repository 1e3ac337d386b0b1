# -----------------------------------------------------------------------------
# rf_cluster.common.toml  Top settings shared by release and ECO
# -----------------------------------------------------------------------------

# The top holds eight partitions, so every tool gets four times its usual time
patience = 4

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
lib  = { slow = "build/rf_part/views/rf_part_SS.lib", typical = "build/rf_part/views/rf_part_TT.lib", fast = "build/rf_part/views/rf_part_FF.lib" }

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's engine and bus budgets
# -----------------------------------------------------------------------------

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name      = ["eng*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["push*", "pull*"]
modes     = ["shift"]
input_ns  = [0.0, 0.825]
output_ns = [0.0, 0.825]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

# The tester drives tms and tdi half a tck period ahead and samples tdo a
# quarter period after the falling edge
[[timing.port]]
name      = ["tms", "tdi"]
input_ns  = [0.0, 10.000]

[[timing.port]]
name      = ["tdo"]
output_ns = [0.0, 5.000]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# -----------------------------------------------------------------------------
# Crossings between core_clk, bus_clk and tck, and asynchronous inputs
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["start_acknowledge", "u_cfg_regs.g_status_sync[*].u_sync.d", "u_event_router.g_enable_sync[*].u_sync.d", "u_jtag_tap.u_request.g_bit[0].g_clear.u_cell"]
reason = "BIST start request and acknowledge between tck and core_clk and EVENT_ENABLE into core_clk, each a level held until the other side answers or software changes it, through cdc_sync; BIST status into tck and bus_clk through cdc_sync, where each done bit rises two core_clk cycles after its fail bit has settled and both then hold until the next start, so a receiver that sees done sees the final fail"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_ctrl.u_core_in_bus_sync.meta", "u_reset_ctrl.u_core_sync.meta"]
modes  = ["func", "shift", "mbist"]
reason = "outside reset pin, synchronized into core_clk and into bus_clk for the link reset"

[[crossing]]
scheme = "reset"
from   = ["bus_rst_n"]
to     = ["u_reset_ctrl.u_bus_sync.meta"]
modes  = ["func", "shift", "mbist"]
reason = "outside reset pin, synchronized into bus_clk"

# IEEE 1149.1 resets the test access port asynchronously. The tester holds tms
# high while it releases trst_n, so no synchronizer is needed.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "asynchronous reset of the test access port's flip-flops; tms is held high while trst_n is released, so in Test-Logic-Reset every flip-flop of the port has its reset value at its input and a release near a tck edge changes no state"

# -----------------------------------------------------------------------------
# Scan, stitched after placement
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan cells and stitched into chains by location after placement"
