source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads

read_kit_libraries $corners $vts $macro_libs
read_db $out/2_floorplan.odb
read_sdc_strict $flow_sdc

set_kit_wire_rc
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $kit_dont_use

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
write_db $out/3_1_global_place.odb

# SCAN CHAINS
source flow/$block/scan.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place $out/3_place.rpt
report_worst_path $out/3_place_paths.rpt
write_db $out/3_place.odb
