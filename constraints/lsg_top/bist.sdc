# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set jtag_budget 8000

# MODE
set_case_analysis 0 [get_ports test_mode]          ;# memory BIST runs in functional mode
set_case_analysis 0 [get_ports scan_en]            ;# memory BIST runs in functional mode

# The BIST enable register holds the SRAM inputs on the BIST side for the whole run. Its output is
# inverted (QN), so it is held low.
set_case_analysis 0 [get_pins -of_objects [get_cells bist_enable\$*] -filter "direction == output"]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set reset_mode asynchronous
source constraints/lsg_top/common.sdc
source constraints/lsg_top/crossings.sdc

# SCAN INPUTS
# A scan input port reaches only the SI pins of scan flops and the tiles' scan inputs, and every
# one of them is selected only while scan_en is high. This mode holds scan_en low by case analysis,
# so no edge on scan_in can reach a register here. The setup check is left to shift, and the hold
# check stays.
set_false_path -setup -from [get_ports scan_in*]
