Run 41: both levels from an empty build at 1a51ebc, and a top preview on the tile's placement views (stopped)
============================================================================================================

Run 41 started both levels again from an empty build (``build`` a link to a
new folder outside the repository) at commit 1a51ebc, which holds every RTL
mend (598ef18 among them) and the flow of 7d989fe, 107abb6 and 92de6de. No
database of it was kept beyond its session and no file of the repository
changed.

Tile
----

``make tile-final`` from the empty build::

    synthesis   26,203 cells, 5,387 flops
    stage place
    setup_wns_ps 35.1
    hold_wns_ps -31.1
    utilization_pct 50.09

These are run 37's and run 39's figures. The clock tree and the global route
finished; the detailed route was still in its first iteration (80% of the
work, 2,099 violations) 80 minutes after it started, when the session's
machine time ran out. Run 39's tile routed in about 40 minutes on its own.

Top synthesis
-------------

``make synth BLOCK=lsg_top``: 47,387 cells and 9,919 flops, run 40's
figures.

Preview on the tile's placement views
-------------------------------------

To start the top before the tile was routed, a copy of the build (a
worktree outside the repository) ran the top with
``ABSTRACT_SOURCE=3_place``, so that the tile's LEF and Liberty came from its
placement database. It ran with 8 threads beside the tile's detailed route.

- Placement: setup -18.1 ps (``decision_tile[2]`` into
  ``guard_update_limit[59]``, then ``decision_descriptor[28]`` into
  ``gen_tile[4].younger_base_q``), hold -35 ps at tile outputs into the
  directory's queues, the latter expected on views without a clock tree.
- Clock tree: the timing repair read setup -3,976 ps (at
  ``scan_lockup_40/D``) and hold -2,483 ps on 7,552 endpoints. The placement
  views carry no clock tree inside the tile, so the top's tree was balanced
  against latencies that the routed tile does not have; the figures say
  nothing about the routed top.

The preview was stopped in its clock tree stage. Beside it the tile's route
slowed to the pace given above: two 8-thread runs on the machine's 15 cores.

What it decided
---------------

- The top is not started on views from the tile's placement: past placement
  its figures are meaningless, and its run slows the tile's route. The
  Makefile's default (``ABSTRACT_SOURCE=6_final``) stays.
- Nothing runs beside a detailed route of either level.
- The tile's and the top's synthesis and the tile's placement repeat their
  earlier figures from an empty build; run 42 goes on from there.
