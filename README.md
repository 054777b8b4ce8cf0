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

![Routed tile: the cluster edge at the top, the NoC band shaded along the spine edge](runs/route_tile.png)

The design is **not signed off**. The tile gives SIGNOFF PASS (run 26,
commit 7cd01bb). The top's last full sign-off (run 24) failed on setup and
hold, clock slew and skew, one open clock pin and static IR drop. Run 27
routed run 26's top again, and a trial sign-off of that route before its ECO
found the cluster ports' hold into the tiles at -33.1 ps at FF. Run 28 takes
that route into an ECO that balances the two clock trees on the route's own
extraction by the cluster inputs' window (commit bf0a1b4, run as 863c5c7);
on run 27's route the balance takes the cluster inputs from -35.1 ps to
+3.9 ps of hold at FF, with +11.8 ps of setup at SS, in sign-off's func
constraints (`runs/run_28.rst`). The ECO's rounds and the top's sign-off are
still to come. The RTL as of commit 5668d5e is the current freeze. Every run
is listed in `runs/index.rst`, with the record that tells its cause and fix.

## Targets and results

Tile and bench figures come from run 26's tile sign-off at commit 7cd01bb
(`runs/run_26.rst`), which rebuilt the tile from an empty build. Top figures
come from run 24's sign-off after its ECO (flow at commit e2f35ca, RTL
360fed7, `runs/run_24.rst`) from run 26's stage reports (RTL 5668d5e), or from
run 27's route and the trial sign-off of that route before its ECO
(`runs/run_27.rst`), or from run 28's trial of its ECO's clock balance on
that route (`runs/run_28.rst`), as the rows say.

| target | limit | measured | run, commit |
|---|---|---|---|
| guard decisions per tile and cycle | at least 4.0 | 4.0 | run 26, tile sign-off bench, 7cd01bb |
| guard decision latency | at most 5 cycles | 5 | run 26, tile sign-off bench, 7cd01bb |
| directory round trip | at most 8 cycles | 6 | run 26, tile sign-off bench, 7cd01bb |
| directory lookups per cycle, read / write stream | stated in the specification | 1.0 / 0.502 | run 26, tile sign-off bench, 7cd01bb |
| BIST run | under 20,000 cycles | 18,007 as bounded by the bench's polling (17,927 by design) | run 26, tile sign-off bench, 7cd01bb |
| tile cells | about 24,000 | 24,967 after synthesis, 31,369 placed | run 26, tile sign-off, 7cd01bb |
| top cells, own logic | about 16,000 | 40,045 after synthesis (2.5 times) | run 26, synthesis, 5668d5e |
| tile setup slack, SS, func / shift / capture | 0 | +18.8 / +47.0 / +18.8 ps | run 26, tile sign-off, 7cd01bb |
| tile hold slack, FF, every mode | 0 | +6.9 ps | run 26, tile sign-off, 7cd01bb |
| tile utilization | 54% | 54.6% | run 26, tile sign-off, 7cd01bb |
| tile clock | | 250.2 ps latency at SS, 51.0 ps skew | run 26, tile sign-off, 7cd01bb |
| tile static IR drop | at most 0.6% | 0.39% | run 26, tile sign-off, 7cd01bb |
| tile power, workload | | 9.74 mW | run 26, tile sign-off, 7cd01bb |
| tile DRC, LVS, routing | clean | 0 violations, no open or short | run 26, tile sign-off, 7cd01bb |
| SLVT share | at most 35% | tile 3.9% (run 26); top 3.2% after the clock tree (run 26), 3.5% at run 24's final database | `make check-floorplan`, stage report |
| scan chain lengths | within two flops | tile 8 x 644 or 645 (run 26); top 8 x 6,316 or 6,317 (run 24), each shifted through | `make check-floorplan`, `make scan-shift` |
| coverage, lines / branches | 90% | tile 100% / 100% (run 26, 7cd01bb); top 99.5% / 99.3% (5668d5e) | sign-off coverage |
| mutants, all / control | 85% / 70% | tile 29 of 30 / 20 of 20 (run 26, 7cd01bb); top 30 of 30 / 20 of 20 (5668d5e) | sign-off mutants |
| setup slack at placement | no worse than -47 ps | tile +2.5 ps, top -10.1 ps | run 26 |
| top after the clock tree | 0 | setup -6.2 ps, hold +5.3 ps | run 26, 5668d5e |
| top global route | no overflow | 0 overflow on 14.72% of tracks; setup -26.2 ps (TNS -171.8 ps, directory response registers), hold +2.1 ps | run 26, 5668d5e |
| top setup and hold, sign-off | 0 | setup -29.6 ps (func, SS), -34.9 ps in bist; hold -19.0 ps (FF) | run 24 after the ECO |
| top setup and hold, detailed route | 0 | setup -29.0 ps (27 endpoints), hold -23.2 ps (465 endpoints), extracted, before the ECO | run 27, 172f892 |
| top hold at the cluster ports, sign-off timing | 0 | -33.1 ps at FF, 1,833 endpoints, into the tiles' cluster inputs | run 27, trial sign-off before the ECO, 6da449e |
| top cluster inputs after the ECO's clock balance, sign-off's func constraints | 0 | setup +11.8 ps at SS, hold +3.9 ps at FF (four delay buffers, before the ECO's route) | run 28, trial on run 27's route, bf0a1b4 |
| top detailed route | clean | 51 markers after 7 iterations (run 27, 172f892); run 24: 31 after 8, none after the ECO's route, one open in sign-off | run 27, run 24 |
| BIST on the top's gate-level netlist | passes, reports a fault | clean run passes; stuck bit found at its macro, address and bit | run 24 (`make bist-netlist`) |
| channels between tiles | at most 10 um | 6.00 to 6.05 um | run 24 (`make check-targets`) |
| top static IR drop | at most 1.8% | 1.90% on VSS; VDD not computed, since one VDD rail was cut off (run 27, trial sign-off before the ECO); run 24: 3.58% on VDD, 2.73% on VSS | run 27 trial, 6da449e; run 24 |
| top power, workload | | 93.4 mW (lighter workload of run 24) | run 24, sign-off |
| top sign-off | SIGNOFF PASS | FAIL: slack, electrical, clocks, routing, lvs, parasitics, ir and record | run 24 after the ECO |

## Closed

- Both levels build from RTL to GDS with clock-tree, routing, ECO and GDS
  stages, each saving a database, and the tile repeats exactly from an empty
  build (run 26 gave run 23's figures).
- The tile gives SIGNOFF PASS with the heaviest workload (run 26, commit
  7cd01bb), and `runs/signoff.csv` holds its row. Scan shift and the
  four-state reset simulation pass on its final netlist.
- The tile's floorplan takes the frozen outline as fixed figures, checked
  against the utilization target, and its capture constraints hold `rst_n`
  inactive, as the top's do.
- The region table's DMA input registers load by enable instead of through a
  clock gate that came 215 ps early (review R26, commit 5668d5e). After run
  26's clock tree, no DMA input path is among the worst.
- The flow SDC's relaxation of `test_mode`, `scan_en`, `scan_in` and the
  resets has a written proof by mode in `constraints/lsg_top/flow.sdc`, and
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

- The top has not been signed off since run 24. Each cause of run 24's
  failure stands in `signoff/pending` with its latest figure. Run 27 routed
  run 26's top (51 markers, 2 h 42 min), and run 28's ECO is routing it after
  the balance on the extraction. Its first try stopped with DRT-0206 at two
  nets that had taken the loads of repeaters removed by repair; the ECO now
  routes again every net whose pins changed (commit 50dd943). Its first round
  then left setup at -28.5 ps (the request queue of tile 4), hold at +0.5 ps
  in the flow's constraints, two slew misses and one route marker, on its own
  extraction; its second round left setup at -37.6 ps on the same registers,
  hold at +5.1 ps, one slew miss and no marker, and its third round stopped
  with a segmentation fault (`runs/run_28.rst`). The repair meets those paths
  on placement estimates and each route takes them 30 to 38 ps past it. A rebuild of
  both levels with sign-off takes longer than one working session on this
  machine, so the top's stages carry over from one session's build to the
  next.
- The tile boundary. On run 27's extraction the tiles' registers came about
  80 ps after the top's at SS and 100 ps at FF, against 15 ps planned, since
  the balance was set on estimates. Run 28's ECO balances on the extraction
  (cluster inputs +11.8 ps of setup and +3.9 ps of hold in sign-off's terms
  on run 27's route, before the ECO's own route), which leaves the tiles
  about 60 ps late at FF, so the top's hold repair pads the spine inputs
  (review R32). Flat timing reads cluster hold 14 ps worse than the tile's
  view, and no balance meets both ends of the window there with the tile's
  25 ps hold reserve (review R31). For the next build of both levels the tile
  repairs its cluster inputs against 45 ps, the balance judges hold as flat
  timing does, the tile tree's branches run in the band north of the SRAM
  row instead of through it, and the flow SDC keeps the tile pins' setup
  uncertainty, which up to run 28 it lost to their hold uncertainty (commits
  2df3564, 7804f30). A tile build with the 45 ps reserve was started in a
  build of its own. `make flat-sta` and `make boundary-sta` have not run on a
  final database since run 24 (-95.8 ps at SS).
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
