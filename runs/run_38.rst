Run 38: the top's ECO from run 36's route, with a narrower re-route and margins for the route
==========================================================================================

Run 36's ECO did not converge: each round routed 5,000 to 9,000 nets again,
most of them nets of cells beside a changed one, long nets among them came
back slower, and the supply via removal at route markers cut pieces off the
grid. Run 38 repeats the ECO on run 36's detailed route (the same
``5_2_route_raw.odb``; flow at commit c5b6fd9, then ea9e16a), in a build of
its own, with three changes:

1. Only the nets of new, resized or moved cells, the nets at the last
   route's markers and the clock nets that the first round's clock edits
   changed are routed again; the nets of the cells beside them keep their
   wires (``flow/lsg_top/eco.tcl``, commit c5b6fd9).
2. Margins for the route, from run 36's first round at 9a056b4: there a
   buffer that ``repair_design`` had added (``wire41371``, 25 loads) read
   348.8 ps of slew at its loads once routed and set the round's worst
   setup slack (-54.7 ps into ``u_region_table.cover_base[96]``), and the
   routed clock net above ``u_region_table.cover_limit[168]`` arrived
   13.4 ps later than before the round, so that its scan input, repaired to
   +5 ps, read -9.1 ps of hold at FF (read on that round's extraction with
   FF alone loaded). ``repair_design`` now works to 80% of the slew and
   capacitance limits, setup repair to +10 ps and hold repair to +15 ps.
3. A supply via stack that loses one via at a route marker loses all of
   them (``flow/lsg_top/supply_vias.tcl``): run 36's trial sign-off had
   found 15 M4 to M6 pads cut off from the grid where vias above and below
   them had gone.

Route of the markers' supply vias
---------------------------------

On run 36's route, with change 3::

    supply vias removed at 100 supply markers: 111, kept beside an SRAM or a cut stack: 18, kept as rail arrays: 0, removed with their stacks: 164
    route markers left: 94 (81 between signal wires), on 78 signal nets

Round 1
-------

The repair (flow at c5b6fd9) read the route's extraction as run 36 did
(setup -51.6 ps, hold -13.0 ps), and::

    slew repeaters: 62 nets, 73 repeaters
    [INFO RSZ-0034] Found 140 slew violations.
    [INFO RSZ-0038] Inserted 132 buffers in 132 nets.
    [INFO RSZ-0094] Found 633 endpoints with setup violations.
    [INFO RSZ-0051] Resized 426 instances: 92 up, 2 up match, 0 down, 332 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3248 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 756 hold buffers.
    eco: 3691 cells added, 367 resized
    eco: 7273 nets with changed pins
    eco: 4058 cells new, resized or moved
    eco: 8220 nets to route again

The margins found many more endpoints than run 36's round (378 setup and
402 hold endpoints, 596 cells added), so that the narrower rule routes
8,220 nets again against run 36's 9,332: the count is now set by the
repair, not by the neighbours.

The detailed route stopped three times on a pin without an access point
(DRT-1231): in iteration 0 at
``u_region_table.gen_tile[5].younger_limit_q[2]``'s D pin, in iteration 0
at the scan enable of ``u_region_table.u_channel_state.selected[51]`` (the
pin that had stopped run 36's first round too), and after 9 minutes of
iteration 2 at the scan enable of
``u_region_table.gen_tile[6].u_ack_queue.slot[19][0]``. The third stop
ended the stage, whose cap was three attempts. Commit ea9e16a raises the
cap to eight. The round's repair was not run again: its stamp was
rewritten with the hash of the new inputs, since ``eco.sh`` changed only
in its cap and ``eco.tcl`` not at all, and the three pins were written to
the round's ``.access`` file as ``eco.sh`` would have written them, so that
the fourth attempt is the one that the committed flow makes.

The fourth attempt routed (iterations 0 to 6, 20,319 down to 183
violations, 1 h 18 min at 12 threads)::

    supply vias removed at 33 supply markers: 42, kept beside an SRAM or a cut stack: 5, kept as rail arrays: 0, removed with their stacks: 58
    route markers left: 136 (132 between signal wires), on 103 signal nets

and the round's check, on its own extraction (flow constraints, SS and FF
loaded together)::

    round 1
    setup worst slack -50.5 ps
    hold worst slack -2.4 ps
    slew violations 16
    capacitance violations 0
    fanout violations 0
    route markers left 136

against run 36's round 1 at 9a056b4: -54.7 ps, -7.4 ps, 19 and 95. The
margins mended hold (one endpoint left, ``u_region_table.cover_limit[25]``'s
scan input), but not the worst setup path, which is the same as run 36's:
from ``u_region_table.waiting_count[4][0]`` through two BUFx16f repeaters
that ``repair_design`` placed (``wire39835``, ``wire41378``), the second
driving 25 loads on 50.3 fF, and a BUFx4f (``place24270``, 30 loads, 187.0
ps with its input wire) into ``u_region_table.cover_base[96]``: -50.5 ps
(-42.8 ps on the route, before the ECO). The repair reported that it could
not mend every setup violation (RSZ-0062) on its own estimates, so the
margin did not reach this path at all. Of the route's 183 marker entries
(before the supply via removal), 159 lie within (370 to 420, 60 to 90) um, above
``u_tile_7`` where the region table's cover registers of all eight tiles
and their gated clock nets (``clknet_0_u_region_table.gen_tile[*].cover_clk``
and others, on the double-spacing rule) meet: the hot spot of every top
route since run 33. The grid's supply via stacks at the markers now go
whole.

Round 2
-------

The repair read round 1's extraction and::

    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 23 nets.
    [INFO RSZ-0094] Found 448 endpoints with setup violations.
    [INFO RSZ-0051] Resized 79 instances: 11 up, 0 up match, 0 down, 68 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 277 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 100 hold buffers.
    eco: 284 cells added, 69 resized
    eco: 353 cells new, resized or moved
    eco: 898 nets to route again

so the second round routes a tenth of the first's nets. Its first route
attempt stopped in iteration 0 on the scan enable of
``u_directory.tracker_line[179]`` (DRT-1231). The second was killed by the
kernel's out-of-memory handler 6 minutes into iteration 0 (25.2 GB resident),
because a trial final stage and sign-off of round 1 had been started beside
it; the trial was stopped, and the stage was started again, from the
round's repair stamp and its ``.access`` file, with nothing else running.

The third attempt routed (iterations 0 to 6, 7,165 down to 21 violations,
58.6 min at 12 threads, 27.5 GB peak)::

    supply vias removed at 13 supply markers: 24, kept beside an SRAM or a cut stack: 2, kept as rail arrays: 0, removed with their stacks: 36
    route markers left: 9 (8 between signal wires), on 14 signal nets

and the round's check::

    round 2
    setup worst slack -57.0 ps
    hold worst slack -5.9 ps
    slew violations 8
    capacitance violations 0
    fanout violations 0
    route markers left 9

The markers fell from 136 to 9, but setup did not move (the worst endpoint
is now ``u_region_table.cover_limit[183]``, from
``u_region_table.decision_tile[0]``, in the same cover logic), and hold
reads -5.9 ps at ``u_region_table.gen_tile[1].younger_base_q[20]``'s scan
input although the repair had worked to +15 ps. The ECO stage was stopped
before its third round's repair, so that the round could be signed off
as a trial within the session.

Trial sign-off of round 2
-------------------------

Round 2's database, extraction and marker report were taken as the ECO's
output into a build of its own (``5_3_eco.odb``, ``.spef``,
``5_3_eco_drc.rpt``), through the final stage and GDS, with the tile's
sign-off of run 37's database run in the same build (SIGNOFF PASS, 27
passed). ``signoff run signoff/lsg_top.toml -j 8``::

    SIGNOFF FAIL lsg_top (not signed off): 21 passed; failed: drc; open: grid, routing, ir, lvs, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

- drc failed only because its pending row had nothing left to hold open:
  the deck finds no violation. The row is removed.
- levels passes now that the tile's sign-off stands in the same build;
  clocks passes again; power on the workload reads 139.14 mW (run 36's
  trial 56.3 mW; the difference was not analysed).
- slack: setup -57.0 ps at SS in func, capture and bist (331 endpoints,
  ``u_region_table.decision_tile[0]`` into ``cover_limit[183]``); hold
  -7.9 ps at FF in every mode (5 endpoints, ``cover_base[46]`` into
  ``gen_tile[1].younger_base_q[20]``'s scan input).
- electrical: 8 pins over the slew limit at SS, worst ``_50189_/A`` at
  335.0 ps against 320 ps; 1 at TT and FF (``place22949/A``, 325.4 ps).
- routing and lvs: 5 shorts and 2 cut spacing items at (385.5, 74.0) um
  and (403, 74.5) um, the route's markers beside the region table; LVS
  finds 3 shorts there, one of them VDD to ``_22302_``.
- grid: VDD has 88 and VSS 86 pins and shapes cut off, M5 pads of supply
  stacks, among them at (257.6, 119.0), (371.0, 83.9) and (387.2, 71.5) um.
  That is more than run 36's 15: removing every via of a stack at a marker
  (change 3) did not keep the grid in one piece, and the cause was not
  found within the session. ir was therefore not judged.

What was not run
----------------

The ECO's third round, a final database that passes, and the own checks on
the top (``make flat-sta``, ``boundary-sta``, ``bist-netlist``,
``scan-shift``, ``reset-x-netlist``, ``check-targets``, ``handoff``). The
two causes that keep the top from sign-off, the region table's cover logic
(setup, and the route's one hot spot) and the supply via removal at
markers (grid), have no mend yet.

.. figure:: route_top_38.png

   The trial's final database of run 38's ECO round 2 (``make images
   STAGE=6_final`` in the trial build, scaled to 1,200 pixels wide and 64
   colours).
