# Bits of the ports that match a pattern, in bus order.
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# One bit range of a bus, low bit first.
proc bus_slice {name low width} {
  set bits {}
  for {set i $low} {$i < $low + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins go onto one die edge between two coordinates along it, evenly and in the order given, each on
# a track of the layer.
proc place_edge_pins {edge pins layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[$block getTech] findLayer $layer]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set depth [expr {max(4 * $width, double([$tech_layer getArea]) / $width)}]

  if {$edge in {north south}} {
    set grid [$block findTrackGrid $tech_layer]
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    set grid [$block findTrackGrid $tech_layer]
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [expr {double($origin) / $dbu}]
  set step [expr {double($step) / $dbu}]

  set count [llength $pins]
  set spacing [expr {($to - $from) / $count}]
  if {$spacing < 2 * $step} {
    error "[llength $pins] pins do not fit on $layer between $from and $to"
  }

  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $spacing}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]]; set size [list $width $depth] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]; set size [list $depth $width] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
