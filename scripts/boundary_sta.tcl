source flow/lib/kit.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# The command's messages are echoed and returned, and an error stops the session.
proc logged {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    stop "$command: $message"
  }
  return $log
}

set session $::env(SESSION)
set mode $::env(MODE)
set corner $::env(CORNER)
set path_delay [dict get {SS max FF min} $corner]
set sdc constraints/lsg_top/$mode.sdc
set started [clock seconds]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# INPUTS
# A SPEF variable set to none times its netlist without parasitics. That is for a stand-in
# netlist before extraction only.
set netlists [list $::env(TOP_NETLIST)]
set macro_libs {}
set parasitics [list top $::env(TOP_SPEF_$corner)]
if {$session eq "flat"} {
  lappend netlists $::env(TILE_NETLIST)
  for {set t 0} {$t < 8} {incr t} {
    lappend parasitics u_tile_$t $::env(TILE_SPEF_$corner)
  }
} elseif {$session eq "view"} {
  lappend macro_libs $::env(TILE_LIB_$corner)
} else {
  stop "SESSION is '$session', not view or flat"
}
# Missing inputs
set inputs [concat $netlists $macro_libs $sdc]
foreach {path spef} $parasitics {
  if {$spef ne "none"} {
    lappend inputs $spef
  }
}
set missing {}
foreach file [lsort -unique $inputs] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing input files: $missing"
}
puts "$session session, mode $mode, corner $corner ($path_delay paths), netlists $netlists $macro_libs"

# LIBRARIES AND NETLISTS
# The view session links each tile as the cell of its timing view, the flat session from the tile's
# netlist. The fakeram macros have one Liberty view, read at either corner.
suppress_msg 1212 1111 1140
set libraries [concat [kit_liberty_files $corner {LVT RVT SLVT}] $macro_libs]
lappend libraries $kit_dir/lib/NLDM/fakeram7_256x34.lib $kit_dir/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  read_liberty $library
}
set_ocv_derates
foreach netlist $netlists {
  read_verilog $netlist
}
# Open connections
set unlinked [regexp -all -line -inline {^.*(?:not found|unresolved|undefined).*$} [logged {link_design lsg_top}]]
if {[llength $unlinked]} {
  stop "link leaves [llength $unlinked] connections open: [lrange $unlinked 0 4]"
}
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 8} {
  stop "found [llength $tiles] tile instances, not 8"
}

# PARASITICS
# The top's SPEF goes first, because it replaces the whole network of each of its nets. Each tile's
# SPEF then adds the tile's part of every net that crosses the tile boundary.
foreach {path spef} $parasitics {
  if {$spef eq "none"} {
    puts "no parasitics for $path"
    continue
  }
  set spef_log [logged [concat read_spef [expr {$path eq "top" ? {} : [list -path $path]}] [list $spef]]]
  set unmatched [regexp -all -line -inline {^Warning.*$} $spef_log]
  if {[llength $unmatched]} {
    stop "$spef does not match $path in [llength $unmatched] places: [lrange $unmatched 0 4]"
  }
}
puts [format "netlists and parasitics read in %d s" [expr {[clock seconds] - $started}]]

# PORT REFERENCE
# Both sessions take the SDC's port budgets from the top's registers alone, by the rule of
# flat_sta.tcl. The view session cannot see the tiles' registers, and flat timing would count them
# into at_mean_arrival. The rule's procs are read out of flat_sta.tcl, which runs a whole session
# when it is sourced.
set flat_sta [open scripts/flat_sta.tcl]
set command ""
foreach line [split [read $flat_sta] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^proc (top_reference|use_top_reference) } $command]} {
    eval $command
  }
  set command ""
}
close $flat_sta
if {[info procs top_reference] eq "" || [info procs use_top_reference] eq ""} {
  stop "scripts/flat_sta.tcl has no proc top_reference or use_top_reference"
}
trace add execution source leave use_top_reference

# CONSTRAINTS
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
if {$clock_tree} {
  set clock_tree_built 1
}
set sdc_log [logged [list read_sdc $sdc]]
set unmatched [regexp -all -line -inline {^Warning \d+:.*not found.*$} $sdc_log]
if {[llength $unmatched]} {
  stop "$sdc matches nothing for [lrange $unmatched 0 4]"
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The SDC bounds rst_n at each tile's rst_n pin, which in the flat netlist is no endpoint. As in
# flat_sta.tcl, the bound moves to the tiles' reset synchronizers there. Any other dropped endpoint
# fails.
set tile_resets 0
foreach {line pin} [regexp -all -line -inline {^Warning \d+:.*'(\S+)' is not a valid endpoint.*$} $sdc_log] {
  if {$session ne "flat" || ![regexp {^u_tile_\d/rst_n$} $pin]} {
    stop "$sdc: $pin is no endpoint in the $session session"
  }
  incr tile_resets
}
if {$tile_resets} {
  set synchronizers [get_cells -quiet u_tile_*/u_reset_sync.u_sync.stage1*]
  if {![llength $synchronizers]} {
    stop "no tile reset synchronizer takes the bound of $tile_resets tile rst_n pins"
  }
  set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n] -to $synchronizers
  set_false_path -hold -from [get_ports rst_n] -to $synchronizers
}

# TIMING
puts [format "worst %s slack %.1f ps, timing updated after %d s" $path_delay [worst_slack -$path_delay] \
  [expr {[clock seconds] - $started}]]

# BOUNDARY PINS
# In the view session a tile input is a pin of the view's cell and carries its own slack. In the
# flat session it is a hierarchical pin, and every path through it reaches one of the tile's loads
# on its net, so the worst slack of those loads is the pin's slack. A pin that a clock reaches is
# listed apart, and a pin without a timed path is unconstrained. The view's cell also has the
# supply pins as inputs, which the top leaves open, so pins without a net in the top are skipped.
proc boundary_loads {pin} {
  if {![get_property $pin is_hierarchical]} {
    return [list $pin]
  }
  set name [get_full_name $pin]
  set tile [string range $name 0 [string last / $name]]
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"
        && [string first $tile [get_full_name $other]] == 0} {
      lappend loads $other
    }
  }
  $connected finish
  return $loads
}

proc slack_text {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.1f $slack] : "unconstrained"}]
}

# Connected inputs
set pins {}
set open_pins {}
foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
  if {[get_nets -quiet -of_objects $pin] ni {{} NULL}} {
    lappend pins $pin
  } else {
    lappend open_pins [get_full_name $pin]
  }
}
puts "[llength $open_pins] tile inputs without a net: [lrange $open_pins 0 15]"
if {![llength $pins]} {
  stop "the tile instances have no connected input pins"
}
# Slack at each pin
set clock_pins 0
set ranked {}
foreach pin $pins {
  set name [get_full_name $pin]
  set loads [boundary_loads $pin]
  if {[llength [concat {*}[lmap load $loads {get_property $load clocks}]]]} {
    puts "result clock_pin $name"
    incr clock_pins
    continue
  }
  set worst INF
  foreach load $loads {
    set slack [get_property $load slack_$path_delay]
    if {[slack_text $slack] ne "unconstrained" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts "result pin $name [slack_text $worst]"
  if {$worst ne "INF"} {
    lappend ranked [list $worst $name $pin]
  }
}
puts "result pins [llength $pins] clock_pins $clock_pins constrained [llength $ranked]"

# THROUGH CHECK
# The worst flat pins are timed again through the pin itself, and a path that the loads missed
# fails the session.
if {$session eq "flat"} {
  set count [expr {[info exists ::env(PINS)] ? $::env(PINS) : 20}]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lassign $entry worst name pin
    set paths [find_timing_paths -path_delay $path_delay -through $pin -group_path_count 1 -sort_by_slack]
    set through [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    if {[slack_text $through] eq "unconstrained" || abs($through - $worst) > 0.05} {
      stop "$name: [slack_text $through] ps through the pin, [slack_text $worst] ps at its loads"
    }
    puts [format "result through %s %.1f %s" $name $through \
      [get_full_name [get_property [lindex $paths 0] startpoint]]]
  }
}

puts "result session_seconds [expr {[clock seconds] - $started}]"
puts "boundary_sta: $session session of $mode at $corner finished"
exit 0
