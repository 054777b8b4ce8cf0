source flow/lib/kit.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corner [setting CORNER SS]
set mode [setting MODE func]
set check [dict get {SS setup FF hold} $corner]
set path_delay [dict get {setup max hold min} $check]
set top_netlist [setting TOP_NETLIST build/lsg_top/6_final.v]
set tile_netlist [setting TILE_NETLIST build/lsg_tile/6_final.v]
set top_spef [setting TOP_SPEF_$corner build/lsg_top/6_final_$corner.spef]
set tile_spef [setting TILE_SPEF_$corner build/lsg_tile/6_final_$corner.spef]
set sdc constraints/lsg_top/$mode.sdc
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc path_summary {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%9.1f  %s -> %s" [get_property $path_end slack] $start $end]
}

proc report_crossing {title key paths} {
  global check mode corner
  puts "\nworst $check paths $title"
  if {![llength $paths]} {
    fail "no timed path runs $title"
    return
  }
  foreach path_end [lrange $paths 0 9] {
    puts [path_summary $path_end]
  }
  puts [format "result %s %s worst_%s_%s_slack_ps %.1f" $mode $corner $key $check [get_property [lindex $paths 0] slack]]
}

proc finish {} {
  global failures mode corner
  if {[llength $failures]} {
    puts "flat_sta: $mode at $corner fails [llength $failures] checks"
    exit 1
  }
  puts "flat_sta: $mode at $corner meets timing"
  exit 0
}

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} finish
puts "mode $mode, corner $corner ($check), netlists $top_netlist and $tile_netlist"
puts "parasitics $top_spef, and $tile_spef for each tile"
sta::set_thread_count [setting THREADS 4]
set started [clock seconds]

# LIBRARIES AND NETLISTS
# The fakeram macros have one Liberty view, read at either corner. The tiles are linked from their
# own netlist, so no tile abstract is read. The kit's warnings are those that the flow suppresses.
suppress_msg 1212 1111 1140
foreach lib [concat [kit_liberty_files $corner {LVT RVT SLVT}] \
    $kit_dir/lib/NLDM/fakeram7_256x34.lib $kit_dir/lib/NLDM/fakeram_256x64.lib] {
  read_liberty $lib
}
set_ocv_derates
read_verilog $tile_netlist
read_verilog $top_netlist
link_design lsg_top

# PARASITICS
# The top's SPEF is read first, because it replaces the whole network of each of its nets. Each
# tile's SPEF then adds the tile's part of every net that crosses the tile boundary.
read_spef $top_spef
for {set t 0} {$t < 8} {incr t} {
  read_spef -path u_tile_$t $tile_spef
}
puts [format "netlists and parasitics read in %d s" [expr {[clock seconds] - $started}]]

# A driver with no load (the unused bits of noc_rx_flit and dma_msg_data, the clock tree's dummy
# loads) has nothing to annotate, so it is counted but does not fail.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially ne "" ? "partial" : "none"}]
    dict set counts $section $count
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend unannotated $pin
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend partial $pin
  }
}
if {![dict exists $counts none] || ![dict exists $counts partial]} {
  fail "report_parasitic_annotation gave no counts of unannotated drivers"
}

# A driver that cannot be looked up counts as unannotated.
set dangling {}
set missing {}
foreach pin $unannotated {
  set escaped [string map {[ \\[ ] \\]} $pin]
  if {[llength [get_ports -quiet $pin]]} {
    set net [get_nets -quiet $pin]
  } elseif {[llength [get_pins -quiet $pin]]} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
  } elseif {[llength [get_pins -quiet $escaped]]} {
    set net [get_nets -quiet -of_objects [get_pins $escaped]]
  } else {
    lappend missing $pin
    continue
  }
  if {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    lappend dangling $pin
  } else {
    lappend missing $pin
  }
}
puts "[llength $dangling] drivers without a load have no parasitics: [lrange $dangling 0 4]"
if {[llength $missing]} {
  fail "[llength $missing] nets have no parasitics: [lrange $missing 0 9]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets are partly annotated: [lrange $partial 0 9]"
}

puts [format "annotation checked after %d s" [expr {[clock seconds] - $started}]]

# CONSTRAINTS
# After the clock tree, each SDC measures its port budgets from the propagated clock arrival.
# An object that matches nothing is a fault in the constraints.
if {[setting CLOCK_TREE 1]} {
  set clock_tree_built 1
}
# PORT REFERENCE
# Sign-off times the top with the tiles as macros, so its port budgets count from the register
# nearest the mean clock arrival of the top's own registers. In the flat netlist the tiles'
# registers count as well, and in run 24 the cluster budgets then counted from a tile register
# 63 ps after sign-off's reference. So each time an SDC file has been read, at_mean_arrival is
# replaced by the same rule over the top's registers alone.
proc top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set totals {}
  set counts {}
  set tile_totals {}
  set tile_counts {}
  dict for {pin corners} $pins {
    set in_tile [string match u_tile_* [sta::get_full_name $pin]]
    dict for {corner time} $corners {
      if {$in_tile} {
        dict set tile_totals $corner [expr {[dict exists $tile_totals $corner] ? [dict get $tile_totals $corner] + $time : $time}]
        dict incr tile_counts $corner
      } else {
        dict set totals $corner [expr {[dict exists $totals $corner] ? [dict get $totals $corner] + $time : $time}]
        dict incr counts $corner
      }
    }
  }
  if {![dict size $totals]} {
    error "top_reference: $name reaches no register of the top"
  }

  # The tiles' clock offset, which the clock tree sets on estimates
  dict for {corner total} $tile_totals {
    set offset [expr {$total / [dict get $tile_counts $corner] - [dict get $totals $corner] / [dict get $counts $corner]}]
    puts [format "result tile_clock_offset %s %s %.1f ps (%d tile and %d top registers)" $name $corner \
      [sta::time_sta_ui $offset] [dict get $tile_counts $corner] [dict get $counts $corner]]
  }
  set ranked {}
  dict for {pin corners} $pins {
    if {[string match u_tile_* [sta::get_full_name $pin]]} continue
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set mean [expr {[dict get $totals $corner] / [dict get $counts $corner]}]
      set off [expr {max($off, abs($time - $mean))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "port reference for $name: $label"
  return [list -clock $name -reference_pin $pin]
}
proc use_top_reference {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {
      return [top_reference $clock]
    }
  }
}
trace add execution source leave use_top_reference

sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_failed} {
  fail "$sdc: $message"
  finish
}
foreach line [regexp -all -line -inline {^Warning \d+:.*not found.*$} $sdc_log] {
  fail "$sdc matches nothing: $line"
}
if {[setting CLOCK_TREE 1]} {
  set_propagated_clock [all_clocks]
}

# The SDC bounds rst_n to each tile at the tile's rst_n pin, which is no endpoint in the flat
# netlist and is dropped with a warning. The same bound is put on the tiles' synchronizer flops.
# Any other dropped endpoint fails.
set dropped [regexp -all -line -inline {^Warning \d+:.*'(\S+)' is not a valid endpoint.*$} $sdc_log]
set tile_resets 0
foreach {line pin} $dropped {
  if {[regexp {^u_tile_\d/rst_n$} $pin]} {
    incr tile_resets
  } else {
    fail "$sdc: $pin is no endpoint in the flat netlist"
  }
}
if {$tile_resets} {
  set tile_synchronizers [get_cells -quiet u_tile_*/u_reset_sync.u_sync.stage1*]
  if {[llength $tile_synchronizers] != 8} {
    fail "found [llength $tile_synchronizers] tile reset synchronizers, not 8"
  }
  set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n] -to $tile_synchronizers
  set_false_path -hold -from [get_ports rst_n] -to $tile_synchronizers
  puts "rst_n bound moved from the tiles' rst_n pins to their [llength $tile_synchronizers] synchronizers"
}

# TIMING
set worst [worst_slack -$path_delay]
puts [format "timing updated after %d s" [expr {[clock seconds] - $started}]]
set total [total_negative_slack -$path_delay]
set violations [sta::endpoint_violation_count $path_delay]
puts [format "result %s %s worst_%s_slack_ps %.1f tns_ps %.1f violating_endpoints %d" \
  $mode $corner $check $worst $total $violations]
if {$worst < 0} {
  fail [format "worst %s slack is %.1f ps in %s" $check $worst $mode]
}

puts "\nworst $check paths (slack ps, start -> end)"
set worst_paths [find_timing_paths -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst_paths 0 9] {
  puts [path_summary $path_end]
}

# A path crosses a tile boundary when it passes a pin of a tile instance. The spine channels, the
# tile ports that the interface note lists at the spine edge, are registered at both ends and are
# listed on their own.
set boundary [get_pins -of_objects [get_cells u_tile_*]]
set crossing [find_timing_paths -path_delay $path_delay -through $boundary -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
report_crossing "across a tile boundary" tile_boundary $crossing

set spine [get_pins -quiet [lmap port {tile_enable ports_closed window_* guard_update_* guard_ack_* dir_req_* dir_rsp_*} {
  string cat u_tile_*/ $port}]]
set channels [find_timing_paths -path_delay $path_delay -through $spine -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
report_crossing "through a spine channel ([llength $spine] tile pins)" spine_channel $channels
if {[llength $channels]} {
  set worst_channel [lindex $channels 0]
  report_checks -path_delay $path_delay -from [get_property $worst_channel startpoint] -through $spine \
    -to [get_property $worst_channel endpoint] -format full_clock_expanded -digits 1
}
# TDO IN SHIFT
# tdo launches on the falling edge of tck, and in shift its output delay keeps 4 ns of the 10 ns
# period, so its slack is measured against that budget.
if {$mode eq "shift"} {
  set tdo_paths [find_timing_paths -path_delay $path_delay -to [get_ports tdo] -group_path_count 1]
  if {![llength $tdo_paths]} {
    fail "no timed path ends at tdo"
  } else {
    # The slack is read before report_checks, which frees the found paths; reading it after the
    # report crashed sta at FF.
    set tdo_slack [get_property [lindex $tdo_paths 0] slack]
    puts "\nworst $check path to tdo"
    report_checks -path_delay $path_delay -to [get_ports tdo] -format full_clock_expanded -digits 1
    puts [format "result %s %s tdo_%s_slack_ps %.1f" $mode $corner $check $tdo_slack]
  }
}
puts [format "session took %d s" [expr {[clock seconds] - $started}]]
finish
