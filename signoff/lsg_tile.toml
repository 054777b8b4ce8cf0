include = "signoff/lsg_tile.limits.toml"
design = "designs/lsg_tile.json"
patience = 4

[files]
synth = "build/lsg_tile/1_synth.v"
odb = "build/lsg_tile/6_final.odb"
gds = "build/lsg_tile/6_final.gds"

# SRAM models for the top's bench, in which the tile is tested
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lsg_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsg_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsg_tile/capture.sdc"]

# Capture at the shift period, in which the tester may pulse the resets
[[mode]]
name = "reset_capture"
sdc = ["constraints/lsg_tile/reset_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the ports stand in the RTL with outputs tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous to clk at the tile's synchronizer"

# In at-speed capture the tester holds rst_n inactive, as at the top. Shift is not searched for
# crossings.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["reset_capture"]
reason = "in reset capture rst_n passes the synchronizer's bypass as a test input, timed at the shift period with the spine budget"

# CLOCKS IN RESET CAPTURE
# Every clock pulses at the shift period, as in shift, so that the resets can be pulsed and timed.
[[timing.clock]]
name = "clk"
modes = ["reset_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
# The cluster edge keeps the top's 400 ps. Spine channels are registered at both ends, and the
# tile sees 60% of the period outside (derived in the specification).
[[timing.port]]
name = "cluster_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "local_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
