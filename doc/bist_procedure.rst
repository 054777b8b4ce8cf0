Memory BIST procedure
=====================

Memory BIST tests the six SRAM macros of the top (the two region table banks
and the four directory ways) with March C- at the core clock.
It is run from the TAP while ``clk`` runs at its functional period and the
core logic is idle: no DMA channel armed or queued and no directory
transaction open.
A run overwrites every macro, so the block must be reset with ``rst_n``
afterwards before functional use.

Sequence
--------

1. Reset the TAP, with ``trst_n`` or five clocks of ``tms`` high.
2. Load the instruction BIST_CONTROL (``1000``) and shift the two-bit data
   register with bit 0 (start) set and bit 1 set for diagnosis mode.
   The run starts at Update-DR.
3. Load BIST_STATUS (``1001``) and read the data register until bit 0 (done)
   is set.
   A run takes 17,927 core cycles, about 850 ``tck`` cycles at 50 MHz, so a
   first read after 900 ``tck`` cycles usually finds it done.
   Shifting only the first bit of the register is enough to poll.
4. Read the whole 93-bit status: bit 1 (refused), bit 2 (any fail), the fail
   flags in bits [8:3], and in diagnosis mode each macro's first failing
   address and bit.
5. Load BIST_CONTROL and shift 0, which drops the start request.
   A new run needs start written 0 and then 1.
6. Assert ``rst_n`` for at least 20 core cycles.
   The directory's clearing pass then rewrites every way, and the functional
   ports reopen.

.. list-table:: Macro index in the status
   :header-rows: 1

   * - Index
     - Macro
   * - 0
     - region table bank 0 (``u_region_table.u_bank_0``)
   * - 1
     - region table bank 1 (``u_region_table.u_bank_1``)
   * - 2 to 5
     - directory ways 0 to 3 (``u_directory.u_way_0`` to ``u_way_3``)

A refused run sets done and refused together, with every fail field zero.
The failing bit is the lowest failing bit of the first failing read of that
macro.
A ``trst_n`` during a run resets only the TAP, and the run completes.
