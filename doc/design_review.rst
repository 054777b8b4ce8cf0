Design review
=============

The plan was reviewed before design work, in three independent reads of the
requirements and the plan: ordinary operation, limits and mode changes, and
the budgets.
Each finding below gives its failing case, its severity, the fix now in the
specification, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An ARM writes a free entry whose old base and limit are still there.
       A store to the new region at T2 compared against the old values, finds
       no hit and passes after the ARM took effect.
       With ``local_req_ready`` low it reaches the local store after ARMED,
       while the DMA writes the region.
     - high
     - Each access is decided against the entries as they stood when it was
       at T1.
       ``guard_ack`` waits for every access that was at T0 to T4 or in the
       output buffer when the ARM was written.
     - bench ``arm_race`` (offsets -4 to +2, ``local_req_ready`` low for
       16 cycles), messages model
   * - R2
     - One release wakes only the head of a replay queue, and the accesses
       behind it wait for an unrelated release.
       A release that lands while a stalled access is between T1 and T4 is
       lost, and the port hangs.
     - high
     - A guard epoch counts releases.
       A head older than the current epoch is decided again with the accesses
       behind it, and leaves only on pass or redirect.
     - bench ``replay``, messages model
   * - R3
     - Credit admission holds each replay or output slot for the five-cycle
       loop, capping a tile at 3.2 decisions per cycle.
     - high
     - The five stages of a port advance or hold together on registered full
       flags of its destinations.
     - bench ``workload`` (``guard_decisions_per_cycle`` of 4.0) and
       ``backpressure``
   * - R4
     - A DONE frees an entry while a channel is queued, and a START in the
       next cycle takes it.
       The queued channel's ARM then reaches a tile with no free entry.
     - high
     - An entry freed while the tile has queued channels is reserved for one
       of them.
       A START arms at once only with a free, unreserved entry and no queued
       channel.
     - bench ``region_table``
   * - R5
     - A RELEASE and the delayed ARM of a queued successor meet in one cycle
       on a tile's update bus, which has no backpressure.
     - medium
     - Each tile's next queued descriptor is read ahead, so one RELEASE-ARM
       update carries both.
       The planned queue of four updates per tile was replaced in the RTL by
       one update register per tile, with a delayed ARM waiting a cycle for
       the update ahead of it, which meets the same case with fewer cells.
     - bench ``region_table`` (DONE every cycle with queued successors)
   * - R6
     - A fifth miss to one set evicts a way still owned by an open miss.
       With every tracker waiting on the home, a recall finds no tracker and
       blocks the grants behind it on ``noc_rx_``.
     - high
     - A way with an open transaction is never a victim, and a miss to a set
       whose four ways are busy gets retry.
       One tracker is kept for recalls, and a recall leaves the receive buffer
       at once for a recall queue.
     - bench ``directory`` (addresses 0x0000_0940, 0x0000_4940,
       0x0000_8940, 0x0000_C940, 0x0001_0940, and a recall with every
       tracker busy), directory pipeline model
   * - R7
     - An invalidate acknowledge waits behind a load parked on a long
       transfer, every request to the line is retried meanwhile, and the
       system can deadlock.
     - medium
     - Evict and invalidate acknowledge check no guard, skip the port's order
       and use a reserved redirect FIFO slot.
     - bench ``directory``, messages model.
       A port whose four replay slots are taken, with a further stalled
       access at its input, still blocks an acknowledge behind it on that
       port (listed in the specification).
   * - R8
     - BIST starts with traffic present and overwrites every macro, so later
       reads decode March patterns as descriptors and lines.
       A ``trst_n`` during a run could corrupt the tables.
     - high
     - BIST starts only when the core is idle and reports a refusal
       otherwise.
       After a run every functional port stays not ready until ``rst_n``,
       whose clearing pass rewrites the directory.
       ``trst_n`` alone resets only the TAP.
     - bench ``bist``
   * - R9
     - The way macros are single-port, so a lookup that changes its entry
       needs a second macro cycle, and a writing stream runs at 0.5 lookups
       per cycle.
     - high
     - None within four single-port 256x34 macros, since a changing lookup
       needs five macro accesses and a cycle offers four.
       The specification states both rates.
     - bench ``directory_rate`` (``directory_lookups_per_cycle`` and
       ``directory_write_lookups_per_cycle``)
   * - R10
     - ``tdo`` launches on the falling edge at 5 ns of a 10 ns shift cycle
       and cannot meet an 8 ns budget.
     - medium
     - ``tck`` stays at 10 ns in shift, and the JTAG budgets in shift are
       scaled to 4 ns.
       The 8 ns budget holds in the other modes.
     - shift-mode timing of ``lsg_top`` at SS and FF (not yet run)

The review also checked, and found sound: the guard latency (four of five
cycles), the directory round trip (six of eight), the BIST length (17,920
cycles), the descriptor and entry widths, the 3:1 outline and spine height
against the macros, the pin counts on the tile and east edges, the M6 band,
the IR-drop split, the lockup latch polarity and the chain balance.

Second review
-------------

A second read of the plan and the requirements, after the first full pass,
worked six further cases through the design.
Each was then run as a directed bench test on the design as it stood and
again after any fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A START that finds every guard entry of its tile armed is queued, and
       nothing reaches the tile.
       Loads and stores to the queued region pass until the channel is armed,
       which can be long after the START.
     - high
     - The tile holds a cover register.
       A queued START widens it to hold its region (COVER). It is narrowed to
       the younger generation's box once the older generation is armed, and
       cleared once no channel of the tile is queued (COVER and UNCOVER, both
       counted as a release).
     - bench ``region_table`` (queued region covered, widened, removed and
       replayed) and a bench-wide check that no access taken after a START
       reaches the local store before that channel's ARMED; failed before the
       fix
   * - R12
     - A full replay queue and a second ARM of the same region were thought to
       block ``guard_ack`` through accesses held in T0 to T4.
     - none
     - None needed.
       A load or store enters T0 only while the queue has room for it, so
       nothing waits in T0 to T4 behind a full queue, and the acknowledge
       does not wait for parked accesses.
     - bench ``replay`` (second channel armed while the first holds four
       parked loads); passed before and after
   * - R13
     - An access parked only for order, behind a head that is replayed and
       parks again after the last release, was thought never to be replayed.
     - none
     - None needed.
       An access parked only for order is marked to be decided again when it
       reaches the head.
     - bench ``replay`` (release-to-access gaps of 0 to 6 cycles); passed
       before and after
   * - R14
     - With ``tck`` stopped and ``trst_n`` low, the TAP is never reset, and a
       BIST start bit that powers up at one starts a run after ``rst_n``.
     - high
     - ``trst_n`` is synchronized into ``clk`` and blocks BIST start while
       low, and ``trst_n`` must stay low from power-up until ``tck`` has run
       four cycles.
     - bench ``bist`` (starts with ``tck`` stopped and ``trst_n`` low) and
       ``tests/cases`` power-up run with the start bit forced to one; the RTL
       bench could not tell the designs apart, because the start edge
       detector resets to one
   * - R15
     - Clusters keep copies of an evicted line that the eviction flit handed
       to the home.
       If the home grants the line again without recalling them, a later
       exclusive grant leaves their copies stale.
     - high
     - The home must recall a line whose clusters an eviction flit handed
       back before it grants that line again, naming them, and a recall
       invalidates every cluster that it names.
       The bench's home model did not follow this and was corrected.
     - bench ``directory`` (evicted sharers invalidated before the new
       exclusive grant)
   * - R16
     - Every request port of a cluster holds a full replay queue and one more
       load, so an invalidate acknowledge cannot be sent, and a recall waits
       for a DMA transfer that may itself wait for the recall.
     - high
     - A separate acknowledge channel (``cluster_ack_``) feeds the redirect
       FIFO and waits for nothing but the FIFO.
     - bench ``directory`` (recall done before the DMA channel's DONE);
       failed before the fix

Review of the clock plan, the grid and the cluster edge
-------------------------------------------------------

The clock plan, the supply and grid, the cluster edge's allowance and the
test constraints were changed after run 24 and reviewed once more, from the
requirements and the changed plan alone, by a reviewer with no part in them.
The reviewer read the plan as it stood with the tiles 35 ps after the top's
registers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The tiles' clock offset is balanced on estimates only.
       Run 24's flat reference moved 63.1 ps when the tiles' registers were
       counted, so after routing they came well over 35 ps after the top's.
       With 25 ps of hold reserve in the tile, 22.8 ps of port buffer and wire
       and the top not repairing those nets, hold at a cluster input is about
       25 + 0.95 x 22.8 - 63.1 = -16.4 ps at SS.
     - high
     - The offset is now 15 ps.
       Flat timing prints the tiles' mean clock offset from the top's
       registers at each corner.
     - ``make flat-sta`` hold at FF and sign-off hold (not yet run)
   * - R18
     - The tile tree and the register tree share only the clock port, so 5%
       of derate on some 630 ps of clock each side (about 65 ps) falls on
       every top-to-tile path, and the 189 ps channel share does not count it.
     - medium
     - None to the split.
       Sign-off and flat timing apply the derates to the whole clock paths,
       so a shortfall shows there.
     - sign-off slack and ``make flat-sta`` at SS and FF (not yet run)
   * - R19
     - A port register that comes late has no remedy, since a buffer only adds
       delay (run 24: ``rx_link_q[12]`` 244.7 ps after the mean at SS against
       47 ps).
     - high
     - A port register more than 30 ps late moves onto the input net of its
       driving buffer at the global route, and far sinks are chained from the
       buffer whose arrival suits them.
     - sign-off clocks, port skew at every corner (not yet run)
   * - R20
     - Far sinks were chained from their own driver, 88 to 352 ps after their
       siblings at SS.
     - high
     - The chain starts at the buffer whose arrival plus 44 ps a step comes
       nearest the driver's own.
     - run 25's tree (16 far sinks, each chained from a higher level);
       sign-off clocks not yet run
   * - R21
     - The clock-slew limit is stated at TT, where slew is lowest, and run 24
       was 91.7 ps over 60 ps.
     - high
     - The limit is sign-off's own, read at the typical corner, so it stands.
       Leaves now drive at most 16 sinks from a BUFx8 or BUFx12.
     - sign-off clocks, slew at TT (not yet run)
   * - R22
     - Run 24 missed the top's 1.8% (3.58% on VDD), and the fix counts on each
       bump landing as a 16 um pad.
     - high
     - M8 and M9 at 10 um and stronger SRAM straps.
       The pad is an assumption that the package must confirm, and the
       integration notes say so.
     - sign-off ir (not yet run)
   * - R23
     - A via kept beside a macro or a cut stack keeps its marker, nothing
       routes that net again, and every stack in the cluster edge band is
       within 2 um of a tile.
     - medium
     - Only SRAMs keep their vias.
       The ECO routes the signal nets at the last route's markers again and
       counts the markers left as violations.
     - run 25's route (57 markers after seven iterations, 102 supply vias
       removed); the ECO's marker count and sign-off routing not yet run
   * - R24
     - The plan's die figures did not add up (four tiles of 126.4 um and 39.3
       um ends give 602.2 um, not 623.7 um).
     - medium
     - The figures were those of the 16-entry tile and are replaced by the
       frozen outline's own sums.
     - ``make check-targets`` (channels) and the floorplan's outline check
   * - R25
     - The tile's core was said to be sized with 8% of growth where the
       estimate takes 15%.
     - medium
     - The text was out of date; the flow sizes with 13% (3% to placement,
       10% after).
     - tile utilization at sign-off, 54.6% (run 23)
   * - R26
     - The DMA input gate ``u_region_table.u_input_gate`` is clocked 215 ps
       early, so a port-fed enable has 943 - 28 - 470 - 215 = 230 ps.
     - medium
     - The input registers load by enable on the register tree, so the
       enable has the whole cycle less the port budget (RTL change after run
       24's global-route report).
     - global-route setup (run 26), sign-off setup (not yet run)
   * - R27
     - Resets held only through capture leave load and unload open to a reset
       that clears the chains.
     - none
     - No scan flop has an asynchronous reset and every flop takes SI while
       ``scan_en`` is high, so a reset in shift changes no chain bit.
       Only capture needs them held.
     - ``make scan-shift`` on both levels
   * - R28
     - The port budget table had no row for the test ports, and the 4 ns of
       JTAG in shift had no reason.
     - low
     - Rows and reasons added (377 ps, 40% of the core period; 40% of the
       10 ns shift clock).
     - sign-off sdc and slack in shift
   * - R29
     - The tile times ``rst_n`` in capture, which the top holds.
     - low
     - The tile's capture constraints are to hold it too.
       The tile's own check is stricter, so its sign-off stands meanwhile.
     - open, with the next tile build
   * - R30
     - A register nearest the mean at every corner need not exist.
     - low
     - The plan now states the rule as the reference register whose largest
       distance from the mean over the corners is least.
     - sign-off timing (the reference in each mode's report)

Review of the tile tree's route and the balance on the extraction
-----------------------------------------------------------------

After run 27 the tile tree's branches were moved out of the SRAM row into the
band north of it, and the first ECO round was given a balance of the two trees
on the route's extraction, judged by the cluster inputs' window. Both were
reviewed from the requirements and the changed Floorplan, Clock plan and Port
budgets sections alone, by a reviewer with no part in them. The reviewer took
run 27's figures for the balance (four delay buffers, cluster inputs from
99.9 ps of setup and -35.1 ps of hold to 13.3 ps and 4.7 ps).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - Flat hold at the cluster inputs cannot close at FF with any number of
       delay buffers. Flat timing reads hold 14 ps worse than the tile's view
       (run 23), so four buffers leave -9.3 ps, and a fifth, which moves hold
       by 13.2 ps and setup by 25.3 ps, would leave -4.5 ps of setup at SS
       after recovering it. No stage grows the tile's 25 ps hold reserve.
     - high
     - The tile's cluster-input hold reserve grows from 25 ps to 45 ps, and
       the balance judges hold with the flow's uncertainty, as flat timing
       does. Both take effect with the next tile build and the top built on
       its views, so run 28 still has the 25 ps reserve.
     - ``make flat-sta`` on the next top build; until then the flat-sta row
       in ``signoff/pending``
   * - R32
     - Delay buffers at the register root move the offset about 22 ps at SS
       and 10 ps at FF each, so four of them leave the tiles about 60 ps late
       at FF while they stand near 0 ps at SS. Every spine input of the tiles
       then needs hold delay at FF from the top's repair, and that delay costs
       setup at SS inside the channel's 189 ps share.
     - medium
     - The tiles' extra lateness, long wire that does not shrink at FF, is
       removed at its source by the new route of the tile tree; the balance on
       the extraction then has less to move. The ECO's hold repair on the
       spine inputs is counted in the run record.
     - run 28's ECO (hold buffers on spine inputs); the grt trial of the new
       tile tree route (run 28)
   * - R33
     - A far-sink chain could start at a tile-tree buffer, since those are on
       ``clk`` too, and would then not move with delay buffers added at the
       register root.
     - none
     - A chain starts only at the register tree's own buffers
       (``clkbuf_<level>_..._clk``), never at the tile tree's ``clkbuf_tap_``
       buffers. The Clock plan now says so.
     - ``flow/lsg_top/clock.tcl`` (far sinks), the clock tree log of each run
   * - R34
     - The plan quoted 25 ps and 13 ps a delay buffer, which do not reproduce
       its own four-buffer result, and called the target the middle of the
       window where the script maximizes the smaller slack.
     - low
     - The plan quotes the measured steps and states the target as the
       largest smaller slack, which is the middle of the window to within one
       buffer.
     - run 28's ECO log (``extracted balance`` lines)

Review of the lockup latch buffers, the rail blockages and the fanout limit
---------------------------------------------------------------------------

After run 28's trial sign-off the lockup latches into a tile were given a
clock buffer of their own, the rows beside the SRAMs' halos were closed to
cells where their rails lie more than 5.4 um from a stack, and the flow SDC
was given a fanout limit of 32. The three changes were reviewed from the
requirements and the changed Clock plan, Supply grid and flow constraint
text alone, by a reviewer with no part in them, who ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - Most of the tile pin's slew may come from its driver and wire rather
       than the latches, so the latch buffer may leave it.
     - high
     - None needed if the probe holds. On run 27's route with placement
       estimates, ``u_tile_0``'s pin went from 112.3 ps to 67.6 ps at SS
       with the latches moved, the other tiles' pins staying at 66.5 to
       66.7 ps, so the latches' wire was the excess.
     - the probe in run 30's record; sign-off clocks on run 30
   * - R36
     - The latch buffer loads the input net of the tile net's driver, which
       moves the tile pins' arrival.
     - medium
     - The latch buffers are added before the tile tree's balance passes,
       which measure the tiles after them (run 30: tiles at 625.3 ps against
       623.5 ps without them, first pass).
     - the balance lines of run 30's tree log
   * - R37
     - A latch clocked at the tile pin's arrival holds only if it is
       transparent while the clock is low, and u_tile_0 has seven latches
       for eight chains.
     - low
     - The latches are DLLx1, transparent while the clock is low. The
       eighth latch into ``u_tile_0`` (``scan_lockup_58``, at
       ``scan_in[7]``) is not taken by the rule and stays on its own branch
       (``clknet_tap_60``); which of the rule's conditions leaves it out was
       not read.
     - ``make scan-shift`` and shift and capture timing on run 30's final
       netlist
   * - R38
     - Clock buffers that the builder puts on blocked rows are moved at
       legalization after the tree is balanced.
     - high
     - The blocked rows are one row each side of a rail, so a cell moves by
       about one row. The displacement is to be read from the tree stage's
       legalization and the hold after it.
     - run 30's tree log and stage report
   * - R39
     - The 5.4 um rule allows twice the regular grid's 2.7 um; scaled from run
       28's point, about 0.9% of drop may remain at such a cell.
     - medium
     - Kept at 5.4 um, since the estimate lies within the top's 1.8%. The
       sign-off drop on run 30 decides it.
     - sign-off ir on run 30
   * - R40
     - The top's share of the IR limit and the analysis point were not given
       with the change.
     - none
     - The Supply grid section derives them (3% at 1.25 times the heaviest
       load, so 2.4% at the workload's power, 0.6% to the tile and 1.8% to
       the top); sign-off's IR is at TT (0.70 V).
     - sign-off ir
   * - R41
     - Filler and decap might be kept out of the blocked rows, leaving gaps in
       the wells.
     - none
     - The final stage removes every placement blockage before filling, so
       the blocked rows are filled like the others.
     - ``flow/final.tcl``; sign-off drc
   * - R42
     - The blocked area lies in front of the SRAM pins.
     - low
     - About 490 um2. Run 30's placement met setup (0.0 ps).
     - run 30's stage reports
   * - R43
     - The fanout limit treats a symptom. Nets of 32 loads can still be
       estimated far from their extraction, and a resized driver's net loses
       its extraction in the ECO.
     - medium
     - Partly confirmed. On run 28's second ECO round, the slew at each
       net's farthest load, extracted less estimated, had a median of 7.0 ps
       for 17 to 24 loads (353 nets), 14.1 ps for 25 to 32 (226), 20.6 ps for
       33 to 48 (221) and 26.0 ps above 48 (47), and single nets of every
       size exceeded it by 50 ps or more (43 in all, up to 121.9 ps at 20
       loads). The limit halves the typical error; the outliers stay open.
     - open; the probe in run 30's record
   * - R44
     - The limit covers every net, and sign-off's modes set none, so the
       flow and sign-off judge fanout differently.
     - low
     - Intended. The limit is a flow aid; the ECO's check holds it, and
       sign-off's electrical check applies Liberty's limits.
     - the ECO's check (fanout violations)
   * - R45
     - The flow SDC's comment on the limit carries a run history.
     - low
     - Shortened to its reason with the reset capture mode, which rebuilds
       every stage anyway.
     - ``constraints/lsg_top/flow.sdc``
   * - R46
     - Cluster 0 evicts line L on port 0 while that port's stages hold for a
       full output buffer, then loads L on port 1. The load reaches the
       directory first and is granted as a hit, and the late evict clears
       cluster 0. A store of cluster 1 is then granted exclusive while
       cluster 0 holds L. The same holds with the evict on the acknowledge
       channel.
     - high
     - A load or store leaves T3 for the redirect FIFO or the replay queue only
       after every evict that another port or the acknowledge channel held at
       its T0 has entered the FIFO (Guard tile, Order and replay).
     - bench ``evict_order`` (port and acknowledge-channel rounds); failed
       before the fix
   * - R47
     - A tile's DMA queue never empties, so its cover is only widened and
       never removed, and a load in no pending region but inside the cover
       stays parked for as long as the DMA engine keeps a channel queued.
     - high
     - Two cover generations per tile; the cover narrows to the younger
       generation's box once the older one is armed (Region table).
     - bench ``cover_liveness`` (150 transfers with one channel always
       queued) and ``region_table``; failed before the fix
   * - R48
     - A recall waits for a cluster that answers invalidates on a held
       request port, or holds ``cluster_rsp_ready`` low. A second recall at
       the head of the receive buffer is not taken, and the home's grants to
       every cluster wait behind it.
     - high
     - Recalls leave the receive buffer at once for a recall queue of four
       entries, whose credits are returned as each recall starts (Fallback
       directory).
     - bench ``recall_block`` (both inputs); failed before the fix
   * - R49
     - CONTROL disables cluster 3 while it shares a line. Its acknowledge
       channel closes with its request ports, so it cannot answer the
       invalidate of another cluster's store, which waits until the cluster
       is enabled again.
     - high
     - The acknowledge channel follows the BIST lockout (``ports_closed``),
       not the CONTROL bit.
     - bench ``disabled_ack`` (and the channel held closed during BIST);
       failed before the fix
   * - R50
     - Capture holds every reset inactive, so no scan pattern can test the
       reset nets, the synchronizers' bypass muxes or the flops' reset terms.
     - medium
     - A capture mode at the shift period, ``reset_capture``, times the
       resets as test inputs; at-speed capture keeps them held (Test).
     - sign-off slack, sdc and crossings in ``reset_capture``
   * - R51
     - The evict wait on the park path is never exercised: with it removed,
       a load of L parked behind an inbound access on port 1 replays after
       the DONE ahead of an older evict of L held on port 0, and the bench
       still passed.
     - medium
     - Bench case added (evict of L held 60 cycles behind port 0's full
       output buffer, DONE 12 cycles after it).
     - bench ``directory`` (``evict_order``); fails with that wait removed
   * - R52
     - The credit owed when a grant and a recall start earn one in the same
       cycle is never exercised. Dropping it loses a credit a pair, and after
       four pairs the home can send nothing.
     - medium
     - Bench case C9: five recall-then-grant pairs back to back, with the
       credits counted and the home back to four after each.
     - bench ``directory``; fails with the owed credit forced to 0
   * - R53
     - COVER counting as a release is never exercised, because a DONE every
       100 cycles wakes the parked load anyway. Without it, a load decided in
       the cycle of a narrowing COVER stays parked with no later release.
     - medium
     - Bench case with no DMA message after the DONE that arms the older
       generation, and loads in the gap taken 4 to 6 cycles after it.
     - bench ``region_table``; fails with COVER not counted as a release
   * - R54
     - The majority read of the generation label is never exercised. Read
       from one copy, a younger channel dropped for a fault in that copy is
       counted as older, and the cover narrows away from a region still
       queued.
     - low
     - The region table run injects a stuck-at-0 fault into label bit 54 of
       a queued younger channel's descriptor, and the case checks that the
       older region stays guarded.
     - bench ``region_table``; fails with a single-copy read
   * - R55
     - In ``reset_capture`` the tile still bounded ``rst_n`` into its
       synchronizer as asynchronous and removed the hold check, although the
       first stage captures the pulsed reset like any register.
     - low
     - The tile's reset constraints apply by mode, as the top's do. The
       functional bound counts from the clock's source (377 ps inside the
       tile), and the flow repairs the hold (-36.2 ps before, +10.0 ps after
       at run 31's global route).
     - sign-off slack in ``reset_capture``; run 31
   * - R56
     - An access in no pending region lies between queued regions on both
       sides of it in every generation, so every generation's box holds it
       and no narrowing releases it. It stays parked for as long as the DMA
       engine queues regions that way.
     - high
     - Each replay-queue slot counts the NARROW and UNCOVER updates that
       reach its tile after its access was parked, and the access is decided
       without the cover from the second on, since the channels queued before
       it parked have all been armed by then (Guard updates and
       acknowledge).
     - bench ``region_table`` (``cover_generations``, which failed before
       the fix, and ``narrowing_holds_younger``, which catches a slot that
       starts its count at one)
