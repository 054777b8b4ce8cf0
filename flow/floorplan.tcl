source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads

read_kit_lefs $vts $macro_lefs
read_kit_libraries $corners $vts $macro_libs
read_verilog $out/1_synth.v
link_design $block

source flow/$block/floorplan.tcl

write_db $out/2_floorplan.odb
