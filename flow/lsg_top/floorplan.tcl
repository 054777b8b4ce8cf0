set block_handle [ord::get_db_block]
set dbu [$block_handle getDbUnitsPerMicron]

# SCAN FLOPS
set flop_count [swap_scan_flops [$block_handle findNet scan_en]]
puts "scan flops: $flop_count"

read_sdc_strict $flow_sdc

# OUTLINE
# Two rows of four tiles face the clusters on the north and south edges, with the spine between
# them. The die is three times as wide as it is tall, so the spine height and the interface space
# at the west and east ends follow from the tile's size. The spine is sized for the SRAM row and
# the horizontal wiring that must pass it: the macros block M1 to M4, so everything that runs along
# the spine crosses them on M6 or in the strips above and below them.
set row_height 0.27
set site_width 0.054
set tile_master [[ord::get_db] findMaster lsg_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set channel 6.0
set spine_minimum 72.0
set end_minimum 20.0

# Each tile sits seven rows inside its die edge. The six inner rows of that band hold the cluster
# ports' buffers and their hold buffers, and the outermost row stays empty, so that no rail lies on
# the die edge. A band of six rows holds the 471 port buffers of a tile at about a quarter of its
# area, padding included.
set edge_rows 7
set edge_inset [expr {$edge_rows * $row_height}]

# The outline is frozen at 623.7 x 207.9 um. It must still hold what sized it: the spine, or the
# width that the tiles and both ends need at 3:1, whichever asks more.
set die_width 623.7
set die_height 207.9
set height_for_spine [expr {2 * ($tile_height + $edge_inset) + $spine_minimum}]
set width_for_ends [expr {4 * $tile_width + 3 * $channel + 2 * $end_minimum}]
if {$die_height < $height_for_spine - 1e-6 || $die_width < $width_for_ends - 1e-6} {
  error [format "the frozen die %.1f x %.1f um is smaller than the %.1f um height and %.1f um width that the tiles need" \
    $die_width $die_height $height_for_spine $width_for_ends]
}
set end_space [expr {($die_width - 4 * $tile_width - 3 * $channel) / 2}]
set spine_bottom [expr {$tile_height + $edge_inset}]
set spine_top [expr {$die_height - $tile_height - $edge_inset}]
set margin 1.08
puts [format "tile %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um, ends %.2f um, channels %.1f um" \
  $tile_width $tile_height $die_width $die_height [expr {$spine_top - $spine_bottom}] $end_space $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin 0 [expr {$die_width - $margin}] $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# TILES
# The north row is placed as drawn and the south row mirrored about the x axis, so that every
# tile's cluster edge faces its die edge and its spine edge faces the spine.
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

for {set t 0} {$t < 8} {incr t} {
  set column [expr {$t % 4}]
  set x [snap [expr {$end_space + $column * ($tile_width + $channel)}] $site_width]
  if {$t < 4} {
    place_macro -macro_name u_tile_$t -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name u_tile_$t -location [list $x $edge_inset] -orientation MX
  }
}

# SRAMS
# Each pair faces its pins (the macro's left edge, M4) to the logic between the two macros: the
# first of a pair is mirrored (MY), the second placed as drawn. The directory sits at the centre of
# the spine, nearest the farthest tile, and the region table east of it.
set sram_y [snap [expr {($spine_bottom + $spine_top - 42.0) / 2}] $row_height]
set pair_gap 16.0
set pair_space 12.0
set way_width 8.93
set bank_width 16.72
set directory_width [expr {4 * $way_width + 2 * $pair_gap + $pair_space}]
set x [expr {$die_width / 2 - $directory_width / 2}]
foreach {first second} {0 1 2 3} {
  place_macro -macro_name u_directory.u_way_$first.u_macro -location [list [snap $x $site_width] $sram_y] -orientation MY
  set x [expr {$x + $way_width + $pair_gap}]
  place_macro -macro_name u_directory.u_way_$second.u_macro -location [list [snap $x $site_width] $sram_y] -orientation R0
  set x [expr {$x + $way_width + $pair_space}]
}
set x [expr {$x + 2 * $pair_space}]
place_macro -macro_name u_region_table.u_bank_0.u_macro -location [list [snap $x $site_width] $sram_y] -orientation MY
set x [expr {$x + $bank_width + $pair_gap}]
place_macro -macro_name u_region_table.u_bank_1.u_macro -location [list [snap $x $site_width] $sram_y] -orientation R0

# CHANNELS
# The channels between tiles carry wiring only. Their rows, and the taps that tapcell put there,
# are removed below, so that they hold no cells and no rails. That includes the short rows that the
# tiles' halos leave at the mouth of each channel.
set halo [expr {round(2.16 * $dbu)}]
set channels {}
for {set t 0} {$t < 8} {incr t} {
  if {$t % 4 == 3} continue
  set box [[$block_handle findInst u_tile_$t] getBBox]
  set next_box [[$block_handle findInst u_tile_[expr {$t + 1}]] getBBox]
  lappend channels [list [$box xMax] [expr {[$box yMin] - $halo}] [$next_box xMin] [expr {[$box yMax] + $halo}]]
}

proc inside_channel {box channels} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# NOC BANDS
# The third of the tiles' M6 tracks on the spine side stays free of top wiring too, over each row
# and its channels.
foreach {west east} {0 3 4 7} {
  set west_box [[$block_handle findInst u_tile_$west] getBBox]
  set east_box [[$block_handle findInst u_tile_$east] getBBox]
  set band [expr {round($tile_height / 3 * $dbu)}]
  if {$west < 4} {
    set y0 [$west_box yMin]
    set y1 [expr {$y0 + $band}]
  } else {
    set y1 [$west_box yMax]
    set y0 [expr {$y1 - $band}]
  }
  odb::dbObstruction_create $block_handle [[$block_handle getTech] findLayer M6] [$west_box xMin] $y0 [$east_box xMax] $y1
}

# PINS
# A cluster port lies on the die edge in line with the tile pin that it feeds, and its buffer is
# placed in the edge band between them.
set die_top [[$block_handle getDieArea] yMax]
set edge_pins 0
for {set t 0} {$t < 8} {incr t} {
  set edge_y [expr {$t < 4 ? double($die_top) / $dbu : 0.0}]
  foreach iterm [[$block_handle findInst u_tile_$t] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
    set bterm [lindex [$net getBTerms] 0]
    if {![regexp {^(cluster_|local_)} [$bterm getName]]} continue
    set box [$iterm getBBox]
    place_pin -pin_name [$bterm getName] -layer M5 \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $edge_y] \
      -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    incr edge_pins
  }
}
puts "cluster pins over their tiles: $edge_pins"

# The clock and core reset enter through the middle channel of the north row, at the centre of the
# die, where both trees start.
set middle_box [[$block_handle findInst u_tile_1] getBBox]
set middle [expr {([$middle_box xMax] / double($dbu)) + $channel / 2}]
place_edge_pins north {rst_n clk} M5 [expr {$middle - 1.5}] [expr {$middle + 1.5}]

set west_pins {}
foreach pattern {tck trst_n tms tdi tdo reg_clk reg_rst_n reg_port_req reg_port_write reg_port_addr* reg_port_wdata*
                 reg_port_ack reg_port_error reg_port_rdata* test_mode scan_en scan_in* scan_out*} {
  lappend west_pins {*}[port_bits $pattern]
}
place_edge_pins west $west_pins M4 [expr {$spine_bottom - 20}] [expr {$spine_top + 20}]

set east_pins {}
foreach pattern {noc_rx_valid noc_rx_flit* noc_rx_credit dma_msg_valid dma_msg_ready dma_msg_data*
                 dma_ack_valid dma_ack_ready dma_ack_channel* noc_tx_valid noc_tx_flit* noc_tx_credit} {
  lappend east_pins {*}[port_bits $pattern]
}
place_edge_pins east $east_pins M4 2 [expr {$die_height - 2}]

# EDGE ROWS
# The outermost row at each die edge is removed, because its outer rail would lie on the die edge,
# where the grid cannot reach it. That happens before the taps go in: removed after tapcell
# (run 23), the row took with it the taps that the next row relied on, and 85 cells of the edge
# bands were up to 50 um from a tap.
set inset_dbu [expr {round($row_height * $dbu)}]
foreach row [$block_handle getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $inset_dbu || [$box yMax] > $die_top - $inset_dbu} {
    odb::dbRow_destroy $row
  }
}

# TAPS
# The rows above and below a macro are cut one row away from it, not the stock 2 um, so that the
# edge band keeps its rows over the tiles.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y $row_height

foreach inst [$block_handle getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [inside_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block_handle getRows] {
  if {[inside_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
  }
}

# UTILIZATION
# The frozen outline must hold the synthesized cells, scan flops and taps at the placer's density
# in the area that the macros leave.
set free_area [expr {[core_area] - [macro_area]}]
set standard_cell_area [cell_area]
puts [format "standard cells %.1f um2 in %.1f um2 free, %.1f%% against a density of %.0f%%" \
  $standard_cell_area $free_area [expr {100 * $standard_cell_area / $free_area}] [expr {100 * $place_density}]]
if {$standard_cell_area > $place_density * $free_area} {
  error "the standard cells do not fit the frozen outline at the placement density"
}

# DIRECTORY BANDS
# Between the directory's SRAMs and each tile row lies a band some 15 um high that carries the
# directory's logic, the tiles' spine pins above it and the clock and reset from the middle channel.
# Run 23's detailed route left 79 of its 95 markers in the north band, at x = 295 to 355 um, most of
# them signal wires on M3 against the supply vias stacked from the rails to the M7 straps. Placement
# blockages over two fifths of each band, in strips 1.08 um wide at a 2.7 um pitch, keep its cells
# to three fifths of the area, so that their pins leave the router tracks beside the via stacks.
set first_way [[$block_handle findInst u_directory.u_way_0.u_macro] getBBox]
set last_way [[$block_handle findInst u_directory.u_way_3.u_macro] getBBox]
set band_x0 [expr {[$first_way xMin] - round(10.0 * $dbu)}]
set band_x1 [expr {[$last_way xMax] + round(10.0 * $dbu)}]
set strip [expr {round(1.08 * $dbu)}]
set strip_pitch [expr {round(2.7 * $dbu)}]
set bands [list \
  [list [expr {[$first_way yMax] + round(2.0 * $dbu)}] [expr {round($spine_top * $dbu)}]] \
  [list [expr {round($spine_bottom * $dbu)}] [expr {[$first_way yMin] - round(2.0 * $dbu)}]]]
# A strip that would cover a tap column starts beside it, since a tap under a blockage fails the
# placement check.
set tap_columns {}
foreach inst [$block_handle getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {[$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
      dict set tap_columns [$box xMin] [$box xMax]
    }
  }
}
set strips 0
foreach band $bands {
  lassign $band y0 y1
  for {set x $band_x0} {$x + $strip <= $band_x1} {incr x $strip_pitch} {
    set strip_x $x
    dict for {tap_x0 tap_x1} $tap_columns {
      if {$tap_x0 < $strip_x + $strip && $tap_x1 > $strip_x} {
        set strip_x $tap_x1
      }
    }
    odb::dbBlockage_create $block_handle $strip_x $y0 [expr {$strip_x + $strip}] $y1
    incr strips
  }
}
puts "directory bands: $strips placement blockage strips"

# POWER GRID
# M7 straps run over the whole die and land on the tiles' M6 pins and, through stacked vias, on the
# cells' rails; M8 and M9 carry the supply from the bumps. The SRAMs get M5 and M6 straps of their
# own, from their M4 pins up to the M7 straps. On run 24's database, with the bumps as pads, M8
# and M9 at 10 um instead of 20 um and the SRAMs' M5 at 0.216 um and M6 at 2.7 um took the static
# drop away from the rail fault east of the directory from 3.5% to 1.3% on VDD and 1.5% on VSS.
# They carry no signals, and the SRAM straps take 0.8 points more of the spine's M6 tracks. Every via array that reaches M7 or M9 is spread to
# the deck's cut spacing, because the generator's default pitch packs V6 and V8 cuts too closely.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells lsg_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name srams -macro -cells {fakeram7_256x34 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# RAILS WITHOUT STACKS
# The SRAMs' grid keeps the core grid's vias 2 um off each macro, so the rails of the rows just
# above and below the SRAM row pass over each macro with no stack to the M7 straps for up to 27 um.
# Run 27's trial sign-off read its worst VSS drop there (13.3 mV, 1.90% against 1.8%, 12 mV of it
# in M1 and M2) at a clock buffer 13.5 um from the nearest stack of its rail. So no cell is placed
# on a stretch of rail farther than one strap pitch (5.4 um) from a stack. The rows on both sides
# of such a stretch are blocked, beside the taps already in them, since a tap under a blockage
# fails the placement check.
set stack_reach [expr {round(5.4 * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set taps_by_row {}
foreach inst [$block_handle getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc rail_stretches {net_name} {
  global block_handle stack_reach
  set rails {}
  set stacks {}
  foreach swire [[$block_handle findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[string match -nocase via23* [$via getName]]} {
          dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stretches {}
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs {}
    dict for {y list} $stacks {
      if {$y >= $y0 && $y <= $y1} {
        foreach x $list {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
    }
    set y [expr {($y0 + $y1) / 2}]
    if {[llength $xs] == 0} {
      lappend stretches [list $x0 $x1 $y]
      continue
    }
    set xs [lsort -integer $xs]
    set edges [concat [list [expr {$x0 - $stack_reach}]] $xs [list [expr {$x1 + $stack_reach}]]]
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set from [expr {max($x0, [lindex $edges [expr {$i - 1}]] + $stack_reach)}]
      set to [expr {min($x1, [lindex $edges $i] - $stack_reach)}]
      if {$to > $from} {
        lappend stretches [list $from $to $y]
      }
    }
  }
  return $stretches
}
set rail_blockages 0
set rail_stretch_length 0
foreach net_name {VDD VSS} {
  foreach stretch [rail_stretches $net_name] {
    lassign $stretch from to y
    set rail_stretch_length [expr {$rail_stretch_length + $to - $from}]
    # The rows below and above the rail; each is cut round its taps.
    foreach row_y [list [expr {$y - $row_dbu}] $y] {
      set row_y [expr {$row_dbu * round(double($row_y) / $row_dbu)}]
      set pieces [list [list $from $to]]
      if {[dict exists $taps_by_row $row_y]} {
        foreach tap [dict get $taps_by_row $row_y] {
          lassign $tap tap_x0 tap_x1
          set cut {}
          foreach piece $pieces {
            lassign $piece p0 p1
            if {$tap_x1 <= $p0 || $tap_x0 >= $p1} {
              lappend cut $piece
              continue
            }
            if {$tap_x0 > $p0} {
              lappend cut [list $p0 $tap_x0]
            }
            if {$tap_x1 < $p1} {
              lappend cut [list $tap_x1 $p1]
            }
          }
          set pieces $cut
        }
      }
      foreach piece $pieces {
        lassign $piece p0 p1
        odb::dbBlockage_create $block_handle $p0 $row_y $p1 [expr {$row_y + $row_dbu}]
        incr rail_blockages
      }
    }
  }
}
puts [format "rails without stacks: %.1f um of rail farther than %.1f um from a stack, %d placement blockages" \
  [expr {double($rail_stretch_length) / $dbu}] [expr {double($stack_reach) / $dbu}] $rail_blockages]
