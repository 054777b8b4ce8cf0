source flow/lib/kit.tcl
source flow/lib/report.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads

read_kit_libraries $corners $vts $macro_libs
read_db $out/4_cts.odb
set clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]

set_kit_wire_rc
set_dont_use $kit_dont_use

# GLOBAL ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
if {[file exists flow/$block/route.tcl]} {
  source flow/$block/route.tcl
}
pin_access
global_route -congestion_report_file $out/5_1_congestion.rpt -congestion_iterations 100 -verbose
write_db $out/5_1_grt_unrepaired.odb

# A level may prepare its database on the routed estimates before repair.
if {[file exists flow/$block/route_balance.tcl]} {
  source flow/$block/route_balance.tcl
}

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_timing.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_stage grt $out/5_1_grt.rpt
report_worst_path $out/5_1_grt_paths.rpt
write_db $out/5_1_grt.odb
