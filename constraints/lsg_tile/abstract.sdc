# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The timing model would add a driving cell to every arc from the clock port, so the views are
# written without one.

# PORT ENVIRONMENT
set_load 4 [all_outputs]

source constraints/lsg_tile/common.sdc
