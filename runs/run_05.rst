Run 5: setting the number of guard entries
==========================================

.. list-table::
   :header-rows: 1

   * - Entries
     - Tile cells after synthesis
   * - 16
     - 21,237
   * - 17
     - 21,957
   * - 18
     - 22,627
   * - 20
     - 24,128

Each entry costs about 700 cells, and 20 entries come nearest the 24,000-cell
estimate, so ``GUARD_ENTRIES`` was set to 20.
The bench's region table run assumed 16 entries in its channel numbers and
failed at 20 (a queued channel had armed).
It now counts from ``GUARD_ENTRIES``, and every run passes at 20.

Bench and mutants at 16 and 20 entries
--------------------------------------

All twelve bench runs pass on the RTL in about 35 s under the sign-off
command, including its Verilator build.
The first mutant draw left five of 30 survivors over all modules and four of
20 in control logic (replay slot addressing, region compares across the upper
half, ARMED queues beyond eight entries, one evict flit per victim, BIST fault
detection in macros that no fault reached).
The bench gained distinct-address replays on every port, regions across the
upper-half boundary, a held ARMED queue on every tile, victim checks through
each tracker and faults in both macro types, and then caught 30 of 30 and 20 of
20.
At 20 entries the same draw caught 29 of 30 and 20 of 20, above the bars of
26 and 14; the survivor is the region table's compare of an armed channel's
bit 1 (``lsg_rt_channel_state.sv`` line 78), which the held-ARMED section no
longer reaches with the new channel numbers. It needs a sharper test.

The tile's own draw, judged by the same bench through ``u_tile_0`` to
``u_tile_7``, caught 22 of 30 over all modules and 19 of 20 in control logic.
The survivors are listed in ``signoff/pending`` and need sharper tests::

    survivor 4:  lsg_reset_sync.sv:18 rst_n_in inverted in 'test_mode ? rst_n_in : synced'
    survivor 11: lsg_tile_port.sv:316 g_entry[13].limit[20] stuck at 0 in the upper-half limit compare
    survivor 12: lsg_tile_port.sv:342 't1_valid & fence_set' stuck at 1
    survivor 22: lsg_tile_port.sv:201 '!replay_start' stuck at 1 in the admission ready
