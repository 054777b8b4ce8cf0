# CLOCK TREE
# The tree is estimated and routed on M4 to M6 at M5's resistance; the kit's default clock wire
# resistance is more than twice that. The clock pin sits at the middle of the spine edge.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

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
