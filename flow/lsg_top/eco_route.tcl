# ECO ROUTE
# Routes a round's changed nets, whose wires eco.tcl removed, from the database that eco.tcl wrote.
# The detailed route can stop with DRT-1231, a pin without an access point, at a cell that the
# repair did not touch: run 36's first round stopped so 8 minutes in, at the scan enable pin of a
# region table register. eco.sh then lists each such pin in the round's .access file and runs this
# script again, which also removes the wires of every net at those cells and at the cells beside
# them, so that the router reaches their pins afresh, and moves each such cell by a site or two.
source flow/lib/kit.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set round $::env(ECO_ROUND)
set target $out/5_3_eco_$round

set_thread_count $threads
if {$round == 1} {
  set round_input $out/5_2_route
} else {
  set round_input $out/5_3_eco_[expr {$round - 1}]
}

# TIMING
# The global route below takes route.tcl's options, which give way to the worst tenth of nets by
# slack; without libraries and constraints it has no timing and sets that share to nothing
# (GRT-0300). Run 36's first round was routed so: a repeater net on the path from the region
# table's decision registers to guard_update_limit[202], a 68 um span that the detailed route had
# wired with 17.8 fF, had a 369 um guide (92 um with timing), and the round's check read setup
# -1020.2 ps there. So the timing is loaded as in eco.tcl: the extraction of the round's input is
# read over an estimate from placement, and the nets that the repair added keep the estimate.
read_kit_libraries $corners $vts $macro_libs
read_db $target.unrouted.odb
set design [ord::get_db_block]
set clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_dont_use $kit_dont_use
estimate_parasitics -placement
read_spef $round_input.spef
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set access_nets {}
if {[file exists $target.access]} {
  set reach [expr {round(1.0 * [$design getDbUnitsPerMicron])}]
  set access_file [open $target.access r]
  set pins [split [string trim [read $access_file]] "\n"]
  close $access_file
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$design findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco route: no cell $inst_name for the pin $pin without an access point"
    }
    set box [$inst getBBox]
    foreach other [$design getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMin] > [$box xMax] + $reach || [$other_box xMax] < [$box xMin] - $reach ||
          [$other_box yMin] > [$box yMax] + $reach || [$other_box yMax] < [$box yMin] - $reach} continue
      if {[[$other getMaster] isBlock]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set access_nets [$net getName] 1
        }
      }
    }
  }
  # Removing the wires alone did not serve run 36's first round: the second attempt stopped at the
  # same scan enable pin, in a neighbourhood that the repair had not changed. So each such cell also
  # moves by the nearest free offset of one or two sites along its row, which gives the router
  # another position of the cell against the tracks.
  set core [$design getCoreArea]
  foreach pin $pins {
    set inst [$design findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {[info exists moved([$inst getName])]} continue
    set site_width [[[$inst getMaster] getSite] getWidth]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach sites {-1 1 -2 2} {
      set new_x [expr {[$box xMin] + $sites * $site_width}]
      if {$new_x < [$core xMin] || $new_x + $width > [$core xMax]} continue
      set free 1
      foreach other [$design getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $new_x + $width && [$other_box xMax] > $new_x &&
            [$other_box yMin] < [$box yMin] + $height && [$other_box yMax] > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setLocation [expr {$x + $sites * $site_width}] $y
        set moved([$inst getName]) $sites
        puts "eco route: [$inst getName] moved by $sites sites"
        break
      }
    }
    if {![info exists moved([$inst getName])]} {
      puts "eco route: [$inst getName] has no free site one or two away"
    }
  }
  foreach name [dict keys $access_nets] {
    set net [$design findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: [llength $pins] pins without an access point before, [dict size $access_nets] nets at them and beside them routed again"
}

# GLOBAL ROUTE OF THE CHANGED NETS
# The global router routes only the nets without wires, and counts the wires of every other net as
# used tracks. route.tcl's reserve of a fifth of each layer, which a full route keeps for the
# detailed router, therefore comes on top of wires that are already there, and around the tiles'
# pin rows it left no track: on run 36's first round the nets from repeaters to u_tile_3's window
# pins, 114 um to 123 um with no reserve, had guides of 386 um to 415 um with it, even with timing.
# The route of the changed nets therefore keeps no reserve, and takes the stage's congestion
# iterations.
source flow/$block/route.tcl
set_global_routing_layer_adjustment $min_layer-$max_layer 0.0
global_route -congestion_report_file $target.congestion.rpt -congestion_iterations 100 -verbose {*}$global_route_options

# The route takes twelve threads, as the detailed route stage does, and stops before the
# stubborn-tile iteration for the same reason. The next round routes the nets at its markers again.
set_thread_count 12
detailed_route -output_drc $target.drc.rpt -or_seed 1 -droute_end_iter 6 -verbose 1

source flow/lsg_top/supply_vias.tcl
set markers_left [remove_supply_vias_at_markers $target.drc.rpt]
set marker_count [open $target.markers w]
puts $marker_count $markers_left
close $marker_count
write_db $target.odb
