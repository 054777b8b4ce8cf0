Run 20: the acknowledge queues and the SRAM clock buffers
=========================================================

Run 19's global route showed the region table's acknowledge queues shifting
all their slots on each grant.
The queues now read by pointer, cycle for cycle the same at their ports, so
the arbiter's grant reaches eleven registers of a queue instead of 120 slot
multiplexers (commit 360fed7).
``signoff run --only lock,design,bench,coverage,mutants`` at that commit
passes: bench 17 of 17, coverage 99.5% of lines and 99.3% of branches,
mutants 100% and 100%.
Each SRAM's clock pin got a buffer of its own, fed from its nearest leaf's
input, where run 19 had clocked a directory way 96 ps after the register that
drives its BIST enable at FF, on a leaf net loaded to 35 fF (commit 2422e1e).

After the tree setup was -4.7 ps (TNS -12 ps) and hold -2.6 ps, against
-29.4 ps (TNS -317 ps) and +2.9 ps in run 19.
The global route, with the routed clock balance of commit 1bd1382, had not
removed its overflow after about 100 extra iterations and 90 minutes, where
run 19's ended in 18, and FastRoute had dropped the non-default rule of some
clock nets. It was stopped.
A global route of the same tree with five extra iterations, in a session of
its own, left 96 overflowing edges (M2 14, M4 36, M6 46). Most sit in one
place, x 370 to 385 um and y 70 to 128 um, across the spine beside the region
table's SRAM pair, among the region table's gated clock nets, its banks' read
data and repair buffers; 28 lie within 20 um of (370, 105) um.
The cause there has not been found yet.
