# lsg: local-store guard and fallback directory

lsg keeps the cores of each vector-core cluster off a region of their local
store while a DMA transfer to it is pending, and sends accesses outside the
local-store window to a fallback directory. One block serves eight clusters.
Eight guard tiles (`lsg_tile`, one hardened partition placed eight times)
decide four accesses each per cycle against 20 guard entries. The top
(`lsg_top`) holds the DMA region table, the directory, the register port, the
TAP and memory BIST, with six SRAM macros. The target is ASAP7 at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C. The tile is 131.8 x 65.9 um and the top
623.7 x 207.9 um (run 23).

![Routed tile: the cluster edge at the top, the NoC band shaded along the spine edge](runs/route_tile.png)

The design is **not signed off**. The tile passes its sign-off, and the top
fails on setup and hold, clock slew and skew, one open clock pin and static
IR drop. The RTL as of commit 5668d5e, where the region table's DMA input registers
load by enable instead of through a clock gate (review R26), is the current
freeze. Every run is
listed in `runs/index.rst`, with the record that tells its cause and fix.

## Targets and results

Tile figures come from the tile's sign-off at commit d2aad38 (run 23, the tile
with input margin, `runs/run_23.rst`). The bench figures come from run 16's
recorded run, at the same RTL. Top figures come from run 24 (flow at commit
e2f35ca with the clock-tree script of commit bae90bc, RTL 360fed7,
`runs/run_24.rst`), from its stage reports and from its sign-off and own
scripts after the ECO, as the rows say.

| target | limit | measured | run |
|---|---|---|---|
| guard decisions per tile and cycle | at least 4.0 | 4.0 | bench `workload` |
| guard decision latency | at most 5 cycles | 5 | bench `workload` |
| directory round trip | at most 8 cycles | 6 | bench `workload` |
| directory lookups per cycle, read / write stream | stated in the specification | 1.0 / 0.502 | bench `directory_rate` |
| BIST run | under 20,000 cycles | 17,927 by design; 18,007 as bounded by the bench's polling | bench `bist` |
| tile cells | about 24,000 | 24,967 after synthesis, 32,436 placed after routing | run 23 (tile) |
| top cells, own logic | about 16,000 | 39,765 after synthesis (2.5 times) | run 24, sign-off |
| tile setup slack, SS, func / shift / capture | 0 | +18.8 / +47.0 / +2.3 ps | run 23 (tile), sign-off |
| tile hold slack, FF, every mode | 0 | +6.9 ps | run 23 (tile), sign-off |
| tile utilization | 54% | 54.6% | run 23 (tile), sign-off |
| SLVT share | at most 35% | tile 3.9%, top 3.5% at the final database | run 24 (`make check-targets`) |
| tile clock | | 250 ps latency at SS, 51 ps skew | run 23 (tile), sign-off |
| scan chain lengths | within two flops | tile 8 x 644 or 645; top 8 x 6,316 or 6,317 at the final database, each shifted through | run 24 (`make check-targets`, `make scan-shift`) |
| tile static IR drop | at most 0.6% | 0.36% | run 23 (tile), sign-off |
| tile power, workload | | 5.36 mW | run 23 (tile), sign-off |
| tile DRC, LVS, routing | clean | 0 violations, no open or short | run 23 (tile), sign-off |
| coverage, lines / branches | 90% | tile 100% / 100%, top 99.5% / 99.3% | run 16; top bench run at 360fed7 |
| mutants, all / control | 85% / 70% | tile 29 of 30 / 20 of 20, top 100% / 100% | run 16; top bench run at 360fed7 |
| setup slack at placement | no worse than -47 ps | tile +2.5 ps (against its input margin, run 23), top -4.8 ps | run 24 |
| top setup after the clock tree | 0 | -27.2 ps (`dma_msg_valid` into the region table's input clock gate), -8.6 ps on the rest; hold -4.0 ps | run 24 |
| top global route | no overflow | 0 overflow, 14.5% of tracks; setup -57.8 ps on the same gate, -7.8 ps on the rest; hold -0.7 ps on its estimates | run 24 |
| top setup and hold, sign-off | 0 | setup -29.6 ps (func, SS, 22 endpoints), -34.9 ps in bist; hold -19.0 ps (FF, 17 endpoints) | run 24 after the ECO, sign-off |
| top detailed route | clean | 31 markers after 8 iterations (55 min at 12 threads, 22.7 GB), none after the ECO's route; sign-off reads no marker and one open | run 24 |
| BIST on the top's gate-level netlist | passes, reports a fault | clean run passes; stuck bit found at its macro, address and bit | `make bist-netlist` on run 24's final netlist |
| channels between tiles | at most 10 um | 6.00 to 6.05 um | run 24 (`make check-targets`) |
| `tdo` in shift (review R10) | within its 4 ns | +439.9 ps of slack at SS | run 24 (`make flat-sta`) |
| top static IR drop | at most 1.8% | 3.58% on VDD, 2.73% on VSS | run 24, sign-off |
| top power, workload | | 93.4 mW | run 24, sign-off |
| top sign-off | SIGNOFF PASS | FAIL: slack, electrical, clocks, routing, lvs, parasitics, ir and record; nine more checks failed only on run 23's pending rows, which no longer matched, and are now removed | run 24 after the ECO, sign-off |

## Closed

- The flow has clock-tree, routing, ECO and GDS stages, each saving a
  database.
- The tile is routed clean and its sign-off at commit d2aad38 gives
  SIGNOFF PASS (run 23). `runs/signoff.csv` still holds run 16's row, which
  check record finds within its 2%.
- The top went to GDS through its ECO in run 24 and was signed off before and
  after the ECO with every check. Placement, structure, crossings,
  equivalence, the RTL comparison, the netlist bench, power and drc (on 265
  of 1,323 windows) pass, and the ECO's route ended with no marker.
- On run 24's final netlists, scan shift, the four-state reset simulation,
  memory BIST (clean and with a stuck bit) and the floorplan and scan targets
  pass. Across the tile boundary, flat hold went from -22.4 ps (run 23) to
  +6.9 ps.
- Every cluster port has a buffer at the top, and the tile repairs its cluster
  inputs with 40 ps of setup and 25 ps of hold to spare (run 23).
- Every Murphi counterexample (C1 to C8) and every second-review case is a
  bench test. The protocol model has the cover range and an invariant that no
  access reaches a started transfer's region.
- The flow SDC's relaxation of `test_mode`, `scan_en`, `scan_in` and the
  resets has a written proof by mode in `constraints/lsg_top/flow.sdc`. Shift
  (10 ns) is the one sign-off mode that sensitizes those paths.
- The project's own scripts (`make scan-shift`, `reset-x`, `reset-x-netlist`,
  `bist-netlist`, `flat-sta` and `check-targets`) were each seen to fail on a
  bad input.
- Lockup latches, the zero NoC flit bits and the TAP, BIST and register-port
  crossings are listed in `signoff/lsg_top.toml` with their reasons.
- The reference model has the design's 20 guard entries, and its tests
  compare its sizes with the RTL package.
- `make handoff` collects every view at each corner, one flat SDC a mode and
  the scan chain files, and `make handoff-check` reads each back with the tool
  that consumes it (tried on the tile and on run 24's top, and seen to fail on
  bad inputs). `doc/integration.rst` holds the integration notes.
- The clock plan, the grid and the cluster edge's allowance are written in
  the specification and were reviewed again (R17 to R30 of
  `doc/design_review.rst`).

- The tile's floorplan takes the frozen outline (131.76 x 65.88 um) as fixed
  figures and fails when the planned cells exceed its utilization target
  (53.6% planned), and its capture constraints hold `rst_n` inactive, as the
  top's do (commit 05ddebd).

## Open

- The top's sign-off after run 24's ECO failed. Each cause stands in
  `signoff/pending` with run 24's figure, and each has a fix in the committed
  flow that run 25 was the first to use. Run 25 stopped in its ECO when its
  machine was shut down (`runs/run_25.rst`), and run 26 rebuilds both levels:
  - setup -29.6 ps at SS in func (-34.9 ps in bist), from `scan_in[7]` into a
    channel-state scan input. func, capture and bist now take the setup paths
    from `scan_in` as false, since those modes hold `scan_en` low, and
    `make scan-shift` proves on the netlist that a scan input reaches only
    pins that `scan_en` selects;
  - hold -19.0 ps at FF on a scan path that the ECO's own route made, and 22
    data pins over the slew limit after it. The ECO now repairs in rounds, each
    timed on its own extraction, until it reads no violation (at most three);
  - `scan_lockup_16`'s clock pin left open by the ECO's route (routing, lvs,
    parasitics). The ECO keeps the clock wires beside its changes;
  - two clock-gate copies at 604 and 481 ps of clock slew, the NoC receive
    registers 245 ps after the port registers' mean and 90 clock pins over
    60 ps at TT. Far sinks are now chained from the buffer whose arrival suits
    them, late port registers move one level up the tree, and leaves drive at
    most 16 sinks from BUFx8 or BUFx12;
  - static IR drop of 3.58% on VDD and 2.73% on VSS against 1.8%. M8 and M9
    are at 10 um, the SRAM straps are stronger, each bump is taken as its
    16 um pad (an assumption that the package must confirm), and supply vias
    are no longer cut beside an SRAM or next to a stack already cut on the
    same rail.
- Flat timing on run 24 read -95.8 ps at SS into the tiles' input clock
  gates. The causes were the top's hold repair on the cluster nets, which the
  tile already covers (3,254 of the ECO's 3,758 hold buffers), and a flat
  reference 63 ps later than sign-off's. The flow no longer repairs hold at the
  cluster inputs, flat timing takes sign-off's reference, and the tiles come
  15 ps after the top's registers instead of 35 ps. On run 24's data the new
  reference alone gives -32.8 ps.
- The DMA input gate `u_region_table.u_input_gate` is clocked 215 ps early,
  and its enable from `dma_msg_valid` misses setup at the global route
  (review R26).
- The workload's busy window now takes 4,000 of its 6,448 cycles, so that
  power and IR, which average the whole run, see the heaviest load. The
  tile's sign-off with it passes every check but record (power 9.74 mW where
  5.38 mW is recorded, IR 0.39%); the top has not been signed off with it.
- The top's detailed route stops after seven iterations, because run 18's
  first stubborn-tile iteration grew from 16 to 43 GB without clearing its
  markers and run 25's was stopped at 42.7 GB. The markers left go to the
  ECO, which routes their nets again.
- One tile mutant survives. It is a single gate on entry 4's move to covered,
  equivalent for any reset of two cycles or more, and the guard table's reset
  proof (`make formal-reset`, model README, section Reset proof of the guard
  table) shows every acknowledge state rewritten within the 20-cycle minimum.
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
| `make handoff` | collects the hand-off views in `build/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlists, a flat SDC per mode, scan chain definitions, the BIST procedure and the integration notes |
| `make handoff-check` | reads every hand-off view back with its consumer (sta, KLayout, the netlist parser) |
| `make formal-reset` | the guard table's reset proof (sby), outside CI |
| `make check BLOCK=LEVEL`, `make check-floorplan BLOCK=LEVEL` | the placed level against its constraints in every mode, legality and supplies, and against the floorplan and scan targets |
| `make cells` | cell and flop counts of both synthesized netlists |
| `make images BLOCK=LEVEL STAGE=6_final` | the layout picture of a stage |
| `make model` | the two Murphi models, outside CI (about nine minutes) |
