Run 33: the top on run 32's tile, with a global route by resistance and slack
==============================================================================

Run 31's top stopped in its global route (GRT-0116 after the timing repair)
and had been built on run 31's tile views. Run 33 builds the top from its
synthesis on the views of run 32's final tile (commit 933fac0, written one
corner a session at commit b53f646), in a checkout of its own at commit
640940e, whose global route routes every net again if the incremental route
after a repair ends congested. The tile was not built again: the top's
stages took its views, scan chain file and GDS from run 32's build.

.. list-table:: Top stages (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - run 31 (c6d5ee1, run 31's tile)
     - run 33 (640940e, run 32's tile)
   * - synthesis, own logic
     - 43,954 cells
     - 43,954 cells
   * - placement, setup / hold (ideal clock)
     - -1.7 ps / -10.5 ps
     - -1.1 ps / -8.5 ps
   * - placement, cell area and utilization
     - 8,128.0 um2, 62.28%
     - 8,106.1 um2, 62.26%
   * - clock tree, setup / hold
     - -17.5 ps / -18.6 ps
     - -53.5 ps / +1.3 ps
   * - clock tree, hold buffers
     - 5,788
     - 5,912
   * - clock tree, utilization
     -
     - 62.85%

The clock stage's setup repair started from -229.3 ps (1,939 endpoints) and
stopped at -55.2 ps. Its worst path runs from the region table's
acknowledge queue of tile 0 (``head_valid``, at x = 365 um) through the
round-robin grant and the channel multiplexer into ``dma_ack_channel``,
whose registers stand at the east edge (x = 619 um) beside their ports: the
path crosses 250 um with its fan-in spread from x = 208 to 560 um, and the
edge registers are clocked 105 ps before the queue (552.5 against 657.1 ps).
It was -17.5 ps on run 31's tree, whose placement differed only through the
tile's timing views.

First global route
------------------

The global route had no overflow before its repair (15.94% of tracks), and
neither incremental route after a repair ended congested, so the new full
route was not needed. The repair left setup far from met::

    stage grt
    setup_wns_ps -106.8
    setup_tns_ps -4582.3
    hold_wns_ps 5.4

On the route's estimates before any repair, setup read -383.0 ps (TNS
-119,637 ps). The worst path after repair ends at ``u_tile_3/tile_enable``
(the CONTROL bit gated by the BIST lockout), and its last net takes 311.6 ps
with a 937 ps slew at the tile pin::

     1   59.3   35.8  174.8 1183.2 v wire28698/Y (BUFx16f_ASAP7_75t_SL)
                937.3  311.6 1494.7 v u_tile_3/tile_enable (lsg_tile)

Its repeater stands at (349.5, 139.3) um, under tile 2, and the pin at
(465.3, 140.1) um on tile 3's spine edge, 116 um away. The net's guides run
west to x = 314 um, up the channel between tiles 1 and 2 on M3 to the die's
north edge band at y = 206 um, east along it on M4 and M2, down the channel
between tiles 2 and 3, and along the row under tile 3 to the pin: about
340 um. The horizontal tracks in the rows under the tiles' spine edges are
the crowded part of the top, and the route took the edge band rather than
share them. The rest of the worst paths are the BIST controls (``bist_enable``
into the directory SRAMs' address multiplexers and the request queues' entry
gates, -40 to -62 ps; ``bist_lockout`` and ``ports_closed`` into the tiles),
long nets that the route put on M2 and M3.

Its detailed route was started, then stopped after its first iteration,
once the experiment below had shown a better route.

Global route by resistance and slack
------------------------------------

The global router can choose each net's layers by their resistance
(``-resistance_aware``) and give the worst part of the nets by slack first
claim in its congestion iterations (``-critical_nets_percentage``). On run 33's
clock tree, before any repair, on the route's own estimates (3 threads):

.. list-table:: Global route of run 33's clock tree, before repair
   :header-rows: 1

   * - figure
     - stock options
     - ``-resistance_aware -critical_nets_percentage 10``
   * - setup WNS / TNS at SS
     - -383.0 ps / -119,637 ps
     - -28.3 ps / -4,308 ps
   * - ``u_tile_3/tile_enable``
     - -216.8 ps
     - +165.9 ps
   * - M6 / M7 used
     - 15.20% / 0.61%
     - 18.61% / 3.23%
   * - tracks used, overflow
     - 15.94%, 0
     - 15.69%, 0

Each option alone, on the same tree: ``-resistance_aware`` gave the same
figures as both together (-28.3 ps, 15.69% of tracks), and
``-critical_nets_percentage 10`` the same as the stock route (-383.0 ps,
15.94%). The whole gain is the layer assignment by resistance; the second
option changed nothing here and stays in the flow only because the runs below
were built with it.

Commit 9318c24 gives both options to every route of the top's global route
stage and of its ECO; the tile keeps the stock route, on which it passed.

Second and third global routes
------------------------------

The second route (commit 9318c24) stopped in the first incremental route
inside ``repair_design``, with the options still set::

    [ERROR GRT-0183] Net _06138_: heap underflow during 3D maze routing.

Commit 9bc269a restores the router's stock settings after each full route,
so that the incremental routes of the repairs run as before. The third route
then repaired 543 slew misses with 977 buffers, but its timing repair
started from -180.7 ps (1,903 endpoints): the nets that ``repair_design``
had buffered were routed again on the stock layers. It was stopped there.
Commit b0feeca routes every net again with the options after
``repair_design`` and before the timing repair, so that the timing repair
sees the layers that the detailed route will follow.

Fourth global route
-------------------

The fourth route (commit b0feeca) on the same clock tree repaired 543 slew
misses with 977 buffers, routed every net again by resistance (16.21% of
tracks, no overflow), and its timing repair then started from -434.0 ps on
877 endpoints (the worst an acknowledge queue's ``head_valid``) and met setup
on all of them with 92 buffers and 381 resized cells, and hold with 231
buffers. After the incremental route of those changes::

    stage grt
    setup_wns_ps -1.7
    setup_tns_ps -3.9
    hold_wns_ps 10.0
    utilization_pct 63.03

.. list-table:: Top global route after its repair (flow constraints)
   :header-rows: 1

   * - figure
     - run 30 (fab2b93, RTL before the mends)
     - run 33, first route (640940e)
     - run 33, fourth route (b0feeca)
   * - setup WNS / TNS at SS
     - -26.2 ps / -590.0 ps
     - -106.8 ps / -4,582.3 ps
     - -1.7 ps / -3.9 ps
   * - hold WNS at FF
     - +7.8 ps
     - +5.4 ps
     - +10.0 ps
   * - tracks used, overflow
     - 14.33%, 0
     - 15.94%, 0 (before repair)
     - 16.21%, 0
   * - M6 / M7 used
     -
     - 15.20% / 0.61% (before repair)
     - 17.50% / 2.92%
   * - cells, cell area, utilization
     - 63,202, 8,232.0 um2
     - 70,720, 9,149.1 um2, 63.07%
     - 69,862, 9,100.4 um2, 63.03%
   * - SLVT share
     - 3.7%
     - 4.9%
     - 4.0%

The worst path left runs inside the directory's trackers (``evict_pending``
into ``tx_sharers_q``, -1.7 ps), then three region table paths of the
cover's younger generation (-0.9 to -0.4 ps). The detailed route started on
this database.

Detailed route
--------------

The detailed route ran its seven iterations at 12 threads in 1 h 12 min
(24.5 GB at its peak), from 32,737 violations to 45::

    32737, 8259, 7255, 681, 164, 70, 45

The route's via stage removed 66 supply vias at 38 supply markers, none
beside an SRAM or a cut stack, and left 6 markers between signal wires on 7
nets, which the ECO's first round routes again::

    supply vias removed at 38 supply markers: 66, kept beside an SRAM or a cut stack: 0, kept as rail arrays: 0
    route markers left: 6 (6 between signal wires), on 7 signal nets

ECO, first round
----------------

On the route's own extraction (flow constraints), before the ECO::

    stage eco_before
    setup_wns_ps -48.0
    setup_tns_ps -447.3
    hold_wns_ps -13.0

The clock edits of the first round moved no port register (245 registers,
mean arrival 588.4 ps) and put one delay buffer in front of the top
registers' tree, which took the cluster inputs from 42.8 ps of setup and
21.6 ps of hold to 30.1 ps and 24.3 ps. The repair then fixed 56 slew misses
with 35 buffers. Its hold repair reported -10.9 ps on 179 endpoints at its
start (the worst ``u_tile_2/dir_rsp_addr[2]``) and +0.4 ps at its end,
inserting no buffer by its own log; the round's check on its extraction
decides. Its
setup repair left -51.4 ps on five endpoints, all ``dma_ack_channel`` (TNS
-169.5 ps from -438.1 ps): the worst path starts at tile 1's acknowledge
queue (``read_pointer``), as the clock tree's did.

This path is the top's hardest. The eight acknowledge queues and the
round-robin grant stand near x = 365 um (run 33's clock tree), the channel
multiplexer's gates spread from x = 208 to 560 um, and the port registers
stand at the east edge beside their ports (x = 619 um). The edge's port
registers are clocked from a branch near the root, 105 ps before the queues
on the clock tree's estimate. No fix is made in this run; candidates are a
placement that pulls the grant and multiplexer to the edge, or an earlier
clock for the queues' and grant's registers, which are not port registers.

The round added 227 cells, resized 68, and routed 3,322 nets again.

Trial sign-off of the first ECO round
-------------------------------------

The round's own check, on its extraction (flow constraints)::

    round 1
    setup worst slack -64.4 ps
    hold worst slack -3.0 ps
    slew violations 26
    capacitance violations 0
    fanout violations 0
    route markers left 0

To see every class on the mended design within the session, the ECO stage
was stopped once this round had written its stamp, before its second round
(which would have repaired the 26 slew pins). The round's database was taken
through ``flow/final.tcl`` and ``flow/gds.sh`` in a build of its own, at
commit b0feeca, and signed off as a trial
(``signoff run signoff/lsg_top.toml -j 12``). It is a trial: its final
database was not made by the flow's ECO stage.

.. list-table:: Trial sign-off of run 33's first ECO round (commit b0feeca)
   :header-rows: 1

   * - check
     - result
   * - size, placement, structure, crossings, grid, bench, design, coverage, equiv, gatesim, parasitics, macros, rtl, corners, power, lvs, mutants
     - pass
   * - slack
     - setup -64.4 ps at SS in func and capture (48 endpoints, 694.8 ps in all), all from the region table's acknowledge queues into ``dma_ack_channel``; -64.4 ps in bist (35 endpoints); hold -1.8 ps at FF in every mode (``bist_expect[4]`` into ``u_way_3``'s ``wd_in[4]``, 2 endpoints, 2.8 ps in all); in reset capture also ``trst_n`` into ``u_trst_sync.stage1``, -205.5 ps at SS and -24.7 ps at TT
   * - electrical
     - 26 pins over the slew limit at SS (19 at TT, 17 at FF) in every mode, the worst ``u_tile_7/window_base[2]`` at 990 ps against 320 ps
   * - ir
     - VDD 1.46%, VSS 1.60% against 1.8% (run 28: 1.70% and 1.90%); the check fails only because the pending row ``lsg_top:ir`` has nothing left to hold open
   * - routing, drc
     - pass (the deck ran on 265 of the die's 1,323 windows, as it draws them)
   * - clocks
     - 8 clock pins over 60 ps of slew at TT in every mode, worst ``u_region_table.input_tile[3]``'s flop at 88.1 ps (run 28: 43 pins, worst 128.8 ps)
   * - levels, goals
     - pass
   * - record
     - open: no passing top run to record
   * - power on the workload
     - 137.19 mW (run 28's trial: 54.7 mW; the difference was not analysed)

Its verdict::

    SIGNOFF FAIL lsg_top (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The reset capture miss is a fault of the constraints, not of the layout.
``trst_n`` reaches ``clk`` only at ``u_trst_sync``, and in reset capture its
test budget counts from ``tck``, so ``crossings.sdc``'s 943 ps bound from
``tck`` into ``clk`` left 566 ps from the port to the synchronizer, where
func allows the whole 943 ps from the port. Commit e55b077 timed that path
from ``clk`` with the test inputs' budget at the 10 ns period, by a false
path from ``tck`` through ``trst_n`` to the synchronizer, a second input
delay from ``clk``, and a false path from ``clk`` through ``trst_n`` to
``tck`` and ``reg_clk``. (A first version without the last exception moved
the miss to the TAP's registers, -716.6 ps at SS.) On the trial database,
sign-off's slack and crossings groups passed with it. The CI's early
sign-off of the top on its synthesized netlist then failed::

    FAIL  constrained  39 of 40 items passed, 73 s
            fail crossings/reset_capture: clk to tck: no bound on the paths to bist_diagnosis_mode$_SDFFE_PP0P_/D, bist_start_request$_SDFFE_PP0P_/D and 21 more; tck to clk: no bound on the paths to u_trst_sync.stage1$_DFF_P_/D
    FAIL  exceptions   2 of 3 items passed, 73 s
            fail paths: 2 of 25 exceptions match no path in any mode: set_false_path at constraints/lsg_top/reset_capture.sdc:32, set_false_path at constraints/lsg_top/reset_capture.sdc:35

The false paths left crossings without a bound, so commit 6f8c1bb reverts
the mend, and the miss stays open (``signoff/pending``). A mend has to bound
the path from ``trst_n`` to ``u_trst_sync`` at the shift period without a
false path, for example by a bound on that path alone in reset capture.

.. figure:: route_top_33.png

   The top of run 33's trial: the first ECO round's database after the
   final stage (``flow/image.tcl`` at half a micron a pixel, M2 to M7 shown).

What was not run
----------------

The ECO's second and third rounds, a final database made by the flow's ECO
stage, ``make flat-sta``, ``make boundary-sta``, ``make bist-netlist``,
``make scan-shift``, ``make reset-x-netlist``, ``make check-targets`` and
``make handoff`` on run 33. The dma_ack_channel path and the slew pins are
not mended.
