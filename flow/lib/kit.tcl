set kit_dir $::env(FLOW_HOME)/platforms/asap7

# CELL LIBRARIES
proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc kit_liberty_files {corner vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

proc kit_lef_files {vts} {
  global kit_dir
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $kit_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

# Cells the flow must not pick: the small xp/x1p cells crowd the pin tracks, DFFHQx4 and DFFLQx4
# have no scan twin, and scan flops and clock gates are placed by the flow or the RTL only.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# DESIGN LOADING
proc read_kit_lefs {vts {macro_lefs {}}} {
  foreach lef [concat [kit_lef_files $vts] $macro_lefs] {
    read_lef $lef
  }
}

# A macro with one Liberty file (fakeram) gets it at every corner; the second read warns that the
# library exists and links it all the same. The kit's Liberty files warn about output timing
# groups and about arcs that differ between the releases of the RVT fast corner; neither changes a
# delay that the flow uses.
proc read_kit_libraries {corners vts {macro_libs {}}} {
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty_files $corner $vts] {
      read_liberty -corner $corner $lib
    }
  }
  foreach view $macro_libs {
    foreach corner $corners {
      read_liberty -corner $corner [dict get $view [expr {[dict exists $view any] ? "any" : $corner}]]
    }
  }
  set_ocv_derates
}

proc set_ocv_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Wire parasitics as the kit estimates them; clock nets as on M5, where the tree is routed.
proc set_kit_wire_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# An object that matches nothing is a fault in the constraints, so stop on it.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    error "$file matches nothing for: [join $unmatched {; }]"
  }
}
