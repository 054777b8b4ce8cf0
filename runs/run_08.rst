Run 8: the tile's clock tree and global route
=============================================

The tile's core had been sized for 8% growth from the scan netlist.
The clock tree and hold repair added 3,640 hold buffers, most on scan paths
between neighbouring flops, and global routing a further 133, so utilization
reached 56.6% against the 54% target::

    stage cts   setup_wns_ps 2.4   hold_wns_ps 9.3   utilization_pct 56.45
    stage grt   setup_wns_ps 0.3   hold_wns_ps 10.0  utilization_pct 56.58

The run was stopped before detailed routing, and the core is now sized for
13% growth.
