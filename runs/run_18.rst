Run 18: the buffered tile tree, repaired and routed
===================================================

The tile tree of run 17 with its branches buffered at most 50 um apart went
through the tree's repair, global routing and detailed routing.
After the tree setup read -62.9 ps and hold -1.8 ps, with 5,110 hold buffers
(hold started at -109.6 ps on scan-shift paths).
The tiles' clock pins arrive at 352 ps and the top's registers, padded to
match them, at 588 ps on average, spread from 534 to 665 ps.
The worst paths ran from ``noc_rx_valid``, which went unregistered into the
receive buffer's clock gates and counter::

    input external delay             510.0   (link share, from the mean arrival)
    port to the directory            ~135    (one 218 ps-slew wire)
    clock gate clock pin             415 ps, 177 ps before the mean register
    -62.9  noc_rx_valid -> u_directory.u_trackers.gen_rx_entry[3].u_gate.u_icg/ENA
    -57.2  noc_rx_valid -> u_directory.u_trackers.rx_count[2]/D

The specification asks for every NoC port to be registered on the block's
side, so the received flit and its valid now pass an edge register
(commit a147dc5; bench 17 of 17, coverage 99.5% and 99.3%, mutants 100%).

Global routing left no overflow.
Setup repair on its parasitics reached -66.0 ps; after hold repair the stage
ended at -160.9 ps, led by the register read path, where one BUFx8 drives 32
loads along the spine (392 ps on the route's parasitics, against 199 ps on
placement estimates)::

    -178.1  _66375_ (access_addr copy) -> access_rdata[19]/D
    -17.5   cluster_req_cmd[29] -> u_tile_1/cluster_req_cmd[13]

Detailed routing reached 24 violations after seven iterations at 15 to 19 GB.
In the eighth (stubborn tiles) its memory rose to 43 GB, and the kernel
stopped it; a global route and two gate-level simulations ran beside it on
the 47 GB machine.
