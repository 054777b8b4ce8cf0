# PORT REGISTERS
# Global placement pulls a NoC or DMA port register toward the directory or region table that it
# feeds, up to 300 um from its pin, where neither the port budget nor the port registers' clock
# skew can be met. Every register that is the only one behind an east-edge port is moved next to
# that port here, with the cells between them, before the chains are stitched, and legalized with
# the rest. Moved alone (run 21), a register left its own fan-in where global placement had put it,
# and dma_ack_channel missed setup by 33 ps across the wire between them. So the moved cells are
# held in place while global placement runs again from the placement that it has, and the logic
# around them follows. Its incremental mode does nothing here, because every cell is placed.
set port_register_offset 4.0
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set core_box [$design getCoreArea]
set port_register_x [expr {double([$core_box xMax]) / $dbu - $port_register_offset}]
proc register_behind_output {net} {
  set path {}
  for {set level 0} {$level < 8} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [concat [list [$inst getName]] $path]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    lappend path [$inst getName]
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# An input's register is the only flop reached through at most eight levels of buffers and gates,
# and the gates on the way move with it.
proc registers_after_input {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend registers [$inst getName]
        } elseif {[[$inst getMaster] isBlock]} {
          return {}
        } else {
          lappend gates [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets]} {
    return {}
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] != 1} {
    return {}
  }
  return [concat $registers [lsort -unique $gates]]
}

set moved {}
set moved_cells {}
set moved_gates 0
foreach port [get_ports {noc_* dma_*}] {
  set bterm [$design findBTerm [get_full_name $port]]
  if {[$bterm getNet] eq "NULL"} continue
  if {[get_property $port direction] eq "input"} {
    set cells [registers_after_input [$bterm getNet]]
  } else {
    set cells [register_behind_output [$bterm getNet]]
  }
  if {![llength $cells] || [lsearch -exact $moved [lindex $cells 0]] >= 0} continue

  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  foreach name $cells {
    [$design findInst $name] setLocation [expr {round($port_register_x * $dbu)}] [expr {round($y * $dbu)}]
  }
  lappend moved [lindex $cells 0]
  lappend moved_cells {*}$cells
  incr moved_gates [expr {[llength $cells] - 1}]
}
puts "port registers moved to the east edge: [llength $moved], with [format %d $moved_gates] gates and buffers between them and their pins"

# CLOCK GATES OF PORT REGISTERS
# A clock gate that clocks port registers moves to the centre of all the registers that it clocks.
# Left in the region table (run 22), the DMA input gate took its enable from dma_msg_valid across
# 200 um of the spine, with its clock 184 ps ahead of the registers', and missed setup by 20 ps
# after the tree.
set moved_registers {}
foreach name $moved_cells {
  dict set moved_registers $name 1
}
set moved_clock_gates 0
foreach inst [$design getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  set port_sinks 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend sinks [$iterm getInst]
    if {[dict exists $moved_registers [[$iterm getInst] getName]]} {
      incr port_sinks
    }
  }
  if {!$port_sinks} continue
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  lappend moved_cells [$inst getName]
  incr moved_clock_gates
}
puts "clock gates moved to the centre of their registers: $moved_clock_gates"

# ACKNOWLEDGE QUEUES
# The eight acknowledge queues feed dma_ack_channel's register in one cycle, through the arbiter's
# grant and an eight-way mux. Left beside the region table (run 33), they sat 250 um from that
# register, which the tree clocked 110 ps before them, and setup missed by 64 ps at SS. Their
# registers, the arbiter's and the spare buffer's move east of the region table, at half their
# spread about a point between the spine's centre and the acknowledge pins, and are held with the
# port registers. The tiles' acknowledges reach them through registers of their own, with a whole
# cycle for that wire.
set queue_registers {}
foreach inst [$design getInsts] {
  if {[string match {u_region_table.gen_tile*.u_ack_queue.*} [$inst getName]]
      || [string match {u_region_table.u_ack_arbiter.*} [$inst getName]]
      || [string match {u_region_table.spare_*} [$inst getName]]} {
    lappend queue_registers $inst
  }
}
set queue_x 0.0
set queue_y 0.0
foreach inst $queue_registers {
  lassign [$inst getLocation] x y
  set queue_x [expr {$queue_x + $x}]
  set queue_y [expr {$queue_y + $y}]
}
set queue_x [expr {$queue_x / [llength $queue_registers]}]
set queue_y [expr {$queue_y / [llength $queue_registers]}]

set spine_bottom [[[$design findInst u_tile_4] getBBox] yMax]
set spine_top [[[$design findInst u_tile_0] getBBox] yMin]
set ack_pin_y [expr {[[[$design findBTerm dma_ack_valid] getBBox] yMin]}]
set queue_offset 90.0
set queue_scale 1.0
set queue_target_x [expr {($port_register_x - $queue_offset) * $dbu}]
set queue_target_y [expr {(($spine_bottom + $spine_top) / 2.0 + $ack_pin_y) / 2.0}]
set queue_margin [expr {4.0 * $dbu}]
# The block keeps its spread, but its east side is compressed to end 8 um short of the port
# registers. Run 39 cut each register at that line instead: its global placement had spread the
# queues more than 83 um east of their centre, so 208 registers stood in one column 2 um wide at
# x = 607 to 612 um, and 194 of its detailed route's 244 violations lay there.
set queue_east_limit [expr {($port_register_x - 8.0) * $dbu}]
set queue_east_spread 0.0
foreach inst $queue_registers {
  lassign [$inst getLocation] x y
  set queue_east_spread [expr {max($queue_east_spread, $queue_scale * ($x - $queue_x))}]
}
set queue_east_scale 1.0
if {$queue_target_x + $queue_east_spread > $queue_east_limit} {
  set queue_east_scale [expr {($queue_east_limit - $queue_target_x) / $queue_east_spread}]
}
puts [format "acknowledge queue registers: east spread %.1f um, scaled by %.3f" \
  [expr {$queue_east_spread / $dbu}] $queue_east_scale]
foreach inst $queue_registers {
  lassign [$inst getLocation] x y
  set dx [expr {$queue_scale * ($x - $queue_x)}]
  if {$dx > 0} {
    set dx [expr {$queue_east_scale * $dx}]
  }
  set x [expr {$queue_target_x + $dx}]
  set y [expr {$queue_target_y + $queue_scale * ($y - $queue_y)}]
  set x [expr {min($x, $queue_east_limit)}]
  set y [expr {max($spine_bottom + $queue_margin, min($spine_top - $queue_margin, $y))}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  lappend moved_cells [$inst getName]
}
puts [format "acknowledge queue registers moved east: %d, from (%.1f, %.1f) to (%.1f, %.1f) um" \
  [llength $queue_registers] [expr {$queue_x / $dbu}] [expr {$queue_y / $dbu}] \
  [expr {$queue_target_x / $dbu}] [expr {$queue_target_y / $dbu}]]

# TRST_N SYNCHRONIZER
# In reset capture trst_n is a test input from tck into the core clock's synchronizer, which the
# crossing bound of one core period limits from tck's insertion (about 420 ps) and the test budget
# (377 ps) on, so little over 100 ps is left for the route. Sign-off bars any longer bound. Run 33
# placed the first stage about 300 um from the pin and missed by 205.5 ps at SS, so it goes next to
# the pin on the west edge and is held with the port registers.
set trst_box [[$design findBTerm trst_n] getBBox]
set trst_y [expr {([$trst_box yMin] + [$trst_box yMax]) / 2}]
set trst_x [expr {[$core_box xMin] + round($port_register_offset * $dbu)}]
set trst_stages 0
foreach inst [$design getInsts] {
  if {[string match {u_trst_sync.stage1*} [$inst getName]]} {
    $inst setLocation $trst_x $trst_y
    lappend moved_cells [$inst getName]
    incr trst_stages
  }
}
if {$trst_stages != 1} {
  error "expected one first stage of u_trst_sync, found $trst_stages"
}

set held {}
foreach name $moved_cells {
  set inst [$design findInst $name]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -pad_left 1 \
  -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}
