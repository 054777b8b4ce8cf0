Run 36: the top on the R56 RTL, the acknowledge block at its full spread
=======================================================================

Run 34's top met ``dma_ack_channel`` after the clock tree by moving the
acknowledge queues' registers east as a dense block, but its first global
route did not converge. Run 36 builds the top on the R56 RTL at commit
947d2f2, from synthesis, on run 35's tile views (whose LEF equals run 32's
and run 37's). The block moves at its full spread, and the first stage of
``trst_n``'s synchronizer into ``clk`` goes next to its pin, both held while
global placement runs again. Three placements were started, differing only
in how far the block's centre moves (``queue_offset``, from the port
registers' column at x = 619.6 um):

.. list-table:: Placement variants (flow constraints, 8 threads)
   :header-rows: 1

   * - variant
     - block centre
     - placement setup
     - clock tree setup after repair
     - worst path after the tree
   * - 36a, 90 um
     - (528.6, 112.4) um
     - -27.3 ps
     - -62.8 ps
     - region table update gate enable, tile 7
   * - 36b, 140 um
     - (478.6, 112.4) um
     - -8.8 ps
     - -114.2 ps (the repair's last line; stopped before its report)
     - region table update gate enable, tile 2
   * - 36c, 45 um
     - (573.6, 112.4) um
     - -3.2 ps
     - -114.2 ps
     - ``decision_tile[7]`` into ``guard_update_base``, through three hold
       buffers on the shared trunk

With the block nearer the region table (36b) or at the edge (36c), the tree's
repair left the region table's update paths to the tiles about 110 ps short:
the ``guard_update`` port registers are clocked 67 ps before the decision
registers, and the hold repair had put buffers on the decision registers'
shared trunk. 36b was stopped after its tree, 36c during its global route.
36a went on. After the tree no ``dma_ack_channel`` path was among the worst
in any variant (run 33: -53.5 ps on them).

Global route of 36a
-------------------

The first route needed 11 congestion iterations (run 33: 20, run 34: over
100) and ended with no overflow on 15.91% of tracks, in 5 min. Port clocks
gave 55 early port registers a clock buffer each and moved 41 late ones one
level up under 5 shared buffers. After the repair::

    stage grt
    setup_wns_ps -8.8
    setup_tns_ps -22.9
    hold_wns_ps -18.9
    utilization_pct 63.25

The worst setup paths are the register file's ``access_addr`` into
``first_channel`` (-8.8 ps) and the directory's ``to_send`` into
``dir_rsp_source`` (-7.2 ps). The hold misses are ten shift paths into the
SI pins of ``u_region_table.gen_tile[4].younger_base_q`` (-18.9 ps at FF),
which the route's hold repair (549 buffers) did not reach. There was no
overflow after the repair (16.38% of tracks).

On the route's estimates, ``trst_n`` into ``u_trst_sync.stage1`` reads
+52.2 ps at SS in reset capture with the first stage at (5.1, 49.4) um
beside the pin (run 33: -205.5 ps at sign-off).

Detailed route of 36a
---------------------

The detailed route ran on 36a's global route at 12 threads, with run 37's
tile views put in the build for the ECO (same LEF as run 35's). Its seven
iterations took 1 h 20 min (run 33: 1 h 12 min) and went from 34,864 to 192
violations (run 33: 32,737 to 45)::

    [INFO DRT-0199]   Number of violations = 192.
    supply vias removed at 100 supply markers: 111, kept beside an SRAM or a cut stack: 18, kept as rail arrays: 0
    route markers left: 94 (81 between signal wires), on 78 signal nets

Run 33 left 6 signal markers here. The ECO routes the nets at every marker
again.

ECO
---

The ECO's first round stopped in its first repair::

    port registers given a clock buffer: 45, moved one level up: 41, under 5 buffers
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 88 EST-0104

That is ``repair_design`` after the round's clock edits, the failure that
run 23 met and that the estimate from placement before the extraction is
read again was meant to clear. This round's clock edits are the first to
add shared buffers for late port registers (commit 68e3dc2), among them
registers that already hung under a buffer from the global route
(``noc_tx_flit[99]``, moved above ``clkbuf_port_56``). Whether those edits
cause it was not checked. The round has no result.

What was not run: an ECO round that ends, the final database and GDS,
sign-off of the top, and the own checks on the top.
