source /opt/signoff/sdc.tcl

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set_timing_derate -late 1.10 -cell_delay [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]

# TILE PINS
# The tile's timing view carries no slew limit on its pins, so the kit's 320 ps limit is set on the
# whole design. Without it, run 23 left spine nets of up to 480 um unbuffered, and flat timing read
# 1.8 ns of slew at a tile's first buffer and -187.7 ps of setup behind it.
set_max_transition 320 [current_design]

# CORE CLOCK: CLUSTERS
set core [at_mean_arrival clk]
set cluster_inputs [get_ports -filter "direction == input" {cluster_req_* cluster_ack_* local_req_* cluster_rsp_*}]
set cluster_outputs [get_ports -filter "direction == output" {cluster_req_* cluster_ack_* local_req_* cluster_rsp_*}]
set_input_delay {*}$core -max 400 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 400 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# CORE CLOCK: DMA ENGINE
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core -max 470 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set_output_delay {*}$core -max 470 $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs

# CORE CLOCK: NOC DIRECTORY LINK
set noc_inputs [get_ports -filter "direction == input" noc_*]
set noc_outputs [get_ports -filter "direction == output" noc_*]
set_input_delay {*}$core -max 510 $noc_inputs
set_input_delay {*}$core -min 0 $noc_inputs
set_output_delay {*}$core -max 510 $noc_outputs
set_output_delay {*}$core -min 0 $noc_outputs

# CORE CLOCK: TEST
# The tester drives these from registers of its own, with 40% of the core period outside.
set test_budget [expr {round(0.4 * 943)}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# REGISTER PORT CLOCK
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_port_req reg_port_write reg_port_addr* reg_port_wdata*}]
set register_outputs [get_ports {reg_port_ack reg_port_rdata* reg_port_error}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# JTAG CLOCK
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max $jtag_budget [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max $jtag_budget [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# RESETS
# In the functional modes each reset is asynchronous to its clock: it is bounded by one core period
# from the port to its synchronizer (the tiles synchronize rst_n themselves) and has no hold check.
# Its input delay counts from the clock's source, because a budget from the tree's mean arrival would
# put the whole insertion delay inside that bound. In shift the tester drives each reset through the
# synchronizers' bypass like a test input, so it has the test inputs' budget and is timed to every
# register and tile pin that it reaches, and so it is in reset capture, where the tester may pulse
# the resets at the shift period. In at-speed capture the tester holds every reset inactive, as it
# holds scan_en, because rst_n runs about 400 um from its port to the farthest tile and cannot meet
# one core period after the test inputs' budget.
if {$reset_mode eq "held"} {
  set_case_analysis 1 [get_ports {rst_n reg_rst_n trst_n}]
} elseif {$reset_mode eq "asynchronous"} {
  foreach reset {rst_n reg_rst_n trst_n} clock {clk reg_clk tck} {
    set_input_delay 0 -clock $clock [get_ports $reset]
  }
  foreach {reset synchronizer} [list \
      rst_n [concat [get_cells u_core_reset_sync.u_sync.stage1*] [get_pins u_tile_*/rst_n]] \
      reg_rst_n [get_cells u_port_reset_sync.u_sync.stage1*] \
      trst_n [concat [get_cells u_tap_reset_sync.u_sync.stage1*] [get_cells u_trst_sync.stage1*]]] {
    set_max_delay -ignore_clock_latency 943 -from [get_ports $reset] -to $synchronizer
    set_false_path -hold -from [get_ports $reset] -to $synchronizer
  }
} else {
  foreach {reset clock} [list rst_n $core reg_rst_n $register trst_n $jtag] {
    set_input_delay {*}$clock -max $test_budget [get_ports $reset]
    set_input_delay {*}$clock -min 0 [get_ports $reset]
  }
}
