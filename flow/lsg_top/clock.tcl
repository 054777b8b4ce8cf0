# CLOCK TREE
# The tree builder balances each clock gate's subtree under the register tree with delay buffers
# below the gate, which left the gates' clock pins some 440 ps before the registers and half a
# period for their enables (runs 11 to 15). So the gates are taken off the clock net, every tree is
# built on its own in one call, and each gate is then hung beside the leaf buffer nearest to it.
# The SRAMs and tiles come off as well, because with them on the net the builder balanced the
# tiles' trees by delaying the registers, to 622 ps at SS.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M7
set design [ord::get_db_block]
set root_net [$design findNet clk]
set gate_pins {}
set gated_nets {}
set macro_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(fakeram|lsg_tile)} $master]} {
    $iterm disconnect
    lappend macro_pins $iterm
  } elseif {[string match ICG* $master]} {
    $iterm disconnect
    lappend gate_pins $iterm
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "[llength $gate_pins] clock gates and [llength $macro_pins] macros taken off clk"

# The floorplan's one-row placement blockages on the rails without stacks beside the SRAMs close the
# gap between the SRAMs and the directory bands' strips. With them, run 30's tree builder counted
# 12 obstructions from blockages and macros instead of 18, put its level buffers in the channels
# between tiles (x = 166 to 177 and 446 to 468 um) instead of the spine, and 148 leaf buffers ended
# 100 to 226 um from their drivers (run 26: 15). The same call on the same placement without them
# counted 18 and placed the level buffers in the spine. So those blockages are taken away while the
# tree is built and set again before the tree is legalized.
set row_blockage_height [expr {round(0.27 * [$design getDbUnitsPerMicron])}]
set rail_blockages {}
foreach blockage [$design getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDY] == $row_blockage_height} {
    lappend rail_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
puts "rail blockages held back while the tree is built: [llength $rail_blockages]"

# The roots are named, so reg_clk and tck are named as well. Dummy loads are left out, because
# placing them crashed the tree builder on this design. The gated registers of the region table and
# the directory lie scattered by their data, and leaves spanning 50 um of them reached 97 ps of
# clock slew at TT in run 21, against 60, so a leaf spans at most 25 um. With that, run 24 still had
# 90 clock pins over 60 ps at TT (worst 91.7 ps, a register-port flop), so a leaf now drives at
# most 16 sinks, from a BUFx8 or BUFx12.
clock_tree_synthesis -clk_nets [join [concat clk reg_clk tck $gated_nets] " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 25 -sink_clustering_size 16 -dont_use_dummy_load
source flow/lsg_top/leaf_split.tcl

# CLOCK GATES ON THE REGISTER TREE
# A gate and its own subtree take about as long as a leaf buffer and its net, so each gate goes on
# the net that feeds its nearest leaf buffer, through one buffer per group of gates that share that
# net. Hanging twenty gates straight on one such net left it at 229 ps of slew.
set leaves {}
foreach inst [$design getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(s\d+_)?clk$} [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "the register tree has no leaf buffers"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_leaf {iterm} {
  global leaves
  lassign [pin_center $iterm] x y
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  return $nearest
}

set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tap_index 0
proc add_tap {input_net x y} {
  global design tap_master tap_index
  set tap [odb::dbInst_create $design $tap_master clkbuf_tap_$tap_index]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $design clknet_tap_$tap_index]
  $net setSigType CLOCK
  [$tap findITerm A] connect $input_net
  [$tap findITerm Y] connect $net
  incr tap_index
  return $net
}

set groups {}
set gate_taps {}
foreach iterm $gate_pins {
  dict lappend groups [[[[nearest_leaf $iterm] findITerm A] getNet] getName] $iterm
}
# A tap drives at most eight gates within 20 um. With one tap for each feed net, run 31's trial tree
# read up to 124 ps of clock slew at TT at the directory queues' gates on the placement estimate.
dict for {feed pins} $groups {
  set entries {}
  foreach iterm $pins {
    lassign [pin_center $iterm] pin_x pin_y
    lappend entries [list $iterm $pin_x $pin_y]
  }
  foreach group [split_groups $entries $split_span 8] {
    set x 0
    set y 0
    set members {}
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
      lappend members [lindex $entry 0]
    }
    set net [add_tap [$design findNet $feed] [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    foreach iterm $members {
      $iterm connect $net
    }
    dict set gate_taps [[$net getFirstOutput] getInst] $members
  }
}
puts "[dict size $groups] clock gate groups on the register tree"

# CLOCK GATE COPIES
# The tree builder copies a clock gate whose registers lie far apart and connects each copy's
# clock pin to the gate's clock net, which is empty here, because the gates are off the clock net
# while the trees are built. Run 23 kept three such copies without a clock, so each copy takes the
# tap net of its gate.
set gate_copies 0
foreach inst [$design getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set copy_clock [$inst findITerm CLK]
  set original [$design findInst $original_name]
  if {[$copy_clock getNet] ne "NULL" || $original eq "NULL"} continue
  $copy_clock connect [[$original findITerm CLK] getNet]
  incr gate_copies
}
puts "clock gate copies hung beside their gates: $gate_copies"

# SRAMS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the input of its nearest leaf,
# so that it is clocked with the registers on that leaf. Hung on the leaf's own net (runs 17 to
# 19), its pin and wire loaded the leaf to 35 fF. The SRAM then came 96 ps after the register
# that drives bist_ce at FF, and each of its inputs took five hold buffers, which then sat on the
# setup paths into it.
foreach iterm $macro_pins {
  if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
    set leaf_input [[[nearest_leaf $iterm] findITerm A] getNet]
    lassign [pin_center $iterm] x y
    $iterm connect [add_tap $leaf_input $x $y]
  }
}

# TILE TREE
# The tiles' clock pins sit on the spine edges, far from the register tree's leaves, and need the
# clock earlier than the top's registers by the tile's own tree. They get a tree of their own from
# the clock port: a trunk down the north channel to the band between the SRAM row and the north
# tiles, branches along that band to the centre of each half and to each column, and down each
# column to one buffer between its north and south tile. Up to run 27 the branches ran along the
# spine's centre line, through the SRAM row, where M4 is the SRAMs' and the global route took the
# net from the centre to the halves 35 um round the SRAMs and onto M2 and M3: 207 um of wire for a
# 92 um span, 5,956 ohm, and a stage of 85 ps at SS against 44.5 ps estimated.
set tile_pins {}
foreach iterm $macro_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "lsg_tile"} {
    lappend tile_pins $iterm
  }
}
set spine_y [expr {([[$design getDieArea] yMin] + [[$design getDieArea] yMax]) / 2}]
set middle_x [expr {([[$design getDieArea] xMin] + [[$design getDieArea] xMax]) / 2}]
set sram_top ""
set sram_boxes {}
set north_bottom ""
foreach inst [$design getInsts] {
  set box [$inst getBBox]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend sram_boxes $box
    if {$sram_top eq "" || [$box yMax] > $sram_top} {
      set sram_top [$box yMax]
    }
  } elseif {[[$inst getMaster] getName] eq "lsg_tile" && [$box yMin] > $spine_y} {
    if {$north_bottom eq "" || [$box yMin] < $north_bottom} {
      set north_bottom [$box yMin]
    }
  }
}
if {$sram_top eq "" || $north_bottom eq "" || $sram_top >= $north_bottom} {
  error "no band between the SRAM row and the north tiles for the tile tree"
}
set trunk_y [expr {($sram_top + $north_bottom) / 2}]

# Each branch is a chain of buffers at most 50 um apart, as in the register tree, so that the tile
# tree scales with the corner as the register tree does: with bare wires of up to 150 um the tiles,
# 38 ps after the top's registers at SS, came 84 ps after them at FF.
set repeater_pitch [expr {50 * [$design getDbUnitsPerMicron]}]
proc add_branch {input_net from_x from_y to_x to_y} {
  global repeater_pitch
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil(double($length) / $repeater_pitch)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($step) / $steps * $length}]
    if {$along <= $across} {
      set x [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $across)}]
    }
    set net [add_tap $net [expr {round($x)}] [expr {round($y)}]]
  }
  return $net
}

set port_box [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set first_tap $tap_index
set tile_root [add_branch $root_net $port_x $port_y $middle_x $trunk_y]
set tile_root_buffer [$design findInst clkbuf_tap_$first_tap]
set columns {}
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns [expr {round($x / 20000.0)}] $iterm
}
set halves {}
dict for {column pins} $columns {
  set x 0
  foreach iterm $pins {
    incr x [lindex [pin_center $iterm] 0]
  }
  set x [expr {$x / [llength $pins]}]
  dict lappend halves [expr {$x < $middle_x}] [list $x $pins]
}
dict for {west members} $halves {
  set half_x 0
  foreach member $members {
    incr half_x [lindex $member 0]
  }
  set half_x [expr {$half_x / [llength $members]}]
  set half [add_branch $tile_root $middle_x $trunk_y $half_x $trunk_y]
  foreach member $members {
    set column_x [lindex $member 0]
    foreach box $sram_boxes {
      if {$column_x > [$box xMin] && $column_x < [$box xMax]} {
        error "the tile tree's column at x = [expr {$column_x / 1000.0}] um would cross an SRAM"
      }
    }
    set column [add_branch $half $half_x $trunk_y $column_x $spine_y]
    foreach iterm [lindex $member 1] {
      $iterm connect $column
    }
  }
}
puts "tile tree: [dict size $columns] columns over [llength $tile_pins] tiles"

# LOCKUP LATCHES INTO THE TILES
# A latch from a core-clock segment into a tile takes that tile's clock net now, on the tree, so
# that the route and its repair see it there. In run 23 this was left to the ECO, and before it the
# routed top missed setup by 82.5 ps on such a latch's path.
source flow/lsg_top/lockup_clocks.tcl

# LOCKUP LATCHES
# A lockup latch sits at the first flop or tile pin of the next domain and takes the clock of the
# flop before it, so the builder reached two of them from leaves of their own domain 190 and 260 um
# away (run 21, 161 and 206 ps of clock slew). Each latch that far from its leaf buffer gets a chain
# of buffers from it, like a tile tree branch.
set far_latches 0
foreach inst [$design getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [pin_center $clock_pin] x y
  lassign [pin_center $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $repeater_pitch} continue
  $clock_pin disconnect
  $clock_pin connect [add_branch $clock_net $driver_x $driver_y $x $y]
  incr far_latches
}
puts "lockup latches given a branch of their own: $far_latches"

# FAR SINKS
# In run 24's first tree the builder hung the leaf buffer of the NoC receive registers, in the
# die's south-east corner, and one register beside it on a level buffer 342 um away with a bare
# wire. A leaf buffer or sink more than 100 um from its tree driver is therefore fed by a chain of
# buffers, and that holds for the taps added here too (two gate copies on their gates' tap nets had
# 371 and 478 ps of clock slew at SS). Started at the far driver itself (run 24), the chain to the
# NoC receive registers made them 245 ps later than the port registers' mean at SS. So each chain
# starts at the buffer of the same clock whose arrival plus the chain's own delay comes nearest the
# far driver's arrival, which is what the sink's siblings see. A chain step of 50 um took 37 to
# 58 ps at SS in run 24, 44 ps on average.
source flow/lsg_top/clock_arrival.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set step_delay 44.0
set far_limit [expr {100 * [$design getDbUnitsPerMicron]}]

proc clock_of_buffer {name} {
  if {[regexp {_(reg_clk|tck)$} $name -> clock]} {
    return $clock
  }
  return clk
}

set feeds {}
foreach inst [$design getInsts] {
  if {[regexp {^clkbuf_[0-9_]+_(clk|reg_clk|tck)$} [$inst getName] -> clock]} {
    dict lappend feeds $clock $inst
  }
}

set far_sinks 0
foreach net [$design getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [pin_center $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^clkbuf_[0-9]} [$sink getName]]} continue
    lassign [pin_center $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $far_limit} continue

    set target [pin_arrival $driver]
    set best [$driver getInst]
    set best_error [expr {abs($target + $step_delay * ceil(double($distance) / $repeater_pitch) - $target)}]
    foreach feed [dict get $feeds [clock_of_buffer [[$driver getInst] getName]]] {
      set output [$feed findITerm Y]
      lassign [pin_center $output] feed_x feed_y
      set steps [expr {max(1, ceil(double(abs($x - $feed_x) + abs($y - $feed_y)) / $repeater_pitch))}]
      set error [expr {abs([pin_arrival $output] + $step_delay * $steps - $target)}]
      if {$error < $best_error} {
        set best $feed
        set best_error $error
      }
    }
    set feed_pin [$best findITerm Y]
    lassign [pin_center $feed_pin] feed_x feed_y
    $iterm disconnect
    $iterm connect [add_branch [$feed_pin getNet] $feed_x $feed_y $x $y]
    relevelize
    incr far_sinks
    puts [format "far clock sink %s: %.1f um from %s, chained from %s (%.1f ps off its arrival)" [$sink getName] \
      [expr {double($distance) / [$design getDbUnitsPerMicron]}] [[$driver getInst] getName] [$best getName] $best_error]
  }
}
puts "far clock sinks given a branch: $far_sinks"

# TEST AND REGISTER-PORT CLOCK ROOTS
# The tree builder put tck's root buffer at the centre of its sinks, 300 um and more from the port,
# and the bare wire between them reached 547 ps of slew at SS in run 23 (limit 320). A root buffer
# that far from its port is fed by a chain of buffers at most 50 um apart from the port.
foreach clock_port {tck reg_clk} {
  set port_net [$design findNet $clock_port]
  set root [$design findInst clkbuf_0_$clock_port]
  if {$port_net eq "NULL" || $root eq "NULL"} {
    error "clock port $clock_port has no root buffer clkbuf_0_$clock_port"
  }
  set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root_pin [$root findITerm A]
  lassign [pin_center $root_pin] x y
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  if {$distance <= $repeater_pitch} continue
  $root_pin disconnect
  $root_pin connect [add_branch $port_net $from_x $from_y $x $y]
  puts [format "%s root buffer: fed by a branch over %.1f um" $clock_port [expr {double($distance) / [$design getDbUnitsPerMicron]}]]
}
global_connect


# BALANCE
# The register tree, each gate group and the tile tree are brought together by delay buffers in
# front of whichever comes early: a gate group against the registers of its nearest leaves, and the
# tiles' registers (clock pin plus the tile's own tree, from its view at SS) against the top's.
set tile_insertion [tile_insertion]
set register_root [$design findInst clkbuf_0_clk]
if {$register_root eq "NULL"} {
  error "the register tree has no root buffer clkbuf_0_clk"
}
set pad_delay 25.0

for {set pass 0} {$pass < 4} {incr pass} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set registers [sink_arrival [[$register_root findITerm Y] getNet]]
  set tiles 0.0
  foreach iterm $tile_pins {
    set tiles [expr {$tiles + [pin_arrival $iterm] + $tile_insertion}]
  }
  set tiles [expr {$tiles / [llength $tile_pins]}]
  set offset [expr {$tiles - $registers - $tile_lateness}]
  puts [format "balance pass %d: registers %.1f ps, tiles %.1f ps" $pass $registers $tiles]
  set pads [expr {int(round(abs($offset) / $pad_delay))}]
  if {$pads > 0 && $pass < 3} {
    pad_input [expr {$offset > 0 ? $register_root : $tile_root_buffer}] $pads
  }
  dict for {tap pins} $gate_taps {
    set reference 0.0
    foreach iterm $pins {
      set reference [expr {$reference + [sink_arrival [[[nearest_leaf $iterm] findITerm Y] getNet]]}]
    }
    set reference [expr {$reference / [llength $pins]}]
    set early [expr {$reference - [sink_arrival [[$tap findITerm Y] getNet]]}]
    set action ""
    if {$pass == 3} {
    } elseif {$early < -$pad_delay / 2} {
      set feed_driver [[[$tap findITerm A] getNet] getFirstOutput]
      set feed_buffer [$feed_driver getInst]
      if {[string match BUF* [[$feed_buffer getMaster] getName]] && [[$feed_buffer findITerm A] getNet] ne "NULL"} {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [[$feed_buffer findITerm A] getNet]
        relevelize
        set action ", one level up"
      }
    } elseif {$early > $pad_delay / 2} {
      set pads [expr {int(round($early / $pad_delay))}]
      pad_input $tap $pads
      set action ", $pads pads"
    }
    puts [format "pass %d, gate group %s: %.1f ps early%s" $pass [$tap getName] $early $action]
  }
  global_connect
}
set_propagated_clock [all_clocks]

# TIMING REPAIR AFTER THE TREE
# The SRAM inputs need 50 ps of hold at every corner, which the kit's hold buffers cover in about
# five stages, so the hold margin is the tile's.
set clock_tree_built 1
read_sdc_strict $flow_sdc

# Gate cloning copied clock gates in run 19 and left the copies' clock pins unconnected, so repair
# skips it. A do-not-touch gate stopped repair with an error where its enable needed a buffer.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning
foreach box $rail_blockages {
  odb::dbBlockage_create $design {*}$box
}
detailed_placement
optimize_mirroring
