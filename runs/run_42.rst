Run 42: both levels from an empty build on the current RTL and flow
===================================================================

Run 42 builds both levels again from an empty build (``build`` a link to a
new folder outside the repository) at commit 1a51ebc's RTL and flow, which
hold every RTL mend (598ef18 the last) and the flow mends 7d989fe, 107abb6
and 92de6de. The tile's route runs alone on the machine, and the top starts
on the tile's final views, as run 41 decided.

Tile
----

``make tile-final`` from the empty build::

    synthesis   26,203 cells, 5,387 flops
    stage place     setup +35.1 ps, hold -31.1 ps, 50.09%
    stage cts       setup  -1.2 ps, hold -48.6 ps, 55.92%
    stage grt       setup  +1.4 ps, hold +10.0 ps, 56.03%

These are run 37's and run 39's figures. The detailed route did not repeat
run 37's: it took 1 h 44 min (run 37: 46 min) and 8 iterations, with 14,583 violations after
its first iteration, 2,600 after the second and 2,199 after the third, and
ended with none. The final stage reads setup +9.3 ps and hold +2.8 ps
(run 37: +11.1 ps and +1.3 ps). No input of the tile (its RTL, constraints, flow and
library files) changed since run 37's commit d6a6de2 (``git diff`` shows
none); the cause of the difference, in the machine or in the tools'
builds, was not analysed.

``signoff run signoff/lsg_tile.toml -j 6`` from the repository's folder, on
this build::

    SIGNOFF PASS lsg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.019372 hold_slack_ns=0.006659 power_mw=10.344
    drop/VDD 0.32686 % (at most 0.6), drop/VSS 0.31186 %
    mutants: survivor 26 (all), the reset of entry 4's acknowledge state

Setup +19.4 ps at SS and hold +6.7 ps at FF (run 37: +21.8 ps, +6.3 ps).
It was not run with ``--record``: ``runs/signoff.csv`` keeps run 37's row.
On the final database, ``scripts/check_floorplan.tcl`` reads utilization
56.0% (the same miss of the 54% +-2 band as run 37), SLVT 3.6%, and scan
chains of 673 and 674 flops; ``make scan-shift BLOCK=lsg_tile`` and
``make reset-x-netlist BLOCK=lsg_tile`` pass.

Top synthesis
-------------

``make synth BLOCK=lsg_top``: 47,387 cells and 9,919 flops, run 40's
figures.

Top placement
-------------

On the tile's final views of this build::

    acknowledge queue registers: east spread 164.6 um, scaled by 0.498
    acknowledge queue registers moved east: 1122, from (399.9, 109.9) to (528.6, 112.4) um

    stage place
    setup_wns_ps -22.6
    setup_tns_ps -62.2
    hold_wns_ps -4.5
    utilization_pct 62.64

The worst path runs from the directory's ``tracker_wait_ack[22]`` into the
response register ``dir_rsp_addr[174]`` (run 40, on run 39's tile views:
-12.7 ps on ``rx_read`` into the recall entries). It lies within the
placement target of -47 ps.

Clock tree
----------

``make cts BLOCK=lsg_top``::

    stage cts
    setup_wns_ps -66.0
    setup_tns_ps -393.6
    hold_wns_ps 7.1
    utilization_pct 63.16

The tree builder copied four clock gates (the update gates of tiles 7 and 1,
tile 6's younger gate, the directory's transmit gate); the copy of tile 7's
update gate stands 533.3 um from its gate's tap, beside its far registers.
Before repair, its enable read -450.3 ps (1,798 endpoints, TNS
-131,893 ps); repair left it at -66.0 ps through three repeaters
(run 39: -87.8 ps). The 40 worst endpoints, timed at SS on the placement
estimate (``report_checks -group_path_count 40`` on the stage's database)::

    noc_rx_credit/D                               -66.0   rx_read[1], launched 195 ps after the capture clock
    clone_1_..gen_tile[7].u_update_gate.u_icg/ENA -66.0   decision_tile[7]
    u_directory.u_way_1..3.u_macro/addr_in[6,7]   -52.4 to -27.6   bist_enable
    u_region_table.input_channel[*], input_tile[*], input_valid   -25.9 to -12.0

Hold repair added 4,540 buffers (run 39: 4,572).

Global route
------------

``make grt BLOCK=lsg_top``. The first route ended with no overflow on
16.46% of tracks. The port clock pass gave 52 port registers a clock buffer
each and moved 63 late ones one level up under 11 buffers. ``repair_design``
buffered 603 nets (633 slew and 1 capacitance miss, 1,195 buffers, 67 cells
resized), and the route with the level's layer options again ended with no
overflow, on 16.85% of tracks. The setup repair then started from::

    1,430 endpoints, WNS -207.3 ps, TNS -213,101 ps, worst guard_update_base[116]/D

and ended with no endpoint violating on the routed estimates (584 cells
resized, 77 buffers inserted, 23 removed). Hold repair found 168 endpoints
(worst -14.9 ps, ``u_directory.s3_source[10]`` at its scan input) and added
171 buffers; the incremental route left no congestion::

    stage grt
    setup_wns_ps -0.4
    setup_tns_ps -1.0
    hold_wns_ps 10.0
    utilization_pct 63.39

The worst path is ``u_directory.u_trackers.to_send[22]`` into the way
compare's ``bypass_stored[65]`` (-0.4 ps). ``region_idle``, run 39's worst
path at this stage (-76.6 ps), is not among the stage's reported paths: the
RTL mend of 598ef18 holds there. Timed at SS on the stage's database with
the global route's estimates (``report_checks -group_path_count 40``), five
endpoints read below zero, none worse than -0.41 ps (two way compare
``bypass_stored`` bits, ``guard_update_base[90]``, the enable of
``u_directory.gen_write_back[1]``'s clock gate and ``dir_rsp_source[42]``),
and the scan lockup latches' inputs read 0.00 ps, where the repair stopped
at its zero margin. Run 39's global route read -76.6 ps
before the mend. Picture: ``runs/grt_top_42.png`` (the grid covers most of
it).

Where it stopped
----------------

The top's detailed route started at the end of the global route and was
stopped with the session, in its first iteration; the ECO, the final stage,
the sign-off and the own checks on the top were not run. The databases are not in the repository. Every figure above comes from
the stage logs and reports of this build; ``signoff/pending`` keeps run 38's
figures, since no later top was signed off.
