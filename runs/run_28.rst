Run 28: the top's ECO with the clock balanced on the extraction
================================================================

Run 28 takes run 27's routed top (second route, commit e3f9e10) into an ECO
whose first round balances the tiles' clock against the top's registers on the
route's own extraction (commit bf0a1b4, and 863c5c7 after the first try). Run 27's ECO, which had the old
balance, was stopped in its first round's route to make room for it. The
stages up to the route were found up to date and were not run again.

Why the boundary missed
-----------------------

Run 27's trial sign-off read the cluster ports' hold into the tiles at
-33.1 ps at FF. Three causes were found on the route's database, each in a
session of its own reading the route's extraction:

- The balance of the tile tree against the register tree is set on
  estimates, and they err by branch. The register tree's short nets came 3 to
  5 ps a stage earlier on the extraction than estimated, and the tiles' branch
  of 50 um nets came later, 40 ps of it on ``clknet_tap_24``, which the global
  route took 35 um round the SRAM row. So the tiles' registers stood about
  80 ps after the top's at SS and 100 ps at FF, against the plan's 15 ps.
- The SDC counts its port budgets from the register nearest the mean clock
  arrival, chosen when the SDC is read. The ECO read it before the
  extraction, and its timing of the cluster inputs ran 17 ps off sign-off's.
- The flow SDC's extra hold uncertainty on the tiles' clock pins replaced the
  clock's setup uncertainty there, since the timer keeps one set a pin. Every
  top stage timed the paths into the tiles without the 28 ps.

The last two were seen on ``u_tile_1/cluster_req_cmd[5]`` and
``u_tile_2/cluster_ack_addr[10]``:

.. list-table::
   :header-rows: 1

   * - session on run 27's route
     - cluster setup at SS
     - cluster hold at FF
   * - flow SDC read before the extraction
     -
     - -52.5 ps
   * - flow SDC read after the extraction
     - +128.2 ps (no setup uncertainty at the tile pin)
     - -49.1 ps (22 ps hold uncertainty)
   * - sign-off's func SDC read after the extraction
     - +100.2 ps
     - -35.1 ps
   * - trial sign-off (run 27)
     - +100.5 ps
     - -33.1 ps

Balance on the extraction
-------------------------

The quantity that binds is the cluster inputs' window. The tile repairs them
for arrivals from 25 ps before to 440 ps after its registers' mean, the top
delivers them 0 to 400 ps after its reference plus its port buffer, and no
register of the top lies on the path. So the first ECO round now times every
cluster input at the tile pins through the tile's view, setup at SS and hold
at FF, with sign-off's uncertainty, and adds BUFx4 delay buffers one at a time
in front of the early tree while the smaller slack grows
(``flow/lsg_top/extracted_balance.tcl``). It also reads the SDC again once the
extraction is in. On run 27's route it added four buffers in front of the
register tree::

    extracted balance before: cluster inputs 99.9 ps of setup, -35.1 ps of hold (top registers' mean 572.8 ps at SS; 0 inputs untimed)
    ...
    extracted balance with a delay buffer in front of clkbuf_pad_0: cluster inputs 13.3 ps of setup, 4.7 ps of hold (top registers' mean 658.9 ps at SS; 0 inputs untimed)
    extracted balance with a delay buffer in front of clkbuf_pad_0: cluster inputs -12.0 ps of setup, 17.9 ps of hold (top registers' mean 684.3 ps at SS; 0 inputs untimed)
    extracted balance: the last delay buffer taken out again
    extracted balance: 4 delay buffers added

A buffer moves the window by about 25 ps at SS and 13 ps at FF, so the window
closes at both corners, with 18 ps between them in all. The balance moves
every path between the top's registers and the tiles with it. A trial in a
session of its own, on the same route with the four buffers and sign-off's
func SDC, read the boundary before and after a setup repair of the kind that
the ECO runs (placement estimates for the changed nets):

.. list-table::
   :header-rows: 1

   * - paths
     - route as it was
     - four delay buffers
     - after the setup repair
   * - cluster ports into the tiles, setup at SS
     - +100.2 ps
     - +11.8 ps
     - +11.8 ps
   * - cluster ports into the tiles, hold at FF
     - -35.1 ps
     - +3.9 ps
     - not changed by setup repair
   * - top registers into the tiles, setup at SS
     - -9.7 ps (``u_tile_3/tile_enable``)
     - -96.4 ps
     - +2.7 ps
   * - tiles into top registers, setup at SS
     - -29.0 ps
     - 0.0 ps
     - 0.0 ps
   * - tiles into top registers, hold at FF
     - +60.5 ps
     - +16.1 ps
     -

The paths from the top's registers into the tiles carry long repeated wires:
``bist_lockout`` reaches ``u_tile_3/tile_enable`` through five BUFx16f
repeaters with up to 155 ps of slew between them, and the request queue's
credit reaches ``u_tile_3/dir_req_credit`` through four, at 100 to 157 ps a
stage. The tiles' lateness had hidden them. The repair met them in the
trial.

With the flow's 14 ps of extra hold uncertainty at the tile pins, which stands
for the gap between the tile's view and flat timing (run 23), four buffers
leave -9.3 ps of hold on the cluster inputs. So flat timing of the cluster
inputs is expected to miss at FF by about that much, and only the tile's own
hold reserve can give it back.

ECO
---

The first round's repair, after the four delay buffers, found 28 endpoints
with setup violations and met them all in its own timing (two buffers
removed, 14 cells resized, four inserted), and put 25 hold buffers in, for
+5.1 ps of hold. With the pads and the slew repair, 39 cells were added and 13
resized, and 920 nets went to be routed again, against 5,462 in run 27's
round.

That route stopped after 1 h 40 min, in its post-processing::

    Error: net29788 1 pin not visited #guides = 61
    Error: net29862 1 pin not visited #guides = 102
    [ERROR DRT-0206] checkConnectivity error.

The two nets end the repeater chains from ``bist_lockout`` to
``u_tile_3/tile_enable`` and from the request queue's credit to
``u_tile_3/dir_req_credit``, which run along the die's north edge above the
tiles. The repair had removed the last repeater of each (``wire24570``,
``wire24956``), so each net took the tile pin and kept its old wire to the
removed buffer's input. The round routes again the nets of new, resized and
moved cells and of their neighbours, and neither net had such a cell. A
repeat of the round's repair in a session of its own showed both nets
unchanged in that list, with their wires. The round now compares every net's
pins before and after the repair and routes again each net that changed
(commit 50dd943, run as 863c5c7 on this run's flow). The round was started
again from the route.

The restarted round found 75 nets with changed pins and routed 923 nets
again. Its route took 1 h 33 min over seven iterations (5,885, 1,049, 938,
30, 8, 7 and 7 violations), and the supply via removal took 11 vias at six
supply markers and left one marker between signal wires. The round's check,
on its own extraction, with the flow's constraints::

    round 1
    setup worst slack -28.5 ps
    hold worst slack 0.5 ps
    slew violations 2
    capacitance violations 0
    fanout violations 0
    route markers left 1

.. list-table::
   :header-rows: 1

   * - figure
     - route (run 27's), extracted
     - round 1's repair, own timing
     - round 1, extracted
   * - setup WNS at SS
     - -29.0 ps
     - 0.0 ps
     - -28.5 ps (``u_directory.gen_queue[4].u_queue.entry[89]``)
   * - hold WNS at FF, flow constraints
     - -23.2 ps
     - +5.1 ps
     - +0.5 ps
   * - slew violations
     - 6 before repair
     - 0
     - 2
   * - route markers
     - 51 (1 after the via removal)
     -
     - 1
   * - round 2, extracted
     - setup -37.6 ps, hold +5.1 ps, 1 slew miss, 0 markers
     -
     -

The worst setup endpoints after the round are the input registers of the
directory's request queue for tile 4, which the repair had met on placement
estimates; the route of its changed nets made them 28.5 ps slower. The check
found violations, so the loop went on to its second round. That round
changed 19 cells, routed 237 nets again and left no marker, and its check
read setup -37.6 ps on the same request-queue registers (from
``bist_enable``), hold +5.1 ps, one slew miss and no marker. The repair meets
those paths on placement estimates each round, and each route takes them
about 30 to 38 ps past it, so a third round on the same terms would not close
them. The third round stopped at once with a segmentation fault, and the
stage failed; its cause was not read. The top's final stage, sign-off, ``make
flat-sta`` and ``make boundary-sta`` have not run on this run's database, so
the cluster inputs' hold after the ECO's route is not yet known in sign-off's
terms.

After the run: the request queue, the fault and the drop
--------------------------------------------------------

Each of the following was read on the ECO's second-round database
(``5_3_eco_2.odb``) or on run 27's, in sessions of their own; none of them
changed run 28's database.

The worst path, ``bist_enable`` into ``u_directory.gen_queue[4].u_queue.entry[88]``,
was timed at SS once on the round's extraction and once on placement
estimates. The launch clock and the data path up to ``place19764`` agree
within 6 ps. From there the extraction is 80 ps slower: the net
``net19764``, which that BUFx24 drives to 80 loads of the queue within
10 x 15 um, and the load after it:

.. list-table::
   :header-rows: 1

   * - at the last load (``_39795_/B``)
     - extraction
     - placement estimate
   * - wire delay
     - 72.3 ps
     - 11.7 ps
   * - slew
     - 218.1 ps
     - 68.5 ps
   * - the load's own delay
     - 44.6 ps
     - 26.2 ps
   * - path slack
     - -37.6 ps
     - +95.5 ps

The rest of the difference is the capture clock, 49.1 ps earlier at the queue
register on the extraction; the ECO times its clock nets on the extraction,
so only the data net's error is the repair's.

The round's database held 494 signal nets with more than 24 loads (268 with
more than 32, each driven by a repair buffer). The flow SDC now limits data
nets to 32 loads (commit c542ffd), so that the flow's repairs split such nets
while the estimate still counts.

The third round's fault was run again under gdb: the global router's callback
on ``dbInst::swapMaster`` wrote to a null net of its own
(``GlobalRouter::addDirtyNet``), on the round's first resize. Clearing the
database's guides (``dbNet::clearGuides``) before the repair did not help;
``grt::clear_route_guides`` did, and the repair then ran through. That repair
took the worst setup from -37.6 ps to -5.5 ps with a single change, a
threshold swap on the path, because a resized cell's nets lose their
extracted parasitics to the estimate: the same shortfall as above, which the
route would take back. The ECO now clears the route guides before its repair
(commit e6a9de8); that round was not routed.

Run 27's trial sign-off read its worst VSS drop, 13.28 mV (1.90%), at
``clkbuf_leaf_121_clk`` (430.8, 126.9 um). Followed layer by layer with
``scripts/ir_layers.py`` on that run's ``ir`` files, 12.0 mV of it lies in the
M1 and M2 rails (M1 6.03, V1 0.39, M2 5.98) and 0.79 mV on M9. On the
floorplan's database, the rails of the seven rows above and the seven below
the SRAM row run over each macro's halo with no stack to M7: up to 13.5 um
from a stack, where the straps' pitch leaves every other rail at most 2.7 um.
The buffer sat in the middle of such a stretch. The top floorplan now blocks
placement on every rail stretch farther than 5.4 um from a stack (commit
5aabee2; 907.2 um of rail, 245 blockages beside the taps).

Trial sign-off of the second round
----------------------------------

The second round's database (``5_3_eco_2.odb`` and its extraction) was taken
through the final stage and GDS in a build of its own, with run 26's tile
views, and signed off in part: ``signoff run signoff/lsg_top.toml -j 6 --only
slack,clocks,electrical,routing,lvs,parasitics,grid,power,ir,antenna``. It is a
trial: the third round did not run, and bench, coverage, mutants, drc and the
logic checks were left out. By class:

.. list-table::
   :header-rows: 1

   * - class
     - trial, run 28's second ECO round
   * - grid, power, parasitics
     - pass
   * - routing, lvs
     - pass; the pending rows that held them fail as empty and were removed
   * - slack
     - setup -37.6 ps at SS in func and capture (24 endpoints, ``bist_enable``
       into ``u_directory.gen_queue[4]``), -4.2 ps in bist
       (``cluster_req_cmd[69]`` into ``u_tile_4``); hold met at FF in every
       mode, worst +1.5 ps (``u_tile_5`` into ``u_directory.gen_queue[5]``)
   * - electrical
     - one pin over the slew limit in every mode and corner: ``place23212/A``,
       436.1 ps at SS against 320
   * - clocks
     - 43 clock pins over the 60 ps slew limit at TT, worst
       ``scan_lockup_0/CLK`` at 128.8 ps
   * - static IR drop
     - VSS 1.90% against 1.8% (``clkbuf_leaf_121_clk``), VDD 1.70%
       (``clkbuf_5_7_0_clk``, between two directory SRAMs)
   * - power on the workload
     - 54.7 mW

The slew miss is a repeater chain from ``u_tile_3``'s ``dir_req`` source
field to the request queue of tile 3 at x = 236 um: its third repeater,
``wire30392``, stands in the die's north edge rows above ``u_tile_1``
(254.5, 206.3 um), 70 um from its load across the tile. The edge rows hold
218 such repeaters of the top's own nets, which are not port nets.

The clock slew misses have three causes. The seven lockup latches at
``u_tile_0``'s scan inputs hang on that tile's clock net, far from its pin.
The leaf of the directory's ``s4_clk`` gate (``clkbuf_4_15__f_u_directory.s4_clk``)
stands between ``u_way_1`` and ``u_way_2`` and reaches flops up to 22 um east
and 15 um north of it, above ``u_way_2``. The ``reg_clk`` buffer
``clkbuf_3_7_0_reg_clk`` drives 19 register-port flops spread over 42 um
directly, with no leaf level.

``make flat-sta`` on the same database, with the trial's extraction and run
26's tile extraction, failed in every session but shift at SS:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - func, capture
     - -45.7 ps (``bist_lockout`` into ``u_tile_3``'s ``enable_q``)
     - -3.8 ps (``cluster_ack_addr[10]`` into ``u_tile_0``)
   * - bist
     - -16.8 ps (``cluster_req_cmd[69]`` into ``u_tile_4``'s input clock gate)
     - -4.8 ps
   * - shift
     - pass
     - -3.2 ps

So flat cluster hold, -9.3 ps after the balance alone (review R31), stood at
-3.8 ps after two ECO rounds with the 25 ps reserve, against run 24's
-19.0 ps. Where both read the same path, flat timing is the worse:
``cluster_req_cmd[69]`` into ``u_tile_4`` reads -16.8 ps flat in bist and
-4.2 ps through the tile's view.

For the next build
------------------

Three changes went into the flow after this run's commit, and together they
rebuild both levels:

- The flow SDC sets the tile pins' setup uncertainty beside their hold
  uncertainty (2df3564).
- The tile tree's branches run in the band between the SRAM row and the north
  tiles instead of along the spine's centre line, through the SRAM row
  (2df3564).
- The tile repairs its cluster inputs against -45 ps instead of -25 ps, and
  the balance on the extraction keeps the flow's hold uncertainty at the tile
  pins (7804f30, review R31).

The band route was tried at the global route on run 26's placement, in a
build of its own, with the flow SDC of this run's commit so that only the
tree changed. A net's guides were compared with its pins: how far the box of
its guides reaches beyond the box of its pins.

.. list-table::
   :header-rows: 1

   * - tile tree at the global route (before repair)
     - run 26 (through the SRAM row)
     - band route
   * - nets
     - 17
     - 16
   * - pin boxes, half perimeter in all
     - 989.3 um
     - 1,006.8 um
   * - guide boxes beyond the pin boxes, in all
     - 68.6 um
     - 48.9 um
   * - largest, one net
     - 28.4 um (``clknet_tap_24``, centre to the halves)
     - 11.4 um (``clknet_tap_26``, along the band)
   * - tiles against the top's registers after the tree's last balance pass, placement estimates
     - 37.9 ps later (registers 603.0 ps, tiles 640.9 ps)
     - 19.1 ps later (registers 602.9 ps, tiles 622.0 ps)

So the band route takes the tile tree's worst detour out, and the rest of its
detour falls by a third. The register tree keeps its own detours round the
SRAMs, since the tree builder places its upper buffers on the spine's centre
line: ``clknet_0_clk``, ``clknet_4_6_0_clk`` and ``clknet_5_12_0_clk`` reach
26.5, 24.6 and 19.5 um beyond their pins in both builds. That trial was
stopped after the global route, before its repair, to free the machine, so
neither the balance on the global route's estimates nor any extraction was
read.

Since M4 is the SRAMs' own layer, the same tree was also routed globally with
the clock nets held to M5 to M7, to see whether the register tree would then
cross the SRAM row on M6 instead of going round it. It did not: its detours
grew (``clknet_4_6_0_clk`` 46.2 um beyond its pins instead of 24.6 um,
``clknet_4_7_0_clk`` 46.8 um instead of 20.6 um), while the tile tree's total
fell from 48.9 um to 40.3 um. The clock layers stay M4 to M7, and the register
tree's detours round the SRAM row stay open.
