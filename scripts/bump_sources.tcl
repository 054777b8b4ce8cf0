read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/lsg_top/2_floorplan.odb"}]
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set die [$design getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$design findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength [dict get $straps $name]]} {
    error "no M9 strap on $name"
  }
}

# Each bump lands on a 16 um square pad, which touches every M9 strap of its net beneath it.
# Sign-off takes a source as a point, so a pad is given as points 1.6 um apart along each such
# strap. One point a bump, as before, put the whole bump's current through a strap's width.
set pitch 40.0
set pad 16.0
set step 1.6
set columns [expr {int($width / $pitch)}]
set rows [expr {int($height / $pitch)}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
foreach name {VDD VSS} {
  set points {}
  set strap_xs [lsort -unique -real [dict get $straps $name]]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {(($row + $column) % 2 == 0) != ($name eq "VDD")} continue
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set under 0
      foreach strap_x $strap_xs {
        if {abs($strap_x - $x) > $pad / 2} continue
        incr under
        for {set offset [expr {-$pad / 2 + $step / 2}]} {$offset < $pad / 2} {set offset [expr {$offset + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
      }
      if {!$under} {
        error [format "no M9 strap of %s lies under the bump at %.1f, %.1f" $name $x $y]
      }
    }
  }
  puts "sources.$name = \["
  for {set first 0} {$first < [llength $points]} {incr first 6} {
    puts "  [join [lrange $points $first [expr {$first + 5}]] {, }],"
  }
  puts "\]"
}
