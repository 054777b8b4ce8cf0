Run 30: the top from its floorplan on the new tile views
========================================================

Run 30 builds the top again from its floorplan, in a build of its own, on
run 29's tile (views with the 45 ps cluster hold reserve). The top's
synthesis of run 26 was taken over unchanged (its inputs are the same). Its
changes over run 26's top, with the run that gave each:

- the tile tree's branches run in the band between the SRAM row and the
  north tiles, and the flow SDC gives the tile pins their setup uncertainty
  beside the hold uncertainty (2df3564, run 28);
- the balance on the extraction judges cluster hold with the flow's 22 ps,
  as flat timing does (7804f30, review R31), and the ECO routes again every
  net whose pins changed (50dd943, run 28);
- no cell on a rail stretch more than 5.4 um from a stack (5aabee2, run 28's
  VSS drop);
- data nets split to at most 32 loads (c542ffd, run 28's request queue);
- the ECO clears the route guides before its repair (e6a9de8, run 28's
  third round).

Floorplan and placement
-----------------------

The floorplan put 245 one-row placement blockages on 907.2 um of rail
farther than 5.4 um from a stack, all in the seven rows above and the seven
below the SRAM row (``rails without stacks`` in its log). Placement's first
repair found 39 nets over the fanout limit and split them with the other
repairs.

.. list-table:: Placement (flow constraints, estimates)
   :header-rows: 1

   * - figure
     - run 26
     - run 30
   * - setup WNS / TNS at SS
     - -10.1 ps / -134.7 ps
     - 0.0 ps / 0.0 ps
   * - hold WNS at FF
     - -0.1 ps
     - -0.2 ps
   * - cell area, utilization
     - 7,482.8 um2, 61.78%
     - 7,462.2 um2, 61.76%
   * - SLVT share
     - 3.1%
     - 3.1%

The first clock tree
--------------------

The first clock tree (commit e6a9de8) was discarded. Its stage report read
setup -55.3 ps and hold -37.7 ps after 2,967 hold buffers, against run 26's
-6.2 ps and +5.3 ps, and its hold repair started from -171.2 ps on 4,755
endpoints (run 26: -57.1 ps on 3,106). The tree's own log showed why::

    [INFO CTS-0201] 12 blockages from hard placement blockages and placed macros will be used.
    far clock sinks given a branch: 148

Run 26's tree builder counted 18 such obstructions, and 15 far sinks. In run
30 the level buffers below the root stood in the channels between tiles
(x = 166 to 177 um and 446 to 468 um, one at the die's south edge) instead
of in the spine, and 148 leaf buffers were 100 to 226 um from their drivers,
each then fed by a chain of repeaters. The worst hold path after repair ran
into ``u_region_table.ack_in_channel[5][5]`` through three such repeaters
(``clkbuf_tap_145`` to ``147``), 84 ps later at FF than the queue register
that launched it.

The rail blockages close the gap between the SRAMs and the directory bands'
placement strips, and the tree builder takes touching blockages and macros
together. The same ``clock_tree_synthesis`` call on run 30's placement with
the one-row blockages removed counted 18 obstructions and put its level
buffers in the spine again (``clkbuf_5_12_0_clk`` at 280.9, 113.7 um, where
the first tree had it at 167.3, 89.1 um). The tree stage now takes those
blockages away while the tree is built and sets them again before the tree
is legalized (commit cdba337). The global route that had started on the
first tree was stopped, and the run went on from the tree.

The second tree
---------------

The second tree was started at commit cdba337 and stopped after seven
minutes, when the lockup latches' clock was changed (commit fab2b93): the
tree stage hangs the lockup latches into each tile on the tile's clock, and
in run 28's trial sign-off the seven latches at ``u_tile_0``'s scan inputs,
hung on that tile's clock net, read 128.8 ps of clock slew at TT and the
tile's clock pin 87.3 ps, against 60. The latches of each tile now get a
buffer of their own, of the kind that drives the tile's clock net and on
that driver's input net, at the latches' centre. Sourced on run 27's route
with placement estimates, the change took the latches' clock slew at SS from
143.3 ps to 18.9 ps and ``u_tile_0``'s pin from 112.3 ps to 67.6 ps, the
other tiles' pins staying at 66.5 to 66.7 ps.

The third tree (commit fab2b93) was built from the same placement. Its
builder counted 18 obstructions, 15 far sinks were chained, as in run 26,
and one buffer took the seven latches at ``u_tile_0``::

    rail blockages held back while the tree is built: 245
    lockup latch buffer clkbuf_lockup_u_tile_0: 7 latches
    far clock sinks given a branch: 15
    balance pass 3: registers 601.1 ps, tiles 624.0 ps

.. list-table:: After the clock tree (flow constraints, estimates)
   :header-rows: 1

   * - figure
     - run 26
     - run 30, first tree
     - run 30, third tree
   * - setup WNS / TNS at SS
     - -6.2 ps / -34.0 ps
     - -55.3 ps / -2,876.3 ps
     - -13.2 ps / -67.7 ps
   * - hold WNS at FF
     - +5.3 ps
     - -37.7 ps
     - -4.6 ps
   * - hold repair, start and buffers
     - -57.1 ps on 3,106 endpoints, 4,024 buffers
     - -171.2 ps on 4,755 endpoints, 2,967 buffers
     - -74.6 ps on 2,727 endpoints, 4,085 buffers
   * - cell area
     - 8,044.6 um2
     - 8,399.7 um2
     - 8,028.3 um2
   * - tiles after the registers, last balance pass
     - 37.9 ps
     - 27.8 ps
     - 22.9 ps

The worst setup paths are the directory trackers' recall state into their
send registers (-13.2 ps), now timed with the tile pins' setup uncertainty
that run 26 lacked. The hold repair met +10.0 ps on its own estimate; the
legalization after it, with the rail blockages set again, moved cells by up
to 31.4 um (3,000 um in all) and left -4.6 ps, which the global route's
repair takes up. Which of the moved cells were clock cells was not read
(review R38). The global route was started on this tree.

The fanout limit against the extraction
---------------------------------------

To see what the 32-load limit buys, every signal net of more than 16 loads
on run 28's second ECO round was timed twice at SS, once on its extraction
and once on placement estimates, and the slew at its farthest load compared
(review R43):

.. list-table::
   :header-rows: 1

   * - loads
     - nets
     - median, extracted less estimated
     - nets 50 ps or more over
     - worst
   * - 17 to 24
     - 353
     - 7.0 ps
     - 8
     - 121.9 ps (``net25506``, 20 loads)
   * - 25 to 32
     - 226
     - 14.1 ps
     - 6
     - 71.7 ps
   * - 33 to 48
     - 221
     - 20.6 ps
     - 21
     - 96.6 ps
   * - more than 48
     - 47
     - 26.0 ps
     - 8
     - 149.6 ps (``net19764``, 80 loads)

So the estimate's typical error grows with the load count and the limit
roughly halves it for the nets that it splits, but single nets of any size
can still be 50 ps or more slower than estimated.

Global route
------------

The global route on the third tree, before its repair, ended with no
overflow:

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 30
   * - overflow
     - 0
     - 0
   * - tracks used, all layers
     - 14.72%
     - 14.33%
   * - M2 / M3 / M4 used
     - 22.47% / 16.11% / 22.53%
     - 21.74% / 15.17% / 22.54%

The stage's repair on the global route's parasitics took 55 minutes in all
(run 26: 1 h 51 min). It fixed 342 slew misses with 588 buffers, took setup
from -130.5 ps on 2,228 endpoints to -24.7 ps on 9, and put in 924 hold
buffers.

.. list-table:: After the global route's repair (flow constraints)
   :header-rows: 1

   * - figure
     - run 26
     - run 30
   * - setup WNS / TNS at SS
     - -26.2 ps / -171.8 ps
     - -26.2 ps / -590.0 ps
   * - hold WNS at FF
     - +2.1 ps
     - +7.8 ps
   * - cells, cell area
     - 65,455, 8,498.7 um2
     - 63,202, 8,232.0 um2
   * - SLVT share
     - 3.8%
     - 3.7%

The worst setup paths run from ``bist_lockout`` into the enables of the
request queues' entry gates (-26.2 ps) and from the trackers' ``to_send``
into the directory's response registers (-19.3 ps), both inside the top;
``bist_lockout`` was the start of run 28's flat setup miss too. The detailed
route was started on this database and
carries over in the run's build to the next session, with the ECO and
sign-off after it.
