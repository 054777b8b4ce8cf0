Run 16: the tile after the second review
========================================

The second review's fixes (R11 to R16 in the Design review, section Second review) changed the tile:
a cover register beside the 20 guard entries, the acknowledge channel and a
3-bit update code.
Synthesis gave 24,967 cells (24,128 before), so the core grew to 129.6 x
63.7 um and the die to 131.8 x 65.9 um.

Run 9 had left the static IR drop at 1.17% against 0.6%, all of it in the NoC
band, where the rows hang about 22 um below the nearest M6 strap.
We read the drop by band of rows on run 9's routed tile, with the same
per-instance power that sign-off used::

    rows at   0 to  4 um   worst 8.18 mV
    rows at  20 to 24 um   worst 1.88 mV
    rows at  24 to 64 um   worst 0.7 to 1.9 mV

and rebuilt only the grid on that database for a few strap widths and
pitches (the kit allows 0.12 and 0.216 um on M5 here).
0.12 um at 1.8 um gave 0.48%, 0.216 um at 3.6 um 0.50%, 0.216 um at 2.7 um
0.48% and 0.12 um at 1.35 um 0.36%.
We took 0.216 um at 2.7 um: M5 carried only 5.9% of the signal demand in run 9,
and the wider straps need half as many via stacks through M3 and M4 as the
denser narrow ones.
Global routing then used 10.0% of M5 with no overflow.

The flow reached GDS with +1.9 ps at global routing, no router violation and
no antenna violation, and the ECO found nothing to repair::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 0 threshold-voltage swaps

``signoff run signoff/lsg_tile.toml --record`` gave SIGNOFF PASS with 26 checks
passed.
Static IR drop is 0.28% on each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 16
   * - setup at SS, func / shift / capture (ps)
     - +1.9 / +38.6 / +0.2
     - +3.6 / +64.6 / +2.1
   * - hold at FF (ps)
     - +6.5
     - +6.6
   * - static IR drop
     - 1.17%
     - 0.28%
   * - power, workload (mW)
     - 5.15
     - 5.38
   * - utilization
     - 54.0%
     - 54.2%
   * - clock latency / skew (ps)
     - 242 / 46
     - 246 / 49
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The one mutant left is the lost reset of guard entry 4's acknowledge state,
which only a reset of one cycle shows (the minimum is 20 cycles).
