source /opt/signoff/sdc.tcl

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLUSTER EDGE
set outside [at_mean_arrival clk]
set cluster_inputs [get_ports -filter "direction == input" {cluster_req_* cluster_ack_* local_req_* cluster_rsp_*}]
set cluster_outputs [get_ports -filter "direction == output" {cluster_req_* cluster_ack_* local_req_* cluster_rsp_*}]
set_input_delay {*}$outside -max 400 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 400 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# SPINE EDGE
# Every spine channel is registered at both ends. The top's register and logic take 40% of the
# period and the crossing of the channel another 20%, so the tile sees 60% of it outside.
set spine_budget [expr {round(0.6 * 943)}]
set spine_inputs [get_ports -filter "direction == input" {guard_update_* dir_rsp_* dir_req_credit window_* tile_enable ports_closed}]
set spine_outputs [get_ports -filter "direction == output" {guard_ack_* dir_req_* dir_rsp_credit}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# TEST
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $spine_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $spine_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# The raw reset comes from the top across the spine. Where it is asynchronous, its path to the
# synchronizer is bounded by the tile's share of one core period, 943 - 566 ps, counted from the
# clock's source, and has no hold check. A budget from the tree's mean arrival would put the whole
# insertion delay inside that bound (run 31's first global route left 37 ps for the path, with the
# first stage clocked 51 ps after the reference register). In test mode it passes the synchronizer's
# bypass and is a spine input, timed to every register that it reaches, and in reset capture the
# synchronizer's first stage captures it like any register.
if {![info exists reset_mode]} {
  set reset_mode asynchronous
}
set reset_synchronizer [get_cells -hierarchical *reset_sync.u_sync.stage1*]
if {$reset_mode eq "asynchronous"} {
  set_input_delay $spine_budget -clock clk [get_ports rst_n]
  set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n] -to $reset_synchronizer
  set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizer
} else {
  set_input_delay {*}$outside -max $spine_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}
