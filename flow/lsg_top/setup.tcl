set block lsg_top
set rtl_files [concat rtl/common/lsg_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/tile/*.sv]] [lsort [glob rtl/top/*.sv]]]

# The tiles are hardened macros and the SRAMs are the kit's fakeram macros.
set blackboxes {lsg_tile}
set blackbox_libs [list $kit_dir/lib/NLDM/fakeram7_256x34.lib $kit_dir/lib/NLDM/fakeram_256x64.lib]

# No register is merged into a memory's read port. Moved there, the region table's queue pointers
# became 43 unnamed address registers that the RTL does not have, and sign-off could not match the
# registers behind them to the RTL.
set synth_options {-nordff}

# Arrays become flip-flops word by word before generic synthesis. Left to synth, the region table's
# per-tile arrays were merged into wide words of four tiles each, so that the flop free_count[1][3]
# held tile 4's bit where the RTL's free_count[1][3] is tile 1's, and in run 23 the RTL check found
# 2,474 registers that it could not match.
set memory_options {-nordff -nowiden}

set vts {LVT RVT SLVT}
set corners {SS FF}
set threads 8

set clock_period 943
set flow_sdc constraints/lsg_top/flow.sdc
set abstract_sdc constraints/lsg_top/abstract.sdc

set macro_lefs [list $kit_dir/lef/fakeram7_256x34.lef $kit_dir/lef/fakeram_256x64.lef build/lsg_tile/lsg_tile.lef]
set macro_libs [list \
  [list any $kit_dir/lib/NLDM/fakeram7_256x34.lib] \
  [list any $kit_dir/lib/NLDM/fakeram_256x64.lib] \
  [list SS build/lsg_tile/lsg_tile_SS.lib TT build/lsg_tile/lsg_tile_TT.lib FF build/lsg_tile/lsg_tile_FF.lib]]

set min_layer M2
set max_layer M7
set scan_chain_count 8

# ROUTING
# Clock nets stay on M4 and above, where the tree was estimated. The stock layer adjustment leaves a
# quarter of each layer's tracks to the detailed router.
set clock_min_layer M4
set route_adjustment 0.25
set hold_margin 10
set eco_hold_margin 5

# The ECO repairs and routes again until its own extraction reads no violation, for at most this
# many rounds. A round's detailed route takes 30 to 60 minutes here.
set eco_rounds 3
set place_density 0.55
