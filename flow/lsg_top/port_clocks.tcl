# PORT REGISTER CLOCKS
# Sign-off holds the clock of every register on a core-clock port path within 5% of the period
# (47 ps) of those registers' mean at SS. Run 21 left the NoC register rx_valid_q, alone in the
# die's corner, 52 ps early. So on the routed database each such register that comes more than
# 30 ps early gets a clock buffer of its own in front of its clock pin. One that comes more than
# 30 ps late moves to the input net of the buffer that drives it, one level up the tree (run 24
# left the NoC receive registers 245 ps late with no remedy), and its old and new clock nets are
# listed in port_clock_nets, so that a routed database routes them again. Hung on that net directly,
# run 33's eight DMA input registers put 88 ps of clock slew on it at TT, against 60, so the late
# registers of one leaf net share a clock buffer of their own on the upper net instead.
set port_clock_limit 30.0
set design [ord::get_db_block]
set port_registers {}
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Registers reached from an input port, or reaching an output port, through logic alone.
proc port_path_registers {net direction} {
  global port_registers
  set nets [list $net]
  set seen {}
  for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "input" && ![$iterm isInputSignal]} continue
        if {$direction eq "output" && ![$iterm isOutputSignal]} continue
        if {[is_register $inst]} {
          dict set port_registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} continue
          if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
}
foreach bterm [$design getBTerms] {
  if {![regexp {^(dma_|noc_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  port_path_registers [$bterm getNet] [string tolower [$bterm getIoType]]
}

set arrivals {}
set total 0.0
foreach name [dict keys $port_registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq "-INF" || $arrival eq ""} continue
  dict set arrivals $name $arrival
  set total [expr {$total + $arrival}]
}
if {![dict size $arrivals]} {
  error "no port register has a clock arrival"
}
set mean [expr {$total / [dict size $arrivals]}]
puts [format "port registers: %d, mean clock arrival %.1f ps" [dict size $arrivals] $mean]

set port_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc next_port_clock_index {design index} {
  while {[$design findInst clkbuf_port_$index] ne "NULL" || [$design findNet clknet_port_$index] ne "NULL"} {
    incr index
  }
  return $index
}
set port_clock_index [next_port_clock_index $design 0]
set port_clock_nets {}
set buffered 0
set raised 0
set raised_groups {}
set shared_offsets {}
dict for {name arrival} $arrivals {
  set offset [expr {$arrival - $mean}]
  if {$offset > $port_clock_limit} {
    set clock_iterm [[$design findInst $name] findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set driver [$leaf_net getFirstOutput]
    set feed NULL
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    if {$feed eq "NULL"} {
      puts [format "port register %s: %.1f ps after the mean, with no buffer above it" $name $offset]
      continue
    }
    # A register that an earlier pass already hung under a shared buffer stays: moved again, it
    # would take a new shared buffer on the same net, at the same depth. In run 36's first ECO round
    # all 41 late registers were such, and each of their five buffers was left with no load, a pin
    # that the global route gives no guide (DRT-0222 in the detailed route).
    if {[string match clkbuf_port_* [[$driver getInst] getName]]} {
      dict lappend shared_offsets [[$driver getInst] getName] $offset
      puts [format "port register %s: %.1f ps after the mean, under its shared buffer %s" $name $offset [[$driver getInst] getName]]
      continue
    }
    dict lappend raised_groups [$leaf_net getName] $name
    puts [format "port register %s: %.1f ps after the mean, moved above %s" $name $offset [[$driver getInst] getName]]
    continue
  }
  if {$offset >= -$port_clock_limit} continue
  set inst [$design findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  set buffer [odb::dbInst_create $design $port_clock_buffer clkbuf_port_$port_clock_index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $design clknet_port_$port_clock_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  $clock_iterm disconnect
  $clock_iterm connect $net
  set port_clock_index [next_port_clock_index $design $port_clock_index]
  incr buffered
  puts [format "port register %s: %.1f ps before the mean, one clock buffer" $name [expr {-$offset}]]
}
# LATE REGISTERS
dict for {leaf_name names} $raised_groups {
  set leaf_net [$design findNet $leaf_name]
  set feed [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $design $port_clock_buffer clkbuf_port_$port_clock_index]
  set net [odb::dbNet_create $design clknet_port_$port_clock_index]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach name $names {
    set inst [$design findInst $name]
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $net
    incr raised
  }
  $buffer setLocation [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  lappend port_clock_nets $leaf_name [$feed getName] [$net getName]
  set port_clock_index [next_port_clock_index $design $port_clock_index]
}
# SHARED BUFFERS STILL LATE
# A shared buffer stands where its registers are and takes the wire from its upper net: run 36's
# clkbuf_port_55, region_idle's alone, came 66 ps after its upper net's buffer, and region_idle
# read 78.0 ps after the mean on the route's extraction, against sign-off's 47 ps. A shared buffer
# whose every register is still beyond that bound therefore moves its input one more level up the
# tree, to the input net of the buffer that drives its upper net. The buffers whose registers lie
# within the bound stay.
set port_clock_bound [expr {0.05 * $clock_period}]
set lifted 0
dict for {buffer_name offsets} $shared_offsets {
  if {[tcl::mathfunc::min {*}$offsets] <= $port_clock_bound} continue
  set buffer [$design findInst $buffer_name]
  set upper_net [[$buffer findITerm A] getNet]
  set upper_driver [$upper_net getFirstOutput]
  if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
    puts "port clock buffer $buffer_name: no buffer above its upper net [$upper_net getName]"
    continue
  }
  set feed [[[$upper_driver getInst] findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  lappend port_clock_nets [$upper_net getName] [$feed getName] [[[$buffer findITerm Y] getNet] getName]
  puts [format "port clock buffer %s (registers %.1f ps to %.1f ps after the mean) moved from %s to %s" $buffer_name \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [$upper_net getName] [$feed getName]]
  incr lifted
}
# A leaf buffer whose loads have all moved up drives nothing, so it and its net are removed.
set emptied 0
dict for {leaf_name names} $raised_groups {
  set leaf_net [$design findNet $leaf_name]
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$leaf_net getBTerms]]} continue
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  puts "port clock buffer [$leaf_buffer getName] drives nothing after the move and is removed"
  odb::dbInst_destroy $leaf_buffer
  odb::dbNet_destroy $leaf_net
  set port_clock_nets [lsearch -all -inline -exact -not $port_clock_nets $leaf_name]
  incr emptied
}
puts "port registers given a clock buffer: $buffered, moved one level up: $raised, under [dict size $raised_groups] buffers; shared buffers moved one level up: $lifted; emptied leaf buffers removed: $emptied"
global_connect
