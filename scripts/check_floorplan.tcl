source flow/lib/kit.tcl
source flow/lib/report.tcl

set block $::env(BLOCK)
source flow/$block/setup.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting DATABASE build/$block/3_place.odb]
if {![file isfile $database]} {
  puts "check_floorplan: $database is missing"
  exit 1
}
read_db $database
set final [string match 6_final* [file tail $database]]
puts "check_floorplan: $block at [expr {$final ? "the final database" : "placement"}] ($database)"

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set die [$design getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc glob_literal {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# TARGETS
# The floorplan and scan targets of each level; bands, pin segments and orientations are found from
# the die and the placed tiles.
set target_chains 8
set target_spread [setting TARGET_CHAIN_SPREAD 2]
set target_slvt_pct [setting TARGET_SLVT_PCT 35]
set target_utilization_band [setting TARGET_UTILIZATION_BAND 2.0]
switch $block {
  lsg_tile {
    set die_aspect 2.0
    set target_utilization 54
    set target_max_layer M6
    set supply_pin_layer M6
    set noc_bands [list [list 0 0 $die_width [expr {$die_height / 3}]]]
    set pin_sides {}
    foreach pattern {cluster_req_* cluster_ack_* local_req_* cluster_rsp_*} {
      lappend pin_sides [list $pattern north]
    }
    foreach pattern {guard_update_* guard_ack_* dir_req_* dir_rsp_* window_* tile_enable ports_closed scan_in* scan_out*
                     scan_en test_mode rst_n clk} {
      lappend pin_sides [list $pattern south]
    }
    set macro_orientations {}
  }
  lsg_top {
    set die_aspect 3.0
    set target_max_layer M7
    set supply_pin_layer M9
    set hardened_chain_file [setting TILE_CHAINS build/lsg_tile/scan_chains.txt]
    set target_channel [setting TARGET_CHANNEL_UM 10.0]
    set pin_sides {}
    foreach pattern {dma_* noc_*} {
      lappend pin_sides [list $pattern east]
    }
    foreach pattern {reg_port_* tms tdi tdo tck trst_n reg_clk reg_rst_n scan_in* scan_out* scan_en test_mode} {
      lappend pin_sides [list $pattern west]
    }
    set macro_orientations {}
    set tile_boxes {}
    for {set t 0} {$t < 8} {incr t} {
      set north [expr {$t < 4}]
      lappend macro_orientations [list u_tile_$t [expr {$north ? "R0" : "MX"}]]
      set tile [$design findInst u_tile_$t]
      if {$tile eq "NULL"} continue
      dict set tile_boxes $t [box_um [$tile getBBox]]
      lassign [dict get $tile_boxes $t] x0 y0 x1 y1
      set side [expr {$north ? "north" : "south"}]
      foreach bus {cluster_req_valid cluster_req_ready local_req_valid local_req_ready} {
        for {set p 0} {$p < 4} {incr p} {
          lappend pin_sides [list [glob_literal "$bus\[[expr {4 * $t + $p}]\]"] $side $x0 $x1]
        }
      }
      foreach bus {cluster_rsp_valid cluster_rsp_ready cluster_ack_valid cluster_ack_ready cluster_ack_type} {
        lappend pin_sides [list [glob_literal "$bus\[$t\]"] $side $x0 $x1]
      }
    }

    # The bands of a row run over its tiles and the channels between them, on the spine side.
    set noc_bands {}
    foreach {west east north} {0 3 1 4 7 0} {
      if {![dict exists $tile_boxes $west] || ![dict exists $tile_boxes $east]} continue
      lassign [dict get $tile_boxes $west] x0 y0 x1 y1
      set x_end [lindex [dict get $tile_boxes $east] 2]
      set band_height [expr {($y1 - $y0) / 3}]
      if {$north} {
        lappend noc_bands [list $x0 $y0 $x_end [expr {$y0 + $band_height}]]
      } else {
        lappend noc_bands [list $x0 [expr {$y1 - $band_height}] $x_end $y1]
      }
    }
    for {set w 0} {$w < 4} {incr w} {
      lappend macro_orientations [list u_directory.u_way_$w.u_macro [expr {$w % 2 ? "R0" : "MY"}]]
    }
    for {set b 0} {$b < 2} {incr b} {
      lappend macro_orientations [list u_region_table.u_bank_$b.u_macro [expr {$b % 2 ? "R0" : "MY"}]]
    }
  }
}

# FLOW SETTINGS
if {$max_layer ne $target_max_layer} {
  fail "the flow routes up to $max_layer, not $target_max_layer"
}
if {$scan_chain_count != $target_chains} {
  fail "the flow stitches $scan_chain_count chains, not $target_chains"
}
if {[info exists target_utilization] && abs(100 * $core_utilization - $target_utilization) > 0.01} {
  fail "the flow sizes the core for [expr {100 * $core_utilization}]%, not $target_utilization%"
}

# OUTLINE
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $die_aspect) > 0.01} {
  fail [format "die is %.3f x %.3f um, aspect %.3f against %.1f" $die_width $die_height $aspect $die_aspect]
}

# UTILIZATION
# At placement the clock tree and hold buffers are still to come, so the placed area is grown by
# the flow's own allowance before it is compared. The final database holds that growth, and its
# fill and decap cells are left out.
if {[info exists target_utilization]} {
  set target $target_utilization
  set band $target_utilization_band
  if {$final} {
    set area [expr {[cell_area] - [cell_area FILLER*] - [cell_area DECAP*]}]
    set utilization [expr {100.0 * ($area + [macro_area]) / [core_area]}]
    puts [format "utilization %.1f%% at the final database, target %.0f%% +-%.1f" $utilization $target $band]
    if {abs($utilization - $target) > $band} {
      fail [format "utilization %.1f%% is not within %.1f points of %.0f%%" $utilization $band $target]
    }
  } else {
    set placed [expr {100.0 * ([cell_area] + [macro_area]) / [core_area]}]
    set projected [expr {100.0 * ([cell_area] * (1 + $post_place_growth) + [macro_area]) / [core_area]}]
    puts [format "utilization %.1f%% placed, %.1f%% projected, target %.0f%% +-%.1f" $placed $projected $target $band]
    if {abs($projected - $target) > $band || $placed > $target + $band} {
      fail [format "utilization %.1f%% projected (%.1f%% placed) is not within %.1f points of %.0f%%" \
        $projected $placed $band $target]
    }
  }
}

# THRESHOLD VOLTAGES
set counts [vt_counts]
set standard_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_pct [expr {$standard_cells ? 100.0 * [dict get $counts SL] / $standard_cells : 0}]
puts [format "SLVT share %.1f%% of %d standard cells (LVT %d, RVT %d, SLVT %d), limit %.1f%%" $slvt_pct \
  $standard_cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $target_slvt_pct]
if {!$standard_cells} {
  fail "no standard cells found"
} elseif {$slvt_pct > $target_slvt_pct} {
  fail [format "SLVT share %.1f%% is over %.1f%%" $slvt_pct $target_slvt_pct]
}

# CHANNELS
# A channel is the gap between neighbouring tiles in a row.
if {[info exists target_channel]} {
  set channels {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set boxes {}
    foreach t $row {
      if {![dict exists $tile_boxes $t]} {
        fail "tile u_tile_$t is missing"
        continue
      }
      lappend boxes [dict get $tile_boxes $t]
    }
    set boxes [lsort -real -index 0 $boxes]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
      lappend channels [expr {[lindex $east 0] - [lindex $west 2]}]
    }
  }
  puts "channels between tiles: [lmap width $channels {format %.2f $width}] um, limit $target_channel um"
  if {[llength $channels] != 6} {
    fail "found [llength $channels] channels between tiles, not 6"
  }
  foreach width $channels {
    if {$width > $target_channel + 1e-6 || $width < 0} {
      fail [format "a channel between tiles is %.2f um wide, outside 0 to %.1f um" $width $target_channel]
    }
  }
}

# KEEP-OUTS
# Each NoC band is one M6 routing obstruction of the planned extent.
foreach band $noc_bands {
  set found 0
  foreach obstruction [$design getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set extent [box_um $box]
    set match 1
    foreach value $extent planned $band {
      if {abs($value - $planned) > 0.1} { set match 0 }
    }
    if {$match} { set found 1 }
  }
  if {!$found} {
    fail "no M6 obstruction over the NoC band $band"
  }
  foreach net {VDD VSS} {
    foreach wire [[$design findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
        lassign [box_um $shape] x0 y0 x1 y1
        lassign $band bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
          fail "$net strap on M6 at $x0 $y0 enters the NoC band"
        }
      }
    }
  }
}

# PIN SIDES
proc pin_side {bterm} {
  global die_width die_height
  set box [box_um [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  if {$y1 >= $die_height - 0.001} { return north }
  if {$y0 <= 0.001} { return south }
  if {$x1 >= $die_width - 0.001} { return east }
  if {$x0 <= 0.001} { return west }
  return inside
}

foreach rule $pin_sides {
  lassign $rule pattern side from to
  set matched 0
  foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr matched
    set actual [pin_side $bterm]
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set along [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {$actual ne $side} {
      fail "pin [$bterm getName] is on the $actual edge, not $side"
    } elseif {$from ne "" && ($along < $from || $along > $to)} {
      fail "pin [$bterm getName] at $along is outside $from..$to on the $side edge"
    }
  }
  if {!$matched} {
    fail "no pin matches $pattern"
  }
}

# MACROS
foreach rule $macro_orientations {
  lassign $rule name orientation
  set inst [$design findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
  } elseif {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], not $orientation"
  }
}

# SCAN CHAINS
# Each chain is traced in the netlist from its scan input, through buffers, inverters and lockup
# latches, from one flop's scan input to the next, until it reaches its scan output.
proc next_scan_pins {net} {
  set found {}
  set visited {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited $current]} continue
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^(DLL|DHL)} $master] && $pin eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      }
    }
  }
  return $found
}

proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set length 0
  while {1} {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      return [list -1 "[llength $next] scan loads after $length flops"]
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port { return [list $length $object] }
      flop {
        incr length
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> k]} {
          return [list -1 "chain enters [$inst getName]/$pin"]
        }
        dict incr ::block_segments [$inst getName]
        incr length [dict get $::block_chain_lengths $k]
        set net [[$inst findITerm "scan_out\[$k\]"] getNet]
      }
    }
  }
}

set block_chain_lengths {}
if {[info exists hardened_chain_file]} {
  set chain_file [open $hardened_chain_file r]
  foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> k length]} {
      dict set block_chain_lengths $k $length
    }
  }
  close $chain_file
}
set block_segments {}
set lengths {}
for {set k 0} {$k < $target_chains} {incr k} {
  lassign [trace_chain "scan_in\[$k\]"] length end
  if {$length < 0} {
    fail "scan chain $k: $end"
  } elseif {$end ne "scan_out\[$k\]"} {
    fail "scan chain $k ends at $end"
  } else {
    lappend lengths $length
  }
}
puts "scan chain lengths: $lengths, within $target_spread flops"
if {[llength $lengths] == $target_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $target_spread} {
    fail "scan chain lengths differ by $spread flops"
  }
}
set scan_flops 0
set plain_flops {}
foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { incr scan_flops }
  if {[regexp {^DFF} $master]} { lappend plain_flops [$inst getName] }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops have no scan: [lrange $plain_flops 0 4]"
}
if {[llength $lengths] == $target_chains && ![info exists hardened_chain_file] &&
    [tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}

# ROUTING LAYERS
set top_index [[[$design getTech] findLayer $target_max_layer] getRoutingLevel]
foreach bterm [$design getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > $top_index} {
        fail "pin [$bterm getName] is on [$layer getName], above $target_max_layer"
      }
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        fail "supply pin [$bterm getName] is on [$layer getName], not $supply_pin_layer"
      }
    }
  }
}
if {[llength $failures]} {
  puts "check_floorplan: $block fails [llength $failures] checks"
  exit 1
}
puts "check_floorplan: $block meets its floorplan and scan targets"
