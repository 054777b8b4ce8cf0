source flow/lib/kit.tcl

set block $::env(BLOCK)
set out build/$block
source flow/$block/setup.tcl
set_thread_count $threads
set sdc $::env(SDC)

read_kit_libraries $corners $vts $macro_libs
read_db $out/3_place.odb
read_sdc_strict $sdc
set_kit_wire_rc
estimate_parasitics -placement

# CONSTRAINTS
# With scan enable held at 1, OpenSTA passes no clock edge through an ICG, so in shift the registers
# behind clock gates, and every scan input and output downstream of them on a chain, show as
# unconstrained. In that mode only flop data pins and outputs driven by flops are left to
# sign-off, which times them; any other unconstrained endpoint, and any in the other modes, fails.
proc driven_by_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDF* $master]} { return 1 }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set sdc_file [open $sdc r]
set shift_mode [regexp {set_case_analysis 1 \[get_ports scan_en\]} [read $sdc_file]]
close $sdc_file
set clock_gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*" *]]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]

set design [ord::get_db_block]
set left_open 0
set faults {}
foreach line [split $log \n] {
  if {[regexp {unconstrained endpoints} $line]} continue
  if {![regexp {^  (\S+)$} $line -> endpoint]} {
    if {[regexp {Warning|Error} $line]} { lappend faults $line }
    continue
  }
  set flop_pin [regexp {^(.*)/(D|SI|SE)$} $endpoint -> name]
  if {$flop_pin} {
    set flop_pin [string match SDF* [get_property [get_cells $name] ref_name]]
  }
  set flop_output [expr {!$flop_pin && [$design findBTerm $endpoint] ne "NULL" && [driven_by_flop $endpoint]}]
  if {$shift_mode && $clock_gates && ($flop_pin || $flop_output)} {
    incr left_open
  } else {
    lappend faults "unconstrained endpoint $endpoint"
  }
}
if {$left_open} {
  puts "$sdc: $left_open flop and output endpoints downstream of clock gates are not timed by OpenSTA in shift"
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 20] \n]
  error "$sdc leaves [llength $faults] endpoints unconstrained or unclocked"
}

# PLACEMENT
check_placement -verbose

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "$sdc: constraints, placement and supplies are clean"
