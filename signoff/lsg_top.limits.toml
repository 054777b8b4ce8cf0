kind = "block"
kit = "asap7"
cells = 32000                    # twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.8                # 3% per rail at 1.25x load is 2.4% at the workload's power; the top's share

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943             # crossings and asynchronous inputs, one core period

[power]
macro_mw.fakeram_256x64 = 5.0    # estimate
macro_mw.fakeram7_256x34 = 3.0   # estimate

# Core clock at SS 0.63 V 100 C; BIST runs at the core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Register port clock, asynchronous; the core clock's uncertainty applies to every clock
[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# JTAG clock, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Cluster ports, clusters abut
[[timing.port]]
name = "cluster_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "local_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# DMA messages
[[timing.port]]
name = "dma_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# NoC directory link, far side of the die
[[timing.port]]
name = "noc_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# Register port, on reg_clk
[[timing.port]]
name = "reg_port_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# JTAG, on tck
[[timing.port]]
name = "tms"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 8.0]

# Throughput and latency from the bench's workload and BIST runs
[[goal]]
figure = "bench_guard_decisions_per_cycle"
min = 4.0

[[goal]]
figure = "bench_guard_latency_cycles"
max = 5

[[goal]]
figure = "bench_directory_round_trip_cycles"
max = 8

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Outline at RTL freeze: 623.7 x 207.9 um, the 3:1 die around the tiles at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 129668
