Run 39: both levels from an empty build, the region table's cover widened per tile
==================================================================================

Run 38's worst setup paths (-57.0 ps, 331 endpoints) and most of its route
markers lay in the region table's cover logic. Each tile's cover and younger
box loaded the selection of all eight tiles' registers by ``decision_tile``,
compared with the START's region, so every cover register's D input hung on
an eight-way selection and a comparator shared by all tiles, and the cover
registers of all eight tiles and their gated clocks met in one spot of the
route. Run 39 builds both levels from an empty build (``build`` in a folder
of its own) with three changes:

1. Commit 4c4969e. Each tile's cover and younger box widen a queued START
   against their own registers (``rtl/top/lsg_region_table.sv``, PER-TILE
   ACCOUNTING). ``decision_tile`` is one-hot (it is a shift of one by the
   message's tile field) and a tile's cover and younger box load on a START
   only when the decision is for that tile, so the values loaded are those
   of the selection. The COVER update still carries the selected range
   (``action_range``).
2. Commit 57e2245. ``tests/cases/run_region_widening.sh`` (run by
   ``make ci``) wraps the sign-off bench and compares every such load with
   the selection. A first version inside the bench failed the sign-off's
   design check (the bench may not reach inside the design) and its mutants
   did not build, so the comparison moved to the case.
3. Commit d711df1. After each supply via removal at route markers, every via
   of a core-grid stack that no chain of vias at its origin joins to the M2
   rail or the M7 strap is removed (``flow/lsg_top/supply_vias.tcl``).

The RTL change and its checks
-----------------------------

Run with Verilator from ``tests/cases/run_region_widening.sh`` at 57e2245::

    region_table: BENCH PASS; WIDENING 369 cover and 338 younger box loads on a START checked, 0 misses
    cover_generations: BENCH PASS; WIDENING 102 cover and 101 younger box loads on a START checked, 0 misses
    cover_liveness: BENCH PASS; WIDENING 25 cover and 24 younger box loads on a START checked, 0 misses
    narrowing_holds_younger: BENCH PASS; WIDENING 20 cover and 16 younger box loads on a START checked, 0 misses
    workload: BENCH PASS; WIDENING 16 cover and 8 younger box loads on a START checked, 0 misses
    region widening: PASS

On a copy of the RTL with the cover limit's ``!waiting[t]`` term removed,
``region_table`` and ``narrowing_holds_younger`` report misses (the others
pass the bench and report none); with the younger base's ``younger_empty[t]``
term removed, every run reports misses and the bench's own checks stop the
``region_table`` run. Both copies fail the case.

``signoff run signoff/lsg_top.toml --only design,bench,coverage,mutants -j 6``
at 57e2245 (outside the repository's folder, so the lock was not compared)::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed     (lines 99.869 %, branches 99.671 %)
    PASS  mutants      2 of 2 items passed     (30 of 30, control 20 of 20)

Synthesis of the top: 47,173 cells and 6,461.7 um2 (the RTL before the
change, synthesized at 730654e in a scratch build: 43,951 cells,
6,118.2 um2). The eight tiles' own comparators add 3,222 cells.

Tile
----

The tile's RTL did not change. From the empty build, ``make tile-final`` and
``make views`` (flow at 57e2245) and ``signoff run signoff/lsg_tile.toml -j 6``
gave SIGNOFF PASS with 27 checks passed, setup +21.8 ps, hold +6.3 ps,
26,203 cells after synthesis and 10.34 mW: run 37's figures, so the tile
repeats exactly. The lock was not compared there (the sign-off ran outside
the repository's folder).

Top placement
-------------

On the tile's final views::

    stage place
    setup_wns_ps -12.1
    setup_tns_ps -91.2
    hold_wns_ps -5.8
    utilization_pct 62.65

Run 36a's placement read -27.3 ps. The worst paths are now
``u_region_table.decision_tile[4]`` into ``action_range``, the selected range
that the COVER update carries; no cover or younger box register is among the
30 worst. A scratch placement on the tile's placement views (not kept) read
-8.9 ps with the directory's ``evict_pending`` into ``tx_line_q`` first and
``decision_descriptor`` into ``younger_limit_q`` at -2.0 ps.

Clock tree
----------

``make cts`` (flow at d711df1)::

    stage cts
    setup_wns_ps -87.8
    setup_tns_ps -146.0
    hold_wns_ps -4.6
    utilization_pct 63.18

The tree's repair left two endpoints far short, both the enable of a copy of
a tile's update clock gate that the tree builder placed beside its far
registers: ``decision_valid`` into
``clone_1_u_region_table.gen_tile[7].u_update_gate.u_icg/ENA`` (-87.8 ps) and
the same for tile 5 (-24.3 ps). Every other path reads -3.6 ps or better
(``decision_descriptor`` into ``cover_limit``, then ``action_range``); run
33's tree read -53.5 ps. Hold repair added 4,572 buffers (run 33: 5,912).

Global route
------------

The first route needed 24 congestion iterations (run 36a: 11) and ended
with no overflow on 16.95% of tracks (13 min 50 s); after the repair
(1,015 buffers for 591 slew and 5 capacitance misses, 1,126 cells resized
for setup, 243 hold buffers) the route again needed 19 iterations and ended
with no overflow on 17.16% of tracks::

    stage grt
    setup_wns_ps -76.6
    setup_tns_ps -938.5
    hold_wns_ps 9.9
    utilization_pct 63.37

The port clock pass gave 40 early port registers a clock buffer each (the
directory's ``rx_link_q``, 48 to 98 ps before the mean) and moved 31 late
ones one level up under 10 buffers. The update gate copies of the tree are
no longer among the 30 worst paths (the 30th reads -12.3 ps). The
worst path is new::

    dma_msg_valid (east edge, input delay 470 ps after the port clock's 644.2 ps)
      input1866 (621.2, 81.5) -> _54865_ NAND2 (620.9, 115.0) -> place29465
      -> wire34129 BUFx16f (559.3, 116.1) -> place29464 (408.0, 116.6), 134.4 ps
      -> four AND5 levels -> region_idle (408.2, 128.8), clocked at 535.6 ps
    slack -76.6 ps

``region_idle`` is the region table's idle register, whose next value is
the AND of ``!take`` (``take`` is ``dma_msg_valid`` and the ready register)
with eight local terms. Synthesis put the late ``take`` at the head of a
chain of four AND5 gates, so that it crosses all four after 210 um of wire,
and the register sits in the region table with a leaf 108.6 ps earlier than
the clock that the input delay counts from. The repair reported that it
could not mend it (RSZ-0062). The next paths are the cluster inputs into the
tiles (``cluster_req_valid``, ``cluster_req_addr``, ``cluster_req_cmd``,
-12 to -17 ps), which the ECO's extracted balance of the tile tree
weighs on the extraction. Neither was mended before the detailed route; the
first needs ``take`` at the last gate of the idle AND, which is not yet
made.

Detailed route
--------------

``make route`` on the global route (flow at d711df1, 12 threads): seven
iterations in 1 h 32 min (peak 24.9 GB), from 36,952 to 244 violations (run
36: 34,864 to 192). The supply via removal (``route_vias.tcl``)::

    supply vias removed at 77 supply markers: 120, kept beside an SRAM or a cut stack: 0, kept as rail arrays: 0, removed with their stacks: 171, removed as islands: 0
    route markers left: 138 (138 between signal wires), on 91 signal nets

The region table's old hot spot, (370 to 420, 60 to 90) um, holds 8 of the
244 entries. 194 lie in one strip 2 um wide, x = 607.4 to 609.3 um and
y = 115.3 to 124.8 um, 151 of them between signal wires (71 shorts, 65
end-of-line keep-outs, 27 cut spacing items and others; 88 on M4, 57 on
M3). That strip holds 239 cells, 214 of
them scan flops: 208 registers of the acknowledge queues
(``u_region_table.gen_tile[*].u_ack_queue``) and 6 of the spare channel.
The placement stage moves the queue block (1,122 registers) from its
centre, (401.1, 111.6) um, to (528.6, 112.4) um with its spread, and cuts
every register that would land east of 8 um short of the port column to
that line. On this RTL the global placement had spread the queues more than
83 um east of their centre, so those 208 registers were cut to one column,
and the block was held there while the rest was placed again. Commit
7d989fe compresses the block's east side to end at that line instead.

No via island was left by the removal (none was expected: on the floorplan
every via of a stack shares one origin, so the whole-stack rule removes
every via of a stack).

Grid trial on the route
-----------------------

The route's database (``5_2_route.odb``, supply vias removed) was taken
through ``flow/final.tcl`` and ``flow/gds.sh`` in a build of its own, with the
tile's sign-off copied in, and ``signoff run signoff/lsg_top.toml --only
grid,routing,lvs -j 4`` read::

    OPEN  grid         5 of 7 items passed
        fail connected/VDD: 38 pins and shapes are cut off: M5 (284.562um, 125.523um) - (284.926um, 125.577um), ...
        fail connected/VSS: 78 pins and shapes are cut off: M5 (218.898um, 69.093um) - (219.262um, 69.147um), ...

(routing and LVS were stopped before they ended, for the second trial
below.) Each piece is an M5 rectangle 0.364 x 0.054 um centred on a stack's
origin on a rail, for example (284.744, 125.55) um. On the floorplan every
stack of the core grid carries, besides its five vias, an M5 and an M6
patch that pdngen adds (wire shape DRCFILL), and removing the stack's vias
left them joined to nothing. This is the cause of run 36's and run 38's cut
pieces too. Commit 107abb6 removes, with the vias, every patch on a layer
that no via chain from the rail or the strap reaches. On the floorplan it
removes nothing; with one stack cut at M2-M3 and M6-M7, one at M3-M4 and one
removed whole, it removes 3 vias and 4 patches, and a second pass nothing.
On run 39's route it removes 112 patches and no via.

Second grid trial
~~~~~~~~~~~~~~~~~

The same route with the pass of 107abb6 applied, through the same final
stage, GDS and checks (the pass removed 112 patches and no via)::

    OPEN  grid         6 of 7 items passed
        fail connected/VSS: 4 pins and shapes are cut off: M5 (218.898um, 69.093um) - (219.262um, 69.147um),
          M5 (553.698um, 138.213um) - (554.062um, 138.267um), M6 (218.883um, 69.093um) - (219.277um, 69.147um),
          M6 (553.683um, 138.213um) - (554.077um, 138.267um)

VDD is in one piece. The four VSS patches belong to two removed stacks
within 2 um of a tile's edge, which the pass had skipped as if they were the
tiles' own grid. Commit 92de6de skips only stacks inside a tile (the SRAMs
keep their 2 um); on the floorplan test it still removes nothing from
intact stacks. The second trial's LVS read 23 shorts, at the route's
markers, as expected of a route before its ECO; its routing check had not
ended when the record was written.

Third grid trial
~~~~~~~~~~~~~~~~

Run 39's route with the pass of 92de6de (116 patches removed, no via), in a
build of its own, through the final stage and GDS, and ``signoff run
--only grid -j 4``::

    FAIL  grid         7 of 8 items passed
        fail pending/*: nothing fails under the pending row lsg_top:grid: remove the row

Both supplies are in one piece; the one failure is the pending row, which
stays, because no finished top layout holds the pass yet. IR drop was not
run on it.

Layout picture of the route: ``runs/route_top_39.png``.

Own checks on the RTL
---------------------

``make reset-x BLOCK=lsg_top`` on the RTL of 4c4969e (12.6 s): every control
output of ``lsg_top`` is known after reset. The checks on the top's netlists
(``scan-shift``, ``reset-x-netlist``, ``bist-netlist``, ``flat-sta``,
``boundary-sta``, ``check-targets``, ``handoff``) need its final database and
were not run.

Mend of the idle register's path (not in run 39's layout)
----------------------------------------------------------

Commit 598ef18 computes the AND of the idle register's local terms on a kept
net (``idle_local``) and ANDs ``!take`` with it at the register, so that the
late input meets the last gate. A scratch synthesis of the top with it
(outside run 39's build) gives ``AND3x1`` of the two ``take`` terms and
``idle_local`` into ``region_idle`` (47,387 cells). ``signoff run
signoff/lsg_top.toml --only design,bench,coverage,mutants -j 3`` passes on
it (coverage 99.869 % of lines and 99.671 % of branches, mutants 30 of 30 and
20 of 20), and so does ``tests/cases/run_region_widening.sh``. Run 39's
stages are on 4c4969e, so ``make`` on 598ef18 builds the top again from
synthesis; the path's slack with the change has not been measured.
