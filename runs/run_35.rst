Run 35: the tile with the cover age in the replay-queue slots
=============================================================

Run 34's tile met timing but not its area target: the two age bits that each
access carried through T0 to T3 and the replay queue cost 76 flops, and the
final database filled 56.05% of the frozen core. Run 35 rebuilds the tile
from its synthesis at commit a81fb6d, where only the four replay-queue slots
of a port count the narrowings, from the cycle in which their access parks
(review R56), and where the placement check grows the placed area by the
11.5% measured since the chains were ordered by clock arrival.

.. list-table:: Tile stages (flow constraints, 8 threads)
   :header-rows: 1

   * - stage
     - run 34 (04210a1)
     - run 35 (a81fb6d)
   * - synthesis
     - 26,304 cells, 5,427 flops
     - 26,203 cells, 5,387 flops
   * - placement, setup / utilization
     - +30.7 ps, 50.30%
     - +35.1 ps, 50.09%
   * - ``make check-floorplan`` at placement
     - 56.3% projected, fails
     - 55.9% projected, passes
   * - clock tree, setup / hold / utilization
     - -6.8 ps / -12.7 ps / 55.93%
     - -1.2 ps / -48.6 ps / 55.91%
   * - global route, setup / hold / utilization
     - +2.0 ps / +8.8 ps / 56.05%
     - -1.3 ps / +10.0 ps / 56.01%
   * - detailed route
     - 43 min, 0 violations
     - 39 min, 0 violations
   * - final, setup / hold (flow)
     - +0.7 ps / +6.5 ps
     - +10.0 ps / +3.7 ps
   * - hold buffers, final
     - 3,391 (247.2 um2)
     - 3,651 (266.2 um2)
   * - utilization, final (fill and decap left out)
     - 56.05%
     - 56.01%

The 40 flops saved were spent again on hold buffers: the tree's repair found
2,263 hold endpoints instead of 2,116 and the final database holds 260 more
buffers, so the final utilization is still 0.01 points outside the band of
two points about 54%. ``make scan-shift`` (8 chains of 673 or 674 flops) and
``make reset-x-netlist`` pass on the final netlist.

Sign-off (6 jobs, ``--record``, at a81fb6d) failed on one register::

    fail port_skew/func/SS/clk: 0.059704 ns (at most 0.04715), u_port_0.t1_exempt$_DFF_P_/CLK at 0.1997, mean 0.2594; 1 of 1398 port registers over
    SIGNOFF FAIL lsg_tile (not signed off): 25 passed; failed: clocks

The tree builder had hung ``u_port_0.t1_exempt`` on a branch net of port 0's
T1 gated tree (``clknet_2_1_0_u_port_0.t1_clk``) beside the buffers that the
branch drives, a buffer stage ahead of the leaves. Every other check passed:
setup +15.5 ps at SS, hold +6.5 ps at FF, 10.35 mW, mutants 28 of 30 and 20
of 20 on the bench of that commit. The clock stage now moves any register on
a branch net to the nearest leaf below it (commit d6a6de2); on run 35's tree
that rule picks exactly this register. Run 37 builds the tile again from run
35's placement with it.

Run 35's tile views served the top's placement and clock tree in run 36.
