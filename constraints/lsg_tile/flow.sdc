# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable and test mode stay free, so that shift paths get hold repair too.

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/lsg_tile/common.sdc

# TEST CONTROLS
# Scan enable and test mode are held constant in every sign-off mode and only change between
# patterns, so the flow gives their setup paths ten core cycles and keeps their hold checks.
set_multicycle_path -setup 10 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold 9 -from [get_ports {test_mode scan_en}]
