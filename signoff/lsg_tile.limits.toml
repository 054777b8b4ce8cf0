kind = "block"
kit = "asap7"
cells = 48000                    # twice the 24,000-cell estimate at 16 guard entries

[limits]
ir_drop_pct = 0.6                # 3% per rail at 1.25x load is 2.4% at the workload's power; the tile's share

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.943             # the asynchronous reset input, one core period

# Core clock at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 131.76 x 65.88 um, the 2:1 die that 54% utilization gives
[[goal]]
figure = "die_area_um2"
max = 8681
