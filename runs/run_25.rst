Run 25: the top with run 24's fixes, stopped in the ECO
=======================================================

Run 25 takes the top from synthesis with the flow at commit 3b35078 and the
tile of run 23 (signed off at commit d2aad38). It is the first run with the
fixes that run 24's sign-off asked for:

- func, capture and bist take the setup paths from ``scan_in`` as false,
  since those modes hold ``scan_en`` low (commit 63490dc proves on the
  netlist that a scan input reaches only pins that ``scan_en`` selects);
- far sinks are chained from the tree buffer whose arrival suits them, late
  port registers move one level up the tree, and leaves drive at most 16
  sinks from BUFx8 or BUFx12;
- the ECO repairs in rounds, each timed on its own extraction, at most three;
- M8 and M9 straps at 10 um pitch and stronger SRAM straps (M5 0.216 um,
  M6 at 2.7 um);
- the top's detailed route stops after seven iterations (commit 12802f7).
  Its first route was stopped in iteration 7 at 42.7 GB with 57 markers, all
  on one stubborn region, and was started again with the cap.

The run stopped when its machine was shut down during the first ECO round's
detailed route. Its build was lost with the machine, so it has no sign-off
run, no final database and no picture. The figures below are from the
stages' own reports as they were read during the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - other
   * - placement
     - -6.3 ps
     -
     - -1.8 ps (before the tree)
     -
   * - clock tree
     - -4.1 ps
     -
     - -0.8 ps
     - 16 far sinks chained from higher levels; registers balanced at
       614.0 ps, tiles at 641.1 ps (SS, estimates)
   * - global route
     - -47.8 ps
     - -848.6 ps
     - +3.3 ps
     - 0 overflow on 14.52% of tracks; routed balance 688.2 ps for the
       registers and 709.3 ps for the tiles; two port registers buffered and
       none late
   * - detailed route
     - -24.2 ps (extracted)
     - -301.9 ps
     - -18.1 ps
     - 28,886 markers to 57 in seven iterations (58 min at 12 threads,
       23.1 GB); 102 supply vias removed at 56 markers, one signal marker
       left for the ECO
   * - ECO round 1, repair
     - -9.5 ps (9 endpoints)
     -
     - 122 hold buffers
     - 490 cells added, 24 resized, 4,629 nets routed again; stopped in
       detailed-route iteration 1 (15,445 markers after iteration 0)

After the detailed route, the worst hold paths ran from the directory's
``to_send`` state into ``dir_rsp_addr`` and from ``bist_enable`` into the
enable of a directory queue's clock gate.

What it showed
--------------

- The capped route ends with 57 markers in about an hour. Removing the
  supply vias beside 56 of them takes 102 vias out of the grid, which the IR
  figure of the next run must include.
- The ECO's first round recovered 14.7 ps of setup. Whether the later rounds
  meet timing was not seen.
- Sign-off, flat timing, IR and the own scripts were not run on run 25.
