Interface of the local-store guard
==================================

The block sits between eight vector-core clusters and their local stores.
Every cluster access enters on a ``cluster_req_`` port and leaves exactly once:
on ``local_req_`` to the local store, or as a directory request whose answer
returns on ``cluster_rsp_``.
The DMA engine announces each transfer into or out of a local store with a
START message and ends it with DONE.
Between ARMED and DONE the block keeps the cluster's cores off the region.
This note gives what is seen at the ports of ``lsg_top`` and of the guard tile
``lsg_tile``, fully enough to verify the block from them.
Widths and codes are those of ``rtl/common/lsg_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Domain
   * - ``clk``
     - 943 ps (1.06 GHz)
     - core: tiles, region table, directory, register file, BIST
   * - ``reg_clk``
     - 4 ns, asynchronous to ``clk``
     - register port front end
   * - ``tck``
     - 20 ns, asynchronous to both
     - TAP and its data registers

Each domain has its own active-low reset: ``rst_n``, ``reg_rst_n`` and
``trst_n``.
Each is synchronized inside the block, so it may be asserted and released at
any time.
No port accepts a transfer while the logic behind it is in reset, and none
accepts one until the reset has passed its synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What a reset of this domain alone does
   * - ``rst_n``
     - 20 ``clk`` cycles
     - Clears the tiles, the region table, the directory, the register file
       and the BIST controller.
       Every channel becomes free, every guard entry free, and the directory
       runs its clearing pass (256 cycles) before it takes a request.
       Accesses inside the block are lost.
       The DMA engine, the clusters and the NoC partner are in the same reset
       domain and are reset with it.
       A register access in progress is performed once the core leaves reset,
       and may be performed twice if the reset came after the core had
       already acknowledged it.
       Every register access can be repeated without harm.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Returns the register port front end to idle with ``reg_port_ack`` low.
       A request that the core has not yet taken is dropped.
       One that it has taken completes inside the core, and its acknowledge
       is discarded.
       The requester is in the same reset domain.
   * - ``trst_n``
     - 4 ``tck`` cycles, and low from power-up until ``tck`` has run four
       cycles
     - Resets the TAP to Test-Logic-Reset, with IDCODE selected and the BIST
       control register cleared.
       No BIST run starts while ``trst_n`` is low, so a product that leaves
       ``tck`` idle holds ``trst_n`` low.
       A BIST run in progress completes, and its status waits for the next
       read.

The 20-cycle minimum of ``rst_n`` covers the two-flop synchronizer, the one
cycle that clears every pipeline stage, and the register port handshake.
The front end can take three ``reg_clk`` edges (12 ns) to see the core's done
and drop its request, and the drop takes three core cycles to cross back.

Test ports
----------

``test_mode`` and ``scan_en`` are held low in functional use.
``scan_in[7:0]`` and ``scan_out[7:0]`` carry the eight scan chains.
In test mode each reset synchronizer is bypassed, so the tester controls the
resets directly.

Cluster edge
------------

The top's cluster ports are vectors over the eight clusters, with the bits of
cluster ``t`` together.
For example, ``cluster_req_addr[t*128 +: 128]`` holds the four addresses of
cluster ``t``, port ``p`` at bits ``[t*128 + p*32 +: 32]``.
A tile has the same ports for its one cluster.

.. list-table::
   :header-rows: 1

   * - Port (per cluster)
     - Width
     - Direction
     - Meaning
   * - ``cluster_req_valid``, ``cluster_req_ready``
     - 4 x 1
     - in, out
     - one access per port and cycle when both are high
   * - ``cluster_req_addr``
     - 4 x 32
     - in
     - byte address
   * - ``cluster_req_cmd``
     - 4 x 4
     - in
     - bits [1:0] operation, bits [3:2] access size
   * - ``cluster_req_source``
     - 4 x 12
     - in
     - source ID, returned unchanged
   * - ``local_req_valid``, ``local_req_ready``
     - 4 x 1
     - out, in
     - passed accesses to the local store
   * - ``local_req_addr``, ``local_req_cmd``, ``local_req_source``
     - 4 x (32, 4, 12)
     - out
     - the access as it arrived
   * - ``cluster_rsp_valid``, ``cluster_rsp_ready``
     - 1
     - out, in
     - directory responses and invalidations
   * - ``cluster_rsp_type``
     - 2
     - out
     - 0 grant shared, 1 grant exclusive, 2 invalidate, 3 retry
   * - ``cluster_rsp_addr``
     - 26
     - out
     - line address, byte address bits [31:6]
   * - ``cluster_rsp_source``
     - 12
     - out
     - source ID of the request (0 for an invalidate)
   * - ``cluster_ack_valid``, ``cluster_ack_ready``
     - 1
     - in, out
     - one evict or invalidate acknowledge per cycle when both are high
   * - ``cluster_ack_type``
     - 1
     - in
     - 0 evict, 1 invalidate acknowledge
   * - ``cluster_ack_addr``
     - 26
     - in
     - line address, byte address bits [31:6]

.. list-table:: Operations on ``cluster_req_cmd[1:0]``
   :header-rows: 1

   * - Code
     - Operation
     - Checked against the guard
     - Directory request when redirected
   * - 0
     - load
     - yes
     - read shared
   * - 1
     - store
     - yes
     - read exclusive
   * - 2
     - evict
     - no, always to the directory
     - evict
   * - 3
     - invalidate acknowledge
     - no, always to the directory
     - invalidate acknowledge

All ready signals at the cluster edge come from registers.
An output that is valid (``local_req_``, ``cluster_rsp_`` and ``dma_ack_``)
keeps its fields unchanged until it is taken.
``cluster_req_ready`` of a port may be low for reasons inside the block (a
full destination, a disabled tile, reset, BIST), and the cluster holds its
access until it is taken.

Guard decision
~~~~~~~~~~~~~~

Each tile holds 20 guard entries (``GUARD_ENTRIES`` in ``lsg_pkg``).
An entry is armed for one DMA channel with a region given by base and limit
(byte address bits [31:6], 64-byte granules, limit inclusive) and a direction.
An inbound transfer writes the local store, and an outbound one reads it.
A load or store is decided as follows, in this order.

1. Redirect, if its address bits [31:6] lie outside the cluster's window
   ``[WINDOW_BASE, WINDOW_LIMIT]``.
   A window whose base lies above its limit is empty, and every access of the
   cluster is then redirected.
   Guard regions lie in the local store, so such an access checks no guard.
2. Stall, if an armed entry covers its address and the entry is inbound or the
   access is a store.
3. Pass, otherwise.

A stalled access is parked in its port's replay queue (four entries) and is
decided again after every RELEASE that the tile receives.
It leaves the queue when its new decision is pass or redirect.

The accesses of one port are decided in the order in which they arrived, and
leave in that order to each destination.
A redirected access and a later passing access of the same port can reach the
directory and the local store in either order.
An access that arrives while an older access of its port is parked is parked
behind it, whatever its own decision.
Evict and invalidate acknowledge are the exception.
They check no guard, do not wait for parked accesses of their port and always
reach the directory, so that a parked access can never hold back the
directory.
A port whose replay queue is full and which holds a further stalled access at
its input takes nothing more until a release, evict and invalidate
acknowledge included.
The acknowledge channel (``cluster_ack_``) is therefore the cluster's path for
evict and invalidate acknowledge.
It waits only for the tile's redirect FIFO, which the directory always drains,
and never for a port's pipeline, replay queue or order.
Its ready is low only in reset, from the start of a BIST run until the next
``rst_n``, and while its input register is full, so a cluster that CONTROL
disables can still acknowledge.
Its requests and those of the ports enter the FIFO in an order that is free,
and neither can starve the other.
A load or store that the tile takes after an evict, on whichever port or
channel the evict was taken, reaches the directory after that evict, so a
cluster may ask for a line again on any port once its evict has been taken.
A cluster does not evict a line while a load or store of that line waits for
its response.

An access is decided against the guard entries as they stood in one cycle of
its passage through the tile.
The acknowledge that the top turns into ARMED waits until every access that
was inside the tile when the ARM was written has reached the local store, been
parked or been redirected.
So once ARMED has been sent, no access to that region is accepted by the local
store until DONE.

With no destination full, each port takes one access per cycle, four per tile.
An access that passes with nothing full shows ``local_req_valid`` five cycles
after the cycle of its ``cluster_req`` handshake.

Directory responses
~~~~~~~~~~~~~~~~~~~

A redirected load receives grant shared and a redirected store grant
exclusive, once the directory has the line in that state for the cluster.
Either may receive retry instead, after which the cluster repeats the access.
Evict and invalidate acknowledge receive no response and are never retried.
An invalidate names a line that the cluster must give up.
The cluster answers every invalidate with an invalidate acknowledge for that
line on its acknowledge channel, also when it no longer holds the line.
An acknowledge sent on a request port is taken as well, but it can wait there
for a release, as above.

DMA engine
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``dma_msg_valid``, ``dma_msg_ready``
     - 1
     - in, out
     - one message per cycle when both are high
   * - ``dma_msg_data``
     - 64
     - in
     - message, below
   * - ``dma_ack_valid``, ``dma_ack_ready``
     - 1
     - out, in
     - ARMED for one channel
   * - ``dma_ack_channel``
     - 9
     - out
     - the channel, ``{tile[2:0], channel[5:0]}``

.. list-table:: ``dma_msg_data`` fields
   :header-rows: 1

   * - Bits
     - START (type 01)
     - DONE (type 10)
   * - [63:62]
     - 01
     - 10
   * - [61:53]
     - channel ``{tile[2:0], channel[5:0]}``
     - channel
   * - [52]
     - 1 inbound, 0 outbound
     - ignored
   * - [51:26]
     - region base, byte address bits [31:6]
     - ignored
   * - [25:0]
     - region limit, byte address bits [31:6], inclusive
     - ignored

Channels 0 to 63 of each tile belong to that tile's cluster.
START arms the channel's region in the tile when the tile has a free guard
entry, and otherwise queues the channel.
A queued channel's region is guarded from its START as well.
The tile keeps one cover range that holds the region of every queued channel,
and stalls loads and stores in it as in an inbound region.
The cover is narrowed once every channel that was queued when it was last
narrowed or set has been armed, to the smallest range that holds the regions
queued since, and it is removed once no channel of the tile is queued.
Every change of the cover counts as a release.
The cover holds a parked access only for the channels that were queued when
it was parked.
By the second narrowing or removal of the cover after that, every one of them
has been armed, and from then on the guard entries alone decide the access.
An access in no pending region therefore waits for at most two laps of the
search below (128 DONEs of its tile), whatever regions the DMA engine queues.
A START's own update (ARM or COVER) reaches the tile in cycle 4, counted from
the cycle in which the message is taken, so an access that the tile takes
before then is decided without the new region, and one that it takes from
cycle 5 on is decided with it.
When a queued channel's tile frees an entry at DONE, the entry goes to one of
the tile's queued channels.
The search circles the tile's channels upward, eight a cycle, and takes the
first queued channel that it meets, so no queued channel is passed over twice.
Its starting point is not specified.
ARMED is sent for a channel once its region is enforced.
The DMA engine must not move data for a channel before its ARMED, and must
send DONE only after its last write has been committed in the local store.
DONE releases the channel's region.

A START for a channel that is armed, queued or waiting for its ARMED, a DONE
for a channel that is not armed and a message of type 00 or 11 are dropped and
set a bit of ``ERROR_STATUS``.
A channel counts as armed from the cycle in which its ARMED is taken on
``dma_ack``, so a DONE before that is an error.
So does a queued channel whose stored descriptor fails its parity check when
it is read back.
That channel is dropped and never ARMED.

``dma_msg_ready`` comes from a register.
It is low during reset and from the cycle after a BIST run starts until the
next ``rst_n``.
Otherwise the block takes one message per cycle.

NoC directory link
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``noc_tx_valid``, ``noc_tx_flit``
     - 1, 128
     - out
     - one flit per cycle to the home directory
   * - ``noc_tx_credit``
     - 1
     - in
     - one credit back per cycle in which it is high
   * - ``noc_rx_valid``, ``noc_rx_flit``
     - 1, 128
     - in
     - one flit per cycle from the home directory
   * - ``noc_rx_credit``
     - 1
     - out
     - one credit back per cycle in which it is high

Each side starts with four credits after reset and sends a flit only while it
holds a credit.
A flit leaves two cycles after the directory picks it, because it passes a
second register at the NoC edge, and a returned credit can be spent from the
second cycle after ``noc_tx_credit`` is high.
A received flit is registered at the NoC edge as well and enters the receive
buffer one cycle after ``noc_rx_valid``.
The credit of a grant is returned when the directory takes it from the
buffer, and the credit of a recall when the recall starts.
The home may spend a credit from the cycle after ``noc_rx_credit`` is high.

.. list-table:: Flit fields
   :header-rows: 1

   * - Bits
     - Field
   * - [127:124]
     - type
   * - [123:121]
     - transaction ID
   * - [120:95]
     - line address, byte address bits [31:6]
   * - [94:87]
     - sharer vector, one bit per cluster
   * - [86:0]
     - zero

.. list-table:: Flit types
   :header-rows: 1

   * - Code
     - Direction
     - Meaning
   * - 1
     - to home
     - request shared, for a miss of a read shared
   * - 2
     - to home
     - request exclusive, for a miss of a read exclusive
   * - 3
     - to home
     - evict, a victim line with its sharer vector
   * - 4
     - to home
     - recall done, answering a recall
   * - 8
     - from home
     - grant shared, for the transaction ID of a request
   * - 9
     - from home
     - grant exclusive
   * - 10
     - from home
     - recall, of a line address

The home answers every request flit with exactly one grant of its transaction
ID, and a request exclusive with grant exclusive.
It may send a recall at any time, and the directory answers every recall with
recall done once every cluster that the recall invalidates has acknowledged.
Recalls are answered one at a time, in the order received, and a grant may be
taken before an earlier recall starts, so the home must not grant a line
while its recall of that line is unanswered.
An evict flit hands the clusters of its sharer vector to the home, which still
counts them as holders of the line.
Before the home grants that line to the block again, it must recall it, naming
those clusters in the recall's sharer vector, so that the directory
invalidates them.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake.
The requester raises ``reg_port_req`` with ``reg_port_write``,
``reg_port_addr`` and ``reg_port_wdata`` stable.
The block raises ``reg_port_ack`` with ``reg_port_rdata`` and
``reg_port_error`` stable.
The requester then drops the request, and the block drops the acknowledge.
A new request starts only after the acknowledge has dropped.
Every address and data signal must stay stable while request or acknowledge is
high.

.. list-table:: Registers (byte addresses, 32 bits)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - read
     - 0x4C53_0100
     - design identifier
   * - 0x0004
     - CONTROL
     - read, write
     - 0x0000_00FF
     - [7:0] tile enable, one bit per cluster.
       A disabled cluster's request ports take nothing, and its acknowledge
       channel stays open, so that it can answer every invalidate.
   * - 0x0008
     - ERROR_STATUS
     - read, write 1 to clear
     - 0
     - [0] DONE for a channel not armed, [1] START for a channel armed,
       queued or waiting for its ARMED, [2] descriptor parity, [3] unknown
       DMA message type, [4] directory parity
   * - 0x000C
     - ERROR_CHANNEL
     - read
     - 0
     - [8:0] channel of the first DMA error (bits 0 to 3) that arrived while
       those bits were all clear.
       A directory parity error leaves it unchanged.
   * - 0x0010
     - STATUS
     - read
     - 0
     - [0] directory ready, [1] BIST lockout, [5:2] open directory
       transactions
   * - 0x0100 + 8t
     - WINDOW_BASE of cluster t
     - read, write
     - 0xFFFF_FFC0
     - [31:6] window base, bits [5:0] read 0
   * - 0x0104 + 8t
     - WINDOW_LIMIT of cluster t
     - read, write
     - 0
     - [31:6] window limit (inclusive), bits [5:0] read 0

Bits that the table does not name read 0, and writes to them are ignored.
The reset window is empty, so every access is redirected until software writes
the window.
An access to any other address, or a write to a read-only register, changes
nothing and returns ``reg_port_error`` high with the acknowledge.

JTAG and memory BIST
--------------------

The TAP follows IEEE 1149.1 except at ``tdo``, which changes on the falling
edge of ``tck`` and is low outside Shift-IR and Shift-DR.
Its high-impedance state is the chip's to provide.
Its instruction register is four bits long and selects IDCODE after reset.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x14C5_3001
   * - BIST_CONTROL
     - 1000
     - 2 bits: [0] start, [1] diagnosis
   * - BIST_STATUS
     - 1001
     - 93 bits, below
   * - BYPASS
     - 1111 and every unused code
     - 1 bit

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - done
   * - [1]
     - refused, because the core was not idle
   * - [2]
     - any macro failed
   * - [8:3]
     - fail per macro: region table banks 0 and 1, then directory ways 0 to 3
   * - [9 + 14m +: 8]
     - first failing address of macro m (diagnosis mode)
   * - [17 + 14m +: 6]
     - first failing bit of macro m (diagnosis mode)

A run starts when BIST_CONTROL[0] goes from 0 to 1 at Update-DR.
BIST_CONTROL loads on the ``tck`` edge that leaves Update-DR, and the run
starts on the third rising edge of ``clk`` after it, because the start passes
a two-flop synchronizer.
With a 20 ns ``tck`` that is the 24th or 25th ``clk`` edge after the ``tck``
edge that enters Update-DR, and ``dma_msg_ready`` falls on the edge after it.
It starts only when the core is idle, with no channel armed or queued and no
directory transaction open, and only while ``trst_n`` is high.
Otherwise it ends at once with done and refused set, and leaves the functional
ports open and STATUS[1] clear.
A run tests all six macros with March C- over seven data backgrounds and takes
17,920 core cycles plus a few of overhead, under 20,000.
From the start of a run until the next ``rst_n``, every functional port stays
not ready, because the run overwrites the macros.
The ``rst_n`` that follows clears the directory again.
The status is read after done.
To run again, BIST_CONTROL[0] is written 0 and then 1.
A start written while ``rst_n`` is low, or in the cycle in which the core leaves
reset, is dropped without status (done stays 0), and is written 0 and then 1
again once the core is out of reset.

Guard tile spine edge
---------------------

These ports join a tile to the top inside the block.
Every one is driven from a register and received into a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction (tile)
     - Meaning
   * - ``tile_enable``
     - 1
     - in
     - CONTROL bit of the cluster, low during BIST and after it, closes the
       request ports
   * - ``ports_closed``
     - 1
     - in
     - high from the start of a BIST run until ``rst_n``, closes the
       acknowledge channel too
   * - ``window_base``, ``window_limit``
     - 26 each
     - in
     - window, byte address bits [31:6]
   * - ``guard_update_valid``
     - 1
     - in
     - one update per cycle, no backpressure
   * - ``guard_update_op``
     - 3
     - in
     - 1 ARM, 2 RELEASE, 3 RELEASE-ARM, 4 COVER, 5 UNCOVER, 6 NARROW
   * - ``guard_update_release_channel``
     - 6
     - in
     - channel released by RELEASE and RELEASE-ARM
   * - ``guard_update_channel``, ``guard_update_inbound``,
       ``guard_update_base``, ``guard_update_limit``
     - 6, 1, 26, 26
     - in
     - channel and region armed by ARM and RELEASE-ARM, and the cover range
       set by COVER and NARROW (base and limit only)
   * - ``guard_ack_valid``, ``guard_ack_channel``
     - 1, 6
     - out
     - an armed channel is enforced
   * - ``dir_req_valid``, ``dir_req_type``, ``dir_req_addr``,
       ``dir_req_source``
     - 1, 2, 26, 12
     - out
     - directory request: 0 read shared, 1 read exclusive, 2 evict,
       3 invalidate acknowledge
   * - ``dir_req_credit``
     - 1
     - in
     - one request credit back, four after reset
   * - ``dir_rsp_valid``, ``dir_rsp_type``, ``dir_rsp_addr``,
       ``dir_rsp_source``
     - 1, 2, 26, 12
     - in
     - response for the cluster, coded as ``cluster_rsp_type``
   * - ``dir_rsp_credit``
     - 1
     - out
     - one response credit back, four after reset

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports of one cluster access one region in one cycle
     - Each is decided on its own. The order between ports is free.
   * - An access and a RELEASE of its region meet in the tile
     - The access is decided against the entries before or after the RELEASE.
       If it is parked, it is decided again after that RELEASE, so it is
       never left behind.
   * - An access and an ARM of its region meet in the tile
     - Either outcome is allowed, but ARMED is sent only after the access has
       reached the local store, been parked or been redirected.
   * - An access and the COVER of a START that queues its channel
     - The access is decided before or after the COVER.
       Either outcome is allowed, because that channel is not ARMED before
       its own ARM has been acknowledged.
   * - START and DONE for one tile in one cycle
     - Only one DMA message is taken per cycle, in arrival order.
       A DONE that frees an entry while the tile has queued channels gives
       that entry to a queued channel, and a later START queues.
   * - Several tiles acknowledge ARMs in one cycle
     - Each ARMED is sent once, and the order between tiles is free.
   * - Two directory requests to one line
     - They are looked up one per cycle in round-robin order over the tiles.
       A request to a line with an open transaction gets retry.
   * - A lookup and a pending write-back to one set
     - The lookup sees the entry as written by the newest pending write-back.
   * - A request that needs a transaction when seven are open, or a miss to a
       set whose four ways all belong to open transactions
     - Retry. Evict and invalidate acknowledge are never retried.
   * - A recall and requests from the tiles
     - A recall is always taken, into the recall queue, and runs on its own
       transaction slot after the recalls before it. The flits behind it are
       taken at once.
   * - Register access during a core reset
     - The acknowledge waits until the core has left reset.
       An access that completed just before the reset can still be
       acknowledged during it, with the data from before the reset.

Measured figures
----------------

The bench's workload run prints these figures at the ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Bound
   * - ``guard_decisions_per_cycle``
     - accepted cluster accesses per tile per cycle in steady state, all ports
       busy
     - at least 4.0
   * - ``guard_latency_cycles``
     - most cycles from a ``cluster_req`` handshake to ``local_req_valid`` of
       a passing access with nothing full
     - at most 5
   * - ``directory_round_trip_cycles``
     - cycles from a redirected load's handshake to its ``cluster_rsp_valid``
       for an uncontended directory hit, less the six cycles from the
       handshake to the tile's ``dir_req`` register
     - at most 8
   * - ``directory_lookups_per_cycle``
     - responses per cycle for a stream of lookups that change no entry
     - 1.0
   * - ``directory_write_lookups_per_cycle``
     - responses per cycle for a stream of lookups that each change their
       entry
     - 0.5
   * - ``region_updates_per_cycle``
     - DMA messages taken per cycle in a stream that keeps every tile busy
     - recorded
   * - ``bist_cycles``
     - core cycles from the start of a run to done
     - under 20,000
