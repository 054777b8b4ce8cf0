# lsg: local-store guard and fallback directory

lsg keeps the cores of each vector-core cluster off a region of their local
store while a DMA transfer to it is pending, and sends accesses outside the
local-store window to a fallback directory. One block serves eight clusters.
Eight guard tiles (`lsg_tile`, one hardened partition placed eight times)
decide four accesses each per cycle against 20 guard entries. The top
(`lsg_top`) holds the DMA region table, the directory, the register port, the
TAP and memory BIST, with six SRAM macros. The target is ASAP7 at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C. The tile is 131.76 x 65.88 um and the top
623.7 x 207.9 um.

![Routed tile of run 37: the cluster edge at the top, the NoC band shaded along the spine edge](runs/route_tile.png)

The design is **not signed off**. The RTL holds the mends of design review
R46 to R50 and R56: a load or store leaves for the directory only after every
evict that the tile took before it; the cover narrows to the younger of two
generations of queued channels, and each replay-queue slot counts the
cover's narrowings from the cycle in which its access parks, so that from the
second the access is decided without the cover; recalls leave the receive
buffer for a recall queue; a disabled cluster's acknowledge channel stays
open; and a `reset_capture` mode at the shift period lets the tester pulse
the resets. On that RTL the tile gives SIGNOFF PASS (run 37, commit d6a6de2,
`runs/run_37.rst`: setup +21.8 ps, hold +6.3 ps; run 42 passes again from
an empty build, with +19.4 ps and +6.7 ps, `runs/run_42.rst`); it fills 56.03% of the
frozen core, 0.03 points outside the two-point band about the 54% target, a
miss of the project's own check. The top is not signed off on that RTL. The
last top layout that finished is run 38's (RTL at commit 947d2f2, flow at
commit ea9e16a, `runs/run_38.rst`), whose trial sign-off reads SIGNOFF FAIL
with 21 checks passed. It lacks two later RTL changes of the region table
for timing (commits 4c4969e and 598ef18, which keep its function) and three
flow mends (107abb6 and 92de6de for the grid, 7d989fe for the acknowledge
queue block), and no top layout that holds them has finished (`Open`).
Every run is listed in `runs/index.rst`, with the record that tells its
cause and fix.

## Targets and results

Tile and bench figures come from run 37's tile sign-off (commit d6a6de2,
`runs/run_37.rst`), on the R56 RTL. Top figures are of the RTL before R56
unless a row names run 36, 38, 39 or 42: they come from run 33's
stages (`runs/run_33.rst`), from the partial trial sign-off of run 28's second ECO round (flow at
commit 863c5c7, RTL before the mends, `runs/run_28.rst`), from run 30's stages
(flow at commit cdba337, `runs/run_30.rst`), or from older runs, as the rows
say.

| target | limit | measured | run, commit |
|---|---|---|---|
| guard decisions per tile and cycle | at least 4.0 | 4.0 | run 37, tile sign-off bench, d6a6de2 |
| guard decision latency | at most 5 cycles | 5 | run 37, tile sign-off bench, d6a6de2 |
| directory round trip | at most 8 cycles | 6 | run 37, tile sign-off bench, d6a6de2 |
| directory lookups per cycle, read / write stream | at least 1.0 | 1.0 / 0.502, the write stream a miss because the way macros are single-port (design review R9) | run 37, tile sign-off bench, d6a6de2 |
| region updates per cycle | at least 1.0 | 1.0 | run 37, tile sign-off bench, d6a6de2 |
| BIST run | under 20,000 cycles | 18,007 as bounded by the bench's polling (17,927 by design) | run 37, tile sign-off bench, d6a6de2 |
| tile cells | about 24,000 | 26,203 after synthesis, 31,763 placed | run 37, tile sign-off, d6a6de2 |
| top cells, own logic | about 16,000 | 47,173 after synthesis (2.9 times; the RTL before 4c4969e: 43,951) | run 39, synthesis, 4c4969e |
| tile setup slack, SS, func / shift / capture / reset capture | 0 | +21.8 / +8,641 / +21.8 / +8,641 ps (shift and reset capture at 10 ns) | run 37, tile sign-off, d6a6de2 |
| tile hold slack, FF, every mode | 0 | +6.3 ps | run 37, tile sign-off, d6a6de2 |
| tile utilization | 54% | 56.03%, a miss: 0.03 points outside the two-point band of `make check-floorplan` (run 32, before R56: 55.4%) | run 37, `make check-floorplan` on the final database, d6a6de2 |
| tile clock | | 259.6 ps latency at SS, 57.8 ps skew, port registers within 35.2 ps of their mean | run 37, tile sign-off, d6a6de2 |
| tile static IR drop | at most 0.6% | VDD 0.33%, VSS 0.31% | run 37, tile sign-off, d6a6de2 |
| tile power, workload | | 10.34 mW | run 37, tile sign-off, d6a6de2 |
| tile DRC, LVS, routing | clean | 0 violations, no open or short | run 37, tile sign-off, d6a6de2 |
| SLVT share | at most 35% | tile 3.6% (run 37); top 3.4% after the clock tree (run 39), 3.9% at run 28's final database | stage reports |
| scan chain lengths | within two flops | tile 8 x 673 or 674 (run 37, shifted through); top 8 x 6,591 at run 31's placement, not yet shifted through (run 24: 8 x 6,316 or 6,317, each shifted through) | `make check-floorplan`, `make scan-shift` |
| coverage, lines / branches | 90% | tile 100% / 100% (run 37, d6a6de2); top 99.9% / 99.7% (CI trial at efb4982) | sign-off coverage |
| mutants, all / control | 85% / 70% | tile 29 of 30 / 20 of 20 (run 37, d6a6de2; the survivor is the reset of entry 4's acknowledge state, equivalent by `make formal-reset`); top 30 of 30 / 20 of 20 (CI trial at efb4982) | sign-off mutants |
| setup slack at placement | no worse than -47 ps | tile +35.1 ps (run 35, whose placement run 37 kept); top -12.1 ps (run 39, 4c4969e; run 36: -27.3 ps) | stage reports |
| top after the clock tree | 0 | setup -66.0 ps (TNS -393.6 ps; `noc_rx_credit` launched 195 ps after its capture clock, and a copy of tile 7's update clock gate 533 um from its tap; then the directory way SRAMs' addresses and the region table's DMA input registers, -52 to -12 ps), hold +7.1 ps, 4,540 hold buffers (run 39, RTL 4c4969e: -87.8 ps, -4.6 ps, 4,572) | run 42, RTL 598ef18, flow 1a51ebc |
| top global route | no overflow | 0 overflow on 16.85% of tracks after its repair; setup -0.4 ps (TNS -1.0 ps; `to_send[22]` into the way compare's `bypass_stored[65]`; `region_idle` not among the worst, run 39 before the mend: -76.6 ps), hold +10.0 ps | run 42, RTL 598ef18, flow 1a51ebc |
| top setup and hold, sign-off | 0 | setup -57.0 ps at SS in func, capture and bist (331 endpoints, the region table's cover logic: `decision_tile[0]` into `cover_limit[183]`); hold -7.9 ps at FF (5 endpoints, region table scan inputs); reset capture met (run 36's trial: -127.4 ps, -4.8 ps) | run 38 trial of ECO round 2 (R56 RTL), flow ea9e16a |
| top electrical | clean | 8 pins over the slew limit at SS, worst `_50189_/A` 335.0 ps against 320; 1 at TT and FF (run 36's trial: 28, worst 844 ps) | run 38 trial of ECO round 2 (R56 RTL), flow ea9e16a |
| top clock slew at TT | at most 60 ps | clocks check passes (run 36's trial: none over, worst 51.0 ps) | run 38 trial of ECO round 2 (R56 RTL), flow ea9e16a |
| flat timing across the tile boundary | 0 | setup -45.7 ps at SS, hold -3.8 ps at FF (run 26's tile views, 25 ps reserve) | run 28 trial, `make flat-sta`, 863c5c7 |
| top routing, LVS, parasitics, grid, DRC | clean | DRC and parasitics pass; routing (5 shorts, 2 cut spacing items) and LVS (3 shorts) fail at the route's 9 markers beside the region table; the grid has 88 (VDD) and 86 (VSS) pieces cut off, M5 patches left where supply via stacks were removed at markers; on run 39's route with the patches removed too (commits 107abb6, 92de6de) the grid check passes | run 38 trial of ECO round 2 (R56 RTL), flow ea9e16a; run 39 grid trial, 92de6de |
| top detailed route | clean | 244 violations after 7 iterations, 194 of them where 208 acknowledge queue registers stood in one column (x = 607 to 609 um); 138 signal markers after the supply via removal, 8 entries left at the region table's old hot spot (run 33: 45 and 6) | run 39, flow d711df1, RTL 4c4969e |
| BIST on the top's gate-level netlist | passes, reports a fault | clean run passes; stuck bit found at its macro, address and bit | run 24 (`make bist-netlist`) |
| channels between tiles | at most 10 um | 6.00 to 6.05 um | run 24 (`make check-targets`) |
| top static IR drop | at most 1.8% | not judged (the grid is not in one piece); run 33: VDD 1.46%, VSS 1.60% | run 38 trial of ECO round 2 (R56 RTL), flow ea9e16a; run 33, b0feeca |
| top power, workload | | 139.14 mW (run 36's trial: 56.3 mW, run 33's: 137.19 mW; the differences were not analysed) | run 38 trial of ECO round 2 (R56 RTL), flow ea9e16a |
| top sign-off | SIGNOFF PASS | not passed; SIGNOFF FAIL, 21 checks passed (levels and clocks among them); drc failed only on its stale pending row (since removed); grid, routing, ir, lvs, slack, electrical and record open | run 38 trial of ECO round 2 (R56 RTL), flow ea9e16a |

## Closed

- Both levels build from RTL to GDS with clock-tree, routing, ECO and GDS
  stages, each saving a database, and the tile repeats exactly from an empty
  build (run 26 gave run 23's figures).
- The RTL is mended for the five faults of review R46 to R50, each with bench
  cases that fail on the RTL before the mend and pass on it: a load or store
  leaves for the directory only after every evict that the tile took before
  it (`directory` run); the cover narrows to the younger of two generations
  of queued channels (`region_table` run); recalls leave the receive buffer
  for a recall queue (`directory` run); a disabled cluster's acknowledge
  channel stays open (`registers` run); and a `reset_capture` mode at the
  shift period lets the tester pulse the resets, timed as test inputs at both
  levels.
- The RTL is mended for R56: each replay-queue slot counts the NARROW and
  UNCOVER updates since its access parked, and from the second a replay of
  the access ignores the cover, whatever regions the DMA engine queues
  (commit a81fb6d). The `region_table` run's `cover_generations` case fails
  on the RTL before the mend (the load still parked after 128 DONEs) and
  passes on it (the load leaves after 6), and `narrowing_holds_younger`
  catches the one mutant that survived the mend. The interface note states
  that a cluster does not evict a line while its load or store of that line
  waits for its response.
- A review of the mends (R51 to R55) found no fault of the design. Its four
  bench gaps and the two mutants that survived afterwards each have a case
  that fails on them; the top's mutant run catches 30 of 30 and 20 of 20.
- The tile gave SIGNOFF PASS on the RTL before R56 with the heaviest workload,
  in every mode including `reset_capture` (run 32, commit 933fac0), and
  `runs/signoff.csv` holds its row. Scan shift and the four-state reset
  simulation pass on its final netlist, and its utilization (55.4%) is within
  two points of the 54% target: ordering each chain by clock arrival after
  the tree took its hold buffers from 382.3 to 251.0 um2 (run 31: 57.0%).
- The tile's floorplan takes the frozen outline as fixed figures, and its
  at-speed capture constraints hold `rst_n` inactive, as the top's do. Its
  functional reset bound counts from the clock's source (377 ps inside the
  tile), as the top's does.
- The region table's DMA input registers load by enable instead of through a
  clock gate that came 215 ps early (review R26, commit 5668d5e). After run
  26's clock tree, no DMA input path is among the worst.
- The flow SDC's relaxation of `test_mode`, `scan_en`, `scan_in` and the
  resets has a written proof by mode in `constraints/lsg_top/flow.sdc` (and
  `constraints/lsg_tile/flow.sdc` for the tile's), and
  `make scan-shift` proves on the netlist that a scan input reaches only pins
  that `scan_en` selects.
- Every Murphi counterexample (C1 to C8) and every second-review case is a
  bench test. The reference model has the design's 20 guard entries.
- The guard table's reset proof (`make formal-reset`) shows every acknowledge
  state rewritten within the 20-cycle minimum reset, which makes the one
  surviving tile mutant (a reset of entry 4's acknowledge state) equivalent
  for any legal reset.
- The project's own scripts (`make scan-shift`, `reset-x`, `reset-x-netlist`,
  `bist-netlist`, `flat-sta`, `boundary-sta`, `check-targets`) were each seen
  to fail on a bad input.
- `make handoff` collects every view at each corner, one flat SDC a mode and
  the scan chain files, and `make handoff-check` reads each back with the tool
  that consumes it (tried on the tile and on run 24's top).
  `doc/integration.rst` holds the integration notes.
- The clock plan, the grid and the cluster edge's allowance are written in
  the specification and were reviewed again (R17 to R30 of
  `doc/design_review.rst`), and the tile tree's band route and the balance on
  the extraction once more (R31 to R34).

## Open

- The top is not signed off. The last top layout that finished is run 38's
  (`runs/run_38.rst`): the ECO's second round on run 36's route, RTL at
  commit 947d2f2, flow at commit ea9e16a. Its trial sign-off, with run 37's
  tile in the same build, reads SIGNOFF FAIL with 21 checks passed (DRC,
  levels, clocks and reset capture among them); open are slack (setup
  -57.0 ps, 331 endpoints in the region table's cover logic; hold -7.9 ps,
  5 region table scan inputs), electrical (8 slew pins), routing (5 shorts,
  2 cut spacing items) and LVS (3 shorts) at the route's markers beside the
  region table, the grid (174 pieces cut off where supply vias were removed
  at markers), IR drop (not judged) and the record. Each has a row in
  `signoff/pending`.
- Mends made against those results, which no finished top layout holds yet:
  - RTL 4c4969e: each tile's cover and younger box widen a queued START
    against their own registers, not through the selection of all eight
    tiles (the cause of run 38's worst setup paths and of its route's hot
    spot). Run 39's clock tree reads -3.6 ps or better on those paths.
  - RTL 598ef18: the idle register's DMA input meets the AND of the local
    terms at the last gate, against run 39's global route, which read
    -76.6 ps on `dma_msg_valid` into `region_idle`.
  - Flow 107abb6 and 92de6de: the M5 patches that pdngen puts at each supply
    stack go with the vias removed at route markers (the cause of the cut
    grid pieces). A grid-only trial on run 39's route passes.
  - Flow 7d989fe: the acknowledge queue block's east side is compressed, not
    cut to a line (run 39's route left 194 of its 244 violations where 208
    queue registers stood in one column). Run 40's placement cut none.
- Run 42 (`runs/run_42.rst`) builds both levels from an empty build on the
  RTL and flow of commit 1a51ebc, which hold every mend above. The tile
  signs off again in that build (setup +19.4 ps, hold +6.7 ps). The top
  reached its global route: no overflow, setup -0.4 ps and hold +10.0 ps
  on the routed estimates, with `region_idle` no longer among the worst
  paths (run 39 there: -76.6 ps). Its detailed route was stopped in its
  first iteration with the session; the ECO, the sign-off and the own
  checks on the top were not run. Its databases are not in the repository.
- The tile's final database (run 37, and run 39's, which repeats it) fills
  56.03% of its frozen core, 0.03 points outside the two-point band about
  the 54% target that `make check-floorplan` holds it to: a miss, listed in
  `signoff/pending` under that check's name with its cause.
- Repeaters of the top's own nets are legalized in the rows along the die's
  north edge (151 in run 33's global route); in run 28's trial one of them,
  70 um from its load across a tile, read 436.1 ps of slew. Not addressed.
- The detailed route of an ECO round can stop on a pin without an access
  point (DRT-1231) in any iteration; `eco.sh` tries up to eight times.
- The own checks (`make flat-sta`, `boundary-sta`, `bist-netlist`,
  `scan-shift`, `reset-x-netlist`, `check-targets`, `handoff`) have not run
  on a top built on the R56 RTL.
- Flat timing on run 28's trial reads setup -45.7 ps at SS and cluster hold
  -3.8 ps at FF with the tile's old 25 ps hold reserve. Whether the 45 ps
  reserve closes flat hold is known only from a top built on run 32's views.
- The clock tree's skew on extraction: one branch of the register tree is
  routed long (`clknet_4_6_0_clk`, 2.5 kohm for a 41 um span), and the
  gate groups come 30 ps before to 73 ps after the registers' mean.
- The top's detailed route stops after seven iterations, because run 18's
  first stubborn-tile iteration grew from 16 to 43 GB without clearing its
  markers and run 25's was stopped at 42.7 GB. The markers left go to the
  ECO, which routes their nets again.
- Static IR at the top is judged with each bump taken as its 16 um pad, an
  assumption that the package must confirm.
- The full-size `messages_guard` Murphi run does not finish in 300 s at four
  threads, so `make model` runs three cut guard runs instead (Protocol
  models, section Results).
- Chip-level NoC wires over the tiles are not modelled at the top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` package and wrappers, `tile/`, `top/` |
| `tb/` | the self-checking top-level bench and the SRAM models with fault injection |
| `model/` | Murphi models of the messages and of the directory pipeline, and the Python reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, scan, clock and ECO files |
| `scripts/` | the project's own sign-off scripts (scan shift, reset simulation, flat timing, targets) and the bump source list |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, BIST procedure |
| `runs/` | the run list and one record per run (`runs/index.rst`), layout pictures, the sign-off record |

## Tools

The project needs, on the machine: `signoff` (the sign-off command, which is
the project's sign-off; only SIGNOFF PASS counts), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and OpenSTA's `sta` (for the own scripts), KLayout, ImageMagick, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest (installed by
`.ci/run`), and `rumur` (Debian's package, for `make model`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, the reference model's tests, the tile through placement with its checks, `signoff run --early` on both levels |
| `make tile-final`, `make top-final` | a level from RTL to GDS in `build/LEVEL/`, one database a stage (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` with `BLOCK=LEVEL` stop earlier) |
| `make views` | the tile's LEF and its Liberty at SS, TT and FF, one corner a session, from the routed tile |
| `make signoff` | both levels to GDS, `signoff run` on each and `make own-checks`; hours, outside CI |
| `make own-checks` | scan shift through every chain, the four-state reset simulation on RTL and netlists, memory BIST on the top's netlist (`make bist-netlist`, clean and with a stuck bit), flat timing with the `tdo` path in shift, and the floorplan and scan targets on the final databases |
| `make boundary-sta` | each tile input pin's slack through the tile's view beside its flat slack, every mode at SS and FF, for the 20 worst pins (a comparison for the run record; it fails only when it cannot run) |
| `make handoff` | collects the hand-off views in `build/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlists, a flat SDC per mode, scan chain definitions, the BIST procedure and the integration notes |
| `make handoff-check` | reads every hand-off view back with its consumer (sta, KLayout, the netlist parser) |
| `make formal-reset` | the guard table's reset proof (sby), outside CI |
| `make check BLOCK=LEVEL`, `make check-floorplan BLOCK=LEVEL` | the placed level against its constraints in every mode, legality and supplies, and against the floorplan and scan targets |
| `make cells` | cell and flop counts of both synthesized netlists |
| `make images BLOCK=LEVEL STAGE=6_final` | the layout picture of a stage |
| `make model` | the two Murphi models, outside CI (about nine minutes) |
