Run 19: the top with the NoC receive register
=============================================

Run 19 took run 18's top, with the received NoC flit and its valid now
registered at the east edge (commit a147dc5), through the clock tree and the
global route.
The tree builder first stopped in the first balance pass, on the first timing
query after a pad was inserted (STA-2300, a lockup latch's level stale against
the search's), on one thread as on eight.
A full ``sta::levelize`` after each edit of the tree cured it (commit 823b40f).

After the tree: setup -29.4 ps (TNS -317 ps), hold +2.9 ps, registers at
599 ps and tiles at 614 ps in the balance passes::

    -29.4  dma_msg_valid -> u_region_table.u_input_gate.u_icg/ENA
    -18.6  u_directory.write_back_count[0] -> u_directory.u_way_1.u_macro/addr_in[3]
    -12.4  cluster_req_cmd[13] -> u_tile_0/cluster_req_cmd[13]

Global routing left no overflow (18.8% of tracks).
Setup repair on its parasitics went from -289.0 ps to -126.3 ps, and hold
repair from -160.6 ps on scan-shift paths; the stage ended at -210.7 ps
(TNS -88,205 ps) and hold -73.9 ps.
The worst path shows hold buffers for the SRAMs' 50 ps input hold on a
setup-critical path (read again with the route rebuilt in a session of its
own, at SS)::

    u_directory.u_trackers.recall_state[0]/CLK           794.7
    ... 14 cells of the way-enable logic                  1414.2
    hold22153, hold21747 (BUFx2, 107 and 86 ps slew)      1583.6
    _57792_ (OR3x1), hold21748, hold17593                 1738.5
    u_directory.u_way_2.u_macro/ce_in, clock at 1689.2, setup 50
    -62.0 slack in that session, -210.7 in the flow's two-corner report

``make bist-netlist`` passes, clean and with a stuck bit, on this run's
global-route netlist of the top, and on the synthesized, placed and globally
routed netlists of the RTL before commit 360fed7.

Run 19R: run 19 taken to GDS and through sign-off
-------------------------------------------------

Run 19's global route was detail-routed by a script of the same commands as
the top's route stage of commit 2422e1e (eight iterations, 8 threads), run by
hand, since the flow of run 19 still asked for 64.
The ECO, final and GDS stages of commit 24c0e63 (run 19's flow and RTL) then
ran on it by hand, and ``signoff run signoff/lsg_top.toml`` ran at that commit
in a checkout of its own, with ``drc`` in a second run beside the rest.
The own scripts ran there with ``make own-checks``, and ``make flat-sta`` again
with the sign-off run's parasitics.
This is the top's first sign-off run, and it fails.

The detailed route took two hours at a peak of 18.9 GB::

    iteration      0       1      2     3     4    5    6    7
    violations 32,994   6,859  5,460   590   127   58   45   44

Of the 44 left, 28 are M3 spacing between a scan-enable buffer net and VSS,
at the SE pins of scan flops beside the M2-to-M7 via stacks of the power grid,
spread over the spine; 14 sit in one spot at (279, 70) um, with five shorts.
The tile, whose rails reach its M5 straps through narrower stacks, routed
clean.
The ECO swapped 1,174 cells' threshold voltage and listed 669 changes that
would need new routing.
The flow's final report reads setup -138.8 ps (TNS -25,086 ps) and hold
-54.8 ps.

Sign-off, by check:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, size, placement, design, grid, bench, coverage, macros, mutants, corners, sdc, exceptions, goals
     - pass
     -
   * - structure
     - fail
     - 66 scan lockup latches, 88 constant and 87 unread NoC flit bits not listed under ``[[allow]]`` (listed since, with reasons); 8 undriven clock pins of cloned clock gates
   * - crossings
     - fail
     - 182 crossings of the TAP, BIST and register port with no ``[[crossing]]`` entry (listed since); 20 registers clocked through cloned clock gates take no clock
   * - equiv, rtl
     - fail
     - 14 registers clocked through the cloned gates; 64 tile scan inputs that the chains rewired; 2,519 next states differ from the RTL (not yet read apart from the clones)
   * - gatesim
     - fail on the final netlist (16 of 24 pass)
     - region-table tests stop with channels never ARMED; guard-update registers behind the cloned gates take no clock, which fits, though the failure was not traced
   * - power, ir
     - error
     - the workload test fails on the final netlist, as above
   * - parasitics
     - fail
     - 3,768 cluster-port nets join the tiles' pins by abutment at the die edge and have no wire, so no parasitics
   * - electrical
     - fail
     - 359 pins over the 320 ps slew limit at SS, the worst on clock leaf inputs (510 ps)
   * - slack
     - fail
     - see below
   * - lvs
     - fail
     - the five shorts of the detailed route
   * - routing
     - fail
     - the 44 routing violations
   * - drc (a run of its own, 6,536 s)
     - fail
     - 82,559 V6 spacing markers in the 236 windows that the deck ran (of 1,180), in the via arrays of the grid's M2-to-M7 stacks, which have no cut pitch
   * - clocks
     - fail
     - port skew: the NoC register ``tx_credit_q`` is clocked 164 ps after the port registers' mean at SS (limit 47 ps)
   * - constrained
     - fail
     - the 20 registers and the enables behind the cloned clock gates have no clock
   * - levels, record
     - fail, error
     - the checkout of run 19R held no sign-off run of the tile, and the top has no row in ``runs/signoff.csv``

Sign-off's timing, with its own extraction::

    setup func SS   -186.1 ps  recall_state[0] -> u_way_2 ce_in (hold buffers on the path)
                    -210.7 ps  scan_in[0] -> tdo/SI, a crossing into tck whose
                               input delay carries the mean latency
    hold func FF     -56.2 ps  1,512 endpoints; tile inputs to -40 ps
    hold shift SS   -416.2 ps  reg_clk to clk data paths, timed as synchronous
                               in shift although scan enable deselects them
    output setup       -56.8 ps  noc_rx_credit

The global route's estimate for the worst setup path (-210.7 ps) was within
25 ps of sign-off's, so judging at global route holds for this top.
The one-corner session that read -62.0 ps on it had routed afresh.

The tile trees arrive late on the routed parasitics.
On the global route of run 19, a probe read the tiles' clock pins 130 ps later
at FF than the placement estimates that balanced the tree, and the top's
registers 45 ps later.
The tile tree's branch nets carried up to 2.4 times their estimated
capacitance.

The own scripts on this netlist:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan-shift, top
     - fail: chains 0 to 4, 6 and 7 shift out X (chain 5 passes); not traced, the unclocked flops behind the cloned gates are the likely cause
   * - scan-shift, reset-x and reset-x-netlist, tile
     - pass
   * - reset-x and reset-x-netlist, top
     - pass
   * - bist-netlist
     - pass, clean and with the stuck bit
   * - flat-sta
     - fail: setup -251.3 ps (func SS), hold -56.2 ps (FF), -272.2 ps (shift FF); tdo in shift has +605.5 ps of its 4 ns budget (review R10)
   * - check-targets
     - pass: SLVT 7.4%, channels 6.00 to 6.05 um, chains 8 x 6,320

With the ``[[allow]]`` and ``[[crossing]]`` entries now in
``signoff/lsg_top.toml``, ``--only structure,crossings`` on the same final
netlist leaves only the cloned gates' undriven pins and unclocked registers.
Sign-off ends at 13 checks passed and 16 failed, with drc run apart.

Fixes in the flow since (not yet run through a detailed route):

- Clock gates are marked do-not-touch ahead of the repairs after the tree
  and at global route (commit 1bd1382), so repair can no longer clone them.
- The global-route stage measures the register and tile trees again on the
  routed estimates and pads the early one (commit 1bd1382).
- Each SRAM's clock pin has a buffer of its own (commit 2422e1e).
