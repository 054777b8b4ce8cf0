# FLOP SWAP
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and threshold voltage. The masters
# differ in their pins, so the instance is made again under its own name.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
      lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] ($master) has no scan twin"
    }
  }

  foreach flop $flops {
    lassign $flop inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
  }
  return [llength $flops]
}

# PORT NETS
# Ports may already have a buffer from buffer_ports; the chain then starts at its output.
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# The RTL ties each scan output low. The tie goes, and the output is driven from the chain's last
# flop through the port's buffer, or through a new one.
proc connect_scan_output {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  set buffer NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "$port was not tied low in the netlist"
  }
  set tie_net [$driver getNet]
  odb::dbInst_destroy [$driver getInst]

  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] [string map {[ _ ] {}} $port]_buffer]
    set port_box [[$block findBTerm $port] getBBox]
    $buffer setLocation [$port_box xMin] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] disconnect
    odb::dbNet_destroy $tie_net
  }
  [$buffer findITerm A] connect $net
}

# CHAIN ORDER
# Flops are dealt into vertical strips of equal count, one chain a strip. A chain climbs the west
# half of its strip and comes down the east half, so that both of its ends lie near the spine edge.
proc scan_chain_order {flops chain_count} {
  set by_x [lsort -real -index 1 $flops]
  set total [llength $by_x]
  set chains {}
  set first 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set size [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
    set strip [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {($size + 1) / 2}]
    set west [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $west $east] {
      lappend order [lindex $flop 0]
    }

    # A chain must not end on a synchronizer's first stage, which would then see the scan output's
    # timing and an extra path into the crossing.
    set last [lindex $order end]
    if {[regexp {\.stage1} [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    lappend chains $order
  }
  return $chains
}

# STITCHING
proc stitch_scan_chains {chain_count chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set chains [scan_chain_order $flops $chain_count]

  set report [open $chain_file w]
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set previous [scan_input_net scan_in\[$k\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    connect_scan_output scan_out\[$k\] $previous

    puts $report "chain $k scan_in\[$k\] scan_out\[$k\] length [llength $chain]"
    foreach inst $chain {
      puts $report "  [string map {\\ {}} [$inst getName]]"
    }
  }
  close $report
  return [lmap chain $chains {llength $chain}]
}

# CLOCK DOMAINS
# A flop's domain is the clock port that reaches it through buffers, inverters and clock gates,
# with the edge on which it launches.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return "[[lindex [$net getBTerms] 0] getName] [expr {$inverted ? "fall" : "rise"}]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "the clock of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "the clock of [$inst getName] comes from $master"
    }
  }
}

# The output that a chain leaves from; a flop whose QN drives nothing gets a net for it.
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$output getNet]
}

# LOCKUP LATCHES
# A latch clocked by the launching side's clock holds the data for half a cycle, so a capturing
# flop on a later clock still takes the old bit. A rising-edge launch gets a latch that is open
# while its clock is low (DLL), a falling-edge launch one that is open while it is high (DHL).
set lockup_count 0
proc insert_lockup {data_net clock_net edge next_pin location} {
  global lockup_count
  set block [ord::get_db_block]
  set master [expr {$edge eq "rise" ? "DLLx1_ASAP7_75t_L" : "DHLx1_ASAP7_75t_L"}]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_lockup_$lockup_count]
  incr lockup_count
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block [$latch getName]_q]
  [$latch findITerm Q] connect $output
  if {[$next_pin getNet] ne "NULL"} {
    $next_pin disconnect
  }
  $next_pin connect $output
  return $output
}

# CHAIN ORDER BY CLOCK ARRIVAL
# A shift path from a flop clocked early into one clocked late needs hold buffers, and with chains
# stitched by place alone run 31's tile took 5,244 of them (382 um2, 4.6 points of utilization),
# most ending at SI pins. Once the tree is built, each chain keeps its flops but visits them in
# arrival buckets from the latest to the earliest, each bucket up the west half of the chain's strip
# and down the east half, so that a shift path runs from a later clock to an earlier one except
# within a bucket. On run 31's placed tile, buckets of 5 ps cut the hold repair after the tree from
# 8.4% to 5.6% of the cell area (2,967 to 2,019 endpoints), and the utilization from 56.8% to 55.3%.
proc restitch_by_clock_arrival {chain_file bucket} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set headers {}
  set members {}
  set file [open $chain_file r]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)$} $line -> k scan_in scan_out length]} {
      lappend headers [list $k $scan_in $scan_out]
      lappend members {}
    } elseif {[string trim $line] ne ""} {
      lset members end [concat [lindex $members end] [list [dict get $by_name [string trim $line]]]]
    }
  }
  close $file

  set report [open $chain_file w]
  foreach header $headers chain $members {
    lassign $header k scan_in scan_out
    set entries {}
    set xs {}
    set latest -1e9
    foreach inst $chain {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      lassign [$inst getLocation] x y
      lappend entries [list $inst $x $y $arrival]
      lappend xs $x
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach entry $entries {
      lassign $entry inst x y arrival
      set level [expr {int(floor(($latest - $arrival) / $bucket))}]
      set west [expr {$x < $middle}]
      set along [expr {$west ? $y : 1000000000 - $y}]
      lappend keyed [list $inst $level [expr {1 - $west}] $along]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {lindex $entry 0}]

    # A chain must not end on a synchronizer's first stage.
    set last [lindex $order end]
    if {[regexp {\.stage1} [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set previous [scan_input_net $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    set port_net [[$block findBTerm $scan_out] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous

    puts $report "chain $k $scan_in $scan_out length [llength $order]"
    foreach inst $order {
      puts $report "  [string map {\\ {}} [$inst getName]]"
    }
  }
  close $report
}
