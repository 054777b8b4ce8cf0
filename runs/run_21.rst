Run 21: a taller spine, port registers at the east edge
=======================================================

Run 20's overflow sat over the region table's first macro. The SRAMs block
M1 to M4, so every wire that runs along the spine crosses the SRAM row on M6
or in the strips above and below it, which were 10.9 um high.
The spine is now 72 um, with 15.2 um strips, and the die 615.6 x 205.2 um
(commit d262aa5). In the same run:

- each tile sits two rows inside its die edge, so that every cluster port
  reaches its tile pin through an M5 wire;
- the grid's M2-to-M7 stacks have a 0.34 x 0.08 um cut pitch, for run 19R's
  V6 spacing markers;
- the 151 registers that are alone behind an east-edge NoC or DMA port are
  moved beside their pins after global placement, with the 266 gates and
  buffers between them (run 19R's ``tx_credit_q`` lay 300 um from its pin);
- the top's chains start in the core clock, so no scan input crosses into
  tck;
- in shift, hold is not checked on functional D-pin paths between clocks;
- repair skips gate cloning instead of marking clock gates do-not-touch
  (commit c00d1e9), because the do-not-touch gates stopped the tree's repair
  with RSZ-3006 on an enable shared with a placement clone.

The stages at commit c00d1e9, RTL 360fed7:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placement
     - -9.8 ps
     - -25.1 ps
     - -12.3 ps (before the tree)
   * - clock tree
     - -23.4 ps
     - -24.8 ps
     - -8.8 ps
   * - global route
     - -59.1 ps
     - -1,664 ps
     - +3.3 ps

Global routing left no overflow on any layer (15.1% of tracks, 792,738 um),
in the first pass of extra iterations, where run 20 had not cleared its
overflow after about 100.
The routed balance read the register tree at 643.7 ps and the tile tree at
677.1 ps, within 2 ps of the 35 ps by which the tiles' registers are meant
to follow the top's, so no delay buffer went in.
Setup repair took the stage from -167.9 ps to -59.1 ps, and hold repair
added 964 buffers.

Two groups of paths are left::

    -59.1  dma_msg_valid -> u_region_table.u_input_gate.u_icg/ENA
    -54.8  cluster_req_cmd[109] -> u_tile_6/cluster_req_cmd[13]
    -47.6  cluster_req_valid[26] -> u_tile_6/cluster_req_valid[2]
    -29.1  dma_msg_valid -> region_idle$_SDFF_PN0_/D

The input gate of the region table gates the DMA input registers, which now
stand at the east edge, but the gate and the NAND before its enable stayed
beside the region table, so the enable crosses 250 um of spine twice.
The gate is clocked 220 ps ahead of the registers, which leaves its enable
158 ps after the input's 470 ps budget.

The cluster inputs reach the tiles' pins by wire alone, so their slack is the
tiles' own input timing seen through the tiles' Liberty at the top.
At FF the same pins hold by only +3.3 ps (``cluster_ack_addr[109]`` into
``u_tile_4``), so moving the tiles' clock cannot fix both, and the margin has
to come from inside the tile.

The detailed route took 62 minutes at 12 threads and a peak of 21.4 GB::

    iteration      0      1      2    3    4    5    6    7
    violations 26,424  6,287  5,566  440   68   46   44   44

A first attempt asked for ``-droute_end_iter 8``, which also runs the first
stubborn-tile iteration; that iteration was killed at 39 GB, and the route
script now stops at iteration 7.
The 44 markers left are 25 shorts and 19 spacing violations, 40 of them on
M3 and four on M2, nearly all between a signal net and VDD or VSS at the
grid's M2-to-M7 via stacks, as in run 19R. The cut pitch did not move them,
so the stacks' M3 and M4 landing pads are the next thing to change.

The ECO stage of the common script stopped with RSZ-0074: setup repair
could not build a buffered tree for a net from the global routes. The top has
its own ECO script since (commit f579ca1), whose setup repair tries no
buffering. It swapped 31 cells' threshold voltage and listed 99 changes that
would need new routing.
The flow's final report, on the extracted parasitics at SS and FF, reads
setup -32.8 ps (TNS -104.9 ps) and hold -17.8 ps::

    -32.8  u_region_table.gen_tile[5].u_ack_queue.head_valid -> dma_ack_channel[0]/D
    -16.8  u_directory.u_trackers.recall_state[2] -> u_directory.u_trackers.tx_line_q[23]/D
     -5.5  u_directory.u_trackers.to_send[40] -> u_directory.gen_write_back[1].u_gate.u_icg/ENA
     -2.1  cluster_req_cmd[109] -> u_tile_6/cluster_req_cmd[13]

The cluster inputs into the tiles, at -54.8 ps on the global route's
estimates, come to -2.1 ps on extracted parasitics, and the region table's
input gate has left the list.
The worst paths now run from the region table's acknowledge queues to the
``dma_ack_channel`` registers, which were moved to the east edge.

Run 21's sign-off ran at commit f579ca1 (``signoff run signoff/lsg_top.toml``
with every check but drc, and drc in a run of its own beside it, both on
the stage outputs above). It fails. Thirteen checks pass, and parasitics,
levels and drc fail only on their pending rows, which no longer match a
failure and have been removed:

.. list-table::
   :header-rows: 1

   * - check
     - run 19R
     - run 21
   * - parasitics
     - 3,768 cluster-port nets without parasitics
     - passes
   * - drc
     - 82,559 V6 spacing markers
     - passes (261 of 1,302 windows drawn)
   * - levels
     - no tile run beside it
     - passes, with the tile's run at the current RTL (SIGNOFF PASS)
   * - slack
     - setup -210.7 ps, hold -56.2 ps (FF), shift hold -416.2 ps
     - setup -32.8 ps (8 endpoints), hold -14.0 ps (FF), shift hold -14.0 ps
   * - clocks
     - ``tx_credit_q`` 164 ps after the port mean
     - ``rx_valid_q`` 52.2 ps before it (limit 47.2); 81 clock pins over 60 ps
       at TT; 17 unclocked registers
   * - electrical
     - 351 pins over the slew limit at SS
     - 126 pins; 3,768 cluster ports without a top buffer
   * - routing, lvs
     - 44 markers, five shorts
     - 44 markers, five shorts
   * - structure, crossings, equiv, rtl, constrained
     - cloned clock gates
     - five cloned clock gates with undriven clock pins, 17 registers
       without a clock
   * - gatesim, power, ir
     - region-table tests fail
     - region-table tests fail

The clones were made by the placement stage's repair, before the tree, which
run 21 did not yet guard against; repair at the tree and at global route
cloned nothing.
The tile passed its own sign-off again at the current RTL (its layout is run
16's), which is what levels looks for.

The own scripts on run 21's final netlists:

- ``make bist-netlist`` passes, clean and with the stuck bit at its macro,
  address and bit;
- ``make check-targets`` passes: SLVT 3.8%, channels 6.00 to 6.05 um, chains
  8 x 6,322;
- ``make scan-shift BLOCK=lsg_top`` fails: chains 3, 5, 6 and 7 shift through
  in 6,322 cycles, and chains 0, 1, 2 and 4 shift out X. The five registers
  that sign-off names behind the cloned gates all sit in chain 0; the other
  twelve were not traced;
- ``make reset-x-netlist BLOCK=lsg_top`` fails: ``dma_ack_valid`` is unknown
  16 ns after reset. It was not traced; the region table's unclocked
  registers are the likely source.
- ``make flat-sta`` fails in seven of its eight sessions: setup -36.5 ps at
  SS and hold -21.1 ps at FF, both at the tiles' boundary, in every mode but
  shift at SS, where the top meets timing and ``tdo`` keeps 490.7 ps of its
  4 ns (review R10). The shift session at FF crashed sta after its results,
  reading a path's slack after report_checks had freed it. The script now
  reads the slack first, and the session run again fails on hold -18.2 ps
  at the tiles' boundary, with ``tdo`` holding by 5,249.7 ps.
