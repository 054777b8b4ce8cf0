Runs
====

``lsg_top`` is the local-store guard and fallback directory for eight
vector-core clusters, built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V,
100 C. It places one hardened guard tile, ``lsg_tile``, eight times, and holds
the DMA region table, the directory, the register port, the TAP and memory
BIST with six SRAM macros at the top. These notes keep one record for every
run that decided something, failed runs included, in order.

Flow runs use 8 threads, and their figures repeat exactly at that count.
Timing is at SS (0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty,
hold at FF. Before the clock tree the clocks are ideal, so hold figures there
are indicative only. From the clock tree on they are propagated, and from
detailed routing on the parasitics are extracted.

Run list
--------

The commit is given where a record names one. Runs that a record mentions
only in passing share the file of the run they belong to.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Outcome
     - Commit
     - Record
   * - 1
     - tile
     - first full RTL, 16 guard entries
     - synthesis, 23,013 cells and 4,343 flops
     -
     - `run_01.rst <run_01.rst>`__
   * - 2
     - tile
     - placement at 16 entries
     - placed at +50.3 ps
     -
     - `run_02.rst <run_02.rst>`__
   * - 3
     - top
     - first placement at 16 entries
     - -7,102.7 ps on the TAP reset, whose port carried the JTAG budget
     -
     - `run_02.rst <run_02.rst>`__
   * - 4
     - top
     - reset ports with zero input delay
     - placed at -4.8 ps
     -
     - `run_02.rst <run_02.rst>`__
   * - 5
     - tile
     - synthesis at 16 to 20 guard entries
     - ``GUARD_ENTRIES`` set to 20
     -
     - `run_05.rst <run_05.rst>`__
   * - 6
     - tile
     - placement at 20 entries
     - placed at -1.6 ps
     -
     - `run_06.rst <run_06.rst>`__
   * - 7
     - top
     - placement at 20 entries, height from the spine and the ends
     - placed at -16.2 ps, worst at the NoC outputs
     -
     - `run_06.rst <run_06.rst>`__
   * - 8
     - tile
     - clock tree and global route, core for 8% growth
     - 56.6% utilization, stopped before the detailed route
     -
     - `run_08.rst <run_08.rst>`__
   * - 9
     - tile
     - to GDS, core for 13% growth
     - GDS at +0.5 ps, ECO carries only threshold-voltage swaps
     -
     - `run_09.rst <run_09.rst>`__
   * - 10
     - top
     - placement on the placed tile's views
     - ``make check`` passes in all four modes, -25.7 ps at the NoC transmit port
     -
     - `run_10.rst <run_10.rst>`__
   * - 11
     - top
     - routed tile views, NoC edge registers
     - placed at -0.2 ps
     -
     - `run_11.rst <run_11.rst>`__
   * - 12
     - top
     - resets timed as test inputs, tree built with ``-no_insertion_delay``
     - placed at -25.8 ps, hold -265 ps after the tree
     -
     - `run_11.rst <run_11.rst>`__
   * - 13
     - top
     - tiles' clock pins off the clock net, gates on register leaves
     - hold -214 ps, repair stopped at 10,129 buffers
     -
     - `run_11.rst <run_11.rst>`__
   * - 14
     - top
     - tiles' clock pins on the first H-tree buffer
     - repair from -500.7 ps, stopped
     -
     - `run_11.rst <run_11.rst>`__
   * - 15
     - top
     - cloned clock gates merged back, tiles nearer their depth
     - repair from -454.6 ps, stopped, not routed
     -
     - `run_11.rst <run_11.rst>`__
   * - 16
     - tile
     - second review changes, M5 straps 0.216 um at 2.7 um
     - GDS, SIGNOFF PASS, static IR drop 0.28%
     -
     - `run_16.rst <run_16.rst>`__
   * - 17
     - top
     - review changes, clock built as three trees and balanced by script
     - -54.7 ps after the tree, stopped in hold repair at the global route
     -
     - `run_17.rst <run_17.rst>`__
   * - 18
     - top
     - tile tree buffered at most 50 um apart
     - detailed route stopped out of memory, NoC flit found unregistered
     - 7aef26b
     - `run_18.rst <run_18.rst>`__
   * - 19
     - top
     - NoC receive register, tree re-levelized
     - global route at -210.7 ps
     - a147dc5, 823b40f
     - `run_19.rst <run_19.rst>`__
   * - 19R
     - top
     - run 19 detail-routed and taken to GDS
     - first sign-off run, FAIL (13 checks passed, 16 failed)
     - 24c0e63
     - `run_19.rst <run_19.rst>`__
   * - 20
     - top
     - acknowledge queues by pointer, SRAM clock buffers
     - global route unconverged, stopped
     - 360fed7, 2422e1e
     - `run_20.rst <run_20.rst>`__
   * - 21
     - top
     - 72 um spine, port registers at the east edge
     - GDS, sign-off FAIL at setup -32.8 ps and hold -14.0 ps
     - d262aa5, c00d1e9, f579ca1
     - `run_21.rst <run_21.rst>`__
   * - 22
     - top
     - cluster port buffers in the edge bands
     - detailed route with 34 markers, went no further
     - 2b36345 to 7b6b65e
     - `run_22.rst <run_22.rst>`__
   * - 23
     - tile
     - repair with margin at the cluster inputs
     - GDS, SIGNOFF PASS
     - ce288c1, d2aad38
     - `run_23.rst <run_23.rst>`__
   * - 23
     - top
     - the new tile, clock gates of port registers at their centre
     - GDS before the ECO, sign-off FAIL, no ECO database
     - cd122f9 and later, 38b2357
     - `run_23.rst <run_23.rst>`__
   * - 24
     - top
     - clock edits before the route, directory bands
     - GDS after the ECO, sign-off FAIL at setup -29.6 ps and hold -19.0 ps
     - e2f35ca, bae90bc
     - `run_24.rst <run_24.rst>`__
   * - 25
     - top
     - run 24's fixes: scan-in exceptions, far-sink chains, ECO rounds, M8 and M9 at 10 um
     - stopped in the first ECO round when its machine was shut down, build lost
     - 3b35078
     - `run_25.rst <run_25.rst>`__
   * - 26
     - tile
     - empty build on a new machine, frozen outline as fixed figures, capture holds rst_n
     - GDS, SIGNOFF PASS, the same figures as run 23
     - 05ddebd, 7cd01bb
     - `run_26.rst <run_26.rst>`__
   * - 26
     - top
     - DMA input registers load by enable (R26)
     - global route at -26.2 ps, hold +2.1 ps, 0 overflow; not detail-routed in the run's time
     - 5668d5e
     - `run_26.rst <run_26.rst>`__
   * - 27
     - top
     - run 26's global route taken on in a new session; ECO rounds resume
     - detailed route with 51 markers and one VDD rail cut off by the via removal; extracted setup -29.0 ps, hold -23.2 ps; trial sign-off before the ECO: IR 1.90% (VSS), cluster hold -33.1 ps at FF; routed again after the fix
     - 172f892, 6da449e, e3f9e10
     - `run_27.rst <run_27.rst>`__
   * - 28
     - top
     - run 27's route into an ECO that balances the clock trees on the extraction by the cluster inputs' window
     - four delay buffers at the register root, cluster inputs +11.8 ps setup and +3.9 ps hold (trial, func constraints); first ECO route stopped with DRT-0206 on two nets of removed repeaters; round 1 again: setup -28.5 ps, hold +0.5 ps, 2 slew misses, 1 marker; round 2: setup -37.6 ps, hold +5.1 ps, 1 slew miss, 0 markers; round 3 stopped with a segmentation fault
     - bf0a1b4, 863c5c7
     - `run_28.rst <run_28.rst>`__
   * - 29
     - tile
     - cluster inputs repaired against a 45 ps hold reserve instead of 25 ps (R31)
     - GDS, SIGNOFF PASS: setup +14.8 ps at SS, hold +6.7 ps at FF, 0.39% IR; views for run 30
     - 7804f30
     - `run_29.rst <run_29.rst>`__
   * - 30
     - top
     - floorplan onward on run 29's tile views: band route, tile-pin setup uncertainty, rail blockages, fanout 32, lockup latch buffers
     - placement setup 0.0 ps; first clock tree discarded (rail blockages merged the SRAM row into one obstruction, 148 far leaf buffers); third tree setup -13.2 ps, hold -4.6 ps; global route 0 overflow on 14.33% of tracks, setup -26.2 ps, hold +7.8 ps after its repair; its build did not carry over to the next session's machine, so its detailed route never finished
     - c542ffd, cdba337, fab2b93
     - `run_30.rst <run_30.rst>`__
   * - 31
     - tile, top
     - both levels from an empty build on the RTL mended for R46 to R50, with the reset capture mode; at the top, drivers moved to their registers and wide leaves split
     - tile: GDS, sign-off passes every check but record (figures moved with the design), then SIGNOFF PASS with ``--record``; setup +12.6 ps, hold +5.7 ps, 0.42% IR, utilization 57.0% (own check fails); top on the tile's views: placement setup -1.7 ps, clock tree -17.5 ps and hold -18.6 ps with no clock pin over 60 ps on the estimate, global route 0 overflow before repair (15.75%), then GRT-0116 (congestion) in the incremental route after the timing repair
     - 71373ba (tile), a28f630 (top clock), a0f5463 (bench)
     - `run_31.rst <run_31.rst>`__
   * - 32
     - tile
     - scan chains ordered by clock arrival after the tree
     - GDS, SIGNOFF PASS (with ``--record``): setup +8.9 ps, hold +5.2 ps, 0.43% IR; hold buffers 251.0 um2 instead of 382.3, utilization 55.4% (own check passes)
     - 933fac0
     - `run_32.rst <run_32.rst>`__
   * - 33
     - top
     - run 32's tile views; global route with layers by resistance, every net routed again after the slew repair
     - global route setup -1.7 ps, hold +10.0 ps, 0 overflow on 16.21% of tracks (first route: -106.8 ps); detailed route 45 violations; trial sign-off of the first ECO round: SIGNOFF FAIL, 24 passed, setup -64.4 ps (dma_ack_channel), hold -1.8 ps, 26 slew pins, 8 clock pins over at TT, IR VDD 1.46% and VSS 1.60%
     - 640940e, 9318c24, 9bc269a, b0feeca
     - `run_33.rst <run_33.rst>`__
   * - 34
     - tile
     - R56 mend, two age bits per access through T0 to T3 and the queue
     - GDS, SIGNOFF PASS (setup +11.7 ps, hold +7.7 ps); utilization 56.05%, outside the two-point band, and 56.3% projected at placement, which the CI step fails
     - 04210a1
     - `run_34.rst <run_34.rst>`__
   * - 34
     - top
     - run 32's tile views; acknowledge queues moved as a block at half their spread, 45 um from the east edge
     - clock tree setup -8.7 ps, no ``dma_ack_channel`` path among the worst; first global route not converged after 83 min, stopped
     - 218bf4d, 68e3dc2
     - `run_34.rst <run_34.rst>`__
   * - 35
     - tile
     - the age bits in the replay-queue slots alone
     - SIGNOFF FAIL, 25 passed: one port register 60 ps early on a branch of the tree; utilization 56.01%
     - a81fb6d
     - `run_35.rst <run_35.rst>`__
   * - 36
     - top
     - R56 RTL on run 35's tile views; acknowledge block at full spread, 45, 90 or 140 um from the port column; ``trst_n`` synchronizer at its pin
     - 90 um (36a): global route setup -8.8 ps, hold -18.9 ps (shift paths), 0 overflow on 16.38% of tracks; ``trst_n`` +52.2 ps on estimates; detailed route 192 violations, 94 markers (81 signal) after the supply via removal; route extraction setup -51.6 ps, hold -13.0 ps; ECO round 1 stopped three times (EST-0104, DRT-0222, DRT-1231), each mended in the flow; its fourth start routed (5 markers) but read setup -1020.2 ps (guides up to 5x their span: no timing, a track reserve over routed wires; mended); at 2f29dbc round 1 -84.3 ps, 159 markers, round 2 -127.4 ps, 108 markers, not converging; trial sign-off of round 2: SIGNOFF FAIL, 19 passed, clocks clean, slack, electrical, routing, drc, lvs, grid open; the other placements stopped after their trees (-114.2 ps)
     - 947d2f2, ECO at c2d5cf9 and 2f29dbc
     - `run_36.rst <run_36.rst>`__
   * - 37
     - tile
     - run 35's placement; every register on a leaf of the tree
     - GDS, SIGNOFF PASS (with ``--record``): setup +21.8 ps, hold +6.3 ps, 0.33% IR; utilization 56.03% (own check fails by 0.03 points)
     - d6a6de2
     - `run_37.rst <run_37.rst>`__
   * - 38
     - top
     - run 36's route; ECO routes only changed cells' nets, repairs with margins for the route, removes whole supply via stacks
     - round 1: 8,220 nets routed again, four route attempts (DRT-1231 three times; cap raised to eight), setup -50.5 ps, hold -2.4 ps, 16 slew pins, 136 markers (159 of 183 entries in one spot above ``u_tile_7``); round 2: 898 nets routed again; its second route attempt was killed by the out-of-memory handler beside a trial of round 1, which was stopped
     - ECO at c5b6fd9 and ea9e16a
     - `run_38.rst <run_38.rst>`__
   * - 39
     - both
     - empty build; region table cover and younger box widened per tile (RTL 4c4969e); supply via islands removed after each removal (d711df1)
     - tile: SIGNOFF PASS with run 37's figures (repeats exactly); top: synthesis 47,173 cells, placement setup -12.1 ps, clock tree -87.8 ps (two update gate enables, the rest -3.6 ps or better), hold -4.6 ps, 4,572 hold buffers; global route without overflow (17.16% of tracks), setup -76.6 ps (``dma_msg_valid`` into ``region_idle``; RTL mend 598ef18), hold +9.9 ps; detailed route 244 violations, 194 where 208 acknowledge queue registers had been cut into one column (placement mend 7d989fe), 138 signal markers, 8 entries at the old hot spot; no ECO
     - 4c4969e, d711df1; mends 598ef18, 7d989fe
     - `run_39.rst <run_39.rst>`__
   * - 40
     - top
     - from synthesis on the idle mend (598ef18) and the compressed queue block (7d989fe)
     - synthesis 47,387 cells; placement setup -12.7 ps, no queue register cut to the port column's line (east side scaled by 0.5); stopped there
     - 598ef18, 7d989fe
     - `run_40.rst <run_40.rst>`__
   * - 41
     - both
     - empty build at 1a51ebc; a top preview on the tile's placement views (``ABSTRACT_SOURCE=3_place``) beside the tile's route
     - tile and top synthesis and tile placement repeat runs 39 and 40 (26,203 and 47,387 cells; +35.1 ps); the preview's clock tree read -3,976 ps against views without a tree, and was stopped; the tile's route, slowed beside it, did not finish in the session
     - 1a51ebc
     - `run_41.rst <run_41.rst>`__
   * - 42
     - both
     - empty build at 1a51ebc (every RTL mend, 598ef18 the last; flow 7d989fe, 107abb6, 92de6de); the top on the routed tile's views
     - tile: SIGNOFF PASS in the build (setup +19.4 ps, hold +6.7 ps; its route took 1 h 44 min and did not repeat run 37's); top: placement -22.6 ps, clock tree -66.0 ps, hold +7.1 ps, 4,540 hold buffers; global route without overflow (16.85% of tracks), setup -0.4 ps, hold +10.0 ps, ``region_idle`` no longer among the worst; detailed route stopped in its first iteration with the session
     - 1a51ebc
     - `run_42.rst <run_42.rst>`__

Figures by run
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 1
     - tile, 16 entries, first RTL
     - synthesis
     -
     -
     -
     -
     -
     - 23,013
     - 3,146
   * - 2
     - tile, 16 entries
     - placement
     - +50.3
     - 0
     - -10.1
     - not routed
     - not routed
     - 22,595
     - 3,418
   * - 3
     - top, 16 entries
     - placement
     - -7,102.7
     - -635,026
     - +4.3
     - not routed
     - not routed
     - 47,527
     - 6,475
   * - 4
     - top, 16 entries
     - placement
     - -4.8
     - -15.9
     - +4.8
     - not routed
     - not routed
     - 46,223
     - 6,352
   * - 5
     - tile, 17 to 20 entries
     - synthesis
     -
     -
     -
     -
     -
     - 21,957 to 24,128
     -
   * - 6
     - tile, 20 entries
     - placement
     - -1.6
     - -1.6
     - -9.0
     - not routed
     - not routed
     - 25,541
     - 3,821
   * - 7
     - top, 20 entries
     - placement
     - -16.2
     - -80.1
     - +6.3
     - not routed
     - not routed
     - 47,649
     - 6,525
   * - 8
     - tile, 20 entries, core for 8% growth
     - global route
     - +0.3
     - 0
     - +10.0
     - 0
     - not routed
     - 30,373
     - 4,288
   * - 9
     - tile, 20 entries, core for 13% growth
     - GDS
     - +0.5
     - 0
     - +5.0
     - 0
     - 0
     - 30,749
     - 4,311
   * - 10
     - top, placed tile views
     - placement
     - -25.7
     - -106.1
     - -54.1
     - not routed
     - not routed
     - 48,626
     - 6,623
   * - 11
     - top, routed tile views, NoC edge registers
     - placement
     - -0.2
     - -0.2
     - -6.3
     - not routed
     - not routed
     - 48,630
     - 6,639
   * - 12 to 15
     - top, resets timed by mode
     - placement, then clock tree (repair stopped)
     - -25.8 placed; -454.6 after the tree (run 15)
     - -150,603 after the tree (run 15)
     - -265 (run 12), -214 (run 13)
     - not routed
     - not routed
     - 48,637
     - 6,636
   * - 17
     - top, review changes, clock as three trees
     - global route, hold repair stopped
     - 0.0 placed; -54.7 after the tree; -78.4 after global route
     - -518 after the tree
     - -10.7 after the tree; -122.5 on the global route
     - 0 (at 0.2 adjustment; 401 at 0.25)
     - not routed
     - 56,277 after the tree
     - 7,528
   * - 18
     - top, tile tree buffered 50 um apart (7aef26b)
     - detailed route, stopped out of memory
     - -62.9 after the tree; -160.9 after global route
     - -595 after the tree; -10,544 after global route
     - -1.8 after the tree; -25.2 after global route
     - 0 (19.1% of tracks)
     - 24 in iteration 7
     - 58,768 after global route
     - 7,730
   * - 19
     - top, NoC receive register (a147dc5), tree re-levelized (823b40f)
     - global route
     - -29.4 after the tree; -210.7 after global route
     - -317 after the tree; -88,205 after global route
     - +2.9 after the tree; -73.9 after global route
     - 0 (18.8% of tracks)
     - not routed
     - 58,905 after global route
     - 7,749
   * - 19R
     - top, run 19 detail-routed by hand and taken to GDS
     - GDS, first sign-off run (FAIL)
     - -186.1 (sign-off, after route); -138.8 (flow, after ECO)
     - -25,086 (flow, after ECO)
     - -56.2 (sign-off, FF)
     - 0
     - 44 after 8 iterations
     - 58,891 standard cells
     - 7,749
   * - 20
     - top, pointer acknowledge queues (360fed7), SRAM clock buffers (2422e1e)
     - global route, stopped unconverged
     - -1.8 placed; -4.7 after the tree
     - -12 after the tree
     - -2.6 after the tree
     - not converged after about 100 extra iterations
     - not routed
     - 57,128 after the tree
     - 7,573
   * - 16
     - tile, review changes, M5 straps 0.216 um at 2.7 um
     - GDS, sign-off PASS
     - +2.1 (sign-off, capture)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 31,952
     - 4,444
   * - 21
     - top, 72 um spine, east-edge port registers (c00d1e9)
     - GDS, sign-off (FAIL)
     - -59.1 after global route; -32.8 (sign-off)
     - not recorded
     - -14.0 (sign-off, FF)
     - 0
     - 44 after 8 iterations
     - not recorded
     - not recorded
   * - 22
     - top, cluster port buffers in edge bands (2b36345 to 7b6b65e)
     - detailed route
     - -5.7 after global route
     - not recorded
     - -4.4 after global route
     - 0 (14.2% of tracks)
     - 34 after 8 iterations
     - not recorded
     - not recorded
   * - 23
     - tile, input margin (d2aad38)
     - GDS, sign-off PASS
     - +2.3 (sign-off, capture)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 32,436
     - not recorded
   * - 23
     - top, new tile (38b2357)
     - GDS before the ECO, sign-off (FAIL)
     - -154.2 after global route; -82.5 (sign-off)
     - -364.5 after global route
     - -43.4 after global route; -8.3 (sign-off, FF)
     - 0 (14.8% of tracks)
     - 95 after 8 iterations; 59 in sign-off
     - not recorded
     - not recorded
   * - 24
     - top, clock edits before the route, directory bands (e2f35ca)
     - GDS after the ECO, sign-off (FAIL)
     - -57.8 after global route; -29.6 (sign-off)
     - -75.9 after global route; -154.6 (sign-off, func)
     - -0.7 after global route; -19.0 (sign-off, FF)
     - 0 (14.5% of tracks)
     - 31 after 8 iterations; none after the ECO's route
     - 66,550 after global route
     - 8,549 after global route
   * - 25
     - top, run 24's fixes (3b35078)
     - ECO round 1, stopped
     - -47.8 after global route; -24.2 after the route; -9.5 after the first ECO repair
     - -848.6 after global route; -301.9 after the route
     - +3.3 after global route; -18.1 after the route
     - 0 (14.5% of tracks)
     - 57 after 7 iterations
     - not recorded
     - not recorded
   * - 26
     - tile, empty build (7cd01bb)
     - GDS, sign-off PASS
     - +18.8 (sign-off, func and capture)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 31,369
     - 4,479
   * - 26
     - top, DMA input registers by enable (5668d5e)
     - global route
     - -10.1 placed; -6.2 after the tree; -26.2 after global route (-213.1 before its repair)
     - -171.8 after global route
     - +5.3 after the tree; +2.1 after global route
     - 0 (14.72% of tracks)
     - not routed
     - 40,045 after synthesis
     - not recorded
   * - 27
     - top, run 26's global route routed in a new session (172f892, ECO 6da449e)
     - detailed route; ECO round 1
     - -29.0 after the route (extracted)
     - -227.5 after the route (27 endpoints)
     - -23.2 after the route (465 endpoints)
     - 0 (14.72% of tracks, run 26)
     - 51 after 7 iterations
     - 65,455 after global route
     - 8,499 after global route
   * - 28
     - top, ECO with the clock balance on the extraction (bf0a1b4, 863c5c7)
     - ECO round 2; round 3 failed at its start
     - 0.0 after the first ECO repair, in its own timing; -28.5 after round 1, -37.6 after round 2, extracted
     -
     - +5.1 after the first ECO repair, in its own timing; +0.5 after round 1, +5.1 after round 2, extracted
     - 0 (14.72% of tracks, run 26)
     - 1 after round 1's route, 0 after round 2's
     - 65,455 after global route, 39 added in the ECO
     - 8,499 after global route
   * - 29
     - tile, 45 ps cluster hold reserve (7804f30)
     - sign-off
     - +14.8 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 31,846 placed
     - 4,545.1 after global route
   * - 30
     - top, floorplan onward on run 29's views (c542ffd, fab2b93)
     - global route; detailed route not finished
     - 0.0 placed; -13.2 after the tree; -26.2 after global route
     - -590.0 after global route
     - -4.6 after the tree; +7.8 after global route
     - 0 (14.33% of tracks)
     - not routed
     - 63,202 after global route
     - not recorded
   * - 31
     - tile, mended RTL (71373ba)
     - sign-off
     - +12.6 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0
     - 33,114 placed
     - 4,709.4 after global route
   * - 31
     - top on run 31's tile views (a28f630 clock stage)
     - global route stopped with GRT-0116 after its timing repair
     - -1.7 placed; -17.5 after the tree; -190.9 at the global route before its repair
     - -31.7 after the tree
     - -18.6 after the tree
     - 0 before the repair (15.75% of tracks); congestion after it
     - not routed
     - 68,612 after the tree
     - 8,871.2 after the tree
   * - 32
     - tile, chains ordered by clock arrival (933fac0)
     - sign-off
     - +8.9 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 31,318 placed
     - 4,578.8 after global route
   * - 33
     - top on run 32's tile views, global route by resistance (b0feeca)
     - trial sign-off of the first ECO round
     - -1.1 placed; -53.5 after the tree; -1.7 after the global route's repair; -64.4 (trial sign-off)
     - -3.9 after the global route
     - +1.3 after the tree; +10.0 after the global route; -1.8 (trial sign-off, FF)
     - 0 (16.21% of tracks)
     - 45 after the detailed route; 0 after the ECO's first round
     - 69,862 after global route
     - 9,100.4 after global route
   * - 34
     - tile, R56 with age bits at every stage (04210a1)
     - sign-off
     - +11.7 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 32,580 after global route
     - 4,628.4 after global route
   * - 34
     - top on run 32's tile views, acknowledge block moved (218bf4d)
     - global route stopped before its repair
     - -27.6 placed; -8.7 after the tree
     - -13.5 after the tree
     - -14.7 after the tree
     - not converged after 100 iterations
     - not routed
     - 71,625 after the tree
     - 9,186.5 after the tree
   * - 35
     - tile, R56 with the age in the queue slots (a81fb6d)
     - sign-off, failed on one clock pin
     - +15.5 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - 32,804 after global route
     - 4,625.4 after global route
   * - 36
     - top, acknowledge block 90 um from the port column (947d2f2)
     - ECO round 1 stopped (EST-0104)
     - -27.3 placed; -62.8 after the tree; -8.8 after the global route's repair
     - -22.9 after the global route
     - -20.3 after the tree; -18.9 after the global route
     - 0 (16.38% of tracks)
     - 192 after the detailed route; 94 markers after the supply via removal
     - 73,447 after global route
     - 9,379.7 after global route
   * - 37
     - tile, every register on a leaf (d6a6de2)
     - sign-off
     - +21.8 (sign-off)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 31,763 placed
     - 4,627.2 after global route

RTL freeze and the second review
--------------------------------

The RTL was frozen at commit 3483484.
A second review of the plan worked six cases through it (R11 to R16 in the
Design review, section Second review), each run as a directed bench test on
the design as it stood.
Four needed RTL changes, at commits b5d7bb5 to b22fcb3:

- a queued transfer's region is guarded from its START by a cover register in
  the tile (R11);
- evict and invalidate acknowledge have their own channel from the cluster,
  ``cluster_ack_``, so a recall is answered while every request port is held
  (R16, which also closes the last case of R7);
- ``trst_n`` is synchronized into ``clk`` and blocks BIST start (R14);
- a store to a shared line asks the home for exclusive, as the protocol model
  does, where the RTL had granted it at once.

The other two cases held (R12, R13), and R15 is a rule for the home, which
the bench's home model now follows.
The RTL as of b22fcb3 became the freeze, and later changes need a reason from
a report, a review or a failing test.
Two such changes followed.
The clock-tree run 18 found that the received NoC flit was not registered at
the edge, as the specification asks (commit a147dc5, run 18).
Run 19's global route showed the region table's acknowledge queues shifting
all their slots on each grant, and they now read by pointer (commit 360fed7,
run 20).
Run 24's global route showed the region table's DMA input gate clocked
215 ps early, with its enable from ``dma_msg_valid`` missing setup (review
R26), and its registers now load by enable on the register tree (commit
5668d5e, run 26).
Five faults found after the freeze (R46 to R50) changed the RTL once more:
the evict order in the tile and the acknowledge channel of a disabled cluster
(commit e3b28a3), the recall queue (9f14c68) and the cover generations
(e79d9e3), each with bench cases that fail on the RTL before them.
A sixth (R56), an access held by the cover between queued regions of every
generation, changed the tile's replay queue and the region table's update
codes (commits 04210a1 and a81fb6d), with bench cases that fail on the RTL
before it.
Two changes of the region table for timing, which keep its function,
followed: each tile's cover and younger box widen a queued START against
their own registers (commit 4c4969e, with the ``region_widening`` case), and
the idle register's DMA input meets the AND of the local terms at the last
gate (598ef18). Neither reaches the tile.
The RTL as of commit 598ef18 is the current freeze.

Outlines
--------

With the tile at 54% utilization, the tile is 131.8 x 65.9 um (2:1) and the
top 623.7 x 207.9 um (3:1), with a 72.4 um spine, 6.0 um channels between
tiles, 39.3 um at each end and each tile row 1.89 um inside its die edge
(run 23).
Run 21's top was 615.6 x 205.2 um, with the tiles 0.54 um inside the edge and
no top buffer at the cluster ports.

The top's own logic is 2.5 times its estimate of about 16,000 cells (39,765
after run 24's synthesis).
The region table alone maps to about 16,000 cells (1,024 flops of channel
state, eight ARMED queues of up to 20 entries, the read-ahead scanners), and
the directory to about 12,800 (3,544 flops, most in the per-tile request
queues).
No function was cut to meet the estimate.

What was not run
----------------

No top layout on the current RTL has finished. The top's latest sign-off
figures are those of run 38's trial sign-off (ECO round 2 on run 36's route,
RTL 947d2f2, flow ea9e16a), which fails; the tile's are run 37's sign-off
(d6a6de2), which passes. The own checks on the top's netlists were last run
on run 24's top (scan-shift, bist-netlist, check-targets, handoff) and run 28's trial
(flat-sta).
