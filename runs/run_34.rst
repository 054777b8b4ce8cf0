Run 34: both levels on the cover-age mend, and the acknowledge queues moved east
==============================================================================

Run 34 builds the tile and the top on the RTL that counts the cover's
narrowings for each access (commit 04210a1, review R56), each in a checkout
of its own. The tile was built from its synthesis. The top was built at
commit 218bf4d, with port_clocks.tcl from 68e3dc2, on run 32's tile views,
whose LEF equals run 34's byte for byte; its acknowledge queues were moved
east of the region table to meet ``dma_ack_channel``.

Tile
----

.. list-table:: Tile stages (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - run 32 (933fac0)
     - run 34 (04210a1)
   * - synthesis
     - 26,006 cells, 5,351 flops
     - 26,304 cells, 5,427 flops
   * - placement, setup / utilization
     - +19.3 ps, 49.7%
     - +30.7 ps, 50.30%
   * - clock tree, setup / hold
     - -3.5 ps / -44.0 ps
     - -6.8 ps / -12.7 ps
   * - global route, setup / hold / utilization
     - +0.2 ps / +10.0 ps / 55.45%
     - +2.0 ps / +8.8 ps / 56.05%
   * - detailed route
     - 43 min, 0 violations
     - 43 min, 0 violations
   * - final, setup / hold (flow)
     - +7.9 ps / +5.1 ps
     - +0.7 ps / +6.5 ps
   * - hold buffers, final
     - 3,443 (251.0 um2)
     - 3,391 (247.2 um2)
   * - utilization, final (fill and decap left out)
     - 55.45%
     - 56.05%

Its sign-off (8 jobs, ``--record``, at 04210a1) passed::

    SIGNOFF PASS lsg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +11.7 ps at SS, hold +7.7 ps at FF, 10.44 mW, and 27 of 30
mutants (20 of 20 control) on the bench of that commit, before the
cover-generation cases. Its clock insertion at SS is 259.9 ps (run 32:
273.9 ps).

The tile missed its area target. ``make check-floorplan`` projected 56.3%
from its placement (12% growth) and measured 56.05% on the final database,
against 54% with a band of two points. The CI step that holds the placed tile
to its targets would fail on it. The mend's two age bits at T0 to T3 and in
the queue cost 76 flops, and run 35 replaces the tile.

Top
---

.. list-table:: Top stages (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - run 33 (640940e)
     - run 34 (218bf4d)
   * - synthesis, own logic
     - 43,954 cells
     - 43,951 cells
   * - placement, setup / hold (ideal clock)
     - -1.1 ps / -8.5 ps
     - -27.6 ps / -8.5 ps
   * - placement, utilization
     - 62.26%
     - 62.48%
   * - clock tree, setup / hold
     - -53.5 ps / +1.3 ps
     - -8.7 ps / -14.7 ps
   * - clock tree, utilization
     - 62.85%
     - 63.10%

``port_registers.tcl`` moved the acknowledge queues' 1,122 registers (with
the arbiter's and the spare buffer's) as a block at half their spread::

    acknowledge queue registers moved east: 1122, from (429.5, 107.3) to (573.6, 112.4) um

After the clock tree no ``dma_ack_channel`` path was among the worst (run 33:
-53.5 ps on them). Placement's worst paths were the directory's request
queues (-27.6 ps), which the tree's repair met.

The global route did not converge. Its first route, before any repair, was
still running after 83 minutes, past its 100 congestion iterations, and had
taken the double spacing off two of the region table's gated clock nets to
ease congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_region_table.gen_tile\[0\].ahead_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_region_table.gen_tile\[4\].u_younger_gate.gated_clk

Run 33's first route had needed 20 iterations. A route of the same clock
tree with stock settings and 15 iterations took the double spacing off four
such nets. The pins of the placed top, counted in 10 um bins, show the cause:
the logic east of the region table was packed into the spine's middle rows
(110 to 124 signal pins a bin from x = 440 to 540 um, y = 90 to 120 um) and
left its lowest row empty, and the moved block added 70 to 123 pins a bin at
x = 570 to 610 um, where run 33 had almost none. The global route was stopped.
Run 36 moves the block at its full spread, less far.

What was not run: the top's detailed route, ECO, final and sign-off, and the
own checks on either level of run 34.
