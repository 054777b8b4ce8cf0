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
