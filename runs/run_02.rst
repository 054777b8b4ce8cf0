Runs 2 to 4: both levels placed at 16 entries
=============================================

The tile placed at +50.3 ps with no negative slack, at 50.3% utilization.
Its worst register paths run from the redirect FIFO's room flags to the
ports' admission counts (+116 ps).

The top's first placement read -7.1 ns on the TAP reset::

    -7102.7  trst_n -> u_tap_reset_sync.u_sync.stage1$_DFF_P_/D
    -1107.5  reg_rst_n -> u_port_reset_sync.u_sync.stage1$_DFF_P_/D

The 8 ns JTAG and 2 ns register port budgets had been applied to the reset
ports as well, on top of their one-period bound to the synchronizer.
The resets are asynchronous, so their input delay is now zero and only the
bound applies.
The next run closed to -4.8 ps (run 4), with the rest of the worst paths in
the directory's tracker response selection::

    -4.8  noc_tx_credit -> u_directory.u_trackers.tx_credits[2]
    -2.7  u_directory.tracker_wait_ack[40] -> dir_rsp_addr[193]
    -2.7  u_directory.s4_same_set_previous -> u_directory.u_trackers.evict_pending[4]
