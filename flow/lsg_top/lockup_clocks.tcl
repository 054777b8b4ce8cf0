# LOCKUP LATCHES INTO THE TILES
# A latch from a top segment into the first tile sits at the tile's scan input and takes the clock
# of the segment's last flop. In run 23 one of them lay far from that flop's leaf and the tree
# gave it a branch of repeaters, which clocked it 1,002 ps after the edge at SS, so its path into
# the tile missed setup by 173 ps. A latch whose segment ends in the core clock therefore takes
# the clock net of the tile that it feeds, which reaches the tile's clock pin beside it. That pin
# comes some 200 ps before the top's registers at SS and 120 ps at FF, so the latch still closes
# before the last flop launches its next bit and opens only after the tile's registers capture.
# The branch that fed it is removed.
# The latches do not go on the tile's clock net itself: hung there, the seven latches at u_tile_0's
# scan inputs reached 128.8 ps of clock slew at TT and the tile's clock pin 87.3 ps, against 60
# (run 28's trial sign-off). The latches of each tile get a buffer of their own, of the tile net's
# driver's kind, on that driver's input net and at the latches' centre, so that they are clocked one
# stage after the same net as the tile's pin.
set design [ord::get_db_block]

proc clock_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# A net left without sinks loses its driving buffer, and so on up the branch.
proc remove_branch {net} {
  set design [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set moved_latches 0
set latch_buffers {}
foreach inst [$design getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set tile ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lsg_tile"} {
      set tile [$iterm getInst]
    }
  }
  if {$tile eq ""} continue
  # The bit's origin, behind any hold buffers, is a top flop and not another tile.
  set source [[[$inst findITerm D] getNet] getFirstOutput]
  while {$source ne "NULL" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
    set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$source eq "NULL" || [[[$source getInst] getMaster] getName] eq "lsg_tile"} continue
  set clock_iterm [$inst findITerm CLK]
  set old_net [$clock_iterm getNet]
  set tile_net [[$tile findITerm clk] getNet]
  set latch_net [$design findNet clknet_lockup_[$tile getName]]
  if {$old_net eq $tile_net || $old_net eq $latch_net || [clock_root $old_net] ne "clk"} continue
  if {$latch_net eq "NULL"} {
    set tile_driver [[$tile_net getFirstOutput] getInst]
    set latch_buffer [odb::dbInst_create $design [$tile_driver getMaster] clkbuf_lockup_[$tile getName]]
    set latch_net [odb::dbNet_create $design clknet_lockup_[$tile getName]]
    $latch_net setSigType CLOCK
    [$latch_buffer findITerm A] connect [[$tile_driver findITerm A] getNet]
    [$latch_buffer findITerm Y] connect $latch_net
    global_connect
    dict set latch_buffers [$tile getName] [list $latch_buffer]
  }
  $clock_iterm disconnect
  $clock_iterm connect $latch_net
  dict lappend latch_buffers [$tile getName] $inst
  remove_branch $old_net
  incr moved_latches
  puts "lockup latch [$inst getName]: clocked beside [$tile getName]'s clock pin"
}
# Each latch buffer stands at the centre of its latches; the ECO's legalization moves it to a site.
dict for {tile members} $latch_buffers {
  set latch_buffer [lindex $members 0]
  set xs 0
  set ys 0
  foreach latch [lrange $members 1 end] {
    lassign [$latch getLocation] x y
    incr xs $x
    incr ys $y
  }
  set count [expr {[llength $members] - 1}]
  $latch_buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
  $latch_buffer setPlacementStatus PLACED
  puts "lockup latch buffer [$latch_buffer getName]: $count latches"
}
puts "lockup latches into tiles on buffers beside the tiles' clock pins: $moved_latches"
