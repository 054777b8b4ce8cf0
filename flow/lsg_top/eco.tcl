# TIMING REPAIR AFTER THE TREE
# The SRAM inputs need 50 ps of hold at every corner, which the kit's hold buffers cover in about
# five stages, so the hold margin is the tile's.
set clock_tree_built 1
read_sdc_strict $flow_sdc
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
