# ECO ROUTE
# Routes a round's changed nets, whose wires eco.tcl removed, from the database that eco.tcl wrote.
# The detailed route can stop with DRT-1231, a pin without an access point, at a cell that the
# repair did not touch: run 36's first round stopped so 8 minutes in, at the scan enable pin of a
# region table register. eco.sh then lists each such pin in the round's .access file and runs this
# script again, which also removes the wires of every net at those cells and at the cells beside
# them, so that the router reaches their pins afresh.
source flow/lib/kit.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set round $::env(ECO_ROUND)
set target $out/5_3_eco_$round

set_thread_count $threads
read_db $target.unrouted.odb
set design [ord::get_db_block]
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
  foreach name [dict keys $access_nets] {
    set net [$design findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: [llength $pins] pins without an access point before, [dict size $access_nets] nets at them and beside them routed again"
}

source flow/$block/route.tcl
global_route -congestion_report_file $target.congestion.rpt {*}$global_route_options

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
