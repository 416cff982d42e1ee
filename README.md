# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![routed top](runs/pictures/top_routed_10.png)

The picture is the routed top, with the staging SRAMs on the west edge, the
register files on the east edge and the 4 by 4 tile array (tenth pass's detailed
route after the second touch-up round, run [top pass 10](runs/2026-12-25-top-pass-10.rst)).

## Status

The design is **not signed off**, because the top is not. The tile level is
signed off: its whole `signoff run` gives SIGNOFF PASS, rebuilt from a clean
build folder with the same figures ([tile route](runs/2026-12-23-tile-route.rst),
[top route 3](runs/2026-12-23-top-route-3.rst)), and it is unchanged since. It was
rebuilt once more from an empty build folder for the twelfth pass of the top and
signed off again with the repaired testbench, every figure equal to the run table's
([top pass 12](runs/2026-12-26-top-pass-12.rst)). The
RTL was frozen at commit 64b8c9c ([RTL freeze](runs/2026-12-23-rtl-freeze.rst));
the top's synthesis now keeps register arrays one flop per element, an allowed
change after freeze with the rtl check's report as its reason.

Commit fe34ca4 repairs three faults of the top, found after freeze: a fill
accepted while the core was in reset was lost (now every accepted fill is
written), the core reset's first plain flop drove the ready registers and the
reset copies (now a third plain flop, so they take the reset from a settled
flop, and every reset edge of the `clk` domain moves one edge later), and the
functional constraints timed `clk` and `mem_clk` with no offset at the pins
(now 50 ps in either direction, added to the uncertainty between the two
clocks). The testbench checks the first two, and the four-state run passes on
the new RTL. **The figures of the top below come from the tenth pass, on the
RTL and constraints before these repairs.** The twelfth pass
([top pass 12](runs/2026-12-26-top-pass-12.rst)) laid the repaired top out
from a clean build folder and stalled in its detailed route, where the offset's
hold buffers on the fill register's paths crowded a staging SRAM's pins. Commit
31b5919 times those paths as the two-cycle paths that they are (the staging
write comes two `clk` edges after the fill register loads at the earliest),
which a property proof on the RTL shows (`make formal`). The thirteenth pass
([top pass 13](runs/2026-12-26-top-pass-13.rst)) lays the top out with it and
is in its detailed route; its global route has no overflow.

The top is in its tenth pass ([top pass 10](runs/2026-12-25-top-pass-10.rst), build
`top12`: a full pass from the power stage with the ninth pass's flow, the ECO stage and
both touch-up rounds with the flow of commit 8bf421b, figures from the whole signoff
run made at commit 9a5402c). Its whole signoff run gives SIGNOFF OPEN with 25 checks
passing and four open under pending rows: slack (setup -138.9 ps at SS, 24 endpoints,
TNS -0.73 ns, dist broadcasts; hold -31.0 ps at FF, 17 endpoints), clocks (clock pin
slew 246.5 ps at TT on the dist unit's offset branch; port register skew now passes at
34.0 ps), electrical (142 slew pins at SS) and routing (one M2 spacing at `u_tile_4`'s
west edge). IR drop passes (1.81%). The touch-up now balances every clock entry again
on the ECO route's extraction, which brought port register skew within its limit, but
left the two column-0 tiles of rows 1 and 2 late, so skew across the hierarchy went
from 121.1 to 153.2 ps: the balance re-read its padded nets without their extracted
wires, and since commit b236477 it counts each change from one measurement instead (not
yet run in a pass). The same record judges two changes before the tree at global
route, now in the flow for the next pass: dist row bands (worst broadcast -237.4 to
-24.2 ps on global-route wires, at a cost in clock skew and hold in the west strip) and
smaller leaf clusters. Figures of the top below name their pass.

## Targets and results

Each row names the run that its figure comes from. Figures of the top before
routing rest on estimated wires and the tile's abstract.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained run | at least 16 tests per cycle | 16.0 | signoff bench, [function 2](runs/2026-12-23-function.rst) |
| Latency, accept to readable record | at most 18 cycles | 16 | same run |
| Throughput, new slot on every job | one job in eight lost to fills (specified) | 14.0 | same run |
| Coverage, top bench | 90% lines and branches | passed | same run |
| Mutants, top bench | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 (tile draw: see the tile row and the list below) | `signoff run --only mutants` on the frozen RTL, session of 2026-12-24; the same figures and survivors on the repaired RTL and bench of commit c16bc37 (CI's run) |
| Tile setup at SS, routed, 27 ps, 5% OCV | WNS at least 0 | +16.4 ps, TNS 0 | [tile route](runs/2026-12-23-tile-route.rst) |
| Tile hold at FF, routed | at least 0 | +5.0 ps | same run |
| Tile DRC, LVS, IR drop | clean, clean, 1% (tile share) | 0 violations, pass, 0.38% | same run |
| Tile SLVT share | at most 25% | 0.2% | same run |
| Tile whole signoff run | SIGNOFF PASS | SIGNOFF PASS (coverage 100% lines and branches, mutants 29 of 30 and 18 of 20; with the inverted-slab case, `--only mutants` gives 29 of 30 and 19 of 20 on 2026-12-24) | same run |
| Tile utilization | 58% at the start | 57.3% at floorplan, 60.6% routed | same run |
| Tile outline | near square | 74.736 x 89.64 um (aspect 1.20) | same run |
| Top placed setup at SS | WNS no worse than -44 ps (placement goal) | +0.2 ps, fourth pass (third pass +2.5 ps), on the routed tile's views | [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Top after the tree, setup SS and hold FF | at least 0 | -7.1 / -70.8 ps on placement wires, fourth pass; -303.2 / -77.4 ps on global-route wires before repair | [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Top routed, setup at SS and hold at FF | at least 0 | tenth pass (signoff slack): setup -138.9 ps at SS (24 endpoints, TNS -0.73 ns, dist broadcasts into the tiles), hold -31.0 ps at FF (17 endpoints, broadcasts into the latest tile), hold at SS passes; ninth pass: -142.6 / -38.9 ps | [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| Port register skew and clock pin slew of the top | 44.4 ps from the mean; 60 ps at TT | tenth pass: port register skew 34.0 ps at SS (passes); clock pin slew 246.5 ps at TT on 73 pins, the dist unit's offset branch (ninth pass: 55.4 ps; 168.2 ps on 80 pins) | [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| Top detailed route | clean | tenth pass (second touch-up round's route): 1 router violation, an M2 spacing at `u_tile_4`'s west pins; signoff routing open on it, drc and lvs pass; ninth pass: 2 | [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| Skew across the hierarchy | at most 100 ps | tenth pass: 153.2 ps at SS, 141.3 ps at FF (flat timing; the tiles' means 838.1 to 930.1 ps at SS, column-0 tiles late after the touch-up's balance); ninth pass: 121.1 ps | [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| SLVT share, all levels | at most 25% | 0.31% (tenth pass's routed top and the signed-off tile; top's own cells 1.60%, tile 0.18%) | own check `make slvt-share` in `make scan-area-checks`, [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| Top outline | square, channels at most 12 um | 434.16 um square, channels 11.664 and 11.880 um; OUTLINE PASS (5 targets) on the tenth pass's route | own check `make outline`, [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 28,363 standard cells at synthesis, 39,757 routed (third pass); 28,593 at synthesis (fourth pass) | same run, [top pass 4](runs/2026-12-24-top-pass-4.rst) |
| Scan chains | balanced to one flop | tenth pass's routed top: 18 chains, 6,440 scan flops all on chains, 4 left out, top core chains 375 to 376 own flops (SCAN CHAINS PASS), shift through all 18 chains with the tile's netlist inside each tile (SCAN PASS, 3,258 shifted, 8,140 compared) | `make scan-area-checks`, [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| IR drop of the top | 2% (top share) | tenth pass: 1.71% on VDD, 1.81% on VSS (signoff ir, on the power stage's grid without rail stretches far from a via) | [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| Flat timing across the hierarchy | slack at least 0, skew at most 100 ps | tenth pass: func setup -184.3 ps at SS, func hold -36.6 ps at FF and +7.9 ps at SS, shift hold the same paths; skew 153.2 ps at SS (`make flat-timing`); ninth pass: -195.0 ps, hold -38.9 ps | [top pass 10](runs/2026-12-25-top-pass-10.rst) |
| Idle-to-load power | at most 14% | 1.05% (idle 3.998 mW, sustained 382.006 mW of standard cells of the top and the 16 tiles with the clock tree, macros not counted, at TT, gate-level activity of the tenth pass's routed netlists, leakage from the Liberty states, `make idle-power`) | [top pass 10](runs/2026-12-25-top-pass-10.rst) |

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
command), Yosys with `read_slang`, SymbiYosys (`sby`) with ABC, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs from `.ci/run`, is:

    scripts/ci.sh

It runs the reference model's tests, `signoff run signoff/falcon_sbc.toml --only
lock,design,bench,coverage,mutants`, the property proof behind the fill
register's two-cycle paths (`make formal`), the tile flow through global placement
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
| own checks | `formal`, `xcheck`, `scan-shift`, `scan-area-checks`, `flat-timing`, `idle-power` |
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
| `formal` | property proof of the staging write against the fill register load, with models of the cells it needs |
| `flow` | Tcl flow: common procedures and one folder per level |
| `scripts` | CI, the own checks, build stamps |
| `signoff` | sign-off configuration per level, locked limits, pending list |
| `doc` | specification, interface, design review |
| `runs` | run table and records |

## Open items

Figures are from the tenth pass ([top pass 10](runs/2026-12-25-top-pass-10.rst), build
`top12`, ECO stage, touch-up and final stage of commit 8bf421b): the whole signoff run
(recorded in `runs/signoff.csv`), flat timing and the central paths.

- The repairs of commit fe34ca4 have no routed, signed-off top yet. The twelfth pass
  ([top pass 12](runs/2026-12-26-top-pass-12.rst)) rebuilt the tile from a clean build
  folder to its signed-off figures; its top route was stopped at 174 violations. The
  thirteenth pass ([top pass 13](runs/2026-12-26-top-pass-13.rst)) carries the 50 ps
  offset between `clk` and `mem_clk` with the fill register's two-cycle paths: on its
  global route setup reads -152.3 ps at SS (tile enables, no crossing path among the
  worst) and hold -109.8 ps at FF (job port inputs) before the ECO stage's repair. Its
  detailed route ended with one violation (an M2 spacing at `u_tile_4`'s west pins)
  in 1 hour 44 minutes, and its ECO route ended clean; on that route setup reads
  -85.0 ps at SS (tile enables and broadcasts) and hold -102.3 ps at FF before the
  touch-up rounds, which had not ended. The tenth pass's hold and setup
  figures below do not include the offset.
- The tree builder's leaf clusters overran their diameter (26 of 511 leaf nets with a
  register more than 40 um from its buffer on the thirteenth pass, one of them 216 um,
  behind that pass's worst setup launch and hold capture). The tree stage now moves such
  registers to the nearest leaf of their tree (commit eea0845); tried through global
  route only (hold -109.8 to -70.8 ps at FF, setup -152.3 to -161.9 ps), and not in the
  thirteenth pass, which keeps its own tree.
- Setup -138.9 ps at SS (24 endpoints, TNS -0.73 ns), all dist broadcasts into the
  tiles; flat -184.3 ps with the tile's first stage. Of the ten worst central paths
  only two are beyond -50 ps, both from offset registers of `u_tile_7` placed away from
  its row; the sort meets (+4.8 ps). The dist row bands (commit 54a08b5) move these
  registers beside their rows; they are judged at global route only (worst broadcast
  -237.4 to -24.2 ps), not yet routed.
- Hold -31.0 ps at FF (17 endpoints, broadcasts into `u_tile_8`, the latest tile); hold
  at SS passes.
- Clock pin slew 246.5 ps at TT on 73 pins against 60, on leaf nets of the dist unit's
  offset branch with about 35 loads; the leaf clusters of at most 12 registers (commit
  54a08b5) are not yet in a routed pass.
- Skew across the hierarchy 153.2 ps at SS against 100: the touch-up's balance, which
  brought port register skew within its limit (34.0 ps), timed its new padding by wire
  load, and the two column-0 tiles of rows 1 and 2 came out late (tile means 838.1 to
  930.1 ps).
- 142 pins over the slew limit at SS: repeaters and register pins of the dist unit in
  the west strip whose routed nets are longer than the placement estimates that the
  last slew repair reads.
- One M2 spacing at `u_tile_4`'s west pins after the second round's route (signoff
  routing open on it; the DRC deck passes), at the place where every route since the
  seventh pass left one or two.
- The dist row bands cost clock skew and hold in the west strip at global route (skew
  139.7 to 244.2 ps at SS, hold -33.8 to -114.4 ps at FF). The eleventh pass (build
  `top14`, [top pass 11](runs/2026-12-26-top-pass-11.rst)) carries them: on the route
  stage's extraction setup read -219.1 ps (TNS -27.4 ns, against -286.5 ps and -59.5 ns
  on the tenth pass) and hold -113.6 ps at FF. Its ECO route stopped at its pass limit
  with 130 violations, 111 of them in the west strip beside row 3's band; touch-up
  round 1, the first run of the counted balance (tile entries 693.4 to 809.8 ps read
  on the ECO route, 756.9 to 774.3 ps expected), routed clean. On that route port
  register skew reads 103.0 ps: the stack's 290 port registers spread -45.2 to
  +103.0 ps inside their own tree, whose latest leaves stand in the crowded east strip
  beside the sort (x 397 to 425 um, y 244 to 316 um), where the ECO route also left
  violations. The pass reached GDS with both touch-up routes clean; on it, signoff's
  slack, clocks and electrical checks (not the whole run) give setup -151.9 ps at SS
  (70 endpoints), hold -77.6 ps at FF, port register skew 107.9 ps, clock pin slew
  292.5 ps on 22 pins and 37 slew pins: better on slew and on the tiles' clock
  balance (33.7 ps), worse on setup, hold and port register skew than the tenth pass,
  which stays the recorded one.
- `make signoff` has not run whole from a clean build folder since the fifth pass.
  The twelfth pass started from an empty folder: the tile is rebuilt and signed off,
  and the top is in its detailed route. A whole `make signoff` gives one `NUM_CORES`
  to both levels, while the tile's route stamps hold 8 threads, so at another count it
  would route the tile again.
