# CLOCK CROSSINGS
# reg_clk and tck are asynchronous to clk. Their crossings end at synchronizers or carry data that a
# synchronized handshake holds stable, so each is bounded by one core period and has no hold check.
foreach clock {reg_clk tck} {
  set_max_delay -ignore_clock_latency 943 -from [get_clocks $clock] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks $clock]
}
