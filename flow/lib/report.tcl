proc cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Standard cells by threshold voltage, fill and decap left out.
proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc path_summary {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%9.1f  %s -> %s" [get_property $path_end slack] $start $end]
}

# STAGE REPORT
# Setup at the slow corner, hold at the fast one, with the figures that the run table keeps.
proc report_stage {stage file} {
  set report [open $file w]
  set cells [llength [[ord::get_db_block] getInsts]]
  set counts [vt_counts]
  set standard_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set slvt_share [expr {$standard_cells ? 100.0 * [dict get $counts SL] / $standard_cells : 0}]
  set area [cell_area]
  set utilization [expr {100.0 * ($area + [macro_area]) / [core_area]}]

  set setup_wns [worst_slack -max -corner SS]
  set setup_tns [total_negative_slack -max -corner SS]
  set hold_wns [worst_slack -min -corner FF]

  puts $report "stage $stage"
  puts $report [format "setup_wns_ps %.1f" $setup_wns]
  puts $report [format "setup_tns_ps %.1f" $setup_tns]
  puts $report [format "hold_wns_ps %.1f" $hold_wns]
  puts $report [format "cell_area_um2 %.1f" $area]
  puts $report [format "core_area_um2 %.1f" [core_area]]
  puts $report [format "utilization_pct %.2f" $utilization]
  puts $report "instances $cells"
  puts $report "standard_cells $standard_cells"
  puts $report [format "slvt_pct %.1f" $slvt_share]
  puts $report "vt_counts $counts"

  puts $report "\nworst setup paths at SS (slack ps, start -> end)"
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [path_summary $path_end]
  }
  puts $report "\nworst hold paths at FF"
  foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [path_summary $path_end]
  }
  close $report

  set log [open $file r]
  puts [read $log]
  close $log
}

proc report_worst_path {file} {
  report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -corner FF -digits 1 >> $file
}
