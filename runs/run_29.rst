Run 29: the tile with the 45 ps cluster hold reserve
====================================================

Run 29 rebuilds the tile from its synthesis with the flow of commit 7804f30,
in a build of its own, so that the top's next build (run 30) places the
tiles from its views. Its one change over run 26 is the cluster inputs' hold
reserve: the tile's flow repairs them against -45 ps instead of -25 ps
(``set_input_delay -min -45`` in ``constraints/lsg_tile/flow.sdc``), since
flat timing reads cluster hold about 14 ps worse than the tile's view and no
balance of the two clock trees met both ends of the cluster window with
25 ps (review R31, ``doc/design_review.rst``). The tile's inputs are the same
at every commit up to the one that this record lands in.

The build started in one session and was carried to the next: its stages up
to the global route stood from the first, and the detailed route, which had
been stopped by the end of that session, ran again from the saved global
route.

Flow
----

.. list-table:: Stage figures (flow constraints)
   :header-rows: 1

   * - stage
     - run 26 (25 ps reserve)
     - run 29 (45 ps reserve)
   * - placement, setup
     - +2.5 ps
     - +2.5 ps
   * - global route, setup / hold
     -
     - -0.1 ps / +10.0 ps
   * - global route, cell area
     - 4,510.0 um2
     - 4,545.1 um2
   * - detailed route
     - 1 h 53 min, 0 violations
     - 1 h 50 min at 8 threads, 0 violations
   * - final database, setup / hold
     -
     - +2.8 ps / +5.7 ps

Sign-off
--------

``signoff run signoff/lsg_tile.toml -j 6`` on the final database gave::

    SIGNOFF PASS lsg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared the run with run 26's row of ``runs/signoff.csv``
and found every figure within 2%. A second run with ``--record`` (four jobs)
gave SIGNOFF PASS with the same figures and wrote run 29's row.

.. list-table:: Tile sign-off
   :header-rows: 1

   * - figure
     - run 26 (7cd01bb)
     - run 29 (7804f30)
   * - setup slack at SS, func / shift / capture
     - +18.8 / +47.0 / +18.8 ps
     - +14.8 / +47.1 / +14.8 ps
   * - hold slack at FF, every mode
     - +6.9 ps
     - +6.7 ps
   * - clock latency and skew at SS
     - 250.2 ps, 51.0 ps
     - 249.4 ps, 51.2 ps
   * - utilization
     - 54.6%
     - 55.0%
   * - placed cells
     - 31,369
     - 31,846
   * - power on the workload
     - 9.74 mW
     - 9.78 mW
   * - static IR drop
     - 0.39%
     - 0.39%
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The larger reserve cost 35 um2 of hold buffers at the global route and 4 ps
of setup at SS. ``make scan-shift``, ``make reset-x`` and ``make
reset-x-netlist`` passed on the final netlist (eight chains).

What was not run
----------------

The tile's views were written from this database, one corner a session, as
before, and run 30's top reads them. Whether the 45 ps closes flat cluster
hold is known only from ``make flat-sta`` on a top built with these views,
which had not run when this record was written.
