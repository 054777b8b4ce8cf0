Run 31: the mended RTL, the tile rebuilt and signed off, the top started again
==============================================================================

Run 31 rebuilds both levels from an empty build on the RTL mended for five
faults (review R46 to R50, ``doc/design_review.rst``). Run 30's build, whose
detailed route was running at the end of its session, did not carry over to
this machine, so the top had to start again from its synthesis anyway.

RTL and bench
-------------

The five mends, each with the bench case that failed before it and passes
after it:

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - bench
   * - R46, an evict overtaken by a later load of its line
     - a load or store leaves T3 for the redirect FIFO or the replay queue
       only after the evicts that other ports and the acknowledge channel
       held at its T0 (e3b28a3)
     - ``directory`` (``evict_order``)
   * - R47, a cover kept while the DMA queue never empties
     - two cover generations per tile in the region table (e79d9e3)
     - ``region_table`` (``cover_liveness``)
   * - R48, a waiting recall blocking the receive buffer
     - a recall queue of four entries beside the receive buffer (9f14c68)
     - ``directory`` (``recall_block``)
   * - R49, a disabled cluster unable to acknowledge
     - the acknowledge channel follows the BIST lockout, ``ports_closed``
       (e3b28a3)
     - ``registers`` (``disabled_ack``)
   * - R50, no pattern can test the resets
     - a ``reset_capture`` mode at the shift period at both levels (fb46493,
       71373ba)
     - sign-off in ``reset_capture``

The sign-off bench takes at most twelve runs, so the new tests run inside the
``region_table``, ``directory`` and ``registers`` runs after a core reset.
With the bench of commit 0497982 on the RTL before the mends, those three runs
failed::

    fail run/test=region_table: ... one of two queued channels armed: load between the two regions: port 0.2 has 1 accesses waiting for the local store, expected 0
    fail run/test=directory: ... grant exclusive of line 0190043 to cluster 1 while clusters 00000001 still hold it
    fail run/test=registers: ... disabled acknowledge: cluster 5's store of line L not granted 3000 cycles after cluster 3 presented its acknowledge

A review of the mends by reading and by hand-made mutants (R51 to R55) found
no fault of the design, four bench cases that did not exercise a part of the
mends, and the tile's reset exceptions still applied in ``reset_capture``.
Each bench gap got a case that fails on its mutant, and the tile's reset
constraints now apply by mode. The mutant run then left two survivors at the
top (an inverted UNCOVER decode and bit 1 of a T1 evict count), and two more
cases caught them. At commit a0f5463 the top's mutant run catches 30 of 30
and 20 of 20, and the tile's 29 of 30 and 20 of 20, the survivor being the
reset of entry 4's acknowledge state that ``make formal-reset`` shows to be
equivalent.

.. list-table:: Synthesis
   :header-rows: 1

   * - level
     - before the mends (5668d5e)
     - run 31
   * - tile cells, flops
     - 24,967, 5,156
     - 26,006, 5,351
   * - tile cell area
     - 3,498.9 um2
     - 3,629.5 um2
   * - top cells (own logic)
     - 40,045
     - 43,954

The evict counts cost 195 flops and about 1,000 cells in the tile, and the
second cover box about 3,500 cells at the top.

Tile
----

The tile's first two starts were stopped at their detailed route, each time
for a change of its constraints (the reset constraints by mode after the
review, then the reset bound). At the first global route the flow read
-36.2 ps of hold from ``rst_n`` into the reset synchronizer and could not pad
it, because the functional bound counted the spine budget from the reference
register's clock and left the path 37 ps in all, while the first stage is
clocked 51 ps after that register. Counted from the clock's source, the bound
leaves the intended 377 ps, and the third start met the hold.

.. list-table:: Tile stages at commit 71373ba (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - utilization
   * - placement
     - +19.3 ps
     - -30.5 ps (ideal clock)
     - 49.7%
   * - clock tree
     - -3.4 ps
     - -43.9 ps
     - 56.8%
   * - global route
     - +0.9 ps
     - +10.0 ps
     - 57.0%
   * - detailed route
     - 0 violations after 48 min
     -
     -
   * - final
     - +9.8 ps
     - +4.6 ps
     - 57.0%

Sign-off
--------

``signoff run signoff/lsg_tile.toml -j 8`` on the final database, with the
bench of commit c6d5ee1, passed 26 checks and failed only record, whose
figures had moved with the design::

    fail cell_area_um2: 4678.2, recorded as 4514 (within 90.3)
    fail synth_cells: 26006, recorded as 24967 (within 499)
    fail timed_endpoints: 44263, recorded as 32027 (within 641)
    fail power_mw: 10.241, recorded as 9.7844 (within 0.196)

The timed endpoints grew with the new mode. A second run with ``--record``
and the bench of commit a0f5463 (8 jobs, about 12 minutes) gave::

    SIGNOFF PASS lsg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

and wrote run 31's row in ``runs/signoff.csv``. Its lock check had nothing to
compare in the run's own checkout; the same limits passed the lock check in
the project's checkout. Coverage read 358 of 358 lines and 134 of 134
branches.

.. list-table:: Tile sign-off
   :header-rows: 1

   * - figure
     - run 29 (7804f30)
     - run 31 (71373ba)
   * - setup slack at SS, func / capture
     - +14.8 / +14.8 ps
     - +12.6 / +12.6 ps
   * - setup slack at SS, shift / reset capture
     - +47.1 ps / no such mode
     - +8,768.5 / +8,768.5 ps (10 ns period)
   * - hold slack at FF, every mode
     - +6.7 ps
     - +5.7 ps
   * - clock latency and skew at SS
     - 249.4 ps, 51.2 ps
     - 267.3 ps, 57.9 ps
   * - utilization
     - 55.0%
     - 57.0%
   * - placed cells
     - 31,846
     - 33,114
   * - power on the workload
     - 9.78 mW
     - 10.24 mW
   * - static IR drop
     - 0.39%
     - 0.42%

``make scan-shift``, ``make reset-x`` and ``make reset-x-netlist`` pass on
the final netlist (eight chains of 668 or 669 flops). ``make check-floorplan``
on the final database fails on utilization, 57.0% against 54% within two
points: the mends' cells in the frozen outline. It passes at placement, where
the projection reads 55.7%.

Top
---

The top is built again on run 31's tile views, with the flow of commit
a28f630 onward. On a trial clock tree of the mended RTL (the clock stage up
to its balance, on views of the placed tile), 85 clock pins read more than
60 ps of slew at TT on the placement estimate: the register port's flops up
to 103 ps behind ``reg_clk`` buffers 65 to 81 um away, leaves that spanned up
to 67 um, and the directory queues' gates up to 124 ps on shared taps. After
the tree, ``flow/lsg_top/leaf_split.tcl`` moves each such driver to the centre
of its registers and gives wide groups copies fed from the same input (47
nets, 98 more buffers), and each gate tap drives at most eight gates within
20 um. The same trial tree then read no register or gate clock pin over
60 ps (worst 33.2 ps); only the tiles' pins exceeded it, because views of a
placed tile carry no clock tree.

.. list-table:: Top stages on run 31's tile views (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - run 30 (RTL before the mends)
     - run 31
   * - placement, setup / hold
     - 0.0 ps / -0.2 ps
     - -1.7 ps / -10.5 ps (ideal clock)
   * - placement, cell area and utilization
     - 7,462.2 um2, 61.76%
     - 8,128.0 um2, 62.28%
   * - clock tree, setup / hold
     - -13.2 ps / -4.6 ps
     - -17.5 ps / -18.6 ps
   * - clock tree, hold buffers
     - 4,085
     - 5,788
   * - far clock sinks chained
     - 15
     - 12

The clock stage counted 18 obstructions, as it should, moved the drivers of
86 clock nets and added 166 buffers for the split. Its worst setup path is a
region table acknowledge queue into ``dma_ack_channel`` (-17.5 ps), and its
worst hold path the lockup latch into ``tdo``'s shift flop (-18.6 ps); the
repairs of the global route come next. On the tree's own database, with the
final tile views at TT and the placement estimate, no clock pin reads more
than 60 ps: the tiles' pins 50.1 to 50.8 ps, and no register over 34.4 ps.
Run 28's trial, on the extraction, had 43 pins over.

The global route had no overflow before its repair (15.75% of tracks, run
30: 14.33%)::

    Total          8457465       1332110           15.75%             0 /  0 /  0

Its repair of slew and capacitance (882 buffers on 492 nets) routed again
without overflow. Its timing repair started from setup -190.9 ps (1,357
endpoints) and hold -122.7 ps at ``tdo``'s shift input (1,490 endpoints), and
the incremental route after it stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage wrote no congestion report before it stopped, so where the
congestion lies is not known. A second run of the stage with the
congestion allowed, to write that report, had not finished when this record
was written.

What was not run
----------------

The top's stages after its global route, its sign-off, ``make flat-sta``,
``make boundary-sta``, ``make bist-netlist`` and ``make handoff`` on the
mended RTL had not run when this record was written. The repeaters that the
top's repairs legalize into the die's edge rows (run 28) are not addressed;
the trial placement had 6 of them.
