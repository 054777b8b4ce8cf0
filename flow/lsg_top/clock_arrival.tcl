# CLOCK ARRIVALS
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Mean arrival at the registers and SRAMs fed by a net, through buffers and clock gates.
proc sink_arrival {net} {
  set total 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set master [[$sink getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$sink getInst] findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[[$sink getInst] findITerm GCLK] getNet]
      } else {
        set total [expr {$total + [pin_arrival $sink]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# The tile's own clock insertion at SS, from its view.
proc tile_insertion {} {
  set view [open build/lsg_tile/lsg_tile_SS.lib r]
  set view_text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view_text -> insertion]} {
    error "the tile's view gives no clock tree path"
  }
  return $insertion
}
