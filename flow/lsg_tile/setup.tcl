set block lsg_tile
set rtl_files [concat rtl/common/lsg_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/tile/*.sv]]]
set blackboxes {}
set blackbox_libs {}

# The first threshold voltage gives the flops and the clock buffers.
set vts {LVT RVT SLVT}
set corners {SS FF}
set threads 8

set clock_period 943
set flow_sdc constraints/lsg_tile/flow.sdc
set abstract_sdc constraints/lsg_tile/abstract.sdc

set macro_lefs {}
set macro_libs {}

set min_layer M2
set max_layer M6
set scan_chain_count 8

# ROUTING
# Clock nets stay on M4 and above, where the tree was estimated. The stock layer adjustment leaves a
# quarter of each layer's tracks to the detailed router.
set clock_min_layer M4
set route_adjustment 0.25
set hold_margin 10
set eco_hold_margin 5

# Cell area is expected to grow by this share from the scan netlist to the routed tile, and the
# core is sized for the grown area. Port buffers and repair took 3% up to placement, and the clock
# tree and about 3,800 hold buffers, most on scan paths, another 10%. Since the chains are ordered
# by clock arrival, about 3,400 hold buffers remain, and the growth from placement to the final
# database was 11.6% in run 32 and 11.4% in run 34.
set core_utilization 0.54
set growth_allowance 0.13
set post_place_growth 0.115
set place_density 0.62
