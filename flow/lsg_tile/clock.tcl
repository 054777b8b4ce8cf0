# CLOCK TREE
# The tree is estimated and routed on M4 to M6 at M5's resistance; the kit's default clock wire
# resistance is more than twice that. The clock pin sits at the middle of the spine edge.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# LEAVES ONLY
# The tree builder sometimes hangs a register on a branch net beside the buffers that the net
# drives, and such a register is clocked about a buffer stage early. In run 35 that left
# u_port_0.t1_exempt, a port register, 60 ps before the mean of the tile's port registers at SS,
# against sign-off's 47 ps. Each such register moves to the leaf net of the nearest buffer that
# its branch drives. The tree's dummy loads, buffers that drive nothing, do not make a net a branch.
set design [ord::get_db_block]
set moved_to_leaves 0
foreach net [$design getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      lappend buffers [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved_to_leaves
  }
}
puts "registers moved from branch nets to leaves: $moved_to_leaves"

# SCAN ORDER
source flow/lib/scan.tcl
estimate_parasitics -placement
restitch_by_clock_arrival $out/scan_chains.txt 5.0

# TIMING REPAIR AFTER THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are read again once it is
# built. Hold gets 10 ps of margin for the difference between the tile alone and the tile seen flat
# at the top.
set clock_tree_built 1
read_sdc_strict $flow_sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
