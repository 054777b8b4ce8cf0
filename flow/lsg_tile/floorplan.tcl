set block_handle [ord::get_db_block]
set dbu [$block_handle getDbUnitsPerMicron]

# SCAN FLOPS
set synthesized_area [cell_area]
set flop_count [swap_scan_flops [$block_handle findNet scan_en]]
set scan_area [expr {[cell_area] - $synthesized_area}]

read_sdc_strict $flow_sdc

# CORE SIZE
# The die is frozen at 131.76 x 65.88 um, twice as wide as it is tall. The synthesized cells, the
# scan flops' extra area, the growth allowance and the taps must fit its core at the utilization
# target.
set row_height 0.27
set site_width 0.054
set margin 1.08
set tap_distance 25
set tap_area [expr {0.108 * $row_height}]
set die_width 131.76
set die_height 65.88
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$site_width * floor(($die_width - 2 * $margin) / $site_width)}]

set grown_area [expr {($synthesized_area + $scan_area) * (1 + $growth_allowance)}]
set tap_count [expr {int($core_height / $row_height * (2 + $core_width / $tap_distance))}]
set taps_area [expr {$tap_count * $tap_area}]
set planned_area [expr {$grown_area + $taps_area}]
set planned_utilization [expr {$planned_area / ($core_width * $core_height)}]

puts [format "synthesized cells  %9.1f um2" $synthesized_area]
puts [format "scan flops         %9d (+%.1f um2)" $flop_count $scan_area]
puts [format "growth allowance   %9.1f um2 (%.0f%%)" [expr {$grown_area - $synthesized_area - $scan_area}] [expr {100 * $growth_allowance}]]
puts [format "taps, estimated    %9.1f um2 (%d)" $taps_area $tap_count]
puts [format "planned cells      %9.1f um2" $planned_area]
puts [format "core               %9.3f x %.3f um (%.1f um2, %.1f%% planned)" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100 * $planned_utilization}]]
puts [format "die                %9.3f x %.3f um" $die_width $die_height]
# The evict-order counts of the ports took the synthesized area 3.7% over the one that froze the
# outline, so the plan may exceed the utilization target. make check-floorplan judges the placed and
# final utilization against the target, and the flow stops only where the cells cannot be placed.
if {$planned_utilization > $core_utilization + 0.005} {
  puts [format "the planned cells take %.1f%% of the frozen core, over the %.0f%% target" \
    [expr {100 * $planned_utilization}] [expr {100 * $core_utilization}]]
}
if {$planned_utilization > $place_density} {
  error [format "the planned cells take %.1f%% of the frozen core, over the placement density of %.0f%%" \
    [expr {100 * $planned_utilization}] [expr {100 * $place_density}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# PINS
# The cluster edge is north, and each port's request and passed access sit together. On the spine
# edge the window and test pins face the register file and test logic at the top's west end, the
# directory channels its centre and the guard updates the region table to the east. The clock pin
# is at the middle of the spine edge, where the tree starts.
set cluster_pins {}
for {set p 0} {$p < 4} {incr p} {
  lappend cluster_pins cluster_req_valid\[$p\] cluster_req_ready\[$p\]
  lappend cluster_pins {*}[bus_slice cluster_req_cmd [expr {4 * $p}] 4]
  lappend cluster_pins {*}[bus_slice cluster_req_source [expr {12 * $p}] 12]
  lappend cluster_pins {*}[bus_slice cluster_req_addr [expr {32 * $p}] 32]
  lappend cluster_pins local_req_valid\[$p\] local_req_ready\[$p\]
  lappend cluster_pins {*}[bus_slice local_req_cmd [expr {4 * $p}] 4]
  lappend cluster_pins {*}[bus_slice local_req_source [expr {12 * $p}] 12]
  lappend cluster_pins {*}[bus_slice local_req_addr [expr {32 * $p}] 32]
}
foreach pattern {cluster_ack_valid cluster_ack_ready cluster_ack_type cluster_ack_addr*
                 cluster_rsp_valid cluster_rsp_ready cluster_rsp_type* cluster_rsp_source* cluster_rsp_addr*} {
  lappend cluster_pins {*}[port_bits $pattern]
}

set spine_west {}
foreach pattern {test_mode scan_en scan_in* scan_out* rst_n tile_enable ports_closed window_base* window_limit*
                 dir_req_valid dir_req_credit dir_req_type* dir_req_source* dir_req_addr*} {
  lappend spine_west {*}[port_bits $pattern]
}
set spine_east {}
foreach pattern {dir_rsp_valid dir_rsp_credit dir_rsp_type* dir_rsp_source* dir_rsp_addr*
                 guard_update_valid guard_update_op* guard_update_release_channel* guard_update_channel*
                 guard_update_inbound guard_update_base* guard_update_limit* guard_ack_valid guard_ack_channel*} {
  lappend spine_east {*}[port_bits $pattern]
}

set pin_margin 2.0
set middle [expr {$die_width / 2}]
place_edge_pins north $cluster_pins M5 $pin_margin [expr {$die_width - $pin_margin}]
place_edge_pins south $spine_west M5 $pin_margin [expr {$middle - 1}]
place_edge_pins south clk M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins south $spine_east M5 [expr {$middle + 1}] [expr {$die_width - $pin_margin}]

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# NOC BAND
# The third of the M6 tracks nearest the spine edge is kept for chip-level wires over the tile.
set band_top [expr {round($die_height / 3 * $dbu)}]
set m6 [[$block_handle getTech] findLayer M6]
odb::dbObstruction_create $block_handle $m6 0 0 [expr {round($die_width * $dbu)}] $band_top

# POWER GRID
# M5 straps run the full height and feed the rails in the band as well; the M6 straps, which are the
# tile's supply pins, stop outside the band. The band's rows hang about 22 um below the nearest M6
# strap, so the M5 straps are wide and dense: 0.12 um at 5.4 um gave 1.17% static drop there, and
# 0.216 um at 2.7 um gives 0.48% on the same placement and power.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
