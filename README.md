# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![routed top](runs/pictures/top_routed.png)

The picture is the routed top, with the staging SRAMs on the west edge, the
register files on the east edge and the 4 by 4 tile array (run
[top route 2](runs/2026-12-23-top-route-2.rst)).

## Status

The design is **not signed off**, because the top is not. The tile level is
signed off: its whole `signoff run` gives SIGNOFF PASS
([tile route](runs/2026-12-23-tile-route.rst)). The RTL is frozen at commit
64b8c9c ([RTL freeze](runs/2026-12-23-rtl-freeze.rst)). The top has reached
GDS, but its detailed route is far from clean: 133,217 router violations,
mostly shorts on M2 and M3, after a global route with no layer adjustment.
Its setup misses by 238.2 ps at SS and its hold by 99.8 ps at FF (flow report
on the extracted routed top, commit 9131b4c,
[top route 2](runs/2026-12-23-top-route-2.rst)). The top's whole signoff run ends SIGNOFF FAIL (20 checks pass, among them
bench, gatesim, coverage, mutants, crossings, power and levels; equiv, rtl,
routing, ir and electrical fail; drc, lvs, slack and clocks are open), and each
failing check now stands in `signoff/pending`. The figures of the top in this
README come from the files of commit 9131b4c.

## Targets and results

Each row names the run that its figure comes from. Figures of the top before
routing rest on estimated wires and the tile's abstract.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained run | at least 16 tests per cycle | 16.0 | signoff bench, [function 2](runs/2026-12-23-function.rst) |
| Latency, accept to readable record | at most 18 cycles | 16 | same run |
| Throughput, new slot on every job | one job in eight lost to fills (specified) | 14.0 | same run |
| Coverage, top bench | 90% lines and branches | passed | same run |
| Mutants, top bench | 85% of 30, 70% of 20 | 28 of 30, 14 of 20 (15 expected after the JOBS test) | same run |
| Tile setup at SS, routed, 27 ps, 5% OCV | WNS at least 0 | +16.4 ps, TNS 0 | [tile route](runs/2026-12-23-tile-route.rst) |
| Tile hold at FF, routed | at least 0 | +5.0 ps | same run |
| Tile DRC, LVS, IR drop | clean, clean, 1% (tile share) | 0 violations, pass, 0.38% | same run |
| Tile SLVT share | at most 25% | 0.2% | same run |
| Tile whole signoff run | SIGNOFF PASS | SIGNOFF PASS (coverage 100% lines and branches, mutants 29 of 30 and 18 of 20) | same run |
| Tile utilization | 58% at the start | 57.3% at floorplan, 60.6% routed | same run |
| Tile outline | near square | 74.736 x 89.64 um (aspect 1.20) | same run |
| Top placed setup at SS | WNS no worse than -44 ps (placement goal) | +17.0 ps on the routed tile's views (+17.4 ps on the placed tile's) | [top route](runs/2026-12-23-top-route.rst), [top placement 2](runs/2026-12-23-top-placement-2.rst) |
| Top routed, setup at SS and hold at FF | at least 0 | setup -238.2 ps (TNS -8,852 ps), hold -99.8 ps (TNS -14,186 ps), flow report on extracted wires with 47 drivers unannotated; after the tree -127.6 / -42.0 ps, at global route -312.6 / -174.0 ps | [top route 2](runs/2026-12-23-top-route-2.rst) |
| Top detailed route | clean | 133,217 router violations after two passes | same run |
| Skew across the hierarchy | at most 100 ps | 340.7 ps at SS on the routed top (flat timing, below); 406.4 ps at SS in the flow's report on global-route wires | same run |
| SLVT share, all levels | at most 25% | 0.22% (routed top and tile; top's own cells 0.76%) | own check `make slvt-share`, [top route 2](runs/2026-12-23-top-route-2.rst) |
| Top outline | square, channels at most 12 um | 434.16 um square, channels 11.664 and 11.880 um | own check `make outline` |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 28,363 standard cells at synthesis, 39,494 routed (with taps, tree and repair buffers) | same run |
| Scan chains | balanced to one flop | top core chains 375 to 376 own flops, listing PASS (`make scan-chains` on the routed top) | same run |
| IR drop of the top | 2% (top share) | 2.495% (signoff ir, routed top with shorts) | [top route 2](runs/2026-12-23-top-route-2.rst) |
| Flat timing across the hierarchy | slack at least 0, skew at most 100 ps | func setup -344.2 ps at SS, hold -594.7 ps in shift at SS; skew 340.7 ps at SS over 50,077 registers (`make flat-timing`) | same run |
| Idle-to-load power | at most 14% | not run on the routed top | - |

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
the placed tile. It ends with a line `ci: N passed, M failed`.

Flow targets, each with its database under `build/` (a link to a cache folder
is fine). `make help` lists them.

| Level | Targets |
|---|---|
| tile | `tile-synth`, `tile-floorplan`, `tile-gpl`, `tile-place`, `tile-cts`, `tile-route`, `tile-final` (GDS), `tile-views` |
| top | `top-synth`, `top-floorplan`, `top-power`, `top-gpl`, `top-place`, `top-cts`, `top-grt`, `top-hold`, `top-route`, `top-final` (GDS), `top-handoff` |
| own checks | `xcheck`, `scan-shift`, `scan-area-checks`, `flat-timing`, `idle-power` |
| everything | `signoff`: both levels to GDS, the command at each level, then the own checks |

Make compares file dates. After a fresh checkout over a kept build folder,
`scripts/restamp.sh` dates every committed file by its last commit, so that
only stages whose inputs changed are rebuilt.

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
| `scripts` | CI, the own checks, restamping |
| `signoff` | sign-off configuration per level, locked limits, pending list |
| `doc` | specification, interface, design review |
| `runs` | run table and records |

## Open items

- The top's detailed route left 133,217 violations (shorts and end-of-line
  spacing, M2 and M3 above all). The global route has to leave room (layer
  adjustments judged by the detailed router's first pass) before a clean route
  can be had; DRC and LVS of the top fail until then.
- The top misses setup (-238.2 ps; the valid broadcast into `u_tile_11` and
  the credit ray across the array, where no repeater can stand) and hold at FF
  (-99.8 ps; tile outputs into the sort), and its clock skew across the
  hierarchy is about 400 ps on routed wires. The tree is balanced on placement
  wires only; a second balance on global-route wires and a hold repair after
  it are the next steps.
- The enable register of the sort gate stands beside the gate, away from the
  cluster that clocks it, and arrives about 250 ps early.
- After the tree, the job valid bit into a tile's `in_valid` misses: the enable
  of the tile's input stage gate comes from `in_valid` late in the cycle (see
  the RTL freeze record).
- The idle-to-load power ratio (`make idle-power`) ran only on development
  inputs ([own checks 2](runs/2026-12-23-own-checks-2.rst)), not on the routed
  top. Flat timing ran on the routed top with the flow's extracted wires, of
  which 47 drivers are unannotated.
- The signoff run's rtl check leaves 302 sort registers unproved against the
  RTL (130 RTL registers without partner); not traced further.
- The top's hand-off views (`make top-views`) were not written from the routed
  top.
