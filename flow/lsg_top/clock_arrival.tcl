# TILE LATENESS
# The tiles' registers come 15 ps after the top's. Run 24 took them 35 ps late, for the setup of
# the tile's cluster inputs (cluster_req_cmd into a port's input clock gate). Since the tile now
# repairs those inputs against 440 ps and -25 ps, run 24's flat timing without the top's hold
# buffers would have left them about 0 ps of hold at FF and some 80 ps of setup at SS. 20 ps less
# moves that much from setup to hold, and the spine channels, whose 189 ps share carries the
# offset, gain 20 ps of hold into the tiles and of setup out of them.
set tile_lateness 15.0

# CLOCK ARRIVALS AND DELAY BUFFERS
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

# The balance edits the tree between timing updates, and the incremental update then stopped on a
# stale level at a lockup latch (STA-2300), so the graph is levelized again after each edit.
proc relevelize {} {
  sta::levelize
  sta::arrivals_invalid
}

# A chain of delay buffers in front of a buffer's input.
# The pads are named on from the ones already in the tree.
proc pad_input {buffer count} {
  set design [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pad_index 0
  while {[$design findInst clkbuf_pad_$pad_index] ne "NULL"} {
    incr pad_index
  }
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set pad [odb::dbInst_create $design $pad_master clkbuf_pad_$pad_index]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set padded [odb::dbNet_create $design clknet_pad_$pad_index]
    $padded setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    set net $padded
    incr pad_index
  }
  $input disconnect
  $input connect $net
  relevelize
}
