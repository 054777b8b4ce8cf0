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
# The raw reset comes from the top across the spine, so it has the spine budget. Where it is
# asynchronous, its path to the synchronizer is bounded by one core period and has no hold check. In
# test mode it passes the synchronizer's bypass and is timed as a spine input. In reset capture the
# tester pulses it, and the synchronizer's first stage captures it like any register, so neither
# exception applies there. The flow keeps the bound and repairs the hold, which serves both.
if {![info exists reset_mode]} {
  set reset_mode asynchronous
}
set reset_synchronizer [get_cells -hierarchical *reset_sync.u_sync.stage1*]
set_input_delay {*}$outside -max $spine_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
if {$reset_mode ne "test"} {
  set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n] -to $reset_synchronizer
}
if {$reset_mode eq "asynchronous"} {
  set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizer
}
