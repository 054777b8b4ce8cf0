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
# A level's route.tcl may set global_route_options, which every full route of this stage takes.
set global_route_options {}
if {[file exists flow/$block/route.tcl]} {
  source flow/$block/route.tcl
}
pin_access
# The options hold for full routes only. With -resistance_aware still set, run 33's repair stopped
# in the first incremental route inside repair_design (GRT-0183, heap underflow during 3D maze
# routing), so the router's stock settings are restored after each full route.
proc stock_route_settings {} {
  grt::set_resistance_aware 0
  grt::set_critical_nets_percentage 0
}
global_route -congestion_report_file $out/5_1_congestion.rpt -congestion_iterations 100 -verbose {*}$global_route_options
stock_route_settings
write_db $out/5_1_grt_unrepaired.odb

# A level may prepare its database on the routed estimates before repair.
if {[file exists flow/$block/route_balance.tcl]} {
  source flow/$block/route_balance.tcl
}

# REPAIR ON ROUTED ESTIMATES
# The incremental route reroutes only the nets that repair touched and runs few congestion
# iterations, so a track or two over in a gcell can stay where repair buffers gathered: run 31's
# top stopped so (GRT-0116) after its timing repair, with four gcells one track over on the spine's
# horizontal tracks while a fifth of all tracks was in use. The incremental route may therefore end
# congested; it writes its report only then, and every net is then routed again with the full
# congestion iterations, which must end without overflow.
proc route_repaired {report} {
  global global_route_options
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {[file exists $report] && [file size $report] > 0} {
    puts "incremental route left congestion (see $report): every net is routed again"
    global_route -congestion_report_file [file rootname $report]_full.rpt -congestion_iterations 100 -verbose \
      {*}$global_route_options
    stock_route_settings
  }
}

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
route_repaired $out/5_1_congestion_repair.rpt

# The incremental routes of repair_design keep the stock layers: on run 33's third route, setup on
# the estimates read -180.7 ps after them, where the first route by resistance had read -28.3 ps. So where a level sets options, every
# net is routed again with them before the timing repair, which then sees the layers that the
# detailed route will follow. Only the nets that the timing repair changes keep stock layers.
if {[llength $global_route_options]} {
  global_route -congestion_report_file $out/5_1_congestion_layers.rpt -congestion_iterations 100 -verbose \
    {*}$global_route_options
  stock_route_settings
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
route_repaired $out/5_1_congestion_timing.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_stage grt $out/5_1_grt.rpt
report_worst_path $out/5_1_grt_paths.rpt
write_db $out/5_1_grt.odb
