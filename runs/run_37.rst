Run 37: the tile's tree with every register on a leaf
=====================================================

Run 35's tile failed sign-off only because the tree builder had hung one port
register on a branch net, 60 ps before the port registers' mean. Run 37
builds the tile again from run 35's placement at commit d6a6de2, whose clock
stage moves any register on a branch net to the nearest leaf below it::

    registers moved from branch nets to leaves: 1

.. list-table:: Tile stages (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - run 35 (a81fb6d)
     - run 37 (d6a6de2)
   * - placement
     - +35.1 ps, 50.09%
     - run 35's
   * - clock tree, setup / hold / utilization
     - -1.2 ps / -48.6 ps / 55.91%
     - -1.2 ps / -48.6 ps / 55.92%
   * - global route, setup / hold / utilization
     - -1.3 ps / +10.0 ps / 56.01%
     - +1.4 ps / +10.0 ps / 56.03%
   * - detailed route
     - 39 min, 0 violations
     - 46 min, 0 violations
   * - final, setup / hold (flow)
     - +10.0 ps / +3.7 ps
     - +11.1 ps / +1.3 ps
   * - hold buffers, final
     - 3,651 (266.2 um2)
     - 3,680 (268.3 um2)

Sign-off
--------

The figures moved by more than the record's 2% against run 32 (cells and
area), so the tile was signed off with ``--record`` (6 jobs, at commit
d6a6de2)::

    SIGNOFF PASS lsg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

It wrote run 37's row in ``runs/signoff.csv``.

.. list-table:: Tile sign-off
   :header-rows: 1

   * - figure
     - run 32 (RTL before R56)
     - run 37
   * - setup slack at SS, func and capture
     - +8.9 ps
     - +21.8 ps
   * - hold slack at FF, every mode
     - +5.2 ps
     - +6.3 ps
   * - port registers' clock spread at SS (limit 47.15 ps)
     -
     - 35.2 ps
   * - clock latency and skew at SS
     - 266.7 ps, 58.7 ps
     - 259.6 ps, 57.8 ps
   * - static IR drop, VDD / VSS
     - 0.43%
     - 0.33% / 0.31%
   * - power, workload at TT
     - 10.20 mW
     - 10.34 mW
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - cells placed, registers
     - 31,318, 5,351
     - 31,763, 5,387

``make scan-shift`` (8 chains of 673 or 674 flops) and ``make
reset-x-netlist`` pass on the final netlist. ``make check-floorplan`` passes
at placement (55.9% projected) and fails on the final database::

    utilization 56.0% at the final database, target 54% +-2.0
    FAIL utilization 56.0% is not within 2.0 points of 54%

The exact figure is 56.03%, 0.03 points outside the band. It is listed as a
miss. The tile's LEF equals run 32's byte for byte, and its views give 271.3
ps of clock insertion at SS (run 32: 273.9 ps).
