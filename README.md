# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![routed top](runs/pictures/top_final_13.png)

The picture is the routed top, with the staging SRAMs on the west edge, the
register files on the east edge and the 4 by 4 tile array (thirteenth pass's
final database, run [top pass 13](runs/2026-12-26-top-pass-13.rst)).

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

Every accepted fill is written, the ready registers and the reset copies take
the core reset from a settled flop, and the functional constraints time `clk`
and `mem_clk` with 50 ps between them at the pins in either direction, added to
the uncertainty between the two clocks. The fill register's paths into the core
are timed as the two-cycle paths that they are, which a property proof on the
RTL shows (`make formal`). The testbench checks the fill and reset behaviour,
and the four-state run passes.

The top's figures below come from the thirteenth pass ([top pass 13](runs/2026-12-26-top-pass-13.rst),
flow of commit 31b5919, build folder `build/falcon_sbc` at 12 threads, laid out
to GDS): its whole signoff run (recorded in `runs/signoff.csv`, made at commit
6b6572b), flat timing, the scan, outline and SLVT checks, the central paths and
idle power. The recorded run gives SIGNOFF FAIL with 25 checks passing. Slack
(setup -135.8 ps at SS, 82 endpoints, TNS -1.32 ns, the job unit's tile enables
of row 2; hold -15.8 ps at FF, 4 endpoints), electrical (150 slew pins at SS) and
clocks (port register skew 88.4 ps, clock pin slew 252.5 ps) are open under
pending rows. Its routing check failed only on a pending row that had nothing
left to cover, and without that row `signoff run --only routing` passes, 6 of 6.
Every path between `clk` and `mem_clk` meets with the 50 ps pin offset (setup
+113.2 ps at SS, hold +12.2 ps at FF).

The fourteenth pass ([top pass 14](runs/2026-12-27-top-pass-14.rst), from the
tree stage, flow of commit 06585d5) is under way and has no signed-off figure
yet. Its flow mends the causes of the thirteenth pass's clock misses. The tree
stage moves registers far from their leaf buffer to a nearer leaf and sizes up
or splits every slow net of the built trees, the clock slew repair after the
route also covers the trees' own nets, both touch-up rounds balance the clock
entries and trim port register skew by count on the extraction (round 2 also at
the port registers' leaf buffers), and the ECO
stages size up the drivers of pins over the slew limit on the extraction. It
has reached the edits of touch-up round 2, whose route starts again in the next
run (see its record for the figures so far).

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
| Top routed, setup at SS and hold at FF | at least 0 | thirteenth pass (signoff slack): setup -135.8 ps at SS (82 endpoints, TNS -1.32 ns; the job unit's tile enables of row 2 into `u_tile_9` to `u_tile_11`, launched from registers clocked late), hold -15.8 ps at FF (4 endpoints, into the scan and data inputs of the same job unit registers), hold at SS passes | [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Port register skew and clock pin slew of the top | 44.4 ps from the mean; 60 ps at TT | thirteenth pass: port register skew 88.4 ps at SS (44 of 706 port registers over, the stack's pop response registers late); clock pin slew 252.5 ps at TT on 20 pins, the job unit's 318 um leaf behind its sibling buffers | [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Top detailed route | clean | thirteenth pass: the second touch-up round's route ends clean, and every routing rule of signoff passes on the final database (the recorded run's routing check failed only on the tenth pass's pending row for its M2 spacing; with the row removed, `--only routing` passes 6 of 6); drc and lvs pass | [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Skew across the hierarchy | at most 100 ps | thirteenth pass: 327.7 ps late at SS, 282.3 ps at FF (flat timing; the top's registers 820.5 to 1,148.2 ps at SS, nine job unit registers over 1,000 ps behind the sibling buffer chain of one leaf, and without them 163.1 ps; the tiles alone span 109.3 ps, tile means 839.2 to 906.5 ps) | [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| SLVT share, all levels | at most 25% | 0.29% (thirteenth pass's routed top and the signed-off tile; top's own cells 1.35%, tile 0.18%) | own check `make slvt-share` in `make scan-area-checks`, [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Top outline | square, channels at most 12 um | 434.16 um square, channels 11.664 and 11.880 um; OUTLINE PASS (5 targets) on the thirteenth pass's route | own check `make outline`, [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 28,363 standard cells at synthesis, 39,757 routed (third pass); 28,593 at synthesis (fourth pass); 51,874 routed, without taps and filler (thirteenth pass, with its hold buffers) | same run, [top pass 4](runs/2026-12-24-top-pass-4.rst), [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Scan chains | balanced to one flop | thirteenth pass's routed top: 18 chains, 6,442 scan flops all on chains, 4 left out, top core chains 375 to 376 own flops (SCAN CHAINS PASS), shift through all 18 chains with the tile's netlist inside each tile (SCAN PASS, 3,258 shifted, 8,138 compared) | `make scan-area-checks`, [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| IR drop of the top | 2% (top share) | thirteenth pass: 1.72% on VDD, 1.81% on VSS (signoff ir) | [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Flat timing across the hierarchy | slack at least 0, skew at most 100 ps | thirteenth pass: func setup -160.2 ps at SS, func hold -15.8 ps at FF and -5.2 ps at SS, shift hold -15.9 ps at FF and -4.6 ps at SS; skew 327.7 ps at SS (`make flat-timing`) | [top pass 13](runs/2026-12-26-top-pass-13.rst) |
| Idle-to-load power | at most 14% | 1.14% (idle 4.415 mW, sustained 385.929 mW of standard cells of the top and the 16 tiles with the clock tree, macros not counted, at TT, gate-level activity of the thirteenth pass's routed netlists, leakage from the Liberty states, `make idle-power`) | [top pass 13](runs/2026-12-26-top-pass-13.rst) |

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

Figures are from the thirteenth pass ([top pass 13](runs/2026-12-26-top-pass-13.rst),
build folder `build/falcon_sbc`, flow of commit 31b5919 with the tree stage of the
pass's own start): the whole signoff run (recorded in `runs/signoff.csv`), flat
timing, the central paths and the own checks.

- Setup -135.8 ps at SS (82 endpoints, TNS -1.32 ns; flat -160.2 ps with the tile's
  first stage): the job unit's tile enables of row 2 into `u_tile_9` to `u_tile_11`
  (-135.8 to -81.1 ps), then the staging clock gate's enable from `fill_seen`
  (-95.0 ps) and the sort enables (-89.6 ps). Their launching registers sit on the
  job unit's leaf `clknet_leaf_47_u_job_in/pipe_clock`, which spans 318 um, behind
  two sibling buffers on one BUFx8 net, and are clocked over 1,000 ps at SS, about
  140 ps after the others. The central network's other groups meet (staging reads
  +114.7 ps, tile results +258.0 ps, sort +20.3 ps).
- Hold -15.8 ps at FF (4 endpoints, the data and scan inputs of
  `enable_stage[2][9..11]` on that leaf); hold at SS passes in the signoff run and is
  -5.2 ps in flat timing.
- 150 slew pins at SS (115 at TT, 163 at FF): 97 repeater inputs, 41 scan enable pins,
  and the leaf's sibling buffer inputs (the worst, 0.686 ns).
- Port register skew 88.4 ps at SS against 44.4 (44 of 706 port registers over): the
  stack's pop response registers in the east strip are clocked late (917.2 ps against
  the mean of 828.8 ps), behind a BUFx12f that drives leaf buffers up to 129 um away.
- Skew across the hierarchy 327.7 ps at SS against 100: the same nine registers;
  without them the top's registers span 163.1 ps (the stack's pop response registers
  latest, 983.6 ps), and the tiles alone 109.3 ps (means 839.2 to 906.5 ps).
- The fourteenth pass carries the repairs for these causes and has reached touch-up
  round 2's edits. On its ECO route's extraction, before round 1, setup reads -113.3 ps
  at SS (the row-2 tile enables are no longer the worst) and hold -41.7 ps at FF, but
  port register skew reads 111.7 ps: the stack's gate came out 102.9 ps late on
  average, after the ECO stage's balance had timed its new sibling buffers by wire
  load. Round 1's counted balance takes the gate back, and its counted trim reads
  73.1 ps, limited by the west port cluster, whose new sibling buffers of round 1 it
  also reads by wire load. On round 1's route (one M1 short left, which round 2
  routes again) setup reads -138.6 ps at SS, hold -58.7 ps at FF and port register
  skew 65.2 ps, the stack's gate at the mean and the west cluster 95.8 ps wide. Round 2
  balances and trims again, at the entries and at the leaf buffers of the port
  registers, to a counted 35.7 ps; its route and the final stage give the measured
  figure.
- The row-2 tile enables are wires of about 250 um from the job unit in the west
  strip; the repair could not buffer them (`RSZ-0075` on every try) in touch-up
  round 2.
- The pin offset between `clk` and `mem_clk` is met at 50 ps in either direction:
  every path between the two clocks meets on the final database (setup +113.2 ps at
  SS, hold +12.2 ps at FF, one corner a session), and the signoff run's slack check
  times them with it.
- The exception for the fill register rests on `make formal`, whose proof is by
  `abc pdr` alone (k-induction does not close without invariants) on a harness that
  copies the top's reset chain; that every use of the register is masked when no
  staging write comes is read from `sbc_job_in`, not proved.
- `make signoff` and `make handoff` give one `NUM_CORES` to both levels, while the
  tile's route stamps hold 8 threads and the top's 12; at another count they would
  route a level again, and `-o` on the command line does not reach the sub-make of
  `make handoff`. On the thirteenth pass `make handoff` wrote the views, and its last
  two steps (the scan description and the read-back check) were run by their own
  commands for that reason (see its record).
