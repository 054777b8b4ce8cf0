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
    puts "supply vias: no route report to read"
    return
  }
  set file [open $report r]
  set text [read $file]
  close $file
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $text] {
    if {![regexp {net:(VDD|VSS)\M} $sources]} continue
    lappend markers [list $layer [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }

  # Near a macro, and beside a stack already cut on the same rail, a via stays and so does its
  # marker: in run 24 the router and this procedure cut 52 vias, and rails east of the directory
  # went 20 um without a stack, which set the static IR drop on VSS.
  set macro_boxes {}
  set macro_reach [expr {round(2.0 * $dbu)}]
  foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set same_stack [expr {round(0.5 * $dbu)}]
  set neighbour_stack [expr {round(6.0 * $dbu)}]
  set cut {}
  set removed 0
  set kept 0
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
        set hit 0
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} continue
          set sx0 [expr {[$shape xMin] + $via_x}]
          set sy0 [expr {[$shape yMin] + $via_y}]
          set sx1 [expr {[$shape xMax] + $via_x}]
          set sy1 [expr {[$shape yMax] + $via_y}]
          foreach marker $markers {
            lassign $marker marker_layer mx0 my0 mx1 my1
            if {$marker_layer eq [$layer getName] && $sx0 <= $mx1 && $sx1 >= $mx0 && $sy0 <= $my1 && $sy1 >= $my0} {
              set hit 1
              break
            }
          }
          if {$hit} break
        }
        if {!$hit} continue
        set keep 0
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
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "supply vias removed at [llength $markers] route markers: $removed, kept beside a macro or a cut stack: $kept"
}
