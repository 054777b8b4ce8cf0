Runs 11 to 15: the top's clock tree
===================================

The top placed at -0.2 ps on the routed tile's views once the NoC link had
its edge registers (run 11), and at -25.8 ps once the resets were timed as
test inputs in the flow (``rst_n`` into ``u_tile_4``, run 12).
Each clock tree since has failed its timing repair.

The first tree, on an earlier placement with the same views, hung the six
SRAM clock pins back on the clock port's net after the build, so a port buffer drove them directly and every register saw 473 ps
before the root::

    472.9  472.9 ^ clk (in)
    164.3  637.1 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)

The tree builder also put the clock gates on the tiles' macro tree and
balanced it against the tiles' insertion delay from their views (191 to
248 ps at SS), which left gated registers far behind free ones at FF::

    372.9 ^ u_region_table.u_bank_0.u_collar.compare_low_bit[2]$_SDFF_PP0_/CLK
    833.4 ^ u_region_table.ahead_descriptor[112]$_DFF_P_/CLK
    -447.0   slack (VIOLATED)

Run 12 built the tree with ``-no_insertion_delay``: the gated trees were then
not balanced at all, and hold read -265 ps at 5,552 endpoints.
Run 13 took the tiles' clock pins off the clock net with the SRAMs', so that
the macro tree held only the clock gates, and hung each on the nearest
register leaf.
The tiles' registers then came about 150 ps after the top's at FF, and the
cluster ports, which run straight from the die edge to the tiles, failed
hold by -214 ps; hold repair stopped at 10,129 buffers (``RSZ-0060``).
Run 14 hung the tiles' clock pins on the first H-tree buffer of the
register tree instead, about as far above the leaves as the tiles' own trees
are deep, and repair after the tree started from -500.7 ps at 3,854
endpoints, all at clock gates' enables.
Two causes show in the paths.
The register tree reaches its flops at about 640 ps at SS, and the gated
subtrees are balanced to that, so each clock gate's own clock pin arrives
some 440 ps earlier and its enable keeps only about half the period::

    Clock clk
      641.6 source latency u_region_table.reserved_count[1][4]$_SDFFCE_PN0P_/CLK ^
     -197.3 target latency u_region_table.gen_tile[4].u_update_gate.u_icg/CLK ^
      472.3 setup skew

And timing repair at placement had cloned a few clock gates, whose clones
drive one register each, sit far from their enable logic and were skipped by
the tree builder::

    440.8 1812.1 ^ _58467_/Y (AND3x1_ASAP7_75t_R)
    495.2 2307.4 ^ clone_1_u_directory.u_trackers.gen_rx_entry[3].u_gate.u_icg/ENA
    -1198.4   slack (VIOLATED)

The run was stopped in repair.
The clones turned out to be the tree builder's own, made during the build.

Run 15 merged the six cloned clock gates back into their originals after the
build, and hung each tile's clock pin on the buffer above its nearest register
leaf whose arrival comes nearest the leaf's less the tile's own tree (248 ps
from its SS view).
The leaves arrive at 486 to 537 ps and the H-tree has no level near 250 ps
above them, so the tiles landed on the first and second levels at 203 to
244 ps.
Repair started from -454.6 ps at 3,354 endpoints, the worst at a tile's scan
input behind a lockup latch (``u_tile_0/scan_in[7]``), and the run was
stopped.
The top is not routed. Its next runs need a register tree with a level near
the tiles' depth (a placed trunk with the tiles' clock pins on it), and the
paths into the tiles' scan inputs through the lockup latches read in full.
