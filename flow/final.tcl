source flow/lib/kit.tcl
source flow/lib/report.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads

read_kit_libraries $corners $vts $macro_libs
read_db $out/5_3_eco.odb

# FILL
# Placement blockages only steer the placer. They go before fill, so that fill covers every row
# and each n-well reaches a tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set fill_cells {}
foreach vt $vts {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $out/6_final.v

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
set clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
report_stage final $out/6_final.rpt
report_worst_path $out/6_final_paths.rpt
report_clock_skew -setup -digits 1 > $out/6_final_clock.rpt
report_clock_skew -hold -digits 1 >> $out/6_final_clock.rpt
