# CLOCKS
# The tester pulses every clock at the shift period in this capture, so that it may pulse the resets.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set jtag_budget 4000

# MODE
set_case_analysis 1 [get_ports test_mode]          ;# capture at the shift period, resets bypass their synchronizers
set_case_analysis 0 [get_ports scan_en]            ;# held low for capture

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set reset_mode test
source constraints/lsg_top/common.sdc
source constraints/lsg_top/crossings.sdc

# SCAN INPUTS
# A scan input port reaches only the SI pins of scan flops and the tiles' scan inputs, and every
# one of them is selected only while scan_en is high. This mode holds scan_en low by case analysis,
# so no edge on scan_in can reach a register here. The setup check is left to shift, and the hold
# check stays.
set_false_path -setup -from [get_ports scan_in*]

