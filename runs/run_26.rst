Run 26: both levels from an empty build
=======================================

Run 26 rebuilds both levels from an empty build on a new machine, as
``make signoff`` does, with the tile's sign-off and own scripts run beside
the top's flow. Its changes over run 25:

- the tile's floorplan takes the frozen 131.76 x 65.88 um outline as fixed
  figures (53.6% planned) and its capture constraints hold ``rst_n``
  inactive (commit 05ddebd);
- the region table's DMA input registers load by enable on the register
  tree, where ``u_input_gate`` clocked them 215 ps early and its enable from
  ``dma_msg_valid`` missed setup at run 24's global route (review R26,
  commit 5668d5e). The top's bench, coverage and mutants pass on it at 100%
  (``signoff run --only bench,coverage,mutants``).

The tile
--------

The tile repeats run 23 exactly, at the same thread count: placement at
+2.5 ps, the ECO's final report at +1.6 ps of setup and +6.0 ps of hold with
three drivers swapped to SLVT, and a detailed route that ends with no
violation. That route took 1 h 53 min at 8 threads on this machine, where
run 23's took 47 min.

Its first sign-off failed two checks, both from the held reset in capture::

    fail: other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    fail excepted_endpoints: 4, recorded as 6 (within 0.02)
    fail exceptions: 9, recorded as 8 (within 0.02)

The crossing entry that covered the reset bypass in shift and capture now
has nothing to match, since capture holds ``rst_n`` and shift is not
searched, so it was removed (commit 7cd01bb). The second sign-off, with
``--record``, gave SIGNOFF PASS with 27 checks and renewed the tile's row in
``runs/signoff.csv``.

.. list-table:: Tile sign-off, run 26 (commit 7cd01bb)
   :header-rows: 1

   * - figure
     - run 23 (d2aad38)
     - run 26
   * - setup slack at SS, func / shift / capture
     - +18.8 / +47.0 / +2.3 ps
     - +18.8 / +47.0 / +18.8 ps
   * - hold slack at FF, every mode
     - +6.9 ps
     - +6.9 ps
   * - clock latency and skew at SS
     - 250 ps, 51 ps
     - 250.2 ps, 51.0 ps
   * - utilization
     - 54.6%
     - 54.6%
   * - power on the workload
     - 9.74 mW
     - 9.74 mW
   * - static IR drop
     - 0.39%
     - 0.39% (2.73 mV)

Capture gains 16.5 ps of setup because the reset is no longer timed there.
``make scan-shift``, ``make reset-x`` and ``make reset-x-netlist`` pass on
the tile.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - synthesis
     -
     -
     - 40,045 cells (39,779 before the RTL change)
   * - placement
     - -10.1 ps
     - -0.1 ps (before the tree)
     - worst from ``tracker_wait_ack`` into ``dir_rsp_addr``
   * - clock tree
     - -6.2 ps
     - +5.3 ps
     - registers balanced at 603.0 ps and tiles at 640.9 ps (SS,
       estimates); SLVT 3.2%

After the tree, repair started from -207.4 ps at a tree builder's copy of a
directory queue gate (``clone_1_u_directory.gen_queue[6]...u_gate.u_icg``),
a far sink 256 um from its gate's tap and chained from a higher level. Repair
took it to -6.2 ps. The worst paths are now the directory's response registers
(``tracker_wait_ack`` into ``dir_rsp_addr``) and the trackers' recall line,
and no DMA input path is among them.

The global route ran 19 extra iterations and left no overflow, on 14.72% of
the tracks (M2 22.5%, M4 22.5%, M6 13.8%). The routed balance read the
registers at 687.7 ps and the tiles at 692.7 ps, 5 ps apart where the plan
asks for 15 ps, so no delay buffer went in. Of the 245 port registers, mean
arrival 650.8 ps, one (``region_idle``, 43.8 ps late) moved one level up.

On the routed estimates, setup repair started from -213.1 ps on 1,812
endpoints (worst ``dir_rsp_type[14]``, the directory's response registers,
which read -4.9 ps after the tree) and ended with no violating endpoint on
its own estimate. Hold repair then started from -80.6 ps on 1,560 endpoints,
scan inputs first (``u_directory.tracker_sent[2]``), with a 10 ps margin, and
ended 9.9 ps inside the margin. After the incremental route the stage's own
report reads:

.. list-table::
   :header-rows: 1

   * - global route
     - run 24
     - run 25
     - run 26
   * - setup WNS
     - -57.8 ps
     - -47.8 ps
     - -26.2 ps
   * - setup TNS
     - -75.9 ps
     - -848.6 ps
     - -171.8 ps
   * - hold WNS
     - -0.7 ps
     - +3.3 ps
     - +2.1 ps
   * - SLVT
     -
     -
     - 3.8%

Every setup path under -2.5 ps runs from the trackers' ``to_send`` and
``tracker_wait_ack`` into the response registers ``dir_rsp_source`` and
``dir_rsp_addr`` (worst -26.2 ps, ``to_send[59]`` into
``dir_rsp_source[89]``). The global route took 2 h 5 min with its repair.

The start of that repair was traced on the unrepaired database, routed
again with the same settings in a session of its own. The worst path is
skew, not logic::

    759.3  759.3   clock network delay (propagated)       bist_enable/CLK
                  1690.5   data arrival time
    558.2 1501.2   clock network delay (propagated)       dir_rsp_type[14]/CLK
                  -218.6   slack (VIOLATED)

The launching register is clocked 759.3 ps after the edge and the response
register 558.2 ps after it, against a register mean of 687.7 ps, so 201 ps of
the cycle go to skew. The same shape showed after the tree on the placement
estimates, where ``tx_line_q`` was clocked 76 ps before ``recall_state``. The
clock tree's balance moved all sixteen gate groups one level up the tree in
each of its passes, since each read late by 21 to 133 ps, and a whole level
is a coarse step. On the routed estimates some gated registers then come
well before the mean: ``dir_rsp_type[14]`` is clocked through its response
gate. Which group each of the early registers belongs to was not read. The next run needs the gate groups balanced in finer steps
and checked again on the routed estimates, before repair has to cover the
skew with cells. The hold misses on scan inputs have the same cause from the
other side.

What was not run
----------------

On this machine the tile's detailed route took 2.4 times as long as run 23's,
and the top's global route with its repair 2 h 5 min, so the top's detailed
route, ECO and sign-off could not follow within the run's machine time. The
detailed route was started on the saved global route. The top's flat timing, boundary comparison, IR by layer and
own scripts on the final netlist were therefore not run, and the top's
sign-off figures stay run 24's.
