include = "signoff/lsg_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/lsg_top/1_synth.v"
odb = "build/lsg_top/6_final.odb"
gds = "build/lsg_top/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "lsg_tile"
lef = "build/lsg_tile/lsg_tile.lef"
gds = "build/lsg_tile/6_final.gds"
lib = { slow = "build/lsg_tile/lsg_tile_SS.lib", typical = "build/lsg_tile/lsg_tile_TT.lib", fast = "build/lsg_tile/lsg_tile_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lsg_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsg_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsg_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsg_top/bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement; the ports stand in the RTL with outputs tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asynchronous to its domain at the domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets"

# PORT BUDGETS IN SHIFT
# The locked budgets hold in the other modes. In shift every clock runs at 10 ns, and the JTAG
# budgets keep 40% of that period, because tdo launches on the falling edge.
[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "reg_port_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 4.0]

# TEST PORTS AND RESETS, 40% of the core period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
