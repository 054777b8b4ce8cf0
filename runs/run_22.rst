Run 22: buffers for the cluster ports
=====================================

Run 22 took the top from its floorplan to the detailed route with run 21's
tile and synthesis, to try the floorplan and placement changes before the tile
run that followed them (commits 2b36345 to 7b6b65e):

- each tile sits seven rows inside its die edge, and the five usable rows
  between them hold the 3,768 cluster ports' buffers and their hold buffers.
  The die is 623.7 x 207.9 um; tapcell now cuts rows one row from a macro
  instead of 2 um, or the band would have lost its rows over the tiles;
- the moved port registers are held while global placement runs a second
  time from its own result. Its incremental mode had skipped them
  (GPL-0156, every cell already placed);
- lockup latches more than 50 um from their leaf buffer get a branch of
  repeaters from it;
- the router removes the supply vias whose M3 pads meet a marker
  (``-repair_pdn_vias M3``).

The place stage read -3.4 ps, the tree -19.7 ps of setup and -4.7 ps of hold,
and the global route, with no overflow on 14.2% of tracks, -5.7 ps of setup
and -4.4 ps of hold. Run 21's global route had read -59.1 ps.
Hold repair added 2,302 buffers after the tree and 333 at the global route,
now that the cluster ports' nets can take them.
What is left at the global route is the tile's input window::

    -5.7  cluster_req_cmd[109] -> u_tile_6/cluster_req_cmd[13]      (setup, SS)
    -4.4  cluster_req_cmd[77] -> u_tile_4/cluster_req_cmd[13]       (hold, FF)

and one register-file path (-5.7 ps, ``access_addr[9]`` into
``u_reg_file.first_channel[6]``).
After the tree, the DMA input gate was still worst (-19.7 ps): the gate had
stayed in the region table while its registers went to the east edge. Such
gates now move to the centre of the registers that they clock (commit
7b6b65e), which run 22 did not have.

The detailed route (8 iterations, at the lowest priority beside other runs)
left 34 markers, 32 of them on M3 between a signal and VDD or VSS, and the
router then removed 16 supply vias on M3::

    iteration      0      1      2    3    4    5    6    7
    violations 28,827  7,401  6,299  672  150   50   39   34

``signoff run --only routing`` on that database still found 18 spacing
markers against the stacks' M3 pads and two M2 shorts between signal nets
(at x = 295.6 um, just below ``u_tile_1``, where run 21 had its M2 shorts
too). With every supply via within 0.1 um of a supply marker of the route
report also removed (35 vias), the same check found only the two M2 shorts.
That step now follows the ECO's route. Run 22 went no further.
