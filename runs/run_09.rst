Run 9: the tile to GDS
======================

At 13% growth the die is 129.6 x 64.8 um and utilization after global route
is 54.0%, with no overflow and +0.8 ps of setup at the slow corner.
Detailed routing took 43 minutes on 8 threads and converged from 11,665
violations after the first pass to none.
On the routed database's own extraction, the flow's constraints (test mode
and scan enable left free) gave -18.7 ps on twelve ``rst_n`` paths through the
synchronizer's test-mode bypass.
The ECO stage swapped nine cells to SLVT and reached +0.5 ps.

The first ECO rerouted nets inside an incremental global route and stopped on
``DRT-1231`` at a scan enable pin.
The second kept the wires of swapped cells, but the sign-off routing check
then found 30 open nets, all on ``OA211x2`` cells next to the swapped ones::

    fail opens: 30 of 29671 signal nets open: _00956_ (_24034_/A1 on M1 at
    109.431 3.393 um does not reach _23774_/A1), ...

The routed database passed the same check, so the ECO session had lost them.
Repair inside an incremental global route drops the detailed wires of every
net on which it tries a move, kept or not, and repair outside one crashed in
the router's callback.
The ECO stage now repairs in a scratch session and carries only the
threshold-voltage swaps over to a fresh copy of the routed database, which
passes the routing check.
