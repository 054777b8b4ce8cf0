source flow/lib/kit.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads

# LEF
# Every layer that the block uses is obstructed over its whole area, since the block's own routing
# is not there yet.
if {$::env(VIEW) eq "lef"} {
  read_db $out/3_place.odb
  write_abstract_lef -bloat_occupied_layers $out/$block.lef
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(VIEW)
read_kit_libraries [list $corner] $vts $macro_libs
read_db $out/3_place.odb
read_sdc_strict $abstract_sdc
set_kit_wire_rc
estimate_parasitics -placement
write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
