Run 40: the top from synthesis on the idle mend and the compressed queue block (placement only)
==============================================================================================

Run 40 starts the top again from synthesis, on the RTL of commit 598ef18
(the idle register's late ``take`` at the last gate) and the flow of commit
7d989fe (the acknowledge queue block's east side compressed, not cut), in a
build of its own with run 39's tile copied in (its stage hashes match). It
reached its placement within the session's machine time; no later stage
was started.

Synthesis: 47,387 cells. Placement::

    acknowledge queue registers: east spread 163.9 um, scaled by 0.500
    acknowledge queue registers moved east: 1122, from (399.9, 109.9) to (528.6, 112.4) um

    stage place
    setup_wns_ps -12.7
    setup_tns_ps -222.0
    hold_wns_ps -5.7
    utilization_pct 62.63

The queue block's east side, 163.9 um from its centre, was halved, so no
register was cut to the line 8 um short of the port column (run 39: 208 in
one column). The worst paths are the directory's ``rx_read`` into the recall
entries' ``stored_line`` (-12.7 ps); ``region_idle`` is not among the 30
worst (run 39's placement had no ``region_idle`` path among them either; its
-76.6 ps came at the global route, so the mend is judged there, which was
not reached). The database is not kept beyond the session.
