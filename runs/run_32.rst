Run 32: the tile's scan chains ordered by clock arrival
=======================================================

Run 31's tile met timing on the mended RTL but filled 57.0% of its frozen core
against the 54% target. Its final database held 5,244 hold buffers (382.3 um2,
4.6 points of utilization), 1,985 of them ending at a scan flop's SI pin: the
chains were stitched by place alone, and many shift paths ran from an
early-clocked flop into a late-clocked one.

Run 32 rebuilds the tile from its synthesis with one change (commit 933fac0).
Once the tree is built, each chain keeps its flops but visits them in 5 ps
buckets of clock arrival, latest first, each bucket up the west half of the
chain's strip and down the east half, and the chain file is written again.
On run 31's placed tile the clock stage then found 2,019 hold endpoints
instead of 2,967, with 5 ps buckets, and 2,303 with 10 ps buckets.

.. list-table:: Tile stages (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - run 31 (71373ba)
     - run 32 (933fac0)
   * - placement, setup
     - +19.3 ps
     - +19.3 ps
   * - clock tree, setup / hold, utilization
     - -3.4 ps / -43.9 ps, 56.82%
     - -3.5 ps / -44.0 ps, 55.33%
   * - global route, setup / hold, utilization
     - +0.9 ps / +10.0 ps, 57.03%
     - +0.2 ps / +10.0 ps, 55.45%
   * - detailed route
     - 48 min, 0 violations
     - 43 min, 0 violations
   * - final, setup / hold
     - +9.8 ps / +4.6 ps
     - +7.9 ps / +5.1 ps
   * - hold buffers in the final database
     - 5,244 cells, 382.3 um2 (1,985 ending at SI)
     - 3,443 cells, 251.0 um2 (1,037 ending at SI)
   * - utilization, final database
     - 57.0%
     - 55.4%

``make check-floorplan`` on the final database now passes (55.4% against 54%
within two points, chains of 668 and 669 flops), and ``make scan-shift`` and
``make reset-x-netlist`` pass with the reordered chains.

Sign-off
--------

The figures moved by more than the record's 2% (cell area and placed cells),
so the tile was signed off once, with ``--record`` (8 jobs, at commit
933fac0)::

    SIGNOFF PASS lsg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

It wrote run 32's row in ``runs/signoff.csv``. The lock check had nothing to
compare in the run's own checkout, as in run 31.

.. list-table:: Tile sign-off
   :header-rows: 1

   * - figure
     - run 31
     - run 32
   * - setup slack at SS, func and capture
     - +12.6 ps
     - +8.9 ps
   * - setup slack at SS, shift and reset capture (10 ns)
     - +8,768.5 ps
     - +8,759.6 ps
   * - hold slack at FF, every mode
     - +5.7 ps
     - +5.2 ps
   * - clock latency and skew at SS
     - 267.3 ps, 57.9 ps
     - 266.7 ps, 58.7 ps
   * - utilization
     - 57.0%
     - 55.4%
   * - placed cells
     - 33,114
     - 31,318
   * - power on the workload
     - 10.24 mW
     - 10.20 mW
   * - static IR drop
     - 0.42%
     - 0.43%
   * - coverage, lines / branches
     - 358 of 358 / 134 of 134
     - 358 of 358 / 134 of 134
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

What was not run
----------------

The tile's views from this database and a top built on them had not run when
this record was written; run 31's top (on run 31's views) is in its record.
