source flow/lib/kit.tcl

set block $::env(BLOCK)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(SDC)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set written_sdc [expr {[info exists ::env(WRITE_SDC)] ? $::env(WRITE_SDC) : ""}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc finish {} {
  global failures block corner sdc
  if {[llength $failures]} {
    puts "handoff_check: $block at $corner with [file tail $sdc] fails [llength $failures] checks"
    exit 1
  }
  puts "handoff_check: $block at $corner with [file tail $sdc] passes"
  exit 0
}

foreach file [concat [list $netlist $spef $sdc] $macro_libs] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} finish
puts "$block at $corner: netlist $netlist, parasitics $spef, constraints $sdc"

# LIBRARIES AND NETLIST
# The SRAM macros have one Liberty view, read at every corner. The kit's warnings are those that
# the flow suppresses.
suppress_msg 1212 1111 1140
foreach lib [concat [kit_liberty_files $corner {LVT RVT SLVT}] \
    $kit_dir/lib/NLDM/fakeram7_256x34.lib $kit_dir/lib/NLDM/fakeram_256x64.lib $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
sta::redirect_string_begin
set link_failed [catch {link_design $block} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$link_failed} {
  fail "link_design $block: $message"
  finish
}
foreach line [regexp -all -line -inline {^.*(?:not found|unresolved|undefined).*$} $link_log] {
  fail "link: $line"
}

# PARASITICS
sta::redirect_string_begin
set spef_failed [catch {read_spef $spef} message]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$spef_failed} {
  fail "read_spef $spef: $message"
  finish
}
foreach line [regexp -all -line -inline {^.*(?:not found|Error|error).*$} $spef_log] {
  fail "read_spef: $line"
}

# A driver with no load (an unused output bit, a clock tree's dummy load) has nothing to annotate,
# so it is counted and listed but does not fail. Any other unannotated or partly annotated net fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set section ""
set unannotated {}
set partial {}
set partial_loads {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially ne "" ? "partial" : "none"}]
    dict set counts $section $count
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend unannotated $pin
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
    lappend partial $pin
  } elseif {$section eq "partial" && [llength $partial] && [regexp {^  (\S+)$} $line -> load]} {
    dict lappend partial_loads [lindex $partial end] $load
  } elseif {[string trim $line] ne ""} {
    fail "report_parasitic_annotation: unparsed line: $line"
  }
}
if {![dict exists $counts none] || ![dict exists $counts partial]} {
  fail "report_parasitic_annotation gave no counts of unannotated drivers"
}
if {[llength $unannotated] != [dict get $counts none] || [llength $partial] != [dict get $counts partial]} {
  fail "report_parasitic_annotation listed [llength $unannotated] and [llength $partial] drivers for counts $counts"
}

set dangling {}
set missing {}
foreach pin $unannotated {
  set escaped [string map {[ \\[ ] \\]} $pin]
  if {[llength [get_ports -quiet $pin]]} {
    set net [get_nets -quiet $pin]
  } elseif {[llength [get_pins -quiet $pin]]} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
  } elseif {[llength [get_pins -quiet $escaped]]} {
    set net [get_nets -quiet -of_objects [get_pins $escaped]]
  } else {
    lappend missing $pin
    continue
  }
  if {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    lappend dangling $pin
  } else {
    lappend missing $pin
  }
}
puts "annotation: [llength $dangling] drivers without a load have no parasitics"
foreach pin $dangling {
  puts "  no load: $pin"
}
if {[llength $missing]} {
  fail "[llength $missing] nets have no parasitics: [lrange $missing 0 9]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets are partly annotated: [lrange $partial 0 9]"
  dict for {pin loads} $partial_loads {
    puts "  $pin reaches [llength $loads] loads that the SPEF does not: [lrange $loads 0 9]"
  }
}

# CONSTRAINTS
set annotation_failures [llength $failures]

# A project SDC measures its port budgets from the propagated clock arrival of the built tree.
# The flattened SDC that it is written to carries the chosen reference pins and the propagated
# clocks itself. An object that matches nothing fails, as does any warning of the read.
if {$written_sdc ne ""} {
  set clock_tree_built 1
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_failed} {
  fail "read_sdc $sdc: $message"
  finish
}
foreach line [regexp -all -line -inline {^.*not found.*$} $sdc_log] {
  fail "$sdc matches nothing: $line"
}
foreach line [regexp -all -line -inline {^(?:Warning|Error).*$} $sdc_log] {
  if {![string match "*not found*" $line]} {
    fail "$sdc: $line"
  }
}
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}

# FLATTENED SDC
# A parasitics fault fails the session but does not change the SDC, which is still written.
if {$written_sdc ne "" && [llength $failures] == $annotation_failures} {
  set_propagated_clock [all_clocks]
  file mkdir [file dirname $written_sdc]
  write_sdc -no_timestamp -digits 6 $written_sdc
  puts "wrote $written_sdc"
}
finish
