# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![routed top](runs/pictures/top_routed_8.png)

The picture is the routed top, with the staging SRAMs on the west edge, the
register files on the east edge and the 4 by 4 tile array (eighth pass's detailed
route after the touch-up stage, run [top pass 8](runs/2026-12-25-top-pass-8.rst)).

## Status

The design is **not signed off**, because the top is not. The tile level is
signed off: its whole `signoff run` gives SIGNOFF PASS, rebuilt from a clean
build folder with the same figures ([tile route](runs/2026-12-23-tile-route.rst),
[top route 3](runs/2026-12-23-top-route-3.rst)), and it is unchanged since. The
RTL is frozen at commit 64b8c9c ([RTL freeze](runs/2026-12-23-rtl-freeze.rst));
the top's synthesis now keeps register arrays one flop per element, an allowed
change after freeze with the rtl check's report as its reason.

The top is in its eighth pass ([top pass 8](runs/2026-12-25-top-pass-8.rst), build
`top9`: the seventh pass's stages up to the ECO stage, then the touch-up stage of
commits 91b879e and c5240b7, figures from the whole signoff run at commit 3474a05).
The touch-up stage repairs once more on the ECO stage's extracted route, mends the
shift-mode hold of the scan inputs in a session that sees the clocks as signoff does,
and routes again only the nets that it touches; its route ended with no violation,
and the final stage reads it. Against the seventh pass: setup -150.0 to -146.8 ps at SS
(88 endpoints, dist broadcasts into the tiles), hold -32.6 to -31.5 ps at FF (37
endpoints), shift hold -144.8 to -27.1 ps (the scan inputs now meet hold; what is left
is a functional path), routing clean (the seventh pass's one spacing gone), slew pins
at SS 250 to 208; port register skew 51.6 to 57.7 ps and skew across the hierarchy
122.7 to 163.7 ps got worse, and IR drop stays at 2.13% on VDD against the top's 2%
share. The setup, slew and hold misses that remain run through nets that the touch-up's
repair made and timed by wire load; the touch-up now estimates such nets from their
placement (commit 6157486). Its run on build `top10` reads, in the flow's final report
only (no signoff run yet), setup -211.3 ps at SS (TNS -2,579.8 against -4,007.9 ps, the
worst on one net whose routed capacitance tripled, 18.7 to 54.6 fF), hold -20.7 ps at FF, and one
router violation at the pin of `u_tile_4` where the ECO stage's route left one too. The signoff run's only failed check is a pending row that the route made
stale, which is removed. Figures of the top below name their pass.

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
| Top routed, setup at SS and hold at FF | at least 0 | eighth pass, after the touch-up stage (signoff slack): setup -146.8 ps at SS (88 endpoints, dist broadcasts into the tiles), hold -31.5 ps at FF (37 endpoints) and -27.1 ps at SS, shift hold -27.1 ps at SS (a functional path; the scan inputs meet hold); seventh pass: -150.0 / -32.6 ps, shift -144.8 ps | [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| Port register skew and clock pin slew of the top | 44.4 ps from the mean; 60 ps at TT | eighth pass: 57.7 ps at SS (82 of 706 port registers over, after the touch-up's trim); 147.6 ps at TT on 116 pins (seventh pass: 51.6 ps; 177.1 ps on 61 pins) | [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| Top detailed route | clean | eighth pass (touch-up stage's route): 0 router violations after 19 passes, signoff routing, drc and lvs pass (routing fails only on the stale pending row of the seventh pass's one spacing); seventh pass: 1 | [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| Skew across the hierarchy | at most 100 ps | eighth pass: 163.7 ps at SS, 135.9 ps at FF (flat timing; the top's registers span 790.5 to 954.1 ps, the tiles' means 813.8 to 880.0 ps at SS); seventh pass: 122.7 ps | [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| SLVT share, all levels | at most 25% | 0.33% (eighth pass's routed top and the signed-off tile; top's own cells 1.83%, tile 0.18%) | own check `make slvt-share` in `make scan-area-checks`, [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| Top outline | square, channels at most 12 um | 434.16 um square, channels 11.664 and 11.880 um; OUTLINE PASS (5 targets) on the eighth pass's route | own check `make outline`, [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 28,363 standard cells at synthesis, 39,757 routed (third pass); 28,593 at synthesis (fourth pass) | same run, [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Scan chains | balanced to one flop | eighth pass's routed top: 18 chains, 6,440 scan flops all on chains, 4 left out, top core chains 375 to 376 own flops (SCAN CHAINS PASS), shift through all 18 chains with the tile's netlist inside each tile (SCAN PASS, 3,258 shifted, 8,140 compared) | `make scan-area-checks`, [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| IR drop of the top | 2% (top share) | eighth pass: 2.13% on VDD (signoff ir, at the west port buffers); seventh pass 2.13%; sixth pass without the ECO stage: 1.89% on VDD, 0.94% on VSS | [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| Flat timing across the hierarchy | slack at least 0, skew at most 100 ps | eighth pass: func setup -196.2 ps at SS, func hold -27.1 ps at SS and -31.5 ps at FF, shift hold -27.1 ps at SS; skew 163.7 ps at SS (`make flat-timing`); seventh pass: -219.5 ps, shift hold -105.3 ps | [top pass 8](runs/2026-12-25-top-pass-8.rst) |
| Idle-to-load power | at most 14% | 1.05% (idle 4.010 mW, sustained 380.957 mW of standard cells of the top and the 16 tiles with the clock tree, macros not counted, at TT, gate-level activity of the eighth pass's routed netlists, leakage from the Liberty states, `make idle-power`) | [top pass 8](runs/2026-12-25-top-pass-8.rst) |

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
| top | `top-synth`, `top-floorplan`, `top-power`, `top-gpl`, `top-place`, `top-cts`, `top-grt`, `top-hold`, `top-route`, `top-eco`, `top-touchup` (read by `top-final`), `top-final` (GDS), `handoff` |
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

Figures are from the eighth pass ([top pass 8](runs/2026-12-25-top-pass-8.rst),
build `top9`, flow of commit 3474a05): the touch-up stage's route, through the final
stage, the whole signoff run (recorded in `runs/signoff.csv`) and flat timing.

- Setup -146.8 ps at SS (88 endpoints), all dist broadcasts into the tiles, through
  repeaters that the touch-up's repair added and timed by wire load (the worst: a new
  `BUFx2` read 26 ps of slew in the repair and 193 ps on the route). The touch-up now
  estimates the nets that it makes from their placement (commit 6157486); its run on
  build `top10` has flow figures only (setup -211.3 ps, TNS -2,579.8 ps, hold -20.7 ps,
  one router violation; record of the eighth pass).
- Hold -31.5 ps at FF (37 endpoints) and -27.1 ps at SS, on registers that the clock
  slew repair moved to new leaf buffers, timed by wire load in the same way.
- Port register skew 57.7 ps at SS against 44.4 (82 registers of the west port
  cluster late after the touch-up's trim, which is now taken out); the flow's and
  signoff's readings of the port registers disagree, not yet understood. Clock slew
  147.6 ps at TT on 116 pins against 60.
- 208 pins over the slew limit at SS (175 of them inputs of repeaters driven by a new
  weak repeater); 11 scan inputs enter a tile with no buffer between (signoff
  electrical, port_buffers), for which the touch-up now puts a delay cell on every scan
  input.
- IR drop 2.13% on VDD against the top's 2% share (the west port input buffers and
  hold buffers at the die's edge); the grid has not been strengthened there.
- Skew across the hierarchy 163.7 ps at SS against 100: the top's own registers span
  790.5 to 954.1 ps, the tiles' mean arrivals 813.8 to 880.0 ps.
- The touch-up's route was restarted once by hand with the pin that stopped the first
  attempt (DRT-1231) given as a seed file; the stage's own loop makes the same restart
  in a run from nothing, which has not been run.
- The central paths (`make central-paths`, tile's Liberty view): the ten worst at SS
  are broadcasts (-146.8 to -92.2 ps), and the sort into the stack write reads -6.6 ps.
- The whole flow has not been rebuilt from a clean build folder since the fifth pass.
