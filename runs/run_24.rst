Run 24: the top with its clock edits before the route
=====================================================

Run 24 takes the top from synthesis with the tile of run 23 (signed off at
commit d2aad38). It carries what run 23 and its sign-off showed:

- the edge rows go before tapcell, and the tree builder's clock gate copies
  hang on their gates' tap nets (commit 560be6c);
- the lockup latches from core-clock segments into the tiles take the tile's
  clock net while the tree is built, early port registers get their clock
  buffer at the global route, and the tck and reg_clk root buffers are fed by
  a chain of repeaters from their ports (commit 5098535);
- supply vias at the route's supply markers are removed after the first
  detailed route too (commit 39c2e93);
- placement blockage strips hold the bands between the directory SRAMs and
  the tile rows to three fifths (commits 5098535 and 684bc26);
- the routed balance is read after the same two estimates each round
  (commit 86adc9e);
- the kit's 320 ps slew limit is set on every pin, so that the tiles' input
  pins have one, and the flow repairs hold into the tiles with 22 ps of
  uncertainty at their clock pins, 14 ps more than elsewhere (commit
  4bb99ef);
- synthesis maps the top's arrays to flip-flops word by word before generic
  synthesis (commit e01d0c1).

Run 23's flat timing failure was traced (``sta`` on run 23's netlists and
sign-off parasitics). The -187.7 ps path runs from ``guard_update_base[21]``
over about 480 um of unbuffered M2 to M4 wire, detoured over the north
tiles, to ``u_tile_0``. The wire carries 93 fF and 12.4 kOhm, so the slew at
the tile's first buffer is 1,793 ps, against the kit's 320 ps, and that
buffer takes 258 ps. The top's sign-off could not see it, because the tile's
view has no slew limit on its pins and a setup time that does not depend on
slew. Flat timing found 326 slew violators, 272 of them tile inputs. The hold
miss (-22.4 ps at FF, ``u_reg_file`` into ``u_tile_5``'s ``window_base``)
is skew: the tile's register is clocked 113.6 ps after the top's, and the
view's hold time at that pin, 91.7 ps, is about 14 ps shorter than the
tile's own paths give.

The RTL comparison's 2,474 unmatched registers came from synthesis, which
merged the region table's per-tile arrays into words of four tiles: the flop
``free_count[1][3]`` held tile 4's bit, where the RTL's is tile 1's. The
comparison then fell back on its reading of the arrays as written, because
the clock gate copies without a clock left 8 real clock differences. Mapped
word by word, a netlist of the current RTL passes the comparison at its
first reading in 58 s (``signoff run --only rtl`` on the synthesized
netlist), and with an unclocked gate copy put in by hand it fails on the 8
clock differences alone.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placement
     - -4.8 ps
     - -29.6 ps
     - -1.9 ps (before the tree)
   * - clock tree
     - -27.2 ps (``dma_msg_valid`` into the region table's input clock
       gate; next -8.6 ps)
     - -93.7 ps
     - -4.0 ps
   * - global route
     - -57.8 ps (the same gate; next -7.8 ps)
     - -75.9 ps
     - -0.7 ps

The first attempt at the tree showed a fault of the tree builder that earlier
runs had hidden: it hung the leaf buffer of the NoC receive registers, in the
die's south-east corner, and one more register on a level buffer 342 um
away with a bare wire. Those registers were clocked some 400 ps late at FF,
and hold at ``noc_rx_flit`` stayed at -236.9 ps after repair. The tree now
feeds every leaf buffer or sink more than 100 um from its driver through a
chain of buffers (commit bae90bc); eight sinks of the final tree got one,
from 105.8 to 399.6 um. Seven lockup latches went onto ``u_tile_0``'s clock
net, six tree-builder gate copies were hung on their gates' tap nets, and
four copies left without sinks were removed at the global route. The tck
and reg_clk roots are fed over 366.1 and 216.1 um.

The routed balance read the tiles 35.5 ps after the registers, so no pad
went in. 41 port registers, most of them ``noc_tx_flit``, were 44 to 54 ps
before the port registers' mean and got a clock buffer each. The global route
left no overflow, on 14.5% of tracks, and took 41 minutes with its repair
(run 23: 95).

The last setup miss at the global route runs from ``dma_msg_valid`` to the
enable of ``u_region_table.u_input_gate``. The gate is clocked 215 ps before
the registers' mean, and its enable net ``take`` also feeds an AND gate 80 um
west of it, so the placer put the inverter that drives both beside the AND
gate and the path runs 150 um west from the port and 80 um back east.

The detailed route took 55 minutes at 12 threads (22.7 GB at its peak) and
left 31 markers, every one a signal wire against the supply; the route stage
then removed 38 supply vias at them::

    iteration      0      1      2    3    4    5    6    7
    violations 28,998  7,042  5,838  404   78   33   32   31

No marker gathers in the directory bands any more, where run 23 had 79 of its
95 just under the north tiles.

.. figure:: route_top.png

   The top after run 24's detailed route, before the ECO. The eight tiles
   stand in two rows of four, with the spine and its SRAMs between them.

The routed database before the ECO was taken through the final stage in a
copy of the build (flow at commit a9cd669, with the final stage of that
commit) and signed off there with every check
(``signoff run signoff/lsg_top.toml -j 7``, 77 minutes). Ten checks that
fail only because their run-23 pending row no longer matches a failure pass
in substance: placement, structure, crossings, equiv, rtl, gatesim, power,
routing, drc (265 of 1,323 windows) and constrained. bench, coverage,
mutants, size, design, grid, macros, parasitics, corners, sdc, exceptions,
levels and goals pass. Six stay open:

.. list-table::
   :header-rows: 1

   * - check
     - run 24 before the ECO
   * - slack
     - setup -42.4 ps at SS (85 endpoints, ``error_descriptor_parity``
       into the channel state); hold -33.3 ps at FF (396 endpoints,
       ``noc_rx_flit`` into ``rx_link_q``)
   * - clocks
     - the NoC receive registers 246 ps after the port registers' mean at SS
       (16 of 253 over 47 ps); 74 clock pins over 60 ps of slew at TT, worst
       ``u_reg_port.addr_in[9]`` at 91.7 ps
   * - electrical
     - 8 pins over the slew limit at SS, all clock pins of the tree builder's
       gate copies, worst 478 ps
   * - ir
     - 3.58% on VDD at the directory SRAM ``u_way_1``, 2.63% on VSS, against
       1.8%; the drop gathers over the spine's centre, at the SRAMs
   * - lvs
     - 1,077 n-well pieces without a tap, in the directory bands' rows
   * - record
     - no top row in ``runs/signoff.csv``

The chain that now feeds the NoC receive registers from their level buffer,
342 um away, clocks them late by nearly the whole chain, which both the hold
miss at ``noc_rx_flit`` and the port skew show. The gate copies hang on their
gates' tap nets 250 to 440 um away (commit 3881154 gives them a chain as
well, after this run). The blockage strips kept fill out of their rows, so
the n-wells between strips reached no tap; the final stage now removes
placement blockages before fill (commit e2f35ca), which leaves the tile's
final database byte for byte as it was. The top's static drop was measured
here for the first time: in every earlier run the workload test failed on
the final netlist. Power on the workload is 93.4 mW.

The ECO stage ran at commit a9cd669 on the routed database (72 minutes, its
detailed route 62 minutes at 8 threads, 24.4 GB at its peak). It moved no
latch and gave no port register a clock buffer, since the tree and the
global route had done both, and repaired on the extracted parasitics to
setup 0.0 ps and hold -6.0 ps at ``rx_link_q``: 6 buffers for slew, 4 for
setup, 17 cells resized, and 3,758 hold buffers, most of them into the
tiles, whose clock pins carry 22 ps of hold uncertainty in the flow. With
the cells beside them, 12,285 nets were routed again; the route began at
19,679 markers and ended with none after eight iterations.
The final stage then read setup -10.4 ps and hold -19.3 ps on its own
extraction.

The database after the ECO was signed off in the build itself, at commit
e2f35ca with clock.tcl as of commit bae90bc (``signoff run
signoff/lsg_top.toml -j 10``):

.. list-table::
   :header-rows: 1

   * - check
     - run 24 before the ECO
     - run 24 after the ECO
   * - slack
     - setup -42.4 ps at SS (85 endpoints); hold -33.3 ps at FF (396)
     - setup -29.6 ps at SS in func (22 endpoints, ``scan_in[7]`` into a
       channel-state scan input; -34.9 ps in bist); hold -19.0 ps at FF (17,
       ``dir_rsp_source[88]`` into the scan input of ``dir_rsp_source[27]``)
   * - electrical
     - 8 pins over the slew limit at SS, worst 478 ps
     - 24 pins over at SS: the two gate copies' clock pins (604 and 481 ps)
       and 22 data pins of up to 394 ps after the ECO's route
   * - routing, lvs
     - routing passes; 1,077 n-well pieces without a tap
     - no marker; one open, ``scan_lockup_16``'s clock pin on ``u_tile_0``'s
       column clock net, which the ECO routed again; the n-wells pass
   * - ir
     - 3.58% on VDD, 2.63% on VSS
     - 3.58% on VDD, 2.73% on VSS (limit 1.8%)
   * - clocks
     - the NoC receive registers 246 ps after the port registers' mean at
       SS; 74 clock pins over 60 ps at TT
     - 245 ps; 90 clock pins over 60 ps at TT, worst 91.7 ps
   * - parasitics
     - passes
     - the open net is partly extracted
   * - placement, structure, crossings, equiv, rtl, gatesim, power, drc,
       constrained
     - pass
     - pass (drc on 265 of 1,323 windows)

Run with run 23's pending rows, the verdict after the ECO is FAIL. Nine
checks failed only on rows that no longer matched a failure (placement,
structure, crossings, equiv, rtl, gatesim, power, drc, constrained);
parasitics failed on the open net, which had no row; slack, electrical,
clocks, routing, lvs, ir and record stayed open. bench, coverage, mutants,
size, design, grid, macros, corners, sdc, exceptions, levels and goals pass.
The run took 50 minutes at ``-j 10``; power on the workload is 93.4 mW and
the cell area 8,595.6 um2. The pending rows now describe this run.

The own scripts on run 24's final netlists, with the sign-off run's
parasitics (``make own-checks``): eight pass and one fails.

- ``make scan-shift`` passes on both levels: the top's eight chains shift
  through in 6,316 or 6,317 cycles, with eight lockup latches each, where
  three of run 23's chains shifted out X;
- ``make reset-x`` and ``reset-x-netlist`` pass on both levels;
- ``make bist-netlist`` passes, clean and with the stuck bit found at macro 4,
  address 177, bit 21;
- ``make check-targets`` passes: SLVT 3.9% (tile) and 3.5% (top), channels
  6.00 to 6.05 um, chains 8 x 644 or 645 and 8 x 6,316 or 6,317;
- ``make flat-sta`` fails in all eight sessions. Each finds the open clock
  net ``clknet_tap_35`` partly annotated. Setup is -95.8 ps at SS in func
  and capture (1,446 endpoints) and -95.4 ps in bist, from
  ``cluster_req_cmd`` through the top's port and hold buffers into the
  tiles' input clock gates, a path that the top's sign-off, timed through
  the tile's view, does not show as failing. Hold is -19.0 ps at FF, the
  same scan path as in sign-off; across the tile boundary hold keeps
  +6.9 ps, where run 23 read -22.4 ps. Shift meets timing at SS, and
  ``tdo`` keeps 439.9 ps of its 4 ns (review R10).

``make handoff``, run from a checkout whose flow files equal run 24's, found
every stage up to date, wrote the top's LEF and its SS timing view, and
stopped at the TT view: the top's list of tile views had no TT entry. That
is fixed (commit 93f507f) and not yet run again.

After the run, three fixes went in that no run has used yet: the far-sink
rule covers the taps that clock.tcl adds, so the gate copies get a chain
(commit 3881154); the ECO keeps the clock wires of the cells beside its
changes (commit cbb9308); and the top's tile views include TT. The NoC
receive registers' clock and the static drop at the spine's centre need a
change of their own that is not yet made.

Diagnosis of the boundary miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the 20 worst flat setup paths into the tiles again with ``sta`` on
run 24's netlists and sign-off parasitics, and the same paths through the
tile's SS view. The flat run repeated the flat-sta figures (-95.8, -89.8,
-82.8 ps). The top's own sign-off had flagged the worst of them at -23.0 ps,
below its worst path. Three things made up the difference:

- The top's ECO repaired hold on the cluster nets again, against the 22 ps
  hold uncertainty at the tiles' clock pins, where the tile had already
  repaired them against 25 ps less than the 0 ps minimum. 3,254 of the ECO's
  3,758 hold buffers sit between a cluster or local port and its tile pin.
  On ``cluster_req_cmd[21]`` four of them cost 115.0 ps of setup at SS.
  The 20 worst flat hold paths from cluster ports at FF keep +35.9 to
  +37.3 ps.
- Without them the top adds 21.4 ps of port buffer and 1.4 ps of wire ahead
  of the tile pin. The view's setup at a tile pin is one number, written at
  zero input slew (185.5 ps rise at ``cluster_req_cmd[5]``); the 12 to 21 ps
  of slew that the port buffer gives costs 3.6 ps more inside the tile.
- ``at_mean_arrival`` in a flat ``sta`` session counts the tiles' registers,
  so flat timing took its cluster budgets from a tile register at 629.8 ps,
  where sign-off takes them from
  ``u_region_table.gen_tile[0].u_scanner.channel[0]`` at 566.7 ps.

.. list-table:: The worst boundary paths at SS in func, flat and through the view
   :header-rows: 1

   * - tile pin
     - start
     - flat
     - view
   * - ``u_tile_1/cluster_req_cmd[5]``
     - ``cluster_req_cmd[21]``
     - -95.8 ps (six endpoints to -73.3 ps)
     - -22.7 ps
   * - ``u_tile_0/cluster_req_cmd[5]``
     - ``cluster_req_cmd[5]``
     - -82.8 ps, -76.8 ps
     - -7.8 ps
   * - ``u_tile_4/cluster_req_cmd[5]``
     - ``cluster_req_cmd[69]``
     - -82.4 ps, -76.4 ps
     - -7.4 ps
   * - ``u_tile_1/cluster_req_cmd[13]``
     - ``cluster_req_cmd[29]``
     - -75.6 ps, -71.0 ps
     - +2.4 ps
   * - ``u_tile_5/cluster_req_cmd[5]``
     - ``cluster_req_cmd[85]``
     - -73.0 ps
     - +1.8 ps
   * - ``u_tile_1/cluster_rsp_ready``
     - ``cluster_rsp_ready[1]``
     - -72.0 to -70.7 ps (eight endpoints)
     - +13.3 ps

The flow now leaves hold at the cluster inputs to the tile (commit 0e47ca2),
and flat timing counts the port budgets from the top's own registers
(commit f4bd87e). Rerun on run 24's data with the second change alone, flat
setup read -32.8 ps at SS in func on 97 endpoints, 10.1 ps below the view,
with the ECO's hold buffers still in place. The tile's 40 ps of cluster
input margin covers the port buffer, the wire and the slew (26.4 ps).

Static drop by layer
~~~~~~~~~~~~~~~~~~~~

We followed the current from the worst pin of each rail to its nearest
source in sign-off's segment currents (an own script, with a rough model of
the via cuts, which over-reads the SRAM paths by a quarter to a half):

.. list-table:: Drop along the current's path, mV
   :header-rows: 1

   * - point
     - at the pin
     - M9
     - V8, M8, V7
     - M7
     - V6 to V4, M6, M5
     - M4 to M1
   * - VDD, ``u_directory.u_way_1``
     - 25.1
     - 14.7
     - 4.0
     - 4.5
     - 7.0
     - 0.8
   * - VSS, ``clkbuf_tap_7`` (399.6, 125.3 um)
     - 19.1
     - 5.6
     - 0.3
     - 0.0
     - 0.2
     - 13.0
   * - VDD, spine cells (150, 104 um)
     - 2.1
     - 1.2
     - 0.7
     - 0.4
     - 0.0
     - 0.0

VDD loses most on M9 next to its point source, and VSS at a spot east of the
directory (x 385 to 407 um, y 125 um) where the rails have no stack to M7 for
about 20 um. The route and the flow's marker repair cut 52 supply vias in
this run (14 by the router, 38 by the flow). We rebuilt the grid on run 24's
final database and solved it with the same instance power (93.37 mW) and the
kit's resistances; unchanged, it read 3.46% and 2.72%, against sign-off's
3.58% and 2.73%:

.. list-table:: Grid variants on run 24's database
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - as built
     - 3.46%
     - 2.72%
   * - each bump as its 16 um pad on the M9 straps beneath it
     - 2.64%
     - 2.57%
   * - and M8, M9 at 10 um
     - 2.08% (1.43% away from the spot)
     - 2.07% (1.54% away from the spot)
   * - and the SRAMs' M5 at 0.216 um, M6 at 2.7 um
     - 2.07% (1.32% away from the spot)
     - 2.07% (1.51% away from the spot)

Full-die M5 straps over the spine displaced the SRAM straps and rail stacks
and broke the grid's connectivity, so they were not taken. The last variant
went into the flow (commit 0e47ca2), and the flow no longer cuts a stack
beside a macro or next to one already cut on the same rail.
