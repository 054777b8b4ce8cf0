# lsg: local-store guard and fallback directory

lsg keeps the cores of each vector-core cluster off a region of their local
store while a DMA transfer to it is pending, and sends accesses outside the
local-store window to a fallback directory. One block serves eight clusters.
Eight guard tiles (`lsg_tile`, one hardened partition placed eight times)
decide four accesses each per cycle against 20 guard entries; the top
(`lsg_top`) holds the DMA region table, the directory, the register port, the
TAP and memory BIST, with six SRAM macros. The target is ASAP7 at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

![Routed tile: the cluster edge at the top, the NoC band shaded along the spine edge](runs/route_tile.png)

The design is **not signed off**. The tile was routed again with margin at
its cluster inputs for the top (run 23 of `runs/runs.rst`), and its sign-off
at commit d2aad38 gave **SIGNOFF PASS**; `runs/signoff.csv` still holds the
row of run 16, which check record finds within its 2%. The top was taken to
GDS through its ECO in run 24 (flow at commit e2f35ca, with the clock-tree
script of commit bae90bc) and signed off before and after the ECO. Placement,
structure, crossings, equivalence, the RTL comparison, the netlist bench and
power now pass, and the route has no marker left. The top still fails on
setup (-29.6 ps at SS) and hold (-19.0 ps at FF), on one clock pin that the
ECO's route left open, on the clock slew of two clock-gate copies, on the NoC
receive registers' clock skew and on static IR drop (3.58% against 1.8%).
`runs/route_top.png` pictures run 24's route before the ECO.

The RTL was frozen at commit 3483484. The second review of the plan then found
faults that changed it (see below), and the clock-tree run 18 found that the
received NoC flit was not registered at the edge, as the specification asks.
Run 19's global route then showed the region table's acknowledge queues
shifting all their slots on each grant; they now read by pointer, cycle for
cycle the same at their ports. The RTL as of commit 360fed7 is the current
freeze.

## Targets and results

Tile figures come from the tile's sign-off at commit d2aad38 (run 23 of
`runs/runs.rst`, the tile with input margin); the bench figures from run 16's
recorded run, at the same RTL. Top figures come from run 24 (flow at commit
e2f35ca with the clock-tree script of commit bae90bc, RTL 360fed7): its stage
reports, and its sign-off and own scripts after the ECO, as the rows say.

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

Outlines with the tile at 54% utilization: the tile is 131.8 x 65.9 um (2:1)
and the top 623.7 x 207.9 um (3:1), with a 72.4 um spine, 6.0 um channels
between tiles, 39.3 um at each end and each tile row 1.89 um inside its die
edge (run 23; run 21's top was 615.6 x 205.2 um, with the tiles 0.54 um
inside the edge and no top buffer at the cluster ports).

The top's own logic is 2.5 times its estimate. The region table alone maps
to about 16,000 cells (1,024 flops of channel state, eight ARMED queues of up
to 20 entries, the read-ahead scanners), and the directory to about 12,800
(3,544 flops, most in the per-tile request queues). No function was cut to
meet the estimate.

## RTL freeze and the second review

The RTL was frozen at commit 3483484. A second review of the plan worked six
cases through it (R11 to R16 of `doc/design_review.rst`), each run as a
directed bench test on the design as it stood. Four needed RTL changes, at
commits b5d7bb5 to b22fcb3:

- a queued transfer's region is guarded from its START by a cover register in
  the tile (R11);
- evict and invalidate acknowledge have their own channel from the cluster,
  `cluster_ack_`, so a recall is answered while every request port is held
  (R16; this also closes the last case of R7);
- `trst_n` is synchronized into `clk` and blocks BIST start (R14);
- a store to a shared line asks the home for exclusive, as the protocol model
  does, where the RTL had granted it at once.

The other two cases held (R12, R13), and R15 is a rule for the home, which
the bench's home model now follows. The RTL as of b22fcb3 is the current
freeze; later changes need a reason from a report, a review or a failing test.

## Closed in this milestone

- Clock trees, routing, ECO and GDS stages in the flow, each saving a
  database. The tile is routed with no violation and signed off (run 16),
  with the static IR drop down from 1.17% to 0.28% by wider, denser M5 straps.
- The top's clock is built as a register tree, the gated trees and a tile
  tree, and balanced by script (run 17), where runs 11 to 15 had left the
  clock gates 440 ps ahead of their registers.
- Every Murphi counterexample (C1 to C8) and every second-review case is a
  bench test; the protocol model has the cover range and an invariant that no
  access reaches a started transfer's region.
- The top's `make check` passes in all four modes and the flow SDC, and
  `make check-floorplan` passes on the placed top (run 17, at the previous
  RTL; not run again on run 19's placement).
- The received NoC flit passes a register at the east edge, as every NoC port
  should (commit a147dc5). After the clock tree that took the top from
  -62.9 ps (run 18) to -29.4 ps (run 19); the bench, coverage and mutants pass.
- The flow SDC's relaxation of `test_mode`, `scan_en`, `scan_in` and the
  resets has a written proof by mode in `constraints/lsg_top/flow.sdc`:
  shift (10 ns) is the one sign-off mode that sensitizes those paths.
- The project's own scripts: `make scan-shift`, `reset-x`, `reset-x-netlist`,
  `bist-netlist`, `flat-sta` and `check-targets`, each seen to fail on a bad
  input. `make bist-netlist` passes, clean and with a stuck bit, on run 19's
  global-route netlist of the top and on the previous RTL's synthesized,
  placed and globally routed netlists.

- The top has been taken to GDS and through a full sign-off run once
  (run 19R, previous RTL and flow), and the own scripts ran on its final
  netlist: memory BIST passes clean and finds the stuck bit, the four-state
  reset simulation passes, the floorplan and scan targets hold, and `tdo` in
  shift keeps 605.5 ps of slack within its 4 ns (review R10). The failures
  are listed below and in `signoff/pending`.
- The top at the current RTL is routed to GDS and through a sign-off run
  (run 21). A 72 um spine let the global route finish with no overflow where
  run 20's had not; the tiles two rows inside the die edge give every
  cluster port a wire (parasitics passes); the grid's via stacks have a cut
  pitch (drc passes); the NoC and DMA port registers stand at the east edge;
  the chains start in the core clock and shift checks no hold on
  functional paths between clocks. Setup went from -186.1 ps (run 19R) to
  -32.8 ps and hold from -56.2 ps to -14.0 ps.
- The region table's acknowledge queues read by pointer (commit 360fed7):
  bench 17 of 17, coverage 99.5% of lines and 99.3% of branches, mutants
  100% and 100% (`signoff run --only lock,design,bench,coverage,mutants`).
- Lockup latches, the zero NoC flit bits and the TAP, BIST and register-port
  crossings are listed in `signoff/lsg_top.toml` with their reasons;
  structure and crossings on run 19R's netlist then fail only on the cloned
  clock gates.

- The tile repairs its cluster inputs with 40 ps of setup and 25 ps of hold
  to spare, which opens the window that run 21's top could not (run 23);
  its ECO gives drivers of nets over the slew limit their SLVT cell. The
  tile's sign-off at commit d2aad38 passes.
- Every cluster port has a buffer at the top, in five rows between each die
  edge and its tile row, and hold repair can reach the cluster nets: the
  tiles' cluster inputs and `rst_n` in shift meet hold, and electrical's
  port buffers pass (run 23).
- The DMA and NoC port registers are held at the east edge while global
  placement runs a second time, and the clock gates of port registers move
  to the centre of their registers; the DMA paths that missed by up to
  59.1 ps at run 21's global route are off the worst list.
- The router removes supply vias at its M3 markers, and a step after the
  ECO's route removes every supply via near a remaining supply marker. On
  run 22's route that left two signal shorts in sign-off's routing check,
  where run 21 had 44 markers.
- The top's synthesis merges no register into a memory read port (43
  unnamed registers gone); the four-state reset simulation of the top's
  netlist passes (`dma_ack_valid` had been unknown).

- Run 24 took the top to GDS through its ECO (the ECO's route ended with
  no marker) and signed it off before and after the ECO with every check.
  The tree builder's clock-gate copies are clocked or removed, the edge band
  keeps its taps, the lockup latches into the tiles take the tiles' clock
  nets, and arrays keep their RTL names through synthesis, so placement,
  structure, crossings, equivalence, the RTL comparison, the netlist bench
  and power pass, and the top's eight chains shift through.
- The top's constraints set the kit's slew limit on every pin, so that
  repair and sign-off see the tiles' input pins, where run 23's spine nets
  reached 1.8 ns in flat timing; hold into the tiles is
  repaired with 14 ps more uncertainty than the tile's view asks: across the
  tile boundary flat hold went from -22.4 ps to +6.9 ps.
- Strips of placement blockage hold the bands between the directory SRAMs
  and the tile rows to three fifths, and run 24's route has no cluster of
  markers there, where run 23 had 79 of its 95; the final stage removes the
  strips before fill.

## Open items

- The top's sign-off after run 24's ECO (flow at commit e2f35ca, clock.tcl
  of commit bae90bc, RTL 360fed7) fails. By cause:
  - Setup -29.6 ps at SS in func on 22 endpoints (-34.9 ps in bist), from
    `scan_in[7]` into a channel-state scan input; hold -19.0 ps at FF on 17
    endpoints, a scan path between two `dir_rsp_source` registers. Both come
    after the ECO's reroute: before it, setup read -42.4 ps and hold -33.3 ps.
  - The ECO's route left `scan_lockup_16`'s clock pin off `u_tile_0`'s
    column clock net (routing, lvs, parasitics). The ECO now keeps the
    clock wires of the cells beside its changes (commit cbb9308), not yet
    run.
  - Two clock-gate copies of the tree builder hang on their gates' tap nets
    250 to 440 um away, with 604 and 481 ps of clock slew at SS; 22 data
    pins reach up to 394 ps after the ECO's route. The far-sink chain now
    covers those taps (commit 3881154), not yet run.
  - The NoC receive registers in the die's south-east corner are fed by a
    chain of buffers from a level buffer 342 um away, which clocks them
    245 ps after the port registers' mean at SS, and 90 clock pins exceed
    60 ps of slew at TT. The chain should start nearer the root; not yet
    changed.
  - Static IR drop is 3.58% on VDD at the directory SRAM `u_way_1` and
    2.73% on VSS, against 1.8%, gathered over the spine's centre at the
    SRAMs. The grid there needs strengthening; not yet changed.
  - Flat timing (`make flat-sta`) finds setup -95.8 ps at SS from
    `cluster_req_cmd` through the top's port and hold buffers into the
    tiles' input clock gates, which the top's sign-off, timed through the
    tile's view, does not show.
  Each stands in `signoff/pending`.
- The committed flow differs from run 24's in its clock tree, ECO and the
  top's tile views (commits 3881154, cbb9308, 93f507f), so `make top-final`
  rebuilds the top from its synthesis, since the top's
  setup file feeds every stage.
- `make handoff` ran once on run 24 and stopped at the top's TT view, which
  commit 93f507f fixes; it has not run through since.
- The top's detailed route script stops after eight iterations: run 18's
  first stubborn-tile iteration grew from 16 to 43 GB without clearing its
  markers.
- In capture the top's resets are held inactive (`constraints/lsg_top/common.sdc`):
  `rst_n` runs about 400 um from its port to the farthest tile and missed its
  189 ps share of one core period by 103 ps. The tile alone still times it as
  a test input in capture.
- One tile mutant survives: a lost reset of guard entry 4's acknowledge state,
  which only a one-cycle reset shows (the minimum `rst_n` is 20 cycles).
- The reference model keeps 16 guard entries where the design has 20.
- The full-size `messages_guard` Murphi run does not finish in 300 s at four
  threads; `make model` runs three cut guard runs instead (`model/README.rst`).
- Chip-level NoC wires over the tiles are not modelled at the top.
- `flow/lsg_top/detail_route.tcl` repeats the common route script with
  eight iterations in place of 64, so that the tile's route stage stays up to
  date.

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
| `runs/` | run table and records, layout pictures |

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
| `make handoff` | collects the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, scan chain definitions and the BIST procedure |
| `make check BLOCK=LEVEL`, `make check-floorplan BLOCK=LEVEL` | the placed level against its constraints in every mode, legality and supplies, and against the floorplan and scan targets |
| `make cells` | cell and flop counts of both synthesized netlists |
| `make images BLOCK=LEVEL STAGE=6_final` | the layout picture of a stage |
| `make model` | the two Murphi models, outside CI (about nine minutes) |
