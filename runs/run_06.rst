Runs 6 and 7: both levels placed at 20 entries
==============================================

The tile grew to 126.4 x 63.2 um.
At 3:1 with a 60 um spine, the top would then leave 18.5 um at each end, under
the 20 um that the west and east interfaces need, and the floorplan stopped.
The top's height is now the larger of the spine's need and the width that
four tiles and both ends need at 3:1, which gives a 61.6 um spine and 20.2 um
ends.

The tile placed at -1.6 ps, within the -47 ps allowed at this stage.
The top placed at -16.2 ps, within the same allowance.
Its worst paths now end at the NoC output ports, whose registers sit in the
directory's tracker logic rather than at the east edge::

    -16.2  noc_tx_flit[115]$_DFF_P_/QN -> noc_tx_flit[115]
    -14.4  noc_tx_flit[120]$_DFF_P_/QN -> noc_tx_flit[120]
     -2.0  u_directory.tracker_wait_ack[18]$_SDFF_PP0_/QN -> dir_rsp_type[11]$_DFF_P_/D

The cure is a region or placement guide that holds the NoC output registers
at the east edge.
