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
