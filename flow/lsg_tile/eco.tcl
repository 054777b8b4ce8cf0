# TIMING REPAIR AFTER THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are read again once it is
# built. Hold gets 10 ps of margin for the difference between the tile alone and the tile seen flat
# at the top.
set clock_tree_built 1
read_sdc_strict $flow_sdc
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
