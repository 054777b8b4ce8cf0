source flow/lib/kit.tcl
source flow/lib/report.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads

# ROUNDS
# Round 1 starts from the detailed route. Each later round starts from the round before, with the
# parasitics that eco_check.tcl extracted from it, and repairs only what that extraction shows.
set round $::env(ECO_ROUND)
if {$round == 1} {
  set round_input $out/5_2_route
} else {
  set round_input $out/5_3_eco_[expr {$round - 1}]
}
set target $out/5_3_eco_$round

read_kit_libraries $corners $vts $macro_libs
read_db $round_input.odb
set clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set design [ord::get_db_block]
set before {}
foreach inst [$design getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections {}
foreach net [$design getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# The SDC counts its port budgets from the register nearest the mean clock arrival, chosen when it
# is read. Read before the extraction, it chose by placement estimates, and on run 27's route the
# cluster ports' hold at FF read -52.5 ps against -35.1 ps with the SDC read after the extraction
# (sign-off: -33.1 ps). So it is read again once the extraction is in.
proc read_extracted_constraints {} {
  global flow_sdc
  read_sdc_strict $flow_sdc
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Repair estimates the nets that it changes from placement, and every other net keeps its
# extracted parasitics. The incremental global route cannot follow repair on a database read from
# disk: buffering stopped with RSZ-0074 under it (run 21), and with GRT-0703 when the global route
# had been run again first. So the changed nets are found afterwards, their wires removed, and a
# new global route guides the detailed router, which keeps every wire that is left.
estimate_parasitics -placement
read_spef $round_input.spef
read_extracted_constraints
report_stage eco_before $target.before.rpt

# The clock edits leave parasitics that repair will not start from (EST-0104, run 23). An estimate
# from placement clears them, and the extracted parasitics are read again over it, so that only
# the new clock nets keep the estimate.
if {$round == 1} {
  source flow/$block/lockup_clocks.tcl
  source flow/$block/port_clocks.tcl

  # CLOCK GATE SINKS
  # A copy that repair made of a clock gate before the tree was built drives its registers with
  # no tree below it: in run 36, clone_1_u_directory.u_trackers.u_gate_tx.u_icg (ICGx2) drove the
  # 17 registers of tx_line_q directly, with 116.6 ps of clock slew at TT on the route's
  # extraction against sign-off's 60 ps. Each clock gate that drives more than one sink directly
  # therefore gets a clock buffer of the tree's size at its sinks' centre, which drives them; no
  # other gate of run 36 drives more than one sink. The repair's placement legalizes the buffer,
  # and both nets are routed again with the changed nets.
  set gate_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set gate_buffers 0
  foreach inst [$design getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} continue
    set index [next_port_clock_index $design $port_clock_index]
    set buffer [odb::dbInst_create $design $gate_clock_buffer clkbuf_port_$index]
    set net [odb::dbNet_create $design clknet_port_$index]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    lappend port_clock_nets [$gate_net getName] [$net getName]
    set port_clock_index [next_port_clock_index $design $index]
    puts "clock gate [$inst getName]: [llength $sinks] sinks moved under [$buffer getName]"
    incr gate_buffers
  }
  puts "clock gates given a buffer in front of their sinks: $gate_buffers"
  global_connect
  estimate_parasitics -placement
  read_spef $round_input.spef
  read_extracted_constraints
  source flow/$block/extracted_balance.tcl
}

# REPEATERS ON ROUTED SLEW
# repair_design finds a slew violation on the extraction but plans its buffers on estimates from
# placement, which read a routed wire as short. Run 36's first round left eleven nets from
# BUFx16f repeaters to the window pins of u_tile_3 and u_tile_7 over the limit so (up to 844.8 ps
# against 320 ps, 108 um spans with 50 to 64 fF of wire), and its second round's repair_design
# found 14 slew violations and buffered 2 nets. So a net of one driver and one load that reads
# over the limit on the extraction gets repeaters along the line from its driver to its load
# before the repair: a wire's slew grows with the square of its length, so it is cut into n equal
# parts, with n the smallest whole number that brings the read slew divided by n squared to half
# the limit. Each part is a new net, so that it takes an estimate from placement rather than the
# old net's extraction, and the old net goes.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set repeated {}
set repeaters 0
set repeater_index 0
proc next_repeater_index {design index} {
  while {[$design findInst slew_repeater_$index] ne "NULL" || [$design findNet slew_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name limit slew]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$pin eq ""} {
    error "slew repeaters: no pin $pin_name of the slew report"
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $repeated $net_name]} continue
  set net [$design findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] != 2 ||
      [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$load eq ""} continue
  set parts [expr {max(2, int(ceil(sqrt($slew / (0.5 * $limit)))))}]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set box [$load getBBox]
  set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $driver disconnect
  $load disconnect
  odb::dbNet_destroy $net
  set repeater_index [next_repeater_index $design $repeater_index]
  set feed [odb::dbNet_create $design slew_net_$repeater_index]
  $driver connect $feed
  for {set part 1} {$part < $parts} {incr part} {
    set repeater_index [next_repeater_index $design $repeater_index]
    set repeater [odb::dbInst_create $design $repeater_master slew_repeater_$repeater_index]
    set x [expr {round($driver_x + ($load_x - $driver_x) * $part / double($parts))}]
    set y [expr {round($driver_y + ($load_y - $driver_y) * $part / double($parts))}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $design slew_net_$repeater_index]
    [$repeater findITerm Y] connect $feed
    incr repeaters
  }
  $load connect $feed
  dict set repeated $net_name 1
  puts [format "slew repeaters: %s, %.1f ps against %.1f ps, %d repeaters" $net_name $slew $limit [expr {$parts - 1}]]
}
puts "slew repeaters: [dict size $repeated] nets, $repeaters repeaters"
if {$repeaters} {
  global_connect
  estimate_parasitics -placement
  read_spef $round_input.spef
  read_extracted_constraints
}

# REPAIR
# The router's guides from the last route are dropped first. With them loaded, run 28's third round
# stopped at its first resize with a segmentation fault in the global router's callback
# (GlobalRouter::addDirtyNet from dbInst::swapMaster, a null net of its own); the same round with
# grt::clear_route_guides ahead of the repair resized without it. The route below makes new
# guides for the nets that it routes again.
grt::clear_route_guides

# MARGINS FOR THE ROUTE
# The repair times the nets that it changes on estimates from placement, and the route then reads
# them otherwise. In run 36's first round (commit 9a056b4), repair_design's own buffer wire41371
# drove 25 loads whose routed net read 348.8 ps of slew at them (limit 320 ps), which set the
# round's worst setup slack (-54.7 ps into u_region_table.cover_base[96], where the repair had
# read no violation); and the routed clock net above u_region_table.cover_limit[168] arrived
# 13.4 ps later than before the round, so that its scan input, repaired to +5 ps, read -9.1 ps
# of hold at FF. So repair_design works to 80% of the slew and capacitance limits, setup repair
# to 10 ps of slack, and hold repair to 10 ps above the margin that setup.tcl gives the ECO.
repair_design -slew_margin 20 -cap_margin 20

repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin [expr {$eco_hold_margin + 10}]

# CLOCK GATE COPIES
# Gate cloning, which only this repair allows, can copy a clock gate without connecting the copy's
# clock pin (runs 19 and 21). Such a copy takes the clock net of the gate that shares its enable.
set hooked_copies 0
foreach inst [$design getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  set gate_clock ""
  set enable [[$inst findITerm ENA] getNet]
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      set other [$iterm getInst]
      if {[$other getName] ne [$inst getName] && [string match ICG* [[$other getMaster] getName]] &&
          [[$other findITerm CLK] getNet] ne "NULL"} {
        set gate_clock [[$other findITerm CLK] getNet]
        break
      }
    }
  }
  if {$gate_clock eq ""} {
    error "clock gate [$inst getName] has no clock, and no gate shares its enable"
  }
  [$inst findITerm CLK] connect $gate_clock
  incr hooked_copies
}
puts "clock gate copies given their gate's clock: $hooked_copies"

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that repair left alone is locked while the new and resized ones are legalized.
set changed_nets {}
set locked {}
set added 0
set resized 0
foreach inst [$design getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  if {[dict exists $before $name]} {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "eco: $added cells added, $resized resized"

# A buffer that repair removes hands its loads to the net before it, which keeps its old wire and
# no cell of it is new: in run 28 two such nets of repeater chains stopped the route after
# 1 h 40 min with DRT-0206 (a pin not reached). So every net whose pins changed is routed again.
set reconnected 0
foreach net [$design getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed_nets $name 1
    incr reconnected
  }
}
puts "eco: $reconnected nets with changed pins"
set changes [open $target.changes w]
puts $changes [expr {$added + $resized}]
close $changes
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF CHANGED NETS
# The wires of every net at a new, resized or moved cell are removed, so that the global route
# gives each a new guide and the detailed route rebuilds it. The nets of the cells beside them keep
# their wires. Until run 38 they went too, after run 23's ECO route had stopped with DRT-1231 at
# the scan input of a register that repair had not touched; but in run 36 that rule routed 9,332
# nets again for 711 changed cells, and nets that span the die came back slower: round 2's worst
# setup path (-127.4 ps) ran over such nets routed again, 239.2 ps of wire delay on net25601. The
# detailed router rips up any old wire that a new cell's pins conflict with, and a pin left without
# an access point is handled by eco.sh, which routes the nets at and beside that cell again in a
# second attempt (eco_route.tcl).
set touched {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  dict set touched $name $inst
}
puts "eco: [dict size $touched] cells new, resized or moved"
# Their clock nets keep their wires: run 24's ECO rerouted the tile clock net that also clocks the
# lockup latches beside u_tile_0's scan inputs, and left one latch's clock pin open.
dict for {name inst} $touched {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
# The signal nets at the last route's markers go too, because a supply via kept beside an SRAM or a
# cut stack leaves its marker, and so do the clock nets that port_clocks.tcl moved a register
# between.
set drc_report [expr {$round == 1 ? "$out/5_2_route_drc.rpt" : "$round_input.drc.rpt"}]
set marker_file [open $drc_report r]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $marker_file]] {
  if {$name ni {VDD VSS}} {
    dict set changed_nets $name 1
  }
}
close $marker_file
if {$round == 1} {
  foreach name $port_clock_nets {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $changed_nets] {
  set net [$design findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets to route again"

# The route of the changed nets is eco_route.tcl's, in a session of its own, so that a route that
# stops on a pin without an access point can start again from this database (eco.sh).
write_db $target.unrouted.odb
