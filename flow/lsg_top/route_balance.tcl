source flow/lsg_top/no_cloning.tcl

# CLOCK GATE COPIES WITHOUT SINKS
# Some copies that the tree builder made of clock gates clocked only lockup latches, which now take
# the tiles' clock nets, so four copies of run 24's tree drive nothing and are removed.
set design [ord::get_db_block]
set idle_copies 0
global_route -start_incremental
foreach inst [$design getInsts] {
  if {![string match clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr idle_copies
}
global_route -end_incremental
puts "clock gate copies without sinks removed: $idle_copies"

# CLOCK BALANCE ON THE GLOBAL ROUTE
# The tree is balanced on placement estimates. In run 19 the global route then put the tiles'
# clock pins 130 ps later at FF and the top's registers 45 ps later, because the tile tree's
# branch nets carried up to 2.4 times their estimated capacitance, and tile inputs missed hold by
# up to 100 ps. So the balance of clock.tcl is measured again here, on the routed
# estimates, and delay buffers go in front of whichever tree comes early.
source flow/lsg_top/clock_arrival.tcl

set design [ord::get_db_block]
set tile_insertion [tile_insertion]

# The register tree hangs from clkbuf_0_clk and the tile tree from the other buffer on the clock
# port's net, each behind the delay buffers that clock.tcl put in front of it.
set register_root [$design findInst clkbuf_0_clk]
if {$register_root eq "NULL"} {
  error "the register tree has no root buffer clkbuf_0_clk"
}
set tile_pins {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] eq "lsg_tile"} {
    lappend tile_pins [$inst findITerm clk]
  }
}
proc tree_head {inst} {
  set root [[ord::get_db_block] findNet clk]
  while {[[$inst findITerm A] getNet] ne $root} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}
proc tile_driver {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}
set register_head [tree_head $register_root]
set tile_head [tree_head [tile_driver [lindex $tile_pins 0]]]
foreach iterm $tile_pins {
  if {[tree_head [tile_driver $iterm]] ne $tile_head} {
    error "the tiles' clock pins do not share one tree"
  }
}

proc balance_offset {} {
  global register_root tile_pins tile_insertion
  set registers [sink_arrival [[$register_root findITerm Y] getNet]]
  set tiles 0.0
  foreach iterm $tile_pins {
    set tiles [expr {$tiles + [pin_arrival $iterm] + $tile_insertion}]
  }
  set tiles [expr {$tiles / [llength $tile_pins]}]
  puts [format "routed balance: registers %.1f ps, tiles %.1f ps" $registers $tiles]
  return [expr {$tiles - $registers}]
}

# The tiles' registers come tile_lateness after the top's, as in clock.tcl.
set pad_delay 25.0

# The pads and their supply pins leave parasitics that an estimate from the global routes does
# not clear, and repair then stopped with EST-0104 (run 23). An estimate from placement first
# clears them. The balance is read after the same two estimates each time: in run 23 the first
# reading, from the global routes alone, put the registers 50 ps later than every later one did,
# so one pad went in front of the tiles where two belonged in front of the registers.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set offset [expr {[balance_offset] - $tile_lateness}]
  set pads [expr {int(round(abs($offset) / $pad_delay))}]
  if {$pads == 0} break
  set head [expr {$offset > 0 ? $register_head : $tile_head}]
  puts "routed balance: $pads delay buffers in front of [$head getName]"
  global_route -start_incremental
  pad_input $head $pads
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/5_1_congestion_balance_$round.rpt
}
estimate_parasitics -placement
estimate_parasitics -global_routing
balance_offset

# PORT REGISTER CLOCKS
# Port registers that come early on the routed estimates get their clock buffer here, so that the
# route and its repair see them. In run 23 this was left to the ECO, and five registers then stood
# 42 to 61 ps before the port registers' mean on the routed top.
global_route -start_incremental
source flow/lsg_top/port_clocks.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_port_clocks.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing

# SLEW MARGIN
# Run 21 left 126 pins over the slew limit at SS once routed and extracted, up to 601 ps against
# 320, after a repair on the global route's estimates at the limit. So the repair that follows
# keeps a fifth of the slew limit and a tenth of the capacitance limit back.
if {[info commands repair_design_at_limit] eq ""} {
  rename repair_design repair_design_at_limit
  proc repair_design {args} {
    repair_design_at_limit -slew_margin 20 -cap_margin 10 {*}$args
  }
}
