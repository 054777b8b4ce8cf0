# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 1 [get_ports test_mode]          ;# scan shift, resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]            ;# held high during scan shift

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set reset_mode test
source constraints/lsg_tile/common.sdc
