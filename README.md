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

The design is **not signed off**. The tile gives SIGNOFF PASS (run 29,
commit 7804f30, whose tile inputs are unchanged since). The top's last full
sign-off (run 24) failed; a partial trial sign-off of run 28's second ECO
round (run 28's flow at commit 863c5c7, `runs/run_28.rst`) passes grid,
power, parasitics, routing and lvs, and fails on setup (-37.6 ps), one slew
pin, clock slew at TT, and static IR on VSS (1.90% against 1.8%). The top is
being built again from its floorplan with the fixes that those runs gave
(run 30, `runs/run_30.rst`); its detailed route was running at this
commit. The RTL as of commit 5668d5e is the current freeze. Every run is
listed in `runs/index.rst`, with the record that tells its cause and fix.

## Targets and results

Tile and bench figures come from run 29's tile sign-off (flow and RTL at
commit 7804f30, `runs/run_29.rst`). Top figures come from the partial trial
sign-off of run 28's second ECO round (flow at commit 863c5c7,
`runs/run_28.rst`), from run 30's stages (flow at commit cdba337,
`runs/run_30.rst`), or from older runs, as the rows say.

| target | limit | measured | run, commit |
|---|---|---|---|
| guard decisions per tile and cycle | at least 4.0 | 4.0 | run 29, tile sign-off bench, 7804f30 |
| guard decision latency | at most 5 cycles | 5 | run 29, tile sign-off bench, 7804f30 |
| directory round trip | at most 8 cycles | 6 | run 29, tile sign-off bench, 7804f30 |
| directory lookups per cycle, read / write stream | at least 1.0 | 1.0 / 0.502, the write stream a miss because the way macros are single-port (design review R9) | run 29, tile sign-off bench, 7804f30 |
| region updates per cycle | at least 1.0 | 1.0 | run 29, tile sign-off bench, 7804f30 |
| BIST run | under 20,000 cycles | 18,007 as bounded by the bench's polling (17,927 by design) | run 29, tile sign-off bench, 7804f30 |
| tile cells | about 24,000 | 24,967 after synthesis, 31,846 placed | run 29, tile sign-off, 7804f30 |
| top cells, own logic | about 16,000 | 40,045 after synthesis (2.5 times) | run 26, synthesis, 5668d5e |
| tile setup slack, SS, func / shift / capture | 0 | +14.8 / +47.1 / +14.8 ps | run 29, tile sign-off, 7804f30 |
| tile hold slack, FF, every mode | 0 | +6.7 ps | run 29, tile sign-off, 7804f30 |
| tile utilization | 54% | 55.0% | run 29, tile sign-off, 7804f30 |
| tile clock | | 249.4 ps latency at SS, 51.2 ps skew | run 29, tile sign-off, 7804f30 |
| tile static IR drop | at most 0.6% | 0.39% | run 29, tile sign-off, 7804f30 |
| tile power, workload | | 9.78 mW | run 29, tile sign-off, 7804f30 |
| tile DRC, LVS, routing | clean | 0 violations, no open or short | run 29, tile sign-off, 7804f30 |
| SLVT share | at most 35% | tile 3.9% (run 29); top 3.1% at placement (run 30), 3.9% at run 28's final database | stage reports |
| scan chain lengths | within two flops | tile 8 x 644 or 645 (run 26); top 8 x 6,316 or 6,317 (run 24), each shifted through | `make check-floorplan`, `make scan-shift` |
| coverage, lines / branches | 90% | tile 100% / 100% (run 29, 7804f30); top 99.5% / 99.3% (5668d5e) | sign-off coverage |
| mutants, all / control | 85% / 70% | tile 29 of 30 / 20 of 20 (run 29, 7804f30); top 30 of 30 / 20 of 20 (5668d5e) | sign-off mutants |
| setup slack at placement | no worse than -47 ps | tile +2.5 ps (run 29); top 0.0 ps (run 30; run 26: -10.1 ps) | run 29, 7804f30; run 30, c542ffd |
| top after the clock tree | 0 | setup -13.2 ps, hold -4.6 ps (run 30's third tree; run 26: -6.2 ps and +5.3 ps) | run 30, fab2b93 |
| top global route | no overflow | 0 overflow on 14.33% of tracks (run 26: 0 on 14.72%); after its repair setup -26.2 ps (TNS -590.0 ps), hold +7.8 ps (run 26: -26.2 ps, TNS -171.8 ps, +2.1 ps) | run 30, fab2b93 |
| top setup and hold, sign-off | 0 | setup -37.6 ps at SS in func and capture (24 endpoints, one request queue), -4.2 ps in bist; hold +1.5 ps at FF | run 28 trial, 863c5c7 |
| top electrical | clean | one pin over the slew limit (436.1 ps against 320) | run 28 trial, 863c5c7 |
| top clock slew at TT | at most 60 ps | 43 pins over, worst 128.8 ps (lockup latches at u_tile_0) | run 28 trial, 863c5c7 |
| flat timing across the tile boundary | 0 | setup -45.7 ps at SS, hold -3.8 ps at FF (run 26's tile views, 25 ps reserve) | run 28 trial, `make flat-sta`, 863c5c7 |
| top routing, LVS, parasitics, grid | clean | pass | run 28 trial, 863c5c7 |
| top detailed route | clean | 51 markers after 7 iterations; none after the ECO's second round | run 27, run 28 |
| BIST on the top's gate-level netlist | passes, reports a fault | clean run passes; stuck bit found at its macro, address and bit | run 24 (`make bist-netlist`) |
| channels between tiles | at most 10 um | 6.00 to 6.05 um | run 24 (`make check-targets`) |
| top static IR drop | at most 1.8% | VSS 1.90%, VDD 1.70% | run 28 trial, 863c5c7 |
| top power, workload | | 54.7 mW | run 28 trial, 863c5c7 |
| top sign-off | SIGNOFF PASS | not run in full since run 24 (FAIL); run 28's partial trial fails on slack, electrical, clocks and ir | run 28 trial, 863c5c7 |

## Closed

- Both levels build from RTL to GDS with clock-tree, routing, ECO and GDS
  stages, each saving a database, and the tile repeats exactly from an empty
  build (run 26 gave run 23's figures).
- The tile gives SIGNOFF PASS with the heaviest workload and its cluster
  inputs repaired against a 45 ps hold reserve (run 29, commit 7804f30), and
  `runs/signoff.csv` holds its row. Scan shift and the four-state reset
  simulation pass on its final netlist.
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

- The top is not signed off. Run 28's second ECO round, signed off in part
  as a trial (`runs/run_28.rst`), passes grid, power, parasitics, routing and
  lvs. What fails there, each with its cause and the fix in the flow since:
  - setup -37.6 ps at SS on tile 4's request queue: one 80-load net whose
    extracted wire delay (72.3 ps) the placement estimate read as 11.7 ps, so
    each ECO round met it on the estimate and lost it in the route. The flow
    SDC now splits data nets to 32 loads (commit c542ffd);
  - VSS drop 1.90% against 1.8%: the rails of the rows beside the SRAMs run
    over each macro's halo up to 13.5 um from a stack. The floorplan now keeps
    cells off rail stretches more than 5.4 um from a stack (commit 5aabee2),
    and the tree builder works without those blockages (commit cdba337),
    since with them it merged the SRAM row into one obstruction;
  - one slew pin (436.1 ps): a repeater legalized in the north edge rows,
    70 um from its load across a tile; 218 repeaters of the top's own nets
    stand in the edge rows. Not fixed yet;
  - 43 clock pins over 60 ps of slew at TT, worst the lockup latches at
    `u_tile_0`'s scan inputs (128.8 ps) and `u_tile_0`'s clock pin (87.3 ps).
    The latches now get a clock buffer of their own (commit fab2b93; 18.9 ps
    at SS on run 27's route, estimated). The directory's `s4_line_open`
    flops (109.1 ps, a gate leaf reaching over an SRAM) and the
    `reg_port_rdata` flops (62 to 75 ps, 19 flops over 42 um on one `reg_clk`
    buffer with no leaf level) are not fixed yet.
  - The third ECO round stopped with a segmentation fault in the global
    router's callback; the ECO now clears the route guides before its repair
    (commit e6a9de8), which ran that round's repair through.
- Flat timing on run 28's trial reads setup -45.7 ps at SS and cluster hold
  -3.8 ps at FF with the tile's old 25 ps hold reserve (run 24: -95.8 ps and
  -19.0 ps). Run 29's tile repairs against 45 ps (review R31); whether that
  closes flat hold is known only from a top built on its views.
- Run 30 builds the top again from its floorplan on run 29's tile views, with
  every fix above, the tile tree's band route and the tile pins' setup
  uncertainty. Its placement met setup (0.0 ps, hold -0.2 ps). Its first
  clock tree was discarded, because the rail blockages had made the tree
  builder take the SRAM row and the directory bands as one obstruction (148
  leaf buffers up to 226 um from their drivers); the third tree, built
  without them, reads setup -13.2 ps and hold -4.6 ps (run 26: -6.2 ps and
  +5.3 ps, without the tile pins' setup uncertainty). Its global route has no
  overflow and ends at setup -26.2 ps and hold +7.8 ps; its detailed route
  was running when this README was written. A
  rebuild of the top with sign-off takes longer than one working session on
  this machine, so its stages carry over from one session's build to the
  next.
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
