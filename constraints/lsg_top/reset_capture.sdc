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

# TRST_N INTO CLK
# trst_n reaches clk's registers only at u_trst_sync, the two-flop synchronizer that keeps BIST from
# starting while the TAP is in reset. crossings.sdc bounds every path from tck into clk to 943 ps,
# and trst_n's test budget counts from tck, so in this mode that bound left 566 ps from the port to
# the synchronizer, where func allows the whole 943 ps from the port (run 33's trial sign-off: setup
# -205.5 ps at SS). Here the tester drives trst_n as a test input of every clock at the shift
# period, so the path is timed from clk instead, with the test inputs' budget at the 10 ns period.
# The clk-referenced budget serves only that synchronizer: the TAP's registers keep the budget
# from tck.
set_false_path -setup -from [get_clocks tck] -through [get_ports trst_n] -to [get_cells u_trst_sync.stage1*]
set_input_delay {*}$core -max $test_budget -add_delay [get_ports trst_n]
set_input_delay {*}$core -min 0 -add_delay [get_ports trst_n]
set_false_path -from [get_clocks clk] -through [get_ports trst_n] -to [get_clocks {tck reg_clk}]

# SCAN INPUTS
# A scan input port reaches only the SI pins of scan flops and the tiles' scan inputs, and every
# one of them is selected only while scan_en is high. This mode holds scan_en low by case analysis,
# so no edge on scan_in can reach a register here. The setup check is left to shift, and the hold
# check stays.
set_false_path -setup -from [get_ports scan_in*]
