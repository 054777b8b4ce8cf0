# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tile's timing view reads hold at its inputs some 14 ps short of flat timing (run 23:
# window_base into u_tile_5, 91.7 ps in the view and 105 ps flat), so the flow repairs hold into
# the tiles with that much more uncertainty at their clock pins. A pin's uncertainty replaces the
# clock's, so its setup uncertainty is given with it: set with -hold alone up to run 28, it left
# every path into a tile timed without the 28 ps.
set_clock_uncertainty -setup 28 [get_pins u_tile_*/clk]
set_clock_uncertainty -hold 22 [get_pins u_tile_*/clk]

set jtag_budget 8000

# Scan enable and test mode stay free, so that shift paths get hold repair too.

# CLUSTER INPUTS
# Hold at a cluster input is met inside the tile, which repairs these inputs against 45 ps less
# than their 0 ps minimum (25 ps up to run 28). Run 24's ECO repaired them again against the tile clock pins' extra
# uncertainty and put 3,254 of its 3,758 hold buffers on these nets, 115 ps of setup on the worst
# of them, so the flow leaves their hold to the tile. Sign-off still times it.
set_false_path -hold -from [get_ports -filter "direction == input" {cluster_req_* cluster_ack_* local_req_* cluster_rsp_*}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# FANOUT
# The placement estimate misjudges wide nets by more than repair can make up after the route (one
# 80-load net read 72.3 ps of wire delay extracted against 11.7 ps estimated), so the flow's repairs
# split every data net to at most 32 loads. The limit is the flow's alone: sign-off's modes set none.
set_max_fanout 32 [current_design]

set reset_mode test
source constraints/lsg_top/common.sdc
source constraints/lsg_top/crossings.sdc

# TEST CONTROLS, SCAN INPUTS AND RESETS
# This SDC times every mode at once, with the test controls free so that shift paths get hold
# repair. The setup paths from these ports are sensitized only in the two sign-off modes whose
# clocks run at 10 ns, shift and reset capture: func and bist hold test_mode and scan_en low,
# at-speed capture holds scan_en and the resets, and func and bist bound each reset only to its
# synchronizer. Ten core cycles (9.43 ns) are therefore no looser than any sign-off mode, and the
# hold checks stay at the launch edge.
set shift_ports [get_ports {test_mode scan_en scan_in* rst_n reg_rst_n trst_n}]
set_multicycle_path -setup 10 -from $shift_ports -to [get_clocks clk]
set_multicycle_path -hold 9 -from $shift_ports -to [get_clocks clk]

# Between clocks the same holds: these ports reach the other clocks' registers only through scan,
# the resets' bypass or trst_n's synchronizer into clk, which shift times at 10 ns and func bounds
# from the port. The crossing bounds do not take back the mean latency that the test inputs' budget
# counts from, so the flow leaves these setup paths to sign-off.
set_false_path -setup -from [get_ports {test_mode scan_en}] -to [get_clocks {reg_clk tck}]
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks {reg_clk tck}]
set_false_path -setup -from [get_ports trst_n] -to [get_clocks clk]
