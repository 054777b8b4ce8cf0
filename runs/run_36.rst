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

The ECO's first round was started four times on 36a's detailed route; the
flow was mended after each of the first three stops.

1. Commit 947d2f2. The round stopped in its first repair::

       port registers given a clock buffer: 45, moved one level up: 41, under 5 buffers
       extracted balance with a delay buffer in front of clkbuf_pad_0: cluster inputs 22.6 ps of setup, 33.0 ps of hold (...)
       extracted balance: the last delay buffer taken out again
       extracted balance: 0 delay buffers added
       [ERROR EST-0104] inconsistent parasitics state
       Error: eco.tcl, 88 EST-0104

   The extracted balance tried one delay buffer, took it out again, and,
   having kept none, skipped the estimate from placement and the second
   reading of the extraction that follow its edits. Run 33's round kept one
   buffer and so made them. Commit 8fea3c7 makes them after any edit; with
   it the same round went through all of its repair (second start).

2. Commit 8fea3c7. The repair ended, and the detailed route stopped before
   routing::

       [ERROR DRT-0222] Pin clkbuf_port_55/Y is not visited by any guide

   for ``clkbuf_port_55`` to ``_59``. These are the five shared buffers that
   the global route stage's port clock pass had made for 41 late port
   registers (``region_idle`` and ``noc_tx_flit[87]`` to ``[126]``). On the
   extraction the registers were still 39 to 78 ps late, and the round's
   pass moved each group again, under a new shared buffer on the same net as
   the old one, which kept no load; the global route gives such a net no
   guide. Commit 0f8c84e leaves a register that already hangs under a shared
   port buffer where it is and removes a leaf buffer that keeps no load.
   Neither changes the global route stage: no register hangs under a port
   buffer before its pass, and its pass emptied no leaf (its route had no
   such error).

3. Commit be99dda, with the route of the changed nets in a script of its own
   (``flow/lsg_top/eco_route.tcl``), run again by ``eco.sh`` on a stop at a
   pin without an access point. The repair (521 cells added, 122 resized,
   8,609 nets routed again) took 3.5 min. Both route attempts stopped 8 min
   into the detailed route's first iteration at the same pin::

       [ERROR DRT-1231] Pin u_region_table.u_channel_state.selected\[51\]$_DFF_P_/SE does not have access point

   a register that the repair had not moved, with no new cell within 2 um of
   it along its rows.
   The second attempt had removed the wires of the 42 nets at that cell and
   beside it first. The third attempt was stopped.

4. Commit c2d5cf9. The route script also moves a cell at such a pin by
   the nearest free offset of one or two sites along its row. The run was
   given the pin of the third start's stops at its first route attempt (a
   file written once the repair's stamp appeared), to save the attempt that
   would have stopped there again::

       eco route: u_region_table.u_channel_state.selected\[51\]$_DFF_P_ moved by -1 sites
       eco route: 1 pins without an access point before, 42 nets at them and beside them routed again

   The detailed route got past that pin. Its seven iterations took 1 h 13 min
   at 12 threads (31,450, 3,471, 2,608, ... 50, 21 violations), and left::

       supply vias removed at 16 supply markers: 32, kept beside an SRAM or a cut stack: 0, kept as rail arrays: 0
       route markers left: 5 (5 between signal wires), on 8 signal nets

   The round's own check, on its extraction (flow constraints)::

       round 1
       setup worst slack -1020.2 ps
       hold worst slack -9.5 ps
       slew violations 130
       capacitance violations 4
       fanout violations 0
       route markers left 5

   The worst setup endpoints are the ``guard_update_limit`` port registers
   (-1020.2 ps at ``[202]``, -739.4 ps at ``[170]``), and the worst hold
   endpoints are the SI pins of ``u_region_table.cover_base`` (-9.5 ps).
   Setup was -51.6 ps before the round, so the round broke those paths.
   The stage went on to its second round, which was stopped by the end of
   the session before it ended.

5. Cause of the -1020.2 ps, read on the round's database and extraction.
   The worst path runs through two repeater nets, ``net26775`` and
   ``net23695``, with 402 ps and 466 ps of wire delay at SS; their
   extracted capacitance was 22.5 fF and 17.8 fF on the route and 80.9 fF
   and 76.9 fF on the round, with the same cells at the same places
   (``net23695`` spans 68 um). Of the 70,228 nets in both extractions, 30 grew by more than
   20 fF, the worst by 67.3 fF; they are repeater nets of the region table
   and the nets from repeaters to ``u_tile_3``'s and ``u_tile_7``'s window
   pins, whose pins are most of the 130 slew pins. The global route of the
   changed nets (8,609 routed) was run again on the round's unrouted
   database, and ``report_wire_length -global_route`` read:

   .. list-table:: Guides of round 1's changed nets
      :header-rows: 1

      * - global route
        - ``net23695`` (68 um span)
        - ``u_tile_3`` window nets (``net31151``, ``net31089``, ``net31091``)
      * - as in the round: no timing, route.tcl's reserve of a fifth
        - 369 um
        - 393 um, 389 um, 394 um
      * - with timing (libraries, SDC, extraction), with the reserve
        - 92 um
        - 406 um, 386 um, 388 um
      * - with timing, no reserve
        - 72 um
        - 114 um, 123 um, 121 um

   The route script had read no libraries or constraints, so route.tcl's
   share of critical nets fell to nothing (GRT-0300). And the global router
   routes only nets without wires and counts every other net's wires as used
   tracks, so route.tcl's reserve came on top of them and left no track in
   the rows under the tiles' pins. Commit ff8ce9c loads the timing in the
   route script and routes the changed nets with no reserve and the stage's
   100 congestion iterations.

   The same start also mends ``region_idle``: commit 0572167's port clock
   pass moves a shared port buffer whose registers are all beyond 47 ps one
   level further up the tree. ``clkbuf_port_55``, ``region_idle``'s alone,
   stood 66 ps after its upper net's buffer::

       port clock buffer clkbuf_port_55 (registers 78.0 ps to 78.0 ps after the mean) moved from clknet_5_13_0_clk to clknet_4_6_0_clk

   And the clock pins at TT, read on the route's extraction with the TT
   libraries, had 17 registers over 55 ps, all ``tx_line_q`` at 116.6 to
   119.8 ps (sign-off's limit is 60 ps). They hang directly on
   ``clone_1_u_directory.u_trackers.u_gate_tx.u_icg``, an ICGx2 copy of the
   tx clock gate made before the tree, with no tree below it; no other clock
   gate drives more than one sink directly. Commit 2f29dbc's first round
   puts a BUFx12 at the sinks' centre between such a gate and its sinks::

       clock gate clone_1_u_directory.u_trackers.u_gate_tx.u_icg: 17 sinks moved under clkbuf_port_105

   Starts at ff8ce9c and 0572167 were stopped in their repair to take the
   next mend; the next start of round 1 (commit 2f29dbc) holds all three.
   Its global route of the changed nets (8,613) ends with no overflow and
   165,679 um of wire. The first route attempt stopped at the same scan
   enable pin (DRT-1231) and the second, with that cell moved by a site,
   routed in six iterations (30,408, 4,290, 3,333, 635, 443, 295 and 246
   violations) and left::

       supply vias removed at 63 supply markers: 80, kept beside an SRAM or a cut stack: 4, kept as rail arrays: 1
       route markers left: 159 (154 between signal wires), on 131 signal nets

   The round's check::

       round 1
       setup worst slack -84.3 ps
       hold worst slack -6.4 ps
       slew violations 26
       capacitance violations 0
       fanout violations 0
       route markers left 159

   The worst setup path (``u_region_table.waiting_count[4][0]`` into
   ``cover_base[96]``) passes a new 25-load repeater net with 117.8 ps of
   wire delay to one load, and its launch clock comes 162 ps after its
   capture clock. The worst hold pins are SRAM data inputs of
   ``u_directory.u_way_3``. Eleven of the 26 slew pins are window pins of
   ``u_tile_3`` and ``u_tile_7`` (up to 844.8 ps), on two-pin nets from
   BUFx16f repeaters that the route's extraction already read at 50 to
   64 fF: repair_design had left them unchanged, and round 2's found 14
   slew violations and buffered only 2 nets. So commit 9a056b4 cuts each
   two-pin net over the limit into parts with repeaters before the repair.
   Tried on round 1's database and extraction, without routing: 12 nets,
   19 BUFx12f repeaters, legalized within 2.6 um. The ECO stage went on to
   round 2 at 2f29dbc.

6. Round 2 (commit 2f29dbc). The repair found 14 slew violations and
   buffered 2 nets, 493 setup and 145 hold endpoints; it added 147 cells,
   resized 134, and routed 4,846 nets again. The detailed route took six
   iterations (19,523 down to 127 violations) and left 108 markers (96
   between signal wires). The round's check::

       round 2
       setup worst slack -127.4 ps
       hold worst slack -4.8 ps
       slew violations 28
       capacitance violations 0
       fanout violations 0
       route markers left 108

   The worst setup path runs from ``bist_lockout`` into
   ``u_directory.u_trackers.exclusive[4]`` over nets that span the die and
   were routed again: 239.2 ps of wire delay into ``_63130_`` on
   ``net25601`` (45.6 fF), 131.2 ps and 171.4 ps on ``net24232`` and a new
   repeater's net. Each round thus mends the paths that its input showed
   and leaves others worse where it routes long nets again, and the rounds
   do not converge: -51.6 ps on the route, -84.3 ps after round 1, -127.4
   ps after round 2. Round 3 was stopped in its repair. Round 2's database
   was taken to a trial final stage and sign-off (below).

7. How many nets a round routes again, read on a repair of round 1 at
   commit 9a056b4 (with the slew repeaters: 62 two-pin nets, 73 repeaters)
   that stopped before its route: 596 cells added and 115 resized, 1,174
   nets with changed pins, 1,489 nets of changed cells in all; the nets of
   the cells within 0.5 um of a changed cell raise that to 9,241, and with
   the marker and clock nets 9,332 are routed again. Keeping only the
   neighbours' nets whose M1, V1 or M2 wires reach into a changed cell's
   box (a trial in a copy of the script, not committed) still routed 7,983
   again: 6,400 of the 7,752 neighbour nets have such wires. So that rule
   would not narrow the route much, and it was not taken.

On the route's own extraction, before the round's repair (flow
constraints)::

    setup_wns_ps -51.6
    setup_tns_ps -5030.1
    hold_wns_ps -13.0

The worst setup paths run from the region table's ``action_channel`` and
``action_push`` registers into ``u_channel_state.selected`` and
``cover_base`` (-51.6 to -38 ps), then from ``decision_tile`` into
``cover_limit`` and the update gates' enables. ``dma_ack_channel`` is not
among the 30 worst (run 33: -48.0 ps there). The round's clock pass gave 45
early port registers a clock buffer each and left the 41 late ones under
their shared buffers, among them ``region_idle`` at 78.0 ps after the port
registers' mean on the extraction, against sign-off's 47 ps (mended at
the later start, item 5). The repair ended with setup 0.0 ps and hold
+5.0 ps on its own estimates (99 hold buffers).

Trial sign-off of round 2
-------------------------

Round 2's database went through the final stage and ``signoff run
signoff/lsg_top.toml -j 10`` in a build of its own (flow files as at
commit 8c1d549, run 37's tile), 62 minutes. The final stage read setup
-127.4 ps (TNS -3,106.7 ps) and hold -4.8 ps. The verdict::

    SIGNOFF FAIL lsg_top (not signed off): 19 passed; failed: grid, routing, ir, drc, lvs, clocks, levels; open: slack, electrical, record

- slack: setup -127.4 ps at SS in func and capture (254 endpoints,
  ``bist_lockout`` into ``u_directory.u_trackers.exclusive[4]``), -35.3 ps
  in bist; hold -4.8 ps at FF in every mode (10 endpoints). Reset capture
  is met: ``trst_n``'s synchronizer beside its pin holds.
- electrical: 28 pins over the slew limit at SS, worst
  ``u_tile_3/window_base[1]`` at 844 ps, the nets that commit 9a056b4
  now gives repeaters.
- clocks: every item passes (clock slew at TT at most 51.0 ps; port
  registers within their bound), and the check fails only on the stale
  pending row ``lsg_top:clocks``, which is removed. The ``region_idle`` and
  ``tx_line_q`` mends thus hold.
- routing, drc, lvs: the route's markers, most within 2 um of (403, 74) um
  beside the region table: 17 route rule items, 5 DRC rules and 20 shorts
  (among them VSS to a cover clock net).
- grid and ir: VDD has 12 and VSS 3 pins and shapes cut off at 386 to
  404 um, 75 to 80 um, where the ECO removed supply vias at supply markers,
  so the drop was not judged.
- levels: this build holds a copy of run 37's tile, which no sign-off run
  of the build judged; the tile's own run 37 passed.
- Passed: size, placement, structure, crossings, design, equiv, bench,
  coverage, macros, rtl, gatesim, parasitics, corners, power (56.3 mW),
  mutants, exceptions, constrained, sdc, goals.

.. figure:: route_top_36.png

   The top of run 36's trial: the ECO's second round after the final stage
   (``make images BLOCK=lsg_top STAGE=6_final``, reduced to 1,200 pixels
   wide with ImageMagick).

Next
----

Round 1 at commit 9a056b4 (with the slew repeaters: 62 nets, 73 repeaters;
the first route attempt was given the known scan enable pin, as in item 4)
ran in a build of its own and read::

    round 1
    setup worst slack -54.7 ps
    hold worst slack -7.4 ps
    slew violations 19
    capacitance violations 0
    fanout violations 0
    route markers left 95

against -84.3 ps, 26 slew pins and 159 markers at 2f29dbc; the worst
setup endpoints are again ``u_region_table.cover_base``. Its round 2 had
started and not ended when this record was written. The rounds do not converge as they stand: each routes
some 5,000 to 9,000 nets again, most of them nets of cells beside a
changed one, and long nets among them come back slower. The supply via
removal at markers also cuts the grid. Neither has a mend yet.

What was not run: the ECO's third round, a final database that passes,
sign-off of the top, and the own checks on the top (``make flat-sta``,
``boundary-sta``, ``bist-netlist``, ``scan-shift``, ``reset-x-netlist``,
``check-targets``, ``handoff``).
