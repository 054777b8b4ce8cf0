# CLOCK TREE
# The tree is estimated and routed on M4 to M6 at M5's resistance; the kit's default clock wire
# resistance is more than twice that. The clock pin sits at the middle of the spine edge.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
