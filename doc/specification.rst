Local-store guard and fallback directory
========================================

The local-store guard keeps the cores of a vector-core cluster off a region
of their local store while a DMA transfer to that region is pending, and sends
accesses outside the local-store window to a fallback directory.
The chip has one such block, serving its eight clusters.
It is built in ASAP7 at 1.06 GHz (943 ps) at the slow corner (SS, 0.63 V,
100 C), with hold also closed at the fast corner.

The block has two levels.
The guard tile ``lsg_tile`` is one hardened partition, placed eight times as
``u_tile_0`` to ``u_tile_7``.
Each tile decides the four load/store ports of one cluster every cycle.
The top ``lsg_top`` holds the DMA region table, the directory, the register
port, the TAP and memory BIST, with six SRAM macros.

What is seen at the ports and registers is given in the interface note
(``doc/interface.rst``), which is part of this specification.
This document gives the structure, the pipelines, the floorplan and clocking,
and the sizes and margins behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 0.943 ns
     - 10 ns
     - tiles, region table, directory, register file, BIST
   * - ``reg_clk``
     - 4 ns, asynchronous
     - 10 ns
     - register port front end
   * - ``tck``
     - 20 ns, asynchronous
     - 10 ns
     - TAP and its data registers

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock, with a
5% on-chip variation derate on cells and nets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
     - Levels
   * - ``func``
     - functional periods
     - ``test_mode`` = 0, ``scan_en`` = 0
     - tile, top
   * - ``shift``
     - all three at 10 ns, one waveform, timed together
     - ``test_mode`` = 1, ``scan_en`` = 1
     - tile, top
   * - ``capture``
     - functional periods
     - ``test_mode`` = 1, ``scan_en`` = 0, every reset inactive
     - tile, top
   * - ``reset_capture``
     - all three at 10 ns, as in shift
     - ``test_mode`` = 1, ``scan_en`` = 0
     - tile, top
   * - ``bist``
     - functional periods
     - ``test_mode`` = 0, BIST muxes selected
     - top

Every clock port is driven by the tester in the test modes, and there is no
clock mux in the block.
Every scan clock pulses once per shift cycle, so ``tck`` runs at 10 ns in
shift too.
The JTAG budgets in shift are therefore scaled from 8 ns of a 20 ns period to
4 ns of a 10 ns period, because ``tdo`` launches on the falling edge and an
8 ns budget cannot be met in a 10 ns cycle.

Flops use a synchronous reset behind a two-flop reset synchronizer per
domain, since ASAP7 scan flops have no asynchronous reset.
In test mode the synchronizer output is replaced by the raw reset port, so
that the tester controls the reset.
Each tile synchronizes ``rst_n`` itself, with the same two stages as the top,
so both leave reset in the same cycle.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``reg_port_req`` into ``clk``
     - two-flop synchronizer
   * - register address, write data, read data
     - qualified data, held stable by the four-phase handshake
   * - acknowledge into ``reg_clk``
     - two-flop synchronizer
   * - BIST start into ``clk``
     - two-flop synchronizer of a level, started on its rising edge
   * - ``trst_n`` into ``clk``
     - two-flop synchronizer of a level, which blocks BIST start while low
   * - BIST done into ``tck``
     - two-flop synchronizer
   * - BIST status into ``tck``
     - qualified data, stable while done is high
   * - each reset port
     - two-flop reset synchronizer

Every crossing and asynchronous input is timed with a maximum delay of one
core period (0.943 ns) and no hold check, so the synchronizer sees a bounded
skew between the bits that it samples.

Guard tile
----------

Each tile holds ``GUARD_ENTRIES`` guard entries in flops, set in
``lsg_pkg``.
The plan was 16, with 12 to 20 accepted after trial synthesis and four
accesses per cycle in every case.
Trial synthesis of the tile gave 21,237 cells at 16 entries, and about 700
more for each further entry (21,957 at 17, 22,627 at 18, 24,128 at 20).
The estimate for the tile is 24,000 cells, so ``GUARD_ENTRIES`` is 20.
An entry holds the region's base and limit (address bits [31:6], 64-byte
granules, limit inclusive), the DMA channel within the tile (6 bits), the
direction and a state (free or pending).
Beside the entries the tile holds one cover register (valid, base and limit)
for the channels that the top has queued.
It is compared like a pending inbound entry, so a load or store in its range
stalls.

Pipeline
~~~~~~~~

Each of the four ports has its own five-stage pipeline, counted from the input
register T0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - T0
     - input registers of the port (address, command, source), with one copy
       of the region address per quarter of the entry array to cut fan-out
   * - T1
     - half compares of the region address against every entry's base and
       limit, upper and lower 13 bits separately, and a copy of each entry's
       direction and state
   * - T2
     - halves combined into in-range bits, qualified by state and command,
       window check
   * - T3
     - merge into pass, stall or redirect, with the port's order rule
   * - T4
     - output buffer (``local_``), replay queue write or redirect FIFO write

The decision is registered at T4, one cycle inside the five-cycle limit.
An access is decided against the entries as they stood when it was at T1.
Base, limit, direction and state are read together there and carried with the
compare results, so an entry written in a later cycle is invisible to it.

Each port has a one-entry input skid register in front of T0, so
``cluster_req_ready`` is a register.
The five stages of a port advance or hold together.
The hold comes from registered full flags of the port's destinations: the
two-entry output buffer and the shared redirect FIFO.
``local_req_ready`` reaches only the output buffer.
With no destination full, every port decides one access per cycle.

The replay queue never holds the stages.
If it did, a full queue would hold the very replays that drain it, and the
port would deadlock.
Instead, a new load or store enters T0 only while the parked accesses and the
loads and stores in T0 to T3 leave the queue a free entry, so every access
that stalls finds its slot.
The data registers of T1 to T3 are clocked through gates that open when the
stage advances, which keeps a wide enable tree off the compare path.

Order and replay
~~~~~~~~~~~~~~~~

The accesses of one port leave in the order in which they arrived.
A new access is parked while any older access of its port is parked or on its
way to the replay queue, because T3 sees the T4 decision of the previous
cycle.

Each port has a replay queue of four entries.
A guard epoch counts the tile's releases, and each parked access keeps the
epoch in which it was decided.
The epoch is kept as one flag per access and queue entry, set by any release
after the access's compare, which behaves as the count and cannot wrap.
Whenever the head's flag is set, the queue is decided again, head first and
back to back.
Replays re-enter at T0, which keeps a mux off the compare path at T1, and new
loads and stores wait while a replay pass runs.
An access leaves the queue only when its new decision is pass or redirect.
If it stalls again it stays, with its flag cleared, and so does every access
behind it.
A release that lands while a stalled access is between T1 and T4 therefore
still wakes it.
An access parked only to keep order is marked to be decided again once it
reaches the head, so it cannot wait behind accesses that have all passed.

Evict and invalidate acknowledge are directory-only commands.
They have their own channel from the cluster (``cluster_ack_``), with a skid
register and an input register like a port's, which writes the redirect FIFO
directly.
They check no guard and may take the FIFO slot that is kept for them, so a
parked access can never hold back the directory.
The channel alternates with the ports for the FIFO, and gives way when a port
has a redirect waiting at T3 in the ports' turn, so that a stream of
acknowledges cannot fill the FIFO ahead of loads and stores.
On a request port the same commands skip the port's order and may take the
kept slot too, but a port whose four queue slots are taken, with a further load
or store waiting in its skid register, accepts nothing more until a release.
When every port of a cluster is in that state, only the acknowledge channel
can answer an invalidate, which is why it exists.

An evict can wait in its port behind a local access while the output buffer
is full, or in the acknowledge channel for its turn at the FIFO.
A later load or store of the same line must not reach the directory first,
because the directory would then grant it and clear the cluster with the late
evict.
So each port keeps, for every access at T0 to T3, the number of evicts that
each other port and the acknowledge channel held when the access entered T0,
and counts them down as they enter the FIFO.
A load or store leaves T3 for the redirect FIFO or the replay queue only when
every count is zero.
A replay counts none, because it waited before it parked.
Every wait is for an evict taken earlier, which waits only for the local
store, the FIFO or older accesses of its own port, so the wait always ends.
The counts cost 195 flops and about 1,000 cells in the tile.
The acknowledge channel's ready follows the BIST lockout (``ports_closed``)
and not the CONTROL bit, so a disabled cluster can still acknowledge an
invalidate.

Guard updates and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Guard updates arrive from the top on a registered bus with no backpressure,
one per cycle.
ARM writes a free entry that the tile chooses.
RELEASE frees the entry that holds its channel.
RELEASE-ARM frees that entry and arms the next channel in it.
COVER and NARROW set the cover register to the range that they carry, and
UNCOVER clears it.
All three count as a release for the replay queues, so an access parked by a
cover that narrows is decided again.
NARROW is the top's COVER once an older generation has been armed (Region
table).
Each replay-queue slot counts the NARROW and UNCOVER updates that reach the
tile after its access was parked, in two bits that also count while the
access is replayed.
From the second one on, a replay of the access ignores the cover, because
every channel that was queued when it was parked has been armed by then.
COVER, NARROW and UNCOVER have no acknowledge.
The top never sends an ARM to a tile without a free entry.

``guard_ack`` for an armed channel is a one-cycle pulse, sent once every
access that was at T0 to T4 or in the output buffer in the cycle of the ARM
has been accepted by the local store, parked or redirected.
Parked accesses do not hold it back, because they have not reached the local
store and are decided again after a release.

Redirect and responses
~~~~~~~~~~~~~~~~~~~~~~

The four ports and the acknowledge channel share one redirect FIFO to the top,
the ports in round-robin order.
Its last slot is kept for evict and invalidate acknowledge.
Its head is the ``dir_req`` register, which is sent against credits.
Directory responses and invalidations arrive on ``dir_rsp`` into a buffer of
four entries, whose credits the tile returns as entries leave on
``cluster_rsp``.

Top
---

Region table
~~~~~~~~~~~~

The table holds 512 pending-transfer descriptors, indexed by the channel
``{tile[2:0], channel[5:0]}``, in two ``fakeram_256x64`` macros.
Channel bit 0 selects the bank.
A descriptor holds base, limit, direction and parity.
The armed and queued state of each channel and a free-entry count per tile
are kept in flops.

- START writes the descriptor.
  When the tile has a free, unreserved entry and no queued channel, ARM is
  sent at once.
  Otherwise the channel is queued.
- DONE sends RELEASE.
  When the tile has queued channels, the freed entry is reserved for one of
  them and the free count does not change.
  A reservation that no queued channel takes returns to the free count once
  none is queued.
  Each tile's next queued descriptor is read ahead into a register, so such a
  DONE sends one RELEASE-ARM update that frees the entry and arms the
  successor in it.
- Each tile's update bus carries one update per cycle, from one update
  register per tile.
  A message's own update always goes first.
  An ARM into a reserved entry waits one cycle when a DONE for its tile is
  being decided or the message ahead sends that tile an update.
  Such a wait cannot repeat without end, since that DONE uses the waiting
  descriptor itself (RELEASE-ARM).
  It also waits behind the COVER of a START that queues a channel of the same
  tile, which can happen at most once for each of the tile's 64 channels
  before the waiting one is armed.
  The plan's queue of four updates per tile never held more than two in the
  bench, and the single register saves about 1,000 cells.
- ARMED for a channel is returned only after the tile's ``guard_ack``.
- The queued channels of a tile form two generations.
  A START that queues while the tile has no queued channel opens the older
  generation, and the cover is set to its region.
  A START that queues while channels are queued joins the younger generation
  and widens the younger box and the cover to hold its region.
  Either START sends COVER with the new cover as its own update, so a queued
  region is guarded from its START.
- Each descriptor carries its channel's generation as three copies of a label
  bit above the parity bit, read back by majority with the read-ahead
  descriptor, so the generation costs no flops per channel.
- Once no channel of the older generation is queued (each armed, or dropped
  for parity), the younger generation becomes the older one, and NARROW
  sets the cover to the younger box.
  Once the tile has no queued channel, UNCOVER is sent and the range is
  cleared.
  Both take a cycle in which the tile's update register is free and no START,
  RELEASE-ARM or parity drop of the tile is decided, so they follow the ARM or
  RELEASE-ARM of the last channel of the older generation and never delay an
  ARM.
- An access in the cover but outside every pending region waits until a
  narrowing leaves it outside the cover, or until the second NARROW or
  UNCOVER after it was parked, from which on the tile decides it without the
  cover.
  The search arms every channel of the older generation within 64 DONEs of
  the tile, one lap, so such an access waits for at most 128 DONEs of its
  tile, wherever the DMA engine queues regions.
- A START write and a read-ahead in the same bank cannot share a cycle, so the
  read-ahead waits.
  This keeps one region update per cycle.
- A message taken in cycle 0 is registered in cycle 1, decided in cycle 2 and
  acted on in cycle 3, and its update is on the tile's bus in cycle 4.
  Each decision sees the channel state as the earlier messages left it.
- The search for a tile's next queued channel circles the tile's channels
  upward, eight a cycle, and takes the first queued channel that it meets, so
  no queued channel is passed over twice.
  Its starting point is not specified.
  One descriptor read is issued per cycle, round robin over the tiles.
- A read-ahead descriptor with a parity error is dropped: the channel becomes
  free, is never ARMED and is reported.
  An entry reserved for it goes to the tile's next queued channel, or back to
  the free count when none waits, so no entry leaks.

The region table needs no clearing pass after reset, because a descriptor is
written at START before it is read and the channel state is in flops.

Fallback directory
~~~~~~~~~~~~~~~~~~

The directory has four ways of 256 sets, one ``fakeram7_256x34`` macro per
way.
The line size is 64 bytes, the set index is address bits [13:6] and the tag
address bits [31:14].

.. list-table:: Directory entry (34 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - tag
   * - [25:18]
     - sharer vector, one bit per cluster
   * - [28:26]
     - state: 0 invalid, 1 shared, 2 exclusive
   * - [29]
     - even parity over bits [28:0]
   * - [33:30]
     - spare, written 0

Lookups run in a five-stage pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - D0
     - per-tile input register and queue
   * - D1
     - round-robin arbitration over the tiles, set index to the macros
       (after the BIST mux)
   * - D2
     - SRAM read
   * - D3
     - read-data register, four-way tag compare and parity check
   * - D4
     - response register

One lookup issues per cycle.
The way macros are single-port and every lookup reads all four, so a lookup
that changes its entry writes it back in a later cycle in which the arbiter
issues no lookup.
A stream of lookups that all write therefore runs at one lookup every two
cycles, and a stream that changes no entry at one per cycle.
A lookup whose set matches a write-back still pending takes the entry from the
newest such write.
There is no other stall or bypass.
Write-backs wait in a queue of two, and the arbiter gives the oldest priority
over a new lookup.
A lookup takes each way from the newest write that landed after its own macro
read: the write of the previous cycle or a queued one at D3, and the write
made by the lookup one stage ahead at D4.
Requests wait in the input queues during the clearing pass, and ``ready``
rises on the 258th rising edge of ``clk`` after ``rst_n`` rises at the port,
two for the reset synchronizer and 256 for the pass.

.. list-table:: Directory actions for a request from tile t
   :header-rows: 1

   * - Request
     - Entry
     - Action
   * - read
     - open transaction on the line
     - retry
   * - read shared
     - shared
     - grant shared, add t
   * - read shared
     - exclusive, owned by t
     - grant shared, no change
   * - read shared
     - exclusive, owned by another tile
     - invalidate the owner, grant shared after its acknowledge, write shared t
   * - read exclusive
     - exclusive, owned by t
     - grant exclusive, no change
   * - read exclusive
     - exclusive, owned by another tile
     - invalidate the owner, grant exclusive after its acknowledge, write
       exclusive t
   * - read exclusive
     - shared
     - invalidate every other holder, then request exclusive from the home,
       grant exclusive on its answer
   * - read
     - miss
     - allocate a way, request the line from the home, grant on its answer
   * - evict
     - t among the sharers, no open transaction
     - clear t, invalid when no sharer is left
   * - evict
     - anything else
     - nothing
   * - invalidate acknowledge
     - an open transaction invalidated t on the line
     - counts towards it, otherwise ignored

An exclusive owner is invalidated, not kept as a sharer, when another cluster
reads the line.
A shared line is held shared at the home too, so a store to it asks the home
for exclusive even when the storing cluster is its only holder, and takes a
transaction and a round trip to the home.
The grant sent to the tile and the new state follow the home's grant type.
A way that fails its parity check is treated as invalid, reported, and
rewritten when a miss allocates it.

Up to eight transactions are open at once, one of them kept for recalls from
the home directory.
A recall leaves the receive buffer at once for a recall queue of four entries,
and starts on the kept transaction once the recalls before it are answered, so
it never blocks ``noc_rx_`` or the grants behind it.
Its credit is returned when it starts, so the buffer and the queue never hold
more than the four flits that the home has credits for.
A recall that waits on a slow cluster delays the recalls after it, and once
four recalls wait behind it the home has no credit left for a grant.
A recall invalidates every cluster that its flit names, because the home
still counts a cluster that an eviction flit handed back to it, and, when the
line is present, the line's sharers as well.
The home must recall a line whose clusters an eviction flit handed back to it
before it grants that line to the block again, so a cluster that kept a copy of
an evicted line is invalidated before the line is allocated again.
A present line is written invalid before recall done is sent.
A recall of a line that is not present and that names no cluster is answered
at once.
Flits to the home leave with evictions first, then recall answers, then
requests, so the home sees a victim leave before any later request for that
line.
A way that belongs to an open transaction is never chosen as a victim.
After every core reset the directory writes every way invalid (256 cycles)
before it takes a request, because SRAM contents are undefined at power-up and
after BIST.

Round trip from a tile without contention:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - tile ``dir_req`` register
   * - 1
     - top input register
   * - 2
     - arbitration and SRAM address
   * - 3
     - read data
   * - 4
     - compare register
   * - 5
     - response register
   * - 6
     - tile input register

Six of the eight cycles are used, and two are left for repeater flops on the
spine.

Register port, TAP and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port front end runs on ``reg_clk``.
Its request is synchronized into ``clk``, the access runs on the register file
in the ``clk`` domain, and the acknowledge is synchronized back.

The TAP holds IDCODE, BYPASS and two data registers for BIST control and
status.
BIST runs March C- (ten operations per address) on all six macros in
parallel, one operation per cycle, over seven word-oriented data backgrounds
for both word widths.
That takes 7 x 10 x 256 = 17,920 cycles, and 17,927 from the start request
to done with the start synchronizer and a four-cycle drain of the collars,
under the limit of 20,000.
Each collar compares in two registered stages, a per-byte mismatch and its
lowest failing bit, then the lowest failing byte, because the macro's read
data arrives about 218 ps into the cycle.
Outside diagnosis mode the failing address and bit read zero.
Comparison is at each macro's wrapper, and diagnosis mode keeps each macro's
first failing address and bit.
BIST starts only when the core logic is idle, and only while ``trst_n``,
synchronized into ``clk``, is high.
The TAP is reset synchronously on ``tck``, so with ``tck`` idle its BIST start
bit keeps its power-up value, and only the blocked start keeps such a part out
of BIST.
``trst_n`` must therefore be low from power-up until ``tck`` has run at least
four cycles.
After a run, every functional port stays not ready until ``rst_n``, whose
clearing pass rewrites the directory.

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle, with the cluster ports on its outer edge and the
top ports on its spine edge.
The input registers and the ``local_`` outputs sit along the outer edge, the
entry array in the middle, and the redirect FIFO and the guard-update
receiver along the spine edge.

.. list-table:: Tile area estimate before synthesis
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - scan flops
     - 3,900 at 0.36 um2
     - 1,404 um2
   * - logic cells
     - 20,000 at 0.08 um2
     - 1,600 um2
   * - clock tree and repair
     - 15%
     - 451 um2
   * - total
     -
     - 3,455 um2

At the 54% utilization target the core needs 6,398 um2, about 114 x 57 um.

Synthesis at 20 entries replaces these figures.
The flow sizes the core from the synthesized cell area, plus the scan flops'
extra area and 13% for growth (3% up to placement and 10% for the clock tree
and hold buffers after it), divided by 0.54.
At RTL freeze that gave a core of 129.6 x 63.7 um and a die of
131.76 x 65.88 um (run 16), which is the tile's frozen outline.

The tile routes on M1 to M6.
The third of its M6 tracks nearest the spine edge is one band, kept free of
tile wiring and straps, for chip-level NoC wires passing over the block.

Top
~~~

The top is a 3:1 rectangle.
The north row holds ``u_tile_0`` to ``u_tile_3`` (R0), and the south row
``u_tile_4`` to ``u_tile_7`` (MX), each with its outer edge seven rows
(1.89 um) inside the die edge and channels of at most 10 um between tiles.
Each cluster port lies on the die edge in line with its tile pin.
Its buffer, and any hold buffers after it, sit in the band of cell rows
between the die edge and the tile row.
The band has five usable rows, because the outermost row would put a rail on
the die edge and the row next to the tile is cut by the tile's halo.
A tile has 471 cluster ports, whose buffers fill about a quarter of the band
over it.
The ends hold the west (register port, JTAG, test) and east (DMA, NoC)
interfaces and need at least 20 um each.
With the 20-entry tile, four tiles, three 6 um channels and two such ends take
585.0 um, which needs a height of 195.0 um at 3:1.
The spine must also carry the wiring that runs along it past the SRAM row.
The macros block M1 to M4, so at every macro that wiring crosses on M6 or in
the strips above and below the 42 um row.
A 63.7 um spine left strips of 10.9 um, and the global route could not clear
its overflow over the region table's first macro (run 20).
The spine is therefore at least 72 um, which gives strips of 15.2 um.
The height is the larger of what the spine and what the width of four tiles,
three 6 um channels and two 20 um ends need at 3:1.
Two tile rows of 65.88 um, their two 1.89 um bands and a 72 um spine take
207.54 um, rounded up to an even number of rows, which gives a die of
623.7 x 207.9 um, a 72.36 um spine and 39.33 um ends.
That is the top's frozen outline, which the floorplan sets and checks against
the tiles' needs and the placement density.

The spine holds, from west to east, the TAP, the register port and file and
the BIST controller, then the directory at the centre, least distant from the
farthest tile.
Its four macros (8.93 x 42 um) stand as two facing pairs with the compare
logic between them.
The region table pair (16.72 x 42 um) stands east of them, and the DMA and NoC
registers at the east edge.
A port register that global placement would pull toward the logic it feeds
is moved back beside its pin, and global placement then runs again with it
held there, so that the logic around it follows.
All SRAM pins lie on the macro's left edge (M4), so each pair is placed MY
then R0 to face the logic that reads it.
Macros are not rotated.

The top routes to M7.
M8 and M9 carry power only.
The NoC bands over each tile row stay free of top M6 wiring across the
channels too.

Clock plan
^^^^^^^^^^

The core clock ``clk`` and the core reset ``rst_n`` enter on the north edge
through the middle channel of the north row, at the centre of the die, where
the register tree and the tile tree start.
``reg_clk`` and ``tck`` enter on the west edge with the register port and the
JTAG ports.
Clock wiring runs on M4 to M7.
The clock tree script (``flow/lsg_top/clock.tcl``) builds the trees in this
order:

- The clock gates, the SRAMs and the tiles are taken off ``clk``.
  With the gates on the net, the tree builder balanced each gate's subtree
  below the gate and left the gates' clock pins some 440 ps before their
  registers (runs 11 to 15).
- The register tree is one call of the tree builder over ``clk``,
  ``reg_clk``, ``tck`` and every gated net.
  Its root is a BUFx12, and its leaves are asked to span at most 25 um and
  drive at most 16 sinks from a BUFx8 or BUFx12.
  No dummy loads are used.
- The builder does not always keep to that span, and it can put the last
  buffer of a branch far from its registers (run 31's trial tree: leaves of
  up to 67 um, and ``reg_clk`` buffers 65 to 81 um from the register port's
  flops, with up to 103 ps of clock slew at TT on the estimate).
  So the driver of every clock net that drives only registers and reaches
  more than 30 um moves to the centre of its registers, and where they
  spread over more than 20 um a copy of it, fed from the same input, takes
  each further group.
  The number of stages does not change.
- A register whose load enable comes from an input port within the cycle
  loads by enable, not through a clock gate, because a gate's clock comes its
  subtree early. The region table's DMA input registers are such registers.
- Each clock gate then hangs on the net that feeds its nearest leaf buffer.
  The gates that share such a net are fed through one buffer for each group
  of at most eight gates within 20 um, at the group's centre.
  A gate and its own subtree take about as long as a leaf buffer and its net,
  so the gated registers come with the registers of the leaves around them.
  A copy that the tree builder makes of a gate takes the gate's clock net,
  and a copy left without sinks is removed at the global route.
- Each SRAM clock pin has a buffer of its own beside it, fed from the input
  net of the SRAM's nearest leaf buffer, so that the SRAM is clocked with that
  leaf's registers.
- The tile tree starts at the clock port.
  A trunk runs down the north row's middle channel to the band between the
  SRAM row and the north tiles, and from there a branch runs along that band
  to the centre of each half.
  From each half's centre a branch runs along the band to each of its columns
  and down the column, beside the SRAMs, to one buffer midway between the
  column's north and south tile, which drives the clock pins of both.
  Up to run 28 the branches ran along the spine's centre line, through the
  SRAM row, where the SRAMs block M1 to M4; on run 27's route the net from the
  centre to the halves went 35 um round the SRAMs and onto M2 and M3, with
  207 um of wire for a 92 um span and 85 ps at SS against 44.5 ps estimated.
  Every branch is a chain of buffers at most 50 um apart, as in the register
  tree, so that the tile tree scales with the corner as the register tree
  does.
- The lockup latches from core-clock segments into a tile take a buffer of
  their own, of the kind that drives the tile's clock net and on that
  driver's input net, placed at the latches' centre, so that they are
  clocked one stage after the same net as the tile's clock pin without
  loading the tile's net.
  Up to run 30's first trees they hung on the tile's clock net itself, and
  in run 28's trial sign-off the seven latches at ``u_tile_0``'s scan inputs
  read 128.8 ps of clock slew at TT and the tile's clock pin 87.3 ps, against
  60.
  Any other lockup latch more than 50 um from the buffer that drives it is fed
  by a chain of buffers from that buffer.
- A leaf buffer or sink more than 100 um from its driver is fed by a chain of
  buffers at most 50 um apart.
  The chain starts at the register-tree buffer of the same clock whose
  arrival, plus 44 ps for each 50 um step of the chain, comes nearest the
  driver's own arrival, which is what the sink's siblings see; the tile
  tree's buffers are never a start.
- The tree builder places the root buffers of ``tck`` and ``reg_clk`` at the
  centre of their sinks, so each is fed from its west-edge port by a chain of
  buffers at most 50 um apart.

Delay buffers (BUFx4, taken as 25 ps each) then bring the trees together, in
front of whichever comes early.
Each gate group is balanced against the registers of its gates' nearest
leaves, and a group more than half a buffer late moves one level up the tree.
The tiles' registers, taken as the clock pin plus the tile's own insertion from
its SS view, are balanced against the top's registers, so that they come
15 ps later.
The balance runs at SS in three passes on placement estimates, and the balance
between the tiles and the registers is read again on the global route's
estimates.
Estimates misplace the tiles against the registers: on run 27's route the
register tree's short nets came 3 to 5 ps a stage earlier than estimated and
the tiles' branch of long nets later, so the tiles' registers stood about
100 ps after the top's where the estimates put them at 15 ps.
So the first ECO round judges the balance again on the route's own extraction,
by the window of the cluster inputs (see Port budgets), which is what the
offset between the levels costs: it times every cluster input at the tile pins
through the tile's view, setup at SS and hold at FF with the flow's
uncertainty (run 28 used sign-off's), and adds delay buffers in front of the early tree, one at a
time, while the smaller of the two slacks grows
(``flow/lsg_top/extracted_balance.tcl``).
The paths between the top's registers and the tiles move with it, and the
ECO's repair that follows meets them on the top's side.
The offset moves time from hold to setup at every input of the tile.
It was 35 ps up to run 24, for the setup of the tile's worst input path
(``cluster_req_cmd`` into a port's input clock gate).
With the tile repairing its cluster inputs against 440 ps and -25 ps, run 24's
flat timing without the top's hold buffers would have left those inputs about
0 ps of hold at FF and some 80 ps of setup at SS, so the offset became 15 ps.
The spine channels carry the offset inside their 189 ps share for the route
and the clock offset between the levels (see Port budgets).

The registers on the paths of the DMA and NoC ports stand at the east edge.
At the global route, each one more than 30 ps before those registers' mean
arrival at SS gets a clock buffer of its own, and each one more than 30 ps
late is reported.
Sign-off holds the registers of every port path within 5% of the period of
their mean at every corner, which is 47 ps on ``clk``, 0.2 ns on ``reg_clk``
and 1 ns on ``tck``.

The targets follow.
Run 24's figures are sign-off's after the ECO, unless a stage is named.

.. list-table:: Clock arrival targets at SS and FF
   :header-rows: 1

   * - Sinks
     - Target
     - Run 24
   * - top registers on ``clk``
     - their mean, with tiles and SRAMs taken as macros, is the reference of
       the port budgets
     - 532.9 ps at SS, 328.7 ps at FF
   * - clock gates
     - earlier than their registers by their own subtree, so that the gated
       registers come with those of the nearest leaves
     - Not read per group, because the clock tree log ends before the
       balance.
       The DMA input gate ``u_region_table.u_input_gate`` was 215 ps before
       the registers' mean at the global route, and its enable from
       ``dma_msg_valid`` missed setup there. Its registers now load by
       enable on the register tree (run 26).
   * - SRAM clock pins
     - with the registers of their nearest leaf
     - not read
   * - tiles, clock pin plus the tile's own insertion
     - 15 ps after the top's registers (35 ps up to run 24) at SS on
       estimates; on the extraction, where the smaller of the cluster inputs'
       setup at SS and hold at FF is largest
     - Run 24: 35.5 ps at SS on the global route (registers 628.8 ps, tiles
       664.3 ps), FF not read.
       Run 27's route, extracted: about 80 ps at SS and 100 ps at FF, cluster
       inputs at 99.9 ps of setup and -35.1 ps of hold; run 28's first ECO
       round added four delay buffers in front of the register tree, which
       left 13.3 ps and 4.7 ps
   * - lockup latches into tiles
     - with the clock pin of the tile that they feed
     - seven latches on ``u_tile_0``'s clock net, one of them
       (``scan_lockup_16``) left off it by the ECO's route (run 24); the
       same seven at 128.8 ps of clock slew at TT (run 28's trial); on their
       own buffer, 18.9 ps at SS on run 27's route, estimated
   * - far sinks
     - with the other sinks of their driver
     - eight sinks of the register tree, 105.8 to 399.6 um from their drivers,
       chained from the driver itself
   * - ``clk`` port registers (DMA and NoC, east edge)
     - within 47 ps of their mean
     - 244.7 ps after the mean at SS (``rx_link_q[12]``, 15 of 253 over)
       and 159.1 ps at FF (14 over).
       At the global route 41 registers, 43.5 to 53.8 ps early, got a clock
       buffer each.
   * - ``tck`` port registers (TAP, west edge)
     - own tree, within 1 ns of their mean
     - 38.0 ps at SS and 12.8 ps at FF (``tdo``), 0 of 22 over
   * - ``reg_clk`` port registers (register port, west edge)
     - own tree, within 0.2 ns of their mean
     - 12.6 ps at SS and 10.9 ps at FF, 0 of 84 over
   * - every clock pin
     - slew at most 60 ps at TT
     - 91.7 ps worst (``u_reg_port.addr_in[9]``), 90 of 9,351 pins over

Power
-----

The tile grid has M1 and M2 rails, M5 vertical straps and M6 horizontal
straps outside the NoC band, with the tile's power pins on M6.

The supply enters the top from a checkerboard of VDD and VSS bumps at 40 um
pitch.
We take each bump as a 16 um square pad that lands on every M9 strap of its
net beneath it, which the package must confirm.
Sign-off's IR analysis takes each pad as source points 1.6 um apart along
those straps.
With one strap of each net every 10 um, a pad covers one or two straps of its
net.

.. list-table:: Top supply grid (``flow/lsg_top/floorplan.tcl``)
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um, on the cell rows
     - rails
   * - M7
     - 0.544 um
     - 5.4 um
     - vertical straps over the whole die, on the tiles' M6 pins and by via
       stacks on the rails
   * - M8
     - 1.6 um
     - 10 um
     - horizontal straps
   * - M9
     - 1.6 um
     - 10 um
     - vertical straps under the bumps
   * - M5 over each SRAM
     - 0.216 um
     - 2.16 um
     - on the macro's M4 supply pins
   * - M6 over each SRAM
     - 0.288 um
     - 2.7 um
     - up to the M7 straps

The pitch is that of the straps of one net.
Every via array that reaches M7 or M9 is spread to the rule deck's cut
spacing.
Run 24 measured 3.58% of static drop on VDD, at the directory SRAM
``u_way_1``, and 2.73% on VSS, with M8 and M9 at 20 um, narrower SRAM straps
and each bump as one source point.
The grid above replaces that one.

The static IR-drop target is 3% per rail at 1.25 times the heaviest load's
power.
Static drop is linear in current, so at the workload's own power, which is
what sign-off uses, the limit is 3% / 1.25 = 2.4%.
The drops of the two levels add, so 0.6% is given to the tile and 1.8% to the
top, and sign-off's limits for each level hold these shares.
SRAM power for the analysis is 5 mW per ``fakeram_256x64`` and 3 mW per
``fakeram7_256x34``, both estimates.
The heaviest load is the bench's workload run: every port busy, every guard
entry live and addresses sweeping.

Where a detailed route leaves a marker between a signal and a supply, the flow
cuts the supply vias within 0.1 um of it (``flow/lsg_top/supply_vias.tcl``).
A via within 2 um of a macro is never cut, and neither is one within 6 um of a
stack already cut on the same rail, so that no rail loses neighbouring
stacks.
The router's own via removal is not used.
In run 24 the router and the flow cut 52 vias, and rails east of the
directory went 20 um without a stack, which set the static drop on VSS.

The SRAMs' grid keeps the core grid's vias 2 um off each macro, so the rails
of the seven rows above and the seven below the SRAM row pass over each
macro's halo with no stack for up to 27 um.
In run 28's trial sign-off the worst VSS drop (1.90%) sat on such a rail, at
a clock buffer 13.5 um from the nearest stack, 12.2 mV of its 13.3 mV in M1
and M2.
So no cell stands on a rail stretch more than one strap pitch (5.4 um) from a
stack: the floorplan blocks placement in the rows on both sides of each such
stretch, beside the taps (907.2 um of rail in run 30).
The tree builder works without those blockages, because with them it merges
the SRAM row and the directory bands into one obstruction; the clock tree is
legalized with them in place.

Test
----

The design has full scan with SDFH flops, eight chains per tile and eight at
the top, stitched by placement.
A top chain ``k`` runs from ``scan_in[k]`` through the top's own segment
``k``, then through chain ``k`` of each tile in placement order (north row
west to east, south row east to west), to ``scan_out[k]``.
A lockup latch (DLLx1) stands at every clock-domain change and at every tile
boundary.
The top's segment lengths are chosen so that the eight full chains at the
top, and the eight chains in a tile, are each within two flops of each
other.
Scan ports are declared in the RTL, with outputs tied low there.
Inside a tile, once the clock tree is built, each chain visits its flops in
5 ps buckets of clock arrival from the latest to the earliest, each bucket up
the west half of the chain's strip and down the east half.
A shift path then runs from a later clock to an earlier one, except inside a
bucket, which saves most hold buffers on the shift paths.

Clock gates with their test enable on ``scan_en`` stand on the guard entries,
the replay queues and the top's wide registers, behind a wrapper.

At-speed capture (``capture``) needs the resets inactive.
``rst_n``, ``reg_rst_n`` and ``trst_n`` must be high from the last shift
cycle of the load, before ``scan_en`` falls, until ``scan_en`` has risen again
for the unload, so that no reset changes while an at-speed capture clock
pulses.
Patterns that test the resets, their bypass muxes and the flops' reset terms
are captured at the shift period (``reset_capture``), where the tester may
pulse any reset and each is timed as a test input to every register and tile
pin that it reaches (see Port budgets).
Pattern generation must therefore hold the three resets at 1 in at-speed
capture cycles only.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Level
     - Input and output delay
   * - ``cluster_req_``, ``local_req_``, ``cluster_rsp_``
     - tile and top
     - 400 ps, since the clusters abut
   * - ``dma_msg_``, ``dma_ack_``
     - top
     - 470 ps
   * - ``noc_rx_``, ``noc_tx_``
     - top
     - 510 ps, since the link runs to the far side of the die
   * - ``reg_port_``
     - top
     - 2 ns on ``reg_clk``
   * - ``tms``, ``tdi``, ``tdo``
     - top
     - 8 ns on ``tck``, 40% of its period (4 ns of the 10 ns shift clock)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, and the resets
       in ``shift`` and ``reset_capture``
     - top (the tile's are spine ports)
     - 377 ps on ``clk``, 40% of the core period, since the tester drives
       them from registers of its own

Every budget counts from one reference register per clock, the register
whose largest distance from the mean clock arrival of the top's own
registers, over the corners, is least.
Tiles and SRAMs are macros here and do not count in the mean.
Flat timing of the whole block uses the same reference.
In run 24 it still counted the tiles' registers, which put its reference
63.1 ps later than sign-off's at SS.
Each tile's own budgets count in the same way from the tile's registers.

Every spine channel between a tile and the top is registered at both ends.
The period is split into 40% (377 ps) for the top's register and logic, 20%
(189 ps) for the route across the channel and the clock offset between the
levels, and 40% inside the tile.
The tile is therefore constrained with 566 ps of input and output delay on
its spine ports (``guard_update_``, ``guard_ack_``, ``dir_req_``,
``dir_rsp_``, ``window_``, ``tile_enable``, ``ports_closed``, the scan and
test ports and ``rst_n``), and with the top's 400 ps on its cluster ports.
Every port at the cluster, DMA and NoC edges is registered on the block's
side, so a 400 ps budget leaves 943 - 400 - 28 = 515 ps, less the derate, for
the wire and the register's setup.

At the cluster edge the top has no register.
A cluster input passes the top through its port buffer in the edge band and a
short wire to the tile pin, and both levels time it with 400 ps and 0 ps.
The tile's flow repairs its cluster inputs against 440 ps and -45 ps
(``constraints/lsg_tile/flow.sdc``), so the tile keeps 40 ps of setup and
45 ps of hold in reserve for the top's segment and the clock offset between
the levels.
The hold reserve was 25 ps up to run 28's tile views (see below).
Without hold buffers, run 24's flat timing at SS shows how much of the setup
allowance the top uses:

.. list-table:: Setup allowance at a cluster input
   :header-rows: 1

   * - Item
     - Delay
   * - port buffer
     - 21.4 ps
   * - wire from the port buffer to the tile pin
     - 1.4 ps
   * - slew of 12 to 21 ps at the tile pin, inside the tile beyond the view
     - 3.6 ps
   * - used
     - 26.4 ps
   * - left of the 40 ps
     - 13.6 ps

The tile view's setup constraint at a pin is a scalar, written at zero input
slew, so the cost of the pin's real slew shows only in flat timing.

The tiles' clock offset of 15 ps (see Clock plan) adds to that setup and takes
15 ps of the hold reserve, which the port buffer's minimum delay (about 9 ps
at FF) gives back.
The offset is set on estimates, and on the extraction the first ECO round
moves it to the middle of this window at SS and FF.
A delay buffer in front of the register tree moves the window by 25.3 ps at
SS and 13.2 ps at FF (run 27's route, from the fourth buffer to the fifth).
On run 27's route four delay buffers left 13.3 ps of setup and 4.7 ps of hold
on sign-off's terms, and five -12.0 ps and 17.9 ps.
With the flow's 14 ps of extra hold uncertainty at the tile pins, which stands
for the gap between the tile's view and flat timing (run 23), four leave
-9.3 ps of hold, and no number of buffers meets both ends in flat timing.
So the tile's hold reserve grows from 25 ps to 45 ps, which would have left
four buffers with 10.7 ps of flat hold, and the balance judges hold with the
flow's uncertainty, as flat timing does.
Run 28's tile views still have the 25 ps reserve.

Hold at a cluster input is the tile's to meet, with its own 45 ps margin.
The top's flow constraints do not repair hold on those nets.
Run 24's ECO, which still did, put 3,254 of its 3,758 hold buffers there,
and on one path they took 115 ps of setup.
Sign-off still times hold at the cluster inputs, and their minimum input delay
stays 0 ps.

The resets are timed by mode.
In the functional modes (``func``, ``bist``) each reset is asynchronous and
is bounded by one period from its port to its synchronizer and to the tiles'
``rst_n`` pins, counted from the clock's source.
Inside a tile the bound from its ``rst_n`` pin to its synchronizer is the
tile's share of the period, 943 - 566 = 377 ps, counted from the clock's
source as well.
In ``shift`` the tester drives the resets through the synchronizers' bypass,
with the test inputs' budget, and they are timed to every register and tile
pin that they reach.
In ``reset_capture`` they are timed as in shift, at the shift period.
In ``capture`` they are held inactive at both levels (see Test), because a
timed ``rst_n`` would not fit one core period.
It is not registered at the top, so one core period would leave
566 - 377 = 189 ps for the route from its port to the farthest tile, about
400 um away, which the placed top missed by 103 ps.
