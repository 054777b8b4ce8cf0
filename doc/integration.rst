Integration of the local-store guard
====================================

The local-store guard ``lsg_top`` is one hard block of 623.7 x 207.9 um in
ASAP7.
It holds eight guard tiles ``lsg_tile`` of 131.76 x 65.88 um, placed from one
hardened layout in two rows of four, and a spine between the rows with the
region table, the directory, the register port, the TAP, memory BIST and six
SRAM macros.
The block runs at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.
This note gives what the chip team needs to place, supply, clock, time and
test the block.
The behaviour at the ports is given in the interface note, Interface of the
local-store guard.

The design is not yet signed off at the top.
Where the final run's figure is not yet known, we give run 24's and say so.
Figures that rest on the SRAMs' typical-only model or on a timing abstract
are marked as estimates.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``, one folder a
level, and ``make handoff-check`` reads every one of them back with the tool
that consumes it (see Checks on the views).

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``lsg_top`` or ``lsg_tile``)
     - Source
   * - layout
     - ``LEVEL.gds``
     - the final database streamed with the kit's cell layouts
   * - abstract
     - ``LEVEL.lef``
     - OpenROAD ``write_abstract_lef`` on the final database
   * - netlist
     - ``LEVEL.v``
     - the final netlist, without fill and tap cells
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's extraction of the final database
   * - timing model
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - OpenSTA ``write_timing_model``, one corner a session, on the
       extracted database with the level's abstract constraints
   * - constraints
     - ``LEVEL_MODE.sdc``, for ``func``, ``shift``, ``capture``,
       ``reset_capture`` and, at the top, ``bist``
     - the mode's constraints, read on the final netlist and its SS
       parasitics and written flat by OpenSTA
   * - scan chains
     - ``LEVEL_scan.json``
     - the chain file of the scan stitch, traced through the netlist
   * - procedures
     - ``bist_procedure.rst``, ``integration.rst``
     - this note and Memory BIST procedure

Sign-off extracts with the kit's rule file, which holds one process corner.
The three SPEF files of a level are therefore the same extraction, and wire
resistance and capacitance do not change with the corner.
Each corner's cell delays come from the kit's Liberty files of that corner.

The SDC of each mode is written flat, so that it reads into OpenSTA with the
netlist, the Liberty files and the SPEF alone.
The project's constraints compute each port budget's reference register
from the built clock tree with a script of the sign-off tools, which the chip
team does not have.
The flat file carries the chosen register as ``-reference_pin`` on every
port delay, the propagated clocks, every case value and every exception.
Its times are in ps and its capacitances in fF, the units of the kit's
Liberty files, and it sets no units itself.
The reference register is the one chosen at SS, where sign-off chooses one
for each corner.
On run 24 the flat SDC's register is clocked 0.2 ps before sign-off's at SS
and 4.6 ps after sign-off's at FF, so at FF the flat SDC counts every budget
4.6 ps later than sign-off does.

Placement and edges
-------------------

The clusters lie along the north and south die edges, each tile under the
cluster that it serves.
The north row is placed as drawn (R0) and the south row mirrored about the x
axis (MX), so that each tile's cluster edge faces its die edge and its spine
edge faces the spine.
The register port, JTAG and the test ports are on the west edge, the DMA and
NoC ports on the east edge.
The die's origin is its south-west corner.

.. list-table:: Tile placement (run 24, frozen outline)
   :header-rows: 1

   * - Tile
     - Orientation
     - x (um)
     - y (um)
   * - ``u_tile_0`` to ``u_tile_3``
     - R0
     - 39.312, 177.072, 314.880, 452.640 to 171.072, 308.832, 446.640,
       584.400
     - 140.13 to 206.01
   * - ``u_tile_4`` to ``u_tile_7``
     - MX
     - the same columns as ``u_tile_0`` to ``u_tile_3``
     - 1.89 to 67.77

The channels between the tiles of a row are 6.0 um wide and carry wiring
only.
The six SRAMs stand in one row across the spine's centre, from x = 272.0 to
437.2 um and y = 82.9 to 124.9 um.

Pins
----

Every signal pin is on the die edge.
The cluster pins lie in line with the tile pin that they feed, and the port's
buffer stands in the 1.89 um band between the die edge and the tile.

.. list-table:: Pins by edge (run 24)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - north
     - M5
     - ``cluster_req_*``, ``cluster_ack_*``, ``cluster_rsp_*``,
       ``local_req_*`` of clusters 0 to 3
     - 1,884
     - x = 41.4 to 582.3
   * - north
     - M5
     - ``rst_n``, ``clk``
     - 2
     - x = 311.1 and 312.6, in the middle channel of the north row
   * - south
     - M5
     - the same cluster ports, clusters 4 to 7
     - 1,884
     - x = 41.4 to 582.3
   * - west
     - M4
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``reg_clk``,
       ``reg_rst_n``, ``reg_port_*``
     - 91
     - y = 48.3 to 141.1
   * - west
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - y = 142.1 to 159.6
   * - east
     - M4
     - ``noc_rx_*``, then ``dma_msg_*`` and ``dma_ack_*``, then
       ``noc_tx_*``, from south to north
     - 337
     - y = 2.3 to 205.6
   * - over the die
     - M9
     - ``VDD``, ``VSS``
     - 31 straps each
     - the whole height, at 10 um pitch per net

The order of the bits along each edge is that of the LEF, which gives each
pin's rectangle.

NoC band
--------

The chip's NoC runs over each tile row on M6.
The third of each tile's height at its spine edge (21.96 um) holds no M6
shape of the tile, and the top keeps the same band free of its own M6 wiring
over the whole row and its channels.

.. list-table:: NoC bands on M6 (die coordinates)
   :header-rows: 1

   * - Row
     - x (um)
     - y (um)
   * - north, over ``u_tile_0`` to ``u_tile_3``
     - 39.312 to 584.400
     - 140.13 to 162.09
   * - south, over ``u_tile_4`` to ``u_tile_7``
     - 39.312 to 584.400
     - 45.81 to 67.77

In the bands we ask the chip team to keep to these rules.

- Only NoC wires on M6 are routed there.
- No via is dropped to M5 or below, where the tiles' own straps and wiring lie.
- The top's M7 supply straps cross the bands at 5.4 um pitch, so a via from
  the band to M7 must fall between them.

The LEF abstracts obstruct M6 over the whole block, the bands included,
because the abstract is written with every used layer bloated.
A chip router that reads the LEF alone therefore sees no free band, and the
bands must be opened for the NoC by the chip's own routing rules.
The ends of the bands, between the die edges and the outer tiles, are not
kept free of the top's wiring.

Supply
------

The supply enters from a checkerboard of VDD and VSS bumps at 40 um pitch,
15 columns by 5 rows centred on the die.
We take each bump as a 16 um square pad that lands on every M9 strap of its
net beneath it, which the package must confirm.

.. list-table:: Top supply grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one net (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54, on the cell rows
     - rails
   * - M7
     - 0.544
     - 5.4
     - vertical straps over the whole die, on the tiles' M6 supply pins and
       by via stacks on the rails
   * - M8
     - 1.6
     - 10
     - horizontal straps
   * - M9
     - 1.6
     - 10
     - vertical straps under the bumps
   * - M5 and M6 over each SRAM
     - 0.216 and 0.288
     - 2.16 and 2.7
     - from the macro's M4 pins up to M7

The tile's grid has M1 and M2 rails, M5 vertical straps and M6 horizontal
straps outside the NoC band, and its supply pins are on M6.

The static IR-drop requirement is 3% per rail at 1.25 times the heaviest
load, which is 2.4% at the workload's own power.
The drops of the two levels add, and each level's sign-off holds its share.

.. list-table:: Static IR drop per rail
   :header-rows: 1

   * - Level
     - Share of the 2.4%
     - Measured
     - Run
   * - tile
     - 0.6%
     - 0.42% on the heaviest workload
     - run 31, sign-off
   * - top
     - 1.8%
     - 3.58% on VDD at the directory SRAM ``u_way_1``, 2.73% on VSS
     - run 24, sign-off, estimate
   * - both levels
     - 2.4%
     - 4.00% on VDD, the sum of the rows above
     - runs 31 and 24, estimate

The top fails its share in run 24.
The grid above replaces run 24's, with M8 and M9 at 10 um in place of 20 um,
wider SRAM straps and each bump taken as a pad.
On run 24's database that grid read 1.3% on VDD and 1.5% on VSS, which the
final run must confirm.
The top's figures are estimates, because the SRAM power behind them is an
estimate (5 mW per ``fakeram_256x64`` and 3 mW per ``fakeram7_256x34``).
Power on the workload is 93.4 mW for the block (run 24, sign-off, estimate,
on the lighter workload of that run) and 10.24 mW for a tile on the heaviest
workload (run 31, sign-off).

Clock
-----

``clk`` enters on M5 at the north edge, x = 312.6 um, in the channel between
``u_tile_1`` and ``u_tile_2``, where the tree starts.
``reg_clk`` and ``tck`` enter on the west edge and are fed to their roots by
chains of repeaters.

The block presents the insertion delay below to the chip's clock tree.
It is the mean arrival of the top's own registers, which is also the
reference of every port budget.

.. list-table:: Clock at the top (run 24)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk`` mean arrival at the top's registers
     - 532.9 ps
     - 328.7 ps
     - sign-off
   * - ``clk`` latency, earliest to latest sink
     - 331.8 to 823.8 ps
     - 198.7 to 516.5 ps
     - OpenSTA on the flat func SDC
   * - ``clk`` skew over every sink
     - 492.0 ps
     - 317.8 ps
     - OpenSTA on the flat func SDC
   * - ``reg_clk`` and ``tck`` mean arrival
     - 312.8 and 423.1 ps
     - 201.5 and 263.9 ps
     - sign-off
   * - tile clock latency, pin to register
     - 267.3 ps, 57.9 ps skew (run 31)
     - 147.5 ps (run 26)
     - tile sign-off

The latest ``clk`` sinks are the NoC receive registers, which run 24's tree
clocks 245 ps after the port registers' mean at SS (see Open items).
The tiles' clock pins are reached some 200 ps before the top's registers at
SS and 120 ps at FF.

Port budgets
------------

Every budget is an input or output delay that counts from the clock arrival
of one reference register, the top register nearest the mean arrival of the
top's own registers.
The chip side must launch and capture with its own clock arriving at that
time, 532.9 ps after the ``clk`` pin at SS in run 24.
Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and each output carries 10 fF.

.. list-table:: Port budgets of the top
   :header-rows: 1

   * - Ports
     - Clock
     - Minimum
     - Maximum
     - Assumed outside
   * - ``cluster_*``, ``local_*``
     - ``clk``
     - 0 ps
     - 400 ps
     - clusters abut the block
   * - ``dma_*``
     - ``clk``
     - 0 ps
     - 470 ps
     - the DMA engine's own register and wire
   * - ``noc_*``
     - ``clk``
     - 0 ps
     - 510 ps
     - the NoC link runs to the far side of the die
   * - ``reg_port_*``
     - ``reg_clk``
     - 0 ns
     - 2 ns
     - half the 4 ns period
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 0 ns
     - 8 ns, 4 ns in shift
     - ``tdo`` launches on the falling edge
   * - ``test_mode``, ``scan_en``, ``scan_in*`` (in), ``scan_out*`` (out)
     - ``clk``
     - 0 ps
     - 377 ps
     - the tester drives from registers, 40% of the core period outside

Every port at the cluster, DMA and NoC edges is registered inside the block.
A cluster input is the exception at the top, because it passes through its
port buffer to the tile pin and is registered in the tile.
``reg_clk`` and ``tck`` are asynchronous to ``clk``, and their crossings are
synchronized inside the block and bounded by one core period.

Resets
------

Each domain has its own active-low reset, synchronized inside the block, so
each may be asserted and released at any time, with no order between the
domains.
Each tile synchronizes ``rst_n`` with the same two stages as the top, so the
tiles and the top leave reset in the same cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Pin
   * - ``rst_n``
     - ``clk``
     - 20 ``clk`` cycles
     - north edge, M5, beside ``clk``
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - west edge, M4
   * - ``trst_n``
     - ``tck``
     - 4 ``tck`` cycles, and low from power-up until ``tck`` has run four
       cycles
     - west edge, M4

After ``rst_n`` the directory runs its clearing pass of 256 cycles before it
takes a request.
A product that leaves ``tck`` idle holds ``trst_n`` low, so that no BIST run
can start.
After a BIST run, ``rst_n`` must be applied before functional use.
In functional use each reset is timed from its port to its synchronizer
within one core period, counted from the clock's source.

Test
----

The block has full scan with eight chains, which run from ``scan_in[k]``
through the top's own segment ``k`` and then through chain ``k`` of every tile
(north row west to east, south row east to west) to ``scan_out[k]``.
The chains shift at 10 ns (100 MHz) with ``clk``, ``reg_clk`` and ``tck``
pulsing once every shift cycle.

.. list-table:: Scan chains (run 31, the tile's final database and the top's placement)
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Lockup latches
   * - top, chains 0 to 6
     - 7
     - 6,591
     - 8 each, into the first tile and between tiles
   * - top, chain 7
     - 1
     - 6,591
     - 10, the 8 above and one at each change from ``clk`` to ``reg_clk``
       and from ``reg_clk`` to ``tck``
   * - tile, chains 0 to 6
     - 7
     - 669
     - none
   * - tile, chain 7
     - 1
     - 668
     - none

Every scan flop passes its bit on from QN, so ``scan_out[k]`` gives the bit
shifted in ``length`` cycles earlier, inverted when the length is odd.
The scan chain files give each chain's flops in shift order, its lockup
latches with their position and crossing, and its polarity.

.. list-table:: Held inputs by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``, ``reg_rst_n``, ``trst_n``
   * - shift
     - 1
     - 1
     - driven by the tester through the synchronizers' bypass, timed as test
       inputs
   * - capture (at speed)
     - 1
     - 0
     - 1, held inactive
   * - reset capture (shift period)
     - 1
     - 0
     - driven by the tester through the synchronizers' bypass, timed as test
       inputs
   * - func, bist
     - 0
     - 0
     - asynchronous

In at-speed capture the tester must hold the three resets high from the last
shift cycle of the load, before ``scan_en`` falls, until ``scan_en`` has risen
for the unload.
Patterns that pulse a reset, which test the reset nets, the synchronizers'
bypass and the flops' reset terms, must be captured at the 10 ns shift period,
where the resets are timed as test inputs (``reset_capture``).

Memory BIST is run from the TAP at the functional ``clk`` period, as given in
Memory BIST procedure.
A run takes 17,927 core cycles.

Checks on the views
-------------------

``make handoff-check`` reads a hand-off tree back, ``build/handoff/`` by
default or the one named by ``HANDOFF_CHECK_DIR``.
It fails on any miss.

- OpenSTA links each netlist with the kit's Liberty files, the SRAM views and,
  at the top, the tile's timing model, reads its SPEF and each mode's SDC, at
  SS, TT and FF.
  A net without parasitics fails unless its driver has no load, and every
  such driver is listed.
  Any warning of the SDC read fails, and so does any object that is not
  found.
- KLayout reads each GDS, which must have the level as its one top cell and
  no undefined or empty cell, except the SRAM cells at the top.
  The NoC bands must hold no M6 shape.
- The LEF pins and the Liberty pins must equal the netlist's ports in name
  and direction, with ``VDD`` and ``VSS`` set apart.
- Each scan chain file must give one chain per scan input, with its ports
  and the shift values of ``test_mode`` and ``scan_en``.

On run 24's top and the signed-off tile, assembled by hand, the tile passed
every check.
The top's GDS, LEF and timing model were not in that copy and were not
checked.
Each of the top's sessions failed on one partly annotated clock net, driven
by ``clkbuf_tap_35``, whose seven lockup latch clock pins have no parasitics.
``scan_lockup_16``'s open clock pin is among them, and sign-off's parasitics
check reports the same net.

Open items and known limits
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - top setup at SS in func, from ``scan_in[7]`` into a channel-state scan
       input
     - -29.6 ps on 22 endpoints, -34.9 ps in bist
     - run 24, sign-off
   * - top hold at FF on a scan path between two ``dir_rsp_source``
       registers
     - -19.0 ps on 17 endpoints
     - run 24, sign-off
   * - flat setup at SS from ``cluster_req_cmd`` into the tiles' input clock
       gates, which the tile's timing model does not show
     - -95.8 ps on 1,446 endpoints
     - run 24, flat timing
   * - open clock pin of ``scan_lockup_16``, partly extracted clock net
     - 7 latch clock pins without parasitics
     - run 24
   * - NoC receive registers clocked late
     - 245 ps after the port registers' mean at SS
     - run 24, sign-off
   * - clock slew
     - 90 clock pins over 60 ps at TT, two gate copies at 604 and 481 ps at SS
     - run 24, sign-off
   * - static IR drop of the top
     - 3.58% on VDD, 2.73% on VSS, against 1.8% (estimate)
     - run 24, sign-off
   * - tile utilization
     - 57.0% of the frozen core against 54%, after the evict-order mend
     - run 31, final database
   * - the top on the mended RTL
     - built to its clock tree only; the top's figures in this table are of
       the RTL before the mends
     - run 31

- The SRAMs are the kit's fakeram macros with one typical Liberty view, read
  at every corner with a derate of 10% each way on their own delays.
  Every path through an SRAM is an estimate at SS and FF.
- The SRAMs have no layout in the kit, so their cells are empty in the top's
  GDS and the chip must merge the real macros' layout.
- Timing through the tile's and the top's timing models is an estimate.
  A model's setup time at a pin is a scalar written at zero input slew, so
  the real slew at the pin shows only in flat timing.
- The timing models declare ``VDD`` and ``VSS`` as input pins without timing.
- The reference register of a port budget is chosen at SS in the flat SDC,
  4.6 ps later at FF than sign-off's in run 24 (see Hand-off views).
- Chip-level NoC wires over the tiles are not modelled in the top's timing or
  extraction.
