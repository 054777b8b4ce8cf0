Run 23: the tile with input margin and the top with the new tile
================================================================

The tile
--------

Run 21 showed that the top cannot open the tile's input window by moving the
tile's clock. On ``cluster_req_cmd`` the top read -3.7 ps of setup at SS and
-10.7 ps of hold at FF on the same pins, and a clock offset or a buffer
moves time from one to the other at nearly the same rate at both corners.
The tile's flow now repairs its cluster inputs against 40 ps more input delay
and 25 ps less than sign-off gives them (commit ce288c1); sign-off keeps the
specification's 400 ps and 0 ps. In the tile's views the window opened:

.. list-table::
   :header-rows: 1

   * - pin
     - setup at SS, run 16
     - setup at SS, run 23
     - hold at FF, run 16
     - hold at FF, run 23
   * - ``cluster_req_cmd[13]``
     - 238.6 ps
     - 180.0 ps
     - 88.2 ps
     - 66.3 ps
   * - ``cluster_req_valid[0]``
     - 224.0 ps
     - 170.2 ps
     - 81.6 ps
     - 70.6 ps
   * - ``cluster_ack_addr[5]``
     - -53.5 ps
     - +3.2 ps
     - 91.8 ps
     - 64.1 ps

The tile's final report read +1.6 ps of setup and +6.0 ps of hold against
the margins, with SLVT at 3.9%. The detailed route ended with no violation
after 47 minutes at 8 threads.
Its first sign-off run failed electrical alone: eleven pins of the scan
enable tree and one data net were up to 8.3 ps over 320 ps at SS. The ECO
stage now gives the driver of each net over the slew limit the SLVT cell of
its footprint, picked against 300 ps (commit d2aad38); it swapped three
buffers, and the LEF did not change.
The tile's sign-off at commit d2aad38 then gave SIGNOFF PASS (27 checks):
setup +18.8 ps in func, +47.0 ps in shift and +2.3 ps in capture at SS, and
hold +6.9 ps at FF in every mode, with 0.36% of static IR drop.
``runs/signoff.csv`` still holds run 16's row, which check record finds
within its 2%.

The top
-------

Run 23 took the top from synthesis to GDS at commit cd122f9 and later (the
flow files of each stage as the stage started; commit 934c5c8 and after for
the ECO), with the tile of the run above, synthesis without registers merged
into memory read ports (9,285 flops, none unnamed, where 43 had been), clock
leaves of at most 25 um, the clock gates of port registers at the centre of
their registers, a slew margin of 20% in repair at the global route, and one
tile lateness of 35 ps for the tree and its routed balance.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placement
     - -2.2 ps
     - -26.4 ps
     - -0.2 ps (before the tree)
   * - clock tree
     - -173.0 ps (one lockup latch; next -9.5 ps)
     - -197.6 ps
     - +2.7 ps
   * - global route
     - -154.2 ps (the same latch; next -60.0 ps)
     - -364.5 ps
     - -43.4 ps

The tree gave three lockup latches a branch of repeaters. One of them,
``scan_lockup_24`` at ``u_tile_0``'s scan input, is clocked from a leaf of the
register tree far away, and its branch brought its clock to 1,002 ps at SS, so
its half-cycle path into the tile missed setup by 173 ps. The ECO now clocks
such latches from the tile's own clock net.
Hold repair added 6,227 buffers after the tree, most of them in the edge
bands, and 15 at the global route.
The first global route stopped with EST-0104 when the routed balance added
its first pad (commit 6d03426 adds an estimate from placement after it).
Run again, the balance read the tiles 15.1 ps after the top's registers at
SS, put one pad in front of the tile tree, and then read them 87.1 ps after,
52 ps later than the 35 ps aimed at: the registers' estimate moved by 50 ps
when the global route was updated around the pad. No overflow was left, on
14.8% of tracks.
After repair the global route's worst setup paths are the latch above and
``bist_enable`` into the directory SRAMs' address inputs (-60.0 ps), and its
worst hold path is ``scan_lockup_57`` into ``tdo`` (-43.4 ps at FF), the
other latch with a branch.

The detailed route took 70 minutes at 12 threads, 23.2 GB at its peak, and
left 95 markers, 54 of them against VDD or VSS, most on M3 between x = 300
and 360 um just under the north tiles' spine edges; the router then removed
13 supply vias::

    iteration      0      1      2    3    4    5    6    7
    violations 29,826  8,102  7,414  867  341  196  125   95

Run 23's ECO stage first stopped with EST-0104 after the clock edits (commit
38b2357 re-estimates before repair). While its second attempt routed, the
routed database before the ECO was taken through the final stage in a copy
of the build, and signed off there with every check but bench, coverage,
mutants (run in CI at this RTL), drc and record
(``signoff run signoff/lsg_top.toml --only ... -j 3``, flow at commit
38b2357). The verdict is FAIL, on placement alone; every other failure has its
pending row:

.. list-table::
   :header-rows: 1

   * - check
     - run 21
     - run 23 before the ECO
   * - electrical
     - 126 pins over the slew limit at SS; 3,768 cluster ports without a top
       buffer
     - every port buffered; 50 pins over the slew limit at SS, worst the tck
       root buffer's input at 547 ps
   * - slack
     - setup -32.8 ps (8 endpoints), hold -14.0 ps at FF (596 endpoints),
       shift hold -14.0 ps
     - setup -82.5 ps at SS (47 endpoints; ``scan_lockup_24`` into
       ``u_tile_0``), hold -8.3 ps at FF (29 endpoints, ``u_reg_file`` into
       the tiles' ``window_base``); the cluster inputs and ``rst_n`` in shift
       meet hold
   * - routing, lvs
     - 44 markers, five shorts
     - 59 markers (19 against a supply) and nine shorts, five of them in
       LVS; 42 markers lie at x = 300 to 310 um, just under ``u_tile_1``'s
       spine edge beside the channel where the clock and reset enter
   * - placement
     - passes
     - 85 cells of the south edge band up to 49.8 um from a tap (limit 30)
   * - structure, crossings, equiv, constrained, gatesim, power, ir
     - five cloned clock gates, 17 registers without a clock
     - three cloned clock gates, 10 registers without a clock
   * - rtl
     - 2,531 registers' next states differ
     - 2,493, with 425 registers of the RTL and 136 of the netlist unmatched
       (region-table counters and channel arrays that synthesis maps from
       memories)

The clones come from the tree builder, not from repair: TritonCTS copies a
clock gate whose registers lie far apart and connects the copy's inputs to
the gate's nets, and the top's gates are off the clock net while the trees
are built, so each copy's clock pin stays open. clock.tcl now hangs each copy
on its gate's tap net (commit 560be6c, after run 23).
The taps were lost with the outermost edge row, removed after tapcell; the
row now goes before it (same commit).
Removing registers from memory read ports took away the 43 unnamed address
registers, but the RTL comparison still fails on the memories that
synthesis maps to registers; that is not yet read apart.

The own scripts on run 23's netlists before the ECO, with the sign-off
run's parasitics (``make own-checks``): seven pass and two fail.

- ``make scan-shift BLOCK=lsg_tile`` passes, and ``BLOCK=lsg_top`` fails:
  chains 0, 4 and 6 shift out X, the other five through in 6,316 or 6,317
  cycles;
- ``make reset-x`` and ``reset-x-netlist`` pass on both levels; the top's
  ``dma_ack_valid``, unknown in run 21, is known after reset;
- ``make bist-netlist`` passes, clean and with the stuck bit;
- ``make check-targets`` passes: tile utilization 54.6%, SLVT 3.9% (tile)
  and 3.5% (top), channels 6.00 to 6.05 um, chains 8 x 644 or 645 and
  8 x 6,316 or 6,317;
- ``make flat-sta`` fails in seven of eight sessions: setup -187.7 ps at SS
  in func, capture and bist, from ``guard_update_base[21]`` into
  ``u_tile_0``, where the tile's first hold buffer on the path reads 854 ps
  (not traced); hold -22.4 ps at FF in every mode. In shift at SS the top
  meets timing and ``tdo`` keeps 461.8 ps of its 4 ns (review R10).

The ECO stage's second attempt ran at commit 38b2357. It clocked the five
latches from core-clock segments into ``u_tile_0`` from the tile's clock net,
gave five port registers 42 to 61 ps before the mean a clock buffer of their
own, and repaired to setup 0.0 ps and hold +5.0 ps on the extracted
parasitics with placement estimates for the nets that it changed, adding
2,160 cells and resizing 33. Its detailed route of the 4,410 changed nets,
from new global routes for all nets, began at 2,795 markers (a fresh route
begins near 30,000) and reached 1,082 after one iteration, then stopped in
the third with::

    [ERROR DRT-1231] Pin u_region_table.action_descriptor\[14\]$_DFF_P_/SI does not have access point

The register was not among the changed cells. Its old wire reached the pin
where a new cell now stands, so the ECO now also removes the wires of every
cell within 0.5 um of a changed one (commit c2fe9cd, tried on the routed
database for speed only). Run again with it, the ECO had 10,767 nets to route
and was stopped by hand in its first route iteration, for lack of time. No
ECO database of run 23 was written.

drc, run on its own at -j 6 on the database before the ECO, failed on two
M4.S.2 markers at (304.9, 129.9) um, where the route's markers gather
(265 of 1,323 windows drawn). The timing audit of the main sign-off run
(clocks, constrained, sdc, exceptions, levels, goals, faults), at the lowest
priority with three jobs, had finished func and shift but not capture and
bist when the session's runs were stopped.
