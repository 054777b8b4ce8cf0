# SUPPLY VIAS AT ROUTE MARKERS
# After run 22's route sign-off found 18 spacing markers between signal wires and the M3 pads of
# the grid's stacks. So after each detailed route, every supply via with a shape on a marker's
# layer within 0.1 um of a route marker that names a supply net is removed (on run 22's route,
# 35 vias at 32 markers, after which sign-off's routing check found only two signal shorts). The
# router's own removal (-repair_pdn_vias) is no longer used, because it cannot be held to the
# rules below.
proc remove_supply_vias_at_markers {report} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]

  set markers {}
  if {![file exists $report]} {
    error "supply vias: the route report $report is missing"
  }
  set file [open $report r]
  set text [read $file]
  close $file
  # The report can list a marker more than once. Signal nets at markers that stay are listed in
  # ::route_marker_nets, for the ECO to route again.
  set signal_markers {}
  set marker_nets {}
  set ::route_marker_nets {}
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $text] {
    set nets {}
    foreach {match net} [regexp -all -inline {net:(\S+)} $sources] {
      if {$net ni {VDD VSS}} {
        lappend nets $net
      }
    }
    if {![regexp {net:(VDD|VSS)\M} $sources]} {
      dict set signal_markers [list $layer $x0 $y0 $x1 $y1] $nets
      continue
    }
    set marker [list $layer [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    if {$marker ni $markers} {
      lappend markers $marker
      lappend marker_nets $nets
    }
  }
  set cleared [lrepeat [llength $markers] 0]

  # Near an SRAM, and beside a stack already cut on the same rail, a via stays and so does its
  # marker: in run 24 the router and this procedure cut 52 vias, and rails east of the directory
  # went 20 um without a stack, which set the static IR drop on VSS.
  set macro_boxes {}
  set macro_reach [expr {round(2.0 * $dbu)}]
  foreach inst [$design getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set same_stack [expr {round(0.5 * $dbu)}]
  set neighbour_stack [expr {round(6.0 * $dbu)}]
  set cut {}
  set stacks {}
  set removed 0
  set kept 0
  set kept_arrays 0
  set array_length [expr {round(2.0 * $dbu)}]
  foreach net_name {VDD VSS} {
    foreach swire [[$design findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set near 0
        foreach marker $markers {
          lassign $marker marker_layer mx0 my0 mx1 my1
          if {[$box xMin] <= $mx1 && [$box xMax] >= $mx0 && [$box yMin] <= $my1 && [$box yMax] >= $my0} {
            set near 1
            break
          }
        }
        if {!$near} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        set hits {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} continue
          set sx0 [expr {[$shape xMin] + $via_x}]
          set sy0 [expr {[$shape yMin] + $via_y}]
          set sx1 [expr {[$shape xMax] + $via_x}]
          set sy1 [expr {[$shape yMax] + $via_y}]
          set index 0
          foreach marker $markers {
            lassign $marker marker_layer mx0 my0 mx1 my1
            if {$marker_layer eq [$layer getName] && $sx0 <= $mx1 && $sx1 >= $mx0 && $sy0 <= $my1 && $sy1 >= $my0} {
              lappend hits $index
            }
            incr index
          }
        }
        if {![llength $hits]} continue
        set keep 0
        # A via longer than a stack's is the array that joins a row's M1 rail to its M2 rail along
        # the whole row. Run 27's route removed one such array at a marker and left the row's rail
        # at y = 126.63 um cut off from the grid (483 supply pins open), so it stays.
        if {[$box xMax] - [$box xMin] > $array_length || [$box yMax] - [$box yMin] > $array_length} {
          incr kept_arrays
          continue
        }
        foreach macro $macro_boxes {
          if {$via_x >= [$macro xMin] - $macro_reach && $via_x <= [$macro xMax] + $macro_reach &&
              $via_y >= [$macro yMin] - $macro_reach && $via_y <= [$macro yMax] + $macro_reach} {
            set keep 1
            break
          }
        }
        set rail [list $net_name $via_y]
        if {[dict exists $cut $rail]} {
          foreach cut_x [dict get $cut $rail] {
            set apart [expr {abs($cut_x - $via_x)}]
            if {$apart > $same_stack && $apart <= $neighbour_stack} {
              set keep 1
              break
            }
          }
        }
        if {$keep} {
          incr kept
          continue
        }
        dict lappend cut $rail $via_x
        dict set stacks [list $net_name $via_x $via_y] 1
        odb::dbSBox_destroy $box
        incr removed
        foreach index $hits {
          lset cleared $index 1
        }
      }
    }
  }

  # A via removed from a stack can leave the pads between it and another removed via joined to
  # nothing: run 36's trial sign-off found 15 M4 to M6 pads of the supply stacks near
  # (387, 75) um and (403, 74) um cut off from the grid, after its route and two ECO rounds had each
  # removed vias there. So every other via of a stack that loses one goes too; the rail keeps its
  # other stacks, and the rule above keeps the stacks on either side. A stack's vias, M2-M3 to
  # M6-M7, share one origin on the floorplan's grid.
  set stack_vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$design findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        if {[$box xMax] - [$box xMin] > $array_length || [$box yMax] - [$box yMin] > $array_length} continue
        lassign [$box getViaXY] via_x via_y
        if {[dict exists $stacks [list $net_name $via_x $via_y]]} {
          odb::dbSBox_destroy $box
          incr stack_vias
        }
      }
    }
  }
  set island_vias [remove_supply_via_islands]
  set left [dict size $signal_markers]
  dict for {marker nets} $signal_markers {
    lappend ::route_marker_nets {*}$nets
  }
  foreach flag $cleared nets $marker_nets {
    if {!$flag} {
      incr left
      lappend ::route_marker_nets {*}$nets
    }
  }
  set ::route_marker_nets [lsort -unique $::route_marker_nets]
  puts "supply vias removed at [llength $markers] supply markers: $removed, kept beside an SRAM or a cut stack: $kept, kept as rail arrays: $kept_arrays, removed with their stacks: $stack_vias, removed as islands: [lindex $island_vias 0], patches removed: [lindex $island_vias 1]"
  puts "route markers left: $left ([dict size $signal_markers] between signal wires), on [llength $::route_marker_nets] signal nets"
  return $left
}

# ISLANDS OF A STACK
# pdngen gives each stack of the core grid (vias from M2 to M7 at one origin) M5 and M6 patches
# (DRCFILL) beside its vias. Removing a stack's vias left those patches joined to nothing: run 38's
# trial found 174 M5 pieces cut off, and run 39's route (whole stacks removed, no via left alone)
# 38 on VDD and 78 on VSS, each an M5 patch 0.364 x 0.054 um at a removed stack. So after each
# removal every stack of the core grid (away from the SRAMs and the tiles, whose own grids join at
# M4 and M6) is read again: a via that reaches neither the M2 rail nor the M7 strap through the vias
# left at its origin goes, and so does a patch on a layer that those vias no longer reach.
proc remove_supply_via_islands {} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set reach [expr {round(2.0 * $dbu)}]
  set array_length [expr {round(2.0 * $dbu)}]
  # The SRAMs' grid reaches 2 um round each SRAM; the tiles' grid lies over the tiles only, and a
  # core stack 2 um from a tile is the core grid's (run 39's second trial left two such patches).
  set macro_boxes {}
  foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {[string match fakeram* [[$inst getMaster] getName]] ? $reach : 0}]
      lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set rail_level [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
  set strap_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  set removed 0
  set patches 0
  foreach net_name {VDD VSS} {
    # Vias and patches of the net by origin: {via|patch bottom top box}.
    set origins {}
    foreach swire [[$design findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[$box xMax] - [$box xMin] > $array_length || [$box yMax] - [$box yMin] > $array_length} continue
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getRoutingLevel]
          set top [[$via getTopLayer] getRoutingLevel]
          if {$bottom < $rail_level || $top > $strap_level} continue
          dict lappend origins [$box getViaXY] [list via $bottom $top $box]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          set level [[$box getTechLayer] getRoutingLevel]
          set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          dict lappend origins $origin [list patch $level $level $box]
        }
      }
    }
    dict for {origin items} $origins {
      lassign $origin x y
      set inside 0
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      # Levels reached from the rail upwards and from the strap downwards through the vias left.
      set spans {}
      set down_spans {}
      foreach item $items {
        lassign $item kind bottom top
        if {$kind ne "via"} continue
        dict set spans $bottom $top
        dict set down_spans $top $bottom
      }
      set up $rail_level
      while {[dict exists $spans $up]} {
        set up [dict get $spans $up]
      }
      set down $strap_level
      while {[dict exists $down_spans $down]} {
        set down [dict get $down_spans $down]
      }
      foreach item $items {
        lassign $item kind bottom top box
        if {$kind eq "via"} {
          if {$top <= $up || $bottom >= $down} continue
          odb::dbSBox_destroy $box
          incr removed
        } else {
          if {$bottom <= $up || $bottom >= $down} continue
          odb::dbSBox_destroy $box
          incr patches
        }
      }
    }
  }
  return [list $removed $patches]
}
