Run 17: the top's clock built as three trees
============================================

Runs 11 to 15 left the clock gates on the tree builder's macro tree.
This run takes the gates, the SRAMs and the tiles off ``clk``, builds the
register tree, the 98 gated trees, ``reg_clk`` and ``tck`` in one call, and
then hangs the rest on by script (``flow/lsg_top/clock.tcl``):

- each group of gates whose nearest leaf buffers share a feeding net hangs on
  that net through one buffer (22 groups);
- each SRAM sits on its nearest leaf;
- the tiles get a tree of their own from the clock port: a buffer at the
  spine's centre, one per half and one per column of two tiles;
- delay buffers then bring the tiles' registers (pin plus the tile's own
  246 to 260 ps tree) and each gate group to the top's registers, over three
  passes, measured at SS.

A second call of the tree builder failed on its buffer characterization
(``CTS-0065``), and placing dummy loads crashed it, so there is one call and no
dummy loads.
Hanging twenty gates straight on one net of the H-tree had left that net at
229 ps of slew, and hanging the tiles on upper H-tree buffers with long
branches slowed the whole tree by about 100 ps; the buffers per group and the
tile tree avoid both.

On run 15's placement the balance passes gave::

    balance pass 0: registers 446.0 ps, tiles 532.1 ps
    balance pass 3: registers 532.4 ps, tiles 530.3 ps

with every gate group within -44 to +20 ps of its leaves' registers, where
run 15 had the gates' clock pins 440 ps ahead.
The first try left ``reg_clk`` and ``tck`` unbuilt, because naming the roots
leaves out the rest; ``tck`` then reached its registers at 930 ps.

On the placed top of this commit (placed at 0.0 ps), the tiles first came
13 ps before the top's registers, and the cluster ports, which run straight
from the die edge into the tiles, read -34 ps::

    -33.7  cluster_req_cmd[13] -> u_tile_0/cluster_req_cmd[13]

The tile's own worst path is that port into a port's input gate, with a few
ps to spare at SS, so the tiles are now balanced 35 ps after the top's
registers (550.1 against 511.9 ps at SS); the spine channels carry the offset
inside their share for the clock offset between levels.
After the tree and its repair the top read -54.7 ps (TNS -518 ps) and hold
-10.7 ps, the worst paths from ``noc_rx_valid`` at the east edge into the
directory's receive-entry clock gates::

    -52.2  noc_rx_valid -> u_directory.u_trackers.gen_rx_entry[0].u_gate.u_icg/ENA
    -34.2  bist_enable$_SDFFE_PP0P_/QN -> u_directory.u_way_3.u_macro/addr_in[2]

Global routing at the stock adjustment (a quarter of each layer kept for the
detailed router) found 401 tracks of overflow, all on horizontal layers in the
spine beside the SRAM pairs, with a fifth of all tracks in use::

    M2   29.02%   2 / 0 / 41
    M4   29.84%   3 / 0 / 130
    M6   23.87%   2 / 0 / 230

Thirty-six extra iterations had not cleared it after 40 minutes, so the run
was stopped.
With a fifth kept instead (``flow/lsg_top/route.tcl``) the route ended with
no overflow, at 19.1% of the tracks.

Repair on the global route's parasitics took setup to -78.4 ps at 32
endpoints, but hold then failed at 3,590 endpoints (-122.5 ps, TNS
-151,844 ps), and the run was stopped in hold repair.
The paths show the cause: the tile tree's long branches scale less with the
corner than the register tree's buffers, so the tiles, 38 ps after the top's
registers at SS, come about 84 ps after them at FF::

    clock at the top's register      346.3 ps at FF
    clock at u_tile_6/clk            281.1 ps at FF, tile hold 101.0 ps
    -43.0  cluster_ack_addr[161] -> u_tile_6/cluster_ack_addr[5]
    -78.7  u_directory.u_trackers.recall_vector[7] -> u_directory.u_way_0.u_collar.compare_addr[2]

The cluster nets run untouched from the die edge, so no top buffer can
repair them.
The tile tree's branches are now chains of buffers at most 50 um apart.
Before repair, on placement parasitics of the same placement, that gives::

    balance pass 3: registers 586.9 ps, tiles 615.9 ps
    -3.9   cluster_ack_addr[161] -> u_tile_6/cluster_ack_addr[5]   (hold, FF)
    +4.1   cluster_req_cmd[13] -> u_tile_0/cluster_req_cmd[13]     (setup, SS)

at the cost of about 75 ps more insertion delay at SS.
It has not yet been through repair, global routing or routing.

The top's ``make check`` passes in all four modes and the flow SDC, and
``make check-floorplan`` passes on the placed top of this run. Both were run
at the RTL of this run and not again on run 19's placement.
