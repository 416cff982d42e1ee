# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![routed top](runs/pictures/top_routed_6.png)

The picture is the routed top, with the staging SRAMs on the west edge, the
register files on the east edge and the 4 by 4 tile array (sixth pass's detailed
route, run [top pass 6](runs/2026-12-24-top-pass-6.rst)).

## Status

The design is **not signed off**, because the top is not. The tile level is
signed off: its whole `signoff run` gives SIGNOFF PASS, rebuilt from a clean
build folder with the same figures ([tile route](runs/2026-12-23-tile-route.rst),
[top route 3](runs/2026-12-23-top-route-3.rst)), and it is unchanged since. The
RTL is frozen at commit 64b8c9c ([RTL freeze](runs/2026-12-23-rtl-freeze.rst));
the top's synthesis now keeps register arrays one flop per element, an allowed
change after freeze with the rtl check's report as its reason.

The top is in its sixth pass ([top pass 6](runs/2026-12-24-top-pass-6.rst),
flow of commits 1cd2960 to bf7418a, build `top8`). Its detailed route is clean: no
violation after fifteen passes (82 minutes at 12 threads), where the fifth pass
still had 1,753 after eleven. The cells that the global placer leaves on the register
files are stepped back before the detailed placement, and the core reset's first
plain stage is placed at the centre of its loads (its worst path went from -256.9 ps
to +156.2 ps on global-route wires). The ECO stage, which balances the clock and
repairs on extracted wires, was run on this route for the first time and had four
faults, each fixed in its script (run record); its last form had not finished at this
commit. A whole signoff run was made on the detailed route without the ECO stage
(build `top8r`); its results are in the record and in `signoff/pending`, and flat
timing on it gives setup -351.7 ps and hold -100.9 ps at SS with 229.8 ps of skew
across the hierarchy (the tiles' registers span 93.5 ps among themselves; the rest is the top's tree), with the dist unit's broadcasts into the tiles worst, which the ECO stage
is there to repair. Figures of the top below name their pass.

## Targets and results

Each row names the run that its figure comes from. Figures of the top before
routing rest on estimated wires and the tile's abstract.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained run | at least 16 tests per cycle | 16.0 | signoff bench, [function 2](runs/2026-12-23-function.rst) |
| Latency, accept to readable record | at most 18 cycles | 16 | same run |
| Throughput, new slot on every job | one job in eight lost to fills (specified) | 14.0 | same run |
| Coverage, top bench | 90% lines and branches | passed | same run |
| Mutants, top bench | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 (tile draw: see the tile row and the list below) | `signoff run --only mutants` on the frozen RTL, session of 2026-12-24 |
| Tile setup at SS, routed, 27 ps, 5% OCV | WNS at least 0 | +16.4 ps, TNS 0 | [tile route](runs/2026-12-23-tile-route.rst) |
| Tile hold at FF, routed | at least 0 | +5.0 ps | same run |
| Tile DRC, LVS, IR drop | clean, clean, 1% (tile share) | 0 violations, pass, 0.38% | same run |
| Tile SLVT share | at most 25% | 0.2% | same run |
| Tile whole signoff run | SIGNOFF PASS | SIGNOFF PASS (coverage 100% lines and branches, mutants 29 of 30 and 18 of 20; with the inverted-slab case, `--only mutants` gives 29 of 30 and 19 of 20 on 2026-12-24) | same run |
| Tile utilization | 58% at the start | 57.3% at floorplan, 60.6% routed | same run |
| Tile outline | near square | 74.736 x 89.64 um (aspect 1.20) | same run |
| Top placed setup at SS | WNS no worse than -44 ps (placement goal) | +0.2 ps, fourth pass (third pass +2.5 ps), on the routed tile's views | [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Top after the tree, setup SS and hold FF | at least 0 | -7.1 / -70.8 ps on placement wires, fourth pass; -303.2 / -77.4 ps on global-route wires before repair | [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Top routed, setup at SS and hold at FF | at least 0 | sixth pass, detailed route without the ECO stage (signoff slack): setup -304.3 ps at SS (1,371 endpoints, dist broadcasts into the tiles), hold -58.1 ps at FF (505 endpoints) and -48.5 ps at SS; on the flow's timing of the same route the unfinished ECO stage reached +0.005 ps setup with one hold endpoint at -107.0 ps | [top pass 6](runs/2026-12-24-top-pass-6.rst) |
| Top detailed route | clean | sixth pass: 0 router violations after fifteen passes; signoff drc and lvs pass on it | [top pass 6](runs/2026-12-24-top-pass-6.rst) |
| Skew across the hierarchy | at most 100 ps | sixth pass without the ECO stage: 229.8 ps at SS, 149.1 ps at FF (flat timing; the tiles' registers 93.5 ps among themselves) | [top pass 6](runs/2026-12-24-top-pass-6.rst) |
| SLVT share, all levels | at most 25% | 0.31% (third pass's routed top and tile; top's own cells 1.95%) | own check `make slvt-share`, [top route 3](runs/2026-12-23-top-route-3.rst) |
| Top outline | square, channels at most 12 um | 434.16 um square, channels 11.664 and 11.880 um | own check `make outline`, [top route 3](runs/2026-12-23-top-route-3.rst) |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 28,363 standard cells at synthesis, 39,757 routed (third pass); 28,593 at synthesis (fourth pass) | same run, [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Scan chains | balanced to one flop | top core chains 375 to 376 own flops, listing PASS (`make scan-chains` on the third pass's routed top); each tile now heads its chain, shift through all 18 chains PASS on a placement with that order | [top route 3](runs/2026-12-23-top-route-3.rst), commit 42dbc92 |
| IR drop of the top | 2% (top share) | 1.89% on VDD, 0.94% on VSS (signoff ir, sixth pass's detailed route without the ECO stage) | [top pass 6](runs/2026-12-24-top-pass-6.rst) |
| Flat timing across the hierarchy | slack at least 0, skew at most 100 ps | sixth pass without the ECO stage: func setup -351.7 ps at SS, func hold -100.9 ps at SS and -71.8 ps at FF, shift hold -88.7 ps at SS; skew 229.8 ps at SS (`make flat-timing`) | [top pass 6](runs/2026-12-24-top-pass-6.rst) |
| Idle-to-load power | at most 14% | 0.90% (idle 3.312 mW, sustained 367.287 mW of standard cells at TT, gate-level activity of the third pass's routed netlists, leakage from the Liberty states, `make idle-power`) | [top route 3](runs/2026-12-23-top-route-3.rst), rerun with the leakage fix of commit 25f154c |

### Surviving mutants

The mutant draws of the top and of the tile leave the survivors below. One
changes a record at the pop port, and the fp run now has a case for it. The
others change nothing at the top's ports, so they have no test. Note that
three of them would show at the tile's `out_valid`, which the top leaves
unconnected.

| Draw | Mutant | Outcome |
|---|---|---|
| tile 108 | a 4-bit node of the normal entry against normal exit compare with its less term stuck at 1 | Caught by the inverted normal slabs of the fp run. An entry one unit or more above the exit compares as less, so the position is kept. |
| top 2 | zero test of the normal entry in `u_tile_0.u_interval` with bit 7 inverted | Equivalent by reading, not proved. A -0 entry ordered below +0 changes no hit and no key. A signed-zero case built for it passed on the design and did not kill it. |
| top 103 | push pointer of ray 19 without its reset | Equivalent. The write entry and the read entry both count from the pointer, and the reset clears the held count, so records leave in order from any start value. |
| top 105 | valid bit of stage 8 of `u_tile_5` stuck at 1 | Equivalent in the top. Stages 8 and 9 stay clocked and `out_valid` stays 1, but the sort reads a tile's hit only for its own valid jobs. |
| top 106 | stage 5 enable of `u_tile_8` with its own valid bit inverted | Equivalent in the top. Stage 5 holds its job until the next one arrives, so stages 6 to 9 repeat it only in cycles that the sort does not read. |
| top 108 | reset term removed from the stage 3 enable of `u_tile_15` | Equivalent. The enable still contains the stage's valid bit, so a set bit is clocked and cleared by the reset. Only the data of an empty stage differs. |
| tile 7 | valid bit of stage 6 without its reset | Equivalent. The stage stays clocked while its bit is set and loads the cleared bit of stage 5 at the second reset edge, well inside the 32 cycles of the core reset. |
| tile 91 | valid bit of stage 9 loads 1 instead of stage 8's bit | Equivalent in the top. Only `out_valid` and the stage 9 clock enable read it, and `out_hit` still follows stage 8's valid bit. |

## Using the repository

Tools that the project needs, all on the machine's PATH: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout and Python 3 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs from `.ci/run`, is:

    scripts/ci.sh

It runs the reference model's tests, `signoff run signoff/falcon_sbc.toml --only
lock,design,bench,coverage,mutants`, the tile flow through global placement
with its checks, `signoff run --early` on the placed tile and on the top
synthesized on the placed tile's views, and `scripts/check_floorplan.tcl` on
the placed tile. It ends with a line `ci: N passed, M failed`. The mutants
check takes most of the time, so the flow steps run beside the signoff run on
one core and the signoff run takes the other `CI_CORES`.

Flow targets, each with its database under `build/` (a link to a cache folder
is fine). `make help` lists them.

| Level | Targets |
|---|---|
| tile | `tile-synth`, `tile-floorplan`, `tile-gpl`, `tile-place`, `tile-cts`, `tile-route`, `tile-final` (GDS), `tile-views` |
| top | `top-synth`, `top-floorplan`, `top-power`, `top-gpl`, `top-place`, `top-cts`, `top-grt`, `top-hold`, `top-route`, `top-eco`, `top-final` (GDS), `handoff` |
| own checks | `xcheck`, `scan-shift`, `scan-area-checks`, `flat-timing`, `idle-power` |
| everything | `signoff`: both levels to GDS, the command at each level, then the own checks |

Make reruns a stage when the content of its inputs changes, not their dates,
so a fresh checkout over a kept build folder rebuilds only what changed. Each
stage has a stamp beside its output (`build/sbc_tile/3_gpl.stamp` for
`3_gpl.odb`) that lists the sha256 of every script, constraint, RTL and kit
file it reads, the stamps of the stages before it, and the make variables that
change its result. `scripts/stamp.py` checks the stamp on every make and
prints the inputs that changed when a stage reruns. The new stamp is written
only when the stage has ended, so a failed or interrupted stage runs again.
Note that `make -q` always reports these targets out of date.

- A kit or RTL change reruns synthesis and every later stage of that level.
- The thread count enters only the detailed route and the stages after it.
  Global placement of the tile gave the same database at 4 and 8 threads.
- The top hashes the tile views that it reads (`TILE_LEF`, `TILE_LIB_SLOW`,
  `TILE_LIB_FAST`) by content, so it follows whichever views it is given.
- `make -o FILE` keeps working. The stamp of the kept stage is not checked, so
  later stages rerun only for changes of their own inputs.
- A copied build folder keeps working whether or not the copy keeps file dates.

A build folder made before the stamps existed has outputs but no stamps, and a
missing stamp reruns its stage. When those outputs are known to match the
checkout, `make adopt-stamps ADOPT="tile-gpl"` writes the stamps of every stage
up to the named targets whose outputs exist (the default is `tile-final
tile-views top-final`). A stage without its outputs fails there and leaves the
rest of its branch alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/tile`, `rtl/top` | SystemVerilog, one module per file |
| `sim` | behavioural models of the two SRAM macros |
| `model` | Python reference model, its tests and the vector generator |
| `tb` | self-checking top-level testbench, twelve runs |
| `tests` | vectors written by `model/make_vectors.py`, and the benches of the own checks |
| `constraints` | SDC by level and mode (`func`, `shift`) |
| `flow` | Tcl flow: common procedures and one folder per level |
| `scripts` | CI, the own checks, build stamps |
| `signoff` | sign-off configuration per level, locked limits, pending list |
| `doc` | specification, interface, design review |
| `runs` | run table and records |

## Open items

Figures are from the sixth pass ([top pass 6](runs/2026-12-24-top-pass-6.rst)):
its clean detailed route, taken through the final stage and the whole signoff run
without the ECO stage.

- The ECO stage (clock balance, repair and hold on extracted wires, then a
  route of the edits) has not yet finished on a routed top. Its edits reach
  setup +0.005 ps on the flow's timing with one hold endpoint at -107.0 ps (a
  pop port input whose register hangs on the east port cluster, 74 ps after
  the mean clock arrival at FF). Its route, with every wire cleared after the
  incremental global route, left 73,593 violations after its first pass
  (the route stage's first pass: 28,273) and 51,520 at 70% of its second, and
  was still running at this commit.
- Without the ECO stage: setup -304.3 ps at SS (the dist unit's broadcasts
  into the tiles), hold -58.1 ps at FF, port register skew 126.7 ps at SS
  against 44.4, clock slew 379.0 ps at TT on 119 pins, 1,134 pins over the
  slew limit at SS, and 229.8 ps of skew across the hierarchy at SS in flat
  timing (setup -351.7 ps, hold -100.9 ps). Rows in `signoff/pending`.
- The flat run's report of the ten worst central paths misses the broadcast
  group (the tiles' input pins are not endpoints in the flat netlist); `make
  central-paths` on the top with the tile's Liberty view has them.
- The idle-to-load ratio (`make idle-power`) and the central paths (`make
  central-paths`) were last run on the third pass.
- The core reset's early stage, the clock balance and the hold mend are judged
  on this pass only; the whole flow has not been rebuilt from a clean build
  folder since the fifth pass.
