# CLOCKS
# The tester pulses the clock at the shift period in this capture, so that it may pulse rst_n.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 1 [get_ports test_mode]          ;# capture at the shift period, rst_n bypasses its synchronizer
set_case_analysis 0 [get_ports scan_en]            ;# held low for capture

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set reset_mode test
source constraints/lsg_tile/common.sdc
