# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![routed top](runs/pictures/top_routed_9.png)

The picture is the routed top, with the staging SRAMs on the west edge, the
register files on the east edge and the 4 by 4 tile array (ninth pass's detailed
route after the second touch-up round, run [top pass 9](runs/2026-12-25-top-pass-9.rst)).

## Status

The design is **not signed off**, because the top is not. The tile level is
signed off: its whole `signoff run` gives SIGNOFF PASS, rebuilt from a clean
build folder with the same figures ([tile route](runs/2026-12-23-tile-route.rst),
[top route 3](runs/2026-12-23-top-route-3.rst)), and it is unchanged since. The
RTL is frozen at commit 64b8c9c ([RTL freeze](runs/2026-12-23-rtl-freeze.rst));
the top's synthesis now keeps register arrays one flop per element, an allowed
change after freeze with the rtl check's report as its reason.

The top is in its ninth pass ([top pass 9](runs/2026-12-25-top-pass-9.rst), build
`top11`: the eighth pass's stages through the touch-up's first round as run on build
`top10`, then a second round on that round's route with the touch-up of commit 015defa,
and the final stage of commit 758db60; figures from the whole signoff run). The second
round repairs on the extraction of the first round's route alone (an earlier form
estimated every net from its placement at its first repair command, which hid the
routed detours), adds copies of slow leaf clock buffers beside their pins instead of a
new tree level, and moves the cells off supply rail stretches that have no via up.
Against the eighth pass: IR drop now passes (1.71% on VDD, 1.81% on VSS, the worst rail
of the eighth pass having no via up over a staging SRAM's width), setup -146.8 to
-142.6 ps at SS (TNS -4.0 to -1.9 ns), slew pins at SS 208 to 132, port register skew
57.7 to 55.4 ps; hold at FF -31.5 to -38.9 ps and clock pin slew at TT 147.6 to
168.2 ps got worse, both on the dist unit's offset branch, and the route left two M2
spacings at `u_tile_4`'s west pins (signoff routing fails on them; the DRC deck passes).
The flow now measures port register skew from the mean of all registers, as signoff
does, and the power stage builds the grid without those rail stretches; a full pass
with these changes, from the power stage on, is the next step and has no record yet.
Figures of the top below name their pass.

That full pass is the tenth ([top pass 10](runs/2026-12-25-top-pass-10.rst), build
`top12`, GDS written): on the flow's final extraction it reads setup -138.9 ps at SS
(TNS -0.73 ns), hold -31.0 ps at FF and one router spacing at `u_tile_4`'s west edge;
its whole signoff run has not ended, so the table below still gives the ninth pass.
The same record judges two changes before the tree at global route, now in the flow
for the next pass: dist row bands (worst broadcast -237.4 to -24.2 ps, at a cost in
clock skew in the west strip) and smaller leaf clusters.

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
| Top routed, setup at SS and hold at FF | at least 0 | ninth pass, after the second touch-up round (signoff slack): setup -142.6 ps at SS (39 endpoints, dist broadcasts into the tiles), hold -38.9 ps at FF (96 endpoints, the dist unit's offset registers) and -12.3 ps at SS; eighth pass: -146.8 / -31.5 ps | [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| Port register skew and clock pin slew of the top | 44.4 ps from the mean; 60 ps at TT | ninth pass: 55.4 ps at SS (7 of 706 port registers over, the stack's gated branch late); 168.2 ps at TT on 80 pins (eighth pass: 57.7 ps; 147.6 ps on 116 pins) | [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| Top detailed route | clean | ninth pass (second touch-up round's route): 2 router violations after 24 passes, M2 spacings at `u_tile_4`'s west pins; signoff routing fails on them, drc and lvs pass; eighth pass: clean | [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| Skew across the hierarchy | at most 100 ps | ninth pass: 121.1 ps at SS, 112.8 ps at FF (flat timing; the top's registers span 789.9 to 911.0 ps, the tiles' means 814.1 to 878.5 ps at SS); eighth pass: 163.7 ps | [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| SLVT share, all levels | at most 25% | 0.35% (ninth pass's routed top and the signed-off tile; top's own cells 1.95%, tile 0.18%) | own check `make slvt-share` in `make scan-area-checks`, [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| Top outline | square, channels at most 12 um | 434.16 um square, channels 11.664 and 11.880 um; OUTLINE PASS (5 targets) on the ninth pass's route | own check `make outline`, [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 28,363 standard cells at synthesis, 39,757 routed (third pass); 28,593 at synthesis (fourth pass) | same run, [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Scan chains | balanced to one flop | ninth pass's routed top: 18 chains, 6,440 scan flops all on chains, 4 left out, top core chains 375 to 376 own flops (SCAN CHAINS PASS), shift through all 18 chains with the tile's netlist inside each tile (SCAN PASS, 3,258 shifted, 8,140 compared) | `make scan-area-checks`, [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| IR drop of the top | 2% (top share) | ninth pass: 1.71% on VDD, 1.81% on VSS (signoff ir; the cells moved off eight rail stretches without a via up); eighth pass 2.13% on VDD | [top pass 9](runs/2026-12-25-top-pass-9.rst) |
| Flat timing across the hierarchy | slack at least 0, skew at most 100 ps | ninth pass: func setup -195.0 ps at SS, func hold -12.3 ps at SS and -38.9 ps at FF, shift hold the same paths; skew 121.1 ps at SS (`make flat-timing`); eighth pass: -196.2 ps, hold -31.5 ps | [top pass 9](runs/2026-12-25-top-pass-9.rst) |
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

Figures are from the ninth pass ([top pass 9](runs/2026-12-25-top-pass-9.rst), build
`top11`, touch-up round 2 of commit 015defa, final stage of commit 758db60): the whole
signoff run (recorded in `runs/signoff.csv`), flat timing and the central paths.

- Setup -142.6 ps at SS (39 endpoints, TNS -1.9 ns), all dist broadcasts into the
  tiles; flat -195.0 ps with the tile's first stage. The ten worst central paths are
  broadcasts (-142.6 to -55.5 ps); the sort meets (+17.5 ps).
- Hold -38.9 ps at FF (96 endpoints, 90 of them on the dist unit's offset registers)
  and -12.3 ps at SS. The second round's repair read +0.2 ps at FF; what moved that
  branch's clocks later after it is not found. The touch-up now edits the tree in its
  first round only.
- Port register skew 55.4 ps at SS against 44.4 (7 registers of the stack's gated
  branch late against the mean of all registers, which is what signoff measures and
  the flow now measures too). Clock pin slew 168.2 ps at TT on 80 pins against 60, on
  leaf nets of the dist unit's offset branch with 35 to 41 loads.
- 132 pins over the slew limit at SS: repeaters that the repairs added and timed by
  wire load, and the scan inputs' nets, which the functional constraints hide from the
  repair. The ECO stage and the touch-up now repair slew once more on placement
  estimates with the scan inputs free (commit c121478), not yet run.
- Two M2 spacings at `u_tile_4`'s west pins after the second round's route (signoff
  routing fails on them; the DRC deck passes). A session that cleared and rerouted
  the nets around them made five and was taken back.
- Skew across the hierarchy 121.1 ps at SS against 100 (the tiles' means span 64 ps).
- IR drop passes on this route because the touch-up moved the cells off rail stretches
  with no via up; the power stage now builds the grid without such stretches, which
  only a full pass from the power stage shows.
- The west strip between the staging SRAMs and the array, where the dist unit's
  registers and repeaters crowd, carries the broadcast detours, the offset branch's
  slow clocks and the `u_tile_4` spacings: its floorplan, or the register stage of the
  review's finding 9, is the next lever.
- The touch-up's first round on this build ran with placement estimates under the
  extraction (commit 6157486), before the findings of this pass; its stamps were adopted
  for the second round. The whole flow has not been rebuilt from a clean build folder
  since the fifth pass.
- The idle power figure (1.05%) is the eighth pass's; it was not run again.
