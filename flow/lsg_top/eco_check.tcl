source flow/lib/kit.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads
set round $::env(ECO_ROUND)
set target $out/5_3_eco_$round

read_kit_libraries $corners $vts $macro_libs
read_db $target.odb

# PARASITICS
# The database is not written again here, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $target.spef
read_spef $target.spef

# VIOLATIONS
set clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]

# The fanout count crashes this build (signal 11 in CheckFanouts), so the report is read instead.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanouts [regexp -all {VIOLATED} [sta::redirect_string_end]]
set marker_file [open $target.markers r]
set markers [string trim [read $marker_file]]
close $marker_file
set violations [expr {($setup < 0) + ($hold < 0) + $slews + $capacitances + $fanouts + $markers}]

set report [open $target.check.rpt w]
foreach line [list \
    [format "round %d" $round] \
    [format "setup worst slack %.1f ps" $setup] \
    [format "hold worst slack %.1f ps" $hold] \
    "slew violations $slews" \
    "capacitance violations $capacitances" \
    "fanout violations $fanouts" \
    "route markers left $markers"] {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay min -group_path_count 5 -format end >> $target.check.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $target.check.rpt

# Exit status 2 asks for another round; any other failure stops the stage.
if {$violations} {
  exit 2
}
