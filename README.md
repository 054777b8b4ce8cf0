# lsg: local-store guard and fallback directory

lsg keeps the cores of each vector-core cluster off a region of their local
store while a DMA transfer to it is pending, and sends accesses outside the
local-store window to a fallback directory. One block serves eight clusters.
Eight guard tiles (`lsg_tile`, one hardened partition placed eight times)
decide four accesses each per cycle against 20 guard entries; the top
(`lsg_top`) holds the DMA region table, the directory, the register port, the
TAP and memory BIST, with six SRAM macros. The target is ASAP7 at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

![Placed top: eight tiles in two rows around the spine with its six SRAMs](runs/place_top.png)

The design is **not signed off**. It has reached its first milestone: full
RTL and bench, protocol models, constraints for every mode, and both levels
placed at the real clock. Clock trees, routing, GDS and the full sign-off run
are the next work. The RTL is not frozen yet.

## Targets and results

The flow figures come from commit 4840d83 (runs 6 and 7 of `runs/runs.rst`),
the bench figures from `signoff run --only bench` on the same commit. Timing at
placement uses ideal clocks; hold before the clock tree is indicative only.

| target | limit | measured | run |
|---|---|---|---|
| guard decisions per tile and cycle | at least 4.0 | 4.0 | bench `workload` |
| guard decision latency | at most 5 cycles | 5 | bench `workload` |
| directory round trip | at most 8 cycles | 6 | bench `workload` |
| directory lookups per cycle, read / write stream | stated in the specification | 1.0 / 0.50 | bench `directory_rate` |
| BIST run | under 20,000 cycles | 17,927 by design; 18,007 as bounded by the bench's polling | bench `bist` |
| tile cells | about 24,000 | 24,128 after synthesis, 25,541 placed (20 entries) | runs 5, 6 |
| top cells, own logic | about 16,000 | 38,519 after synthesis, 47,649 placed | run 7 |
| setup slack at placement | no worse than -47 ps | tile -1.6 ps, top -16.2 ps | runs 6, 7 |
| tile utilization | 54% | 50.4% placed (54.0% planned with growth) | run 6 |
| SLVT share | at most 35% | tile 3.8%, top 4.0% | runs 6, 7 |
| scan chain lengths | within two flops | tile 8 x 627, top 6,102 to 6,103 | runs 6, 7 |
| channels between tiles | at most 10 um | 6.0 um | run 7 |
| outlines | tile 2:1, top 3:1 | tile 126.4 x 63.2 um, top 563.8 x 187.9 um | runs 6, 7 |
| mutants at the top, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | sign-off on 4840d83 |
| mutants in the tile, all / control | 26 of 30 / 14 of 20 | 22 of 30 / 19 of 20 (open, in `signoff/pending`) | sign-off on 4840d83 |
| timing in every mode at SS and FF | closed | not run (needs the clock tree and routing) | |
| static IR drop | 0.6% tile, 1.8% top | not run | |

The top's own logic is 2.4 times its estimate. The region table alone maps
to about 16,000 cells (1,024 flops of channel state, eight ARMED queues of up
to 20 entries, the read-ahead scanners), and the directory to about 12,800
(3,544 flops, most in the per-tile request queues). No function was cut to
meet the estimate.

## Open items

- The design review's R7 holds except in one case: a port whose four replay
  slots are taken, with a further stalled access at its input, blocks an
  invalidate acknowledge behind it on that port. The interface note asks the
  cluster to send it on another port; the messages model shows the case
  (counterexample C4).
- The Murphi counterexamples are written as bench cases in
  `model/counterexamples.rst` but not yet run as bench tests.
- The tile's own mutant draw leaves eight survivors over all modules (22 of
  30 caught, the bar is 26): replay admission, the arm fence, an upper-half
  limit compare, the window register, the guard table's reset and the
  test-mode reset bypass, which no functional run reaches. Each needs a
  sharper bench test; the row in `signoff/pending` keeps it open.
- One mutant survives at the top at 20 entries (the region table's compare of an
  armed channel's bit 1); it needs a sharper test.
- The top's `make check` still fails on two unconnected VSS rail pieces at the
  bottom edge of the end regions, and on unconstrained endpoints behind clock
  gates in `shift` and `bist` mode.
- The flow's own SDC gives `test_mode` and `scan_en` a ten-cycle setup
  multicycle, because they are held by the tester between patterns. The
  sign-off SDCs have no such exception; they hold both by case analysis.
- Utilization is below 54% before the clock tree and repair, which add cells.
- Design review R10 (shift-mode timing of `tdo`) waits for the routed top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` package and wrappers, `tile/`, `top/` |
| `tb/` | the self-checking top-level bench and the SRAM models with fault injection |
| `model/` | Murphi models of the messages and of the directory pipeline, and the Python reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, scan, clock and ECO files |
| `scripts/` | the project's own check of the floorplan and scan targets |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, BIST procedure |
| `runs/` | run table and records, layout pictures |

## Tools

The project needs, on the machine: `signoff` (the sign-off command, which is
the project's sign-off; only SIGNOFF PASS counts), OpenROAD, Yosys with
`read_slang`, Verilator, KLayout, ImageMagick, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest (installed by
`.ci/run`), and `rumur` (Debian's package, for `make model`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, the reference model's tests, the tile through placement with its checks, `signoff run --early` on both levels |
| `make tile-place`, `make top-place` | a level from RTL to placed database in `build/LEVEL/` |
| `make cells` | cell and flop counts of both synthesized netlists |
| `make images BLOCK=LEVEL` | the placed layout picture |
| `make model` | the two Murphi models, outside CI (about nine minutes) |
