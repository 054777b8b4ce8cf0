# SUPPLY VIAS AT ROUTE MARKERS
# The router removes each supply via whose M3 shape meets one of its markers (-repair_pdn_vias M3),
# but after run 22's route sign-off still found 18 spacing markers between signal wires and the
# M3 pads of the grid's stacks. So after each detailed route, every supply via with a shape on a
# marker's layer within 0.1 um of a route marker that names a supply net is removed too (on run
# 22's route, 35 vias at 32 markers, after which sign-off's routing check found only two signal
# shorts). The rail keeps the stacks at the neighbouring straps, 5.4 um away.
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

  set removed 0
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
        if {$hit} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "supply vias removed at [llength $markers] route markers: $removed"
}
