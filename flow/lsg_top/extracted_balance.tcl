# CLOCK BALANCE ON THE EXTRACTION
# The tree and the global route balance the tiles' registers against the top's on estimates, and
# the estimates err by branch. On run 27's route, extracted at SS, the register tree's short nets
# came 3 to 5 ps a stage earlier than the tree's estimate (30 ps over its 16 stages, 57 ps against
# the global route's), and the tiles' branch of 50 um nets came 49 ps later, 40 ps of it on one net
# that the global route took around the directory's SRAMs. The tiles' registers then stood about
# 100 ps after the top's, and the cluster ports missed hold into the tiles by 33.1 ps at FF.
#
# The quantity that binds is the cluster ports' window. The tile repairs its cluster inputs for
# arrivals from 45 ps before to 440 ps after its registers' mean clock arrival, and the top
# delivers them from 0 to 400 ps after its own reference, plus its port buffer and wire, with no
# register of its own to repair on. So the first ECO round times every cluster input at the tile
# pins through the tile's view, on the route's own extraction: setup (binding at SS) and hold
# (binding at FF), the hold that the flow SDC otherwise leaves to the tile. It puts delay buffers
# in front of the tree that comes early, one at a time, while the smaller of the two slacks grows.
# A delay buffer takes about 22 ps at SS and 10 ps at FF, while the tiles' branch, long wires,
# shrinks less from SS to FF than the register tree, so the window closes at both corners at once.
# Paths between the top's registers and the tiles move with the balance, and the repair that
# follows meets them.
#
# Expects the extraction read, and the flow SDC read again after it (read_extracted_constraints),
# so that its port reference is the register nearest the extracted mean.
source flow/lsg_top/clock_arrival.tcl

# The buffer on the clock port's net at the head of the tree that reaches a buffer.
proc port_buffer_above {inst} {
  set port_net [[ord::get_db_block] findNet clk]
  set steps 0
  while {[[$inst findITerm A] getNet] ne $port_net} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if {[incr steps] > 64} {
      error "no path from the clock port to [$inst getName]"
    }
  }
  return $inst
}

# The worst setup and hold slack over the tiles' cluster inputs, timed through the tile's view.
# With SS and FF loaded, setup binds at SS and hold at FF.
proc cluster_margins {label} {
  global cluster_pins
  set setup ""
  set hold ""
  set untimed 0
  foreach pin $cluster_pins {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {![string is double -strict $pin_setup] || ![string is double -strict $pin_hold] ||
        abs($pin_setup) > 1e6 || abs($pin_hold) > 1e6} {
      incr untimed
      continue
    }
    if {$setup eq "" || $pin_setup < $setup} {
      set setup $pin_setup
    }
    if {$hold eq "" || $pin_hold < $hold} {
      set hold $pin_hold
    }
  }
  if {$setup eq ""} {
    error "no cluster input of a tile is timed"
  }
  set registers [sink_arrival [[[[ord::get_db_block] findInst clkbuf_0_clk] findITerm Y] getNet]]
  puts [format "extracted balance %s: cluster inputs %.1f ps of setup, %.1f ps of hold (top registers' mean %.1f ps at SS; %d inputs untimed)" \
    $label $setup $hold $registers $untimed]
  return [list $setup $hold]
}

# One delay buffer in front of a buffer's input, named on from those already in the tree, as
# clock_arrival.tcl's pad_input names them; and its removal.
proc add_delay_buffer {buffer} {
  set design [ord::get_db_block]
  set index 0
  while {[$design findInst clkbuf_pad_$index] ne "NULL"} {
    incr index
  }
  set pad [odb::dbInst_create $design [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_pad_$index]
  lassign [$buffer getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set padded [odb::dbNet_create $design clknet_pad_$index]
  $padded setSigType CLOCK
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $input connect $padded
  relevelize
  return $pad
}

proc remove_delay_buffer {pad} {
  set net [[$pad findITerm A] getNet]
  set padded [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$padded getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm connect $net
  }
  odb::dbNet_destroy $padded
  relevelize
}

set design [ord::get_db_block]
set register_root [$design findInst clkbuf_0_clk]
if {$register_root eq "NULL"} {
  error "the register tree has no root buffer clkbuf_0_clk"
}
set tile_pins {}
set cluster_pins {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ne "lsg_tile"} continue
  lappend tile_pins [$inst findITerm clk]
  set pins [get_pins -quiet -filter "direction == input" \
    [list [$inst getName]/cluster_req_* [$inst getName]/cluster_ack_* [$inst getName]/local_req_* [$inst getName]/cluster_rsp_*]]
  if {![llength $pins]} {
    error "[$inst getName] has no cluster input"
  }
  lappend cluster_pins {*}$pins
}
if {[llength $tile_pins] != 8} {
  error "found [llength $tile_pins] tile clock pins, not 8"
}
set register_head [port_buffer_above $register_root]
set tile_head [port_buffer_above [[[[lindex $tile_pins 0] getNet] getFirstOutput] getInst]]
if {$tile_head eq $register_head} {
  error "the tiles and the top's registers share their tree's head [$tile_head getName]"
}
# The flow SDC leaves the cluster inputs' hold to the tile, so the balance times it here, with
# the flow's 22 ps of hold uncertainty at the tile pins, which covers flat timing's 14 ps beyond
# the view. Run 28 took sign-off's 8 ps instead, and its four delay buffers left 4.7 ps of hold on
# sign-off's terms and -9.3 ps on the flow's. The SDC is read again at the end.
sta::unset_path_exceptions -hold -from [get_ports -filter "direction == input" {cluster_req_* cluster_ack_* local_req_* cluster_rsp_*}]

# One delay buffer at a time, on the side that the smaller margin asks for, while the smaller
# margin grows; at most eight.
set extracted_pads 0
set extracted_edits 0
lassign [cluster_margins before] setup hold
for {set step 0} {$step < 8} {incr step} {
  set head [expr {$hold < $setup ? $register_head : $tile_head}]
  set worst [expr {min($setup, $hold)}]
  set pad [add_delay_buffer $head]
  incr extracted_edits
  lassign [cluster_margins "with a delay buffer in front of [$head getName]"] new_setup new_hold
  if {min($new_setup, $new_hold) <= $worst} {
    remove_delay_buffer $pad
    puts "extracted balance: the last delay buffer taken out again"
    break
  }
  set setup $new_setup
  set hold $new_hold
  incr extracted_pads
}
puts "extracted balance: $extracted_pads delay buffers added"

# The new nets take placement estimates and every other net its extraction again, and the SDC is
# read again so that its port reference follows the registers. This is done after any edit, also
# when the only delay buffer tried was taken out again: run 36's first round added one, removed it,
# skipped the estimate and stopped in repair_design with EST-0104 (inconsistent parasitics).
if {$extracted_edits > 0} {
  global_connect
  estimate_parasitics -placement
  read_spef $round_input.spef
}
read_extracted_constraints
