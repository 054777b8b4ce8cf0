# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable and test mode stay free, so that shift paths get hold repair too.

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set reset_mode test
source constraints/lsg_tile/common.sdc

# TEST CONTROLS AND RESET
# Scan enable and test mode are held constant in every sign-off mode and only change between
# patterns. rst_n reaches the registers through the synchronizer's bypass only in test mode, which
# times it in reset capture at the 10 ns shift period and holds it in at-speed capture, and its
# functional bound to the synchronizer counts from the clock's source, far looser than the flow's
# view of it here. So the flow gives these setup paths ten core cycles and keeps their hold checks
# at the launch edge, which reset capture needs at the synchronizer too.
set_multicycle_path -setup 10 -from [get_ports {test_mode scan_en rst_n}]
set_multicycle_path -hold 9 -from [get_ports {test_mode scan_en rst_n}]

# CLUSTER INPUT MARGIN
# The top reaches the cluster inputs through a port buffer and its own clock tree, with the tiles
# clocked after its registers, and run 21 of the top read -3.7 ps of setup at SS and -10.7 ps of
# hold at FF on cluster_req_cmd, whose window the top cannot move. So the flow repairs the cluster
# inputs against 40 ps more input delay and 45 ps less than sign-off gives them. With 25 ps less,
# run 27's routed top had no clock balance that met both ends of the window in flat timing, which
# reads hold 14 ps worse than this view: four delay buffers at the top's register root left
# 13.3 ps of setup and -9.3 ps of flat hold.
set_input_delay {*}$outside -max 440 $cluster_inputs
set_input_delay {*}$outside -min -45 $cluster_inputs
