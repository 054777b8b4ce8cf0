yosys -import

set block $::env(BLOCK)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# LIBRARIES
set slow_libs [kit_liberty_files SS $vts]
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
foreach lib $blackbox_libs {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $block --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $block

# MEMORIES
# A level may map its arrays to flip-flops ahead of generic synthesis, so that each word keeps the
# RTL's name and bits.
if {[info exists memory_options]} {
  yosys proc
  memory {*}$memory_options
}

# GENERIC SYNTHESIS
# Yosys maps arithmetic to plain gates here; the kit's adder cells are left out because they made
# long carry chains that placement could not repair at this clock. A level may add options of its
# own (synth_options in its setup).
set synth_args [list -top $block -flatten -noabc]
if {[info exists synth_options]} {
  lappend synth_args {*}$synth_options
}
synth {*}$synth_args
opt -purge

# Flops keep the name of the register they hold, so that equivalence and scan can find them.
yosys rename -wire {t:$*DFF*}

# FLOPS
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_liberty_files SS [lindex $vts 0]] end] {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[vt_tag [lindex $vts 0]]"
puts $constraints "set_load 3.9"
close $constraints
abc -D $clock_period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_[vt_tag [lindex $vts 0]] H -locell TIELOx1_ASAP7_75t_[vt_tag [lindex $vts 0]] L
opt_clean
insbuf -buf BUFx2_ASAP7_75t_[vt_tag [lindex $vts 0]] A Y
opt_clean

# RESULTS
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# A hardened block keeps the parameters of its RTL on each instance, which its abstract does not
# have, so they are dropped from the netlist.
if {[llength $blackboxes]} {
  set netlist_file [open $out/1_synth.v r]
  set netlist [read $netlist_file]
  close $netlist_file
  foreach module $blackboxes {
    regsub -all "\n  $module #\\(\[^;\]*?\n  \\) " $netlist "\n  $module " netlist
  }
  set netlist_file [open $out/1_synth.v w]
  puts -nonewline $netlist_file $netlist
  close $netlist_file
}
