# LEAF SPLIT
# The tree builder's sink clustering left leaves that span up to 67 um, and put the reg_clk buffers
# that drive the register port's flops 65 to 81 um from them (run 31's trial tree), which gave those
# flops 95 to 103 ps of clock slew at TT on the placement estimate, against 60. The driver of each
# clock net that drives only registers and reaches further than 30 um therefore moves to the centre
# of its registers, and where they spread over more than 20 um it keeps one group and a copy of it,
# fed from the same input, takes each other group. The number of stages does not change.
proc split_groups {pins limit {most 16}} {
  set xs {}
  set ys {}
  foreach entry $pins {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($dx + $dy <= $limit && [llength $pins] <= $most) || [llength $pins] < 2} {
    return [list $pins]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $most] \
    [split_groups [lrange $sorted $half end] $limit $most]]
}

set split_dbu [$design getDbUnitsPerMicron]
set split_reach [expr {30 * $split_dbu}]
set split_span [expr {20 * $split_dbu}]
set split_index 0
set split_nets 0
foreach net [$design getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set input_net [[$buffer findITerm A] getNet]
  if {$input_net eq "NULL"} continue
  set sinks {}
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set only_registers 0
      break
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {!$only_registers || ![llength $sinks]} continue
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach 0
  foreach entry $sinks {
    set reach [expr {max($reach, abs([lindex $entry 1] - $driver_x) + abs([lindex $entry 2] - $driver_y))}]
  }
  if {$reach <= $split_reach} continue

  set groups [split_groups $sinks $split_span]
  set first 1
  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set count [llength $group]
    if {$first} {
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      set first 0
      continue
    }
    set name [$buffer getName]
    if {[regexp {^(.*)_(clk|reg_clk|tck)$} $name -> stem clock]} {
      set name ${stem}_s${split_index}_$clock
    } else {
      set name ${name}_s$split_index
    }
    set leaf [odb::dbInst_create $design [$buffer getMaster] $name]
    $leaf setLocation [expr {$x / $count}] [expr {$y / $count}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $design clknet_s${split_index}_[$net getName]]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $input_net
    [$leaf findITerm Y] connect $leaf_net
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $leaf_net
    }
    incr split_index
  }
  incr split_nets
}
puts "clock nets driven again near their registers: $split_nets, with $split_index more buffers"
