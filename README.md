# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![routed top](runs/pictures/top_routed_3.png)

The picture is the routed top, with the staging SRAMs on the west edge, the
register files on the east edge and the 4 by 4 tile array (run
[top route 3](runs/2026-12-23-top-route-3.rst)).

## Status

The design is **not signed off**, because the top is not. The tile level is
signed off: its whole `signoff run` gives SIGNOFF PASS, rebuilt from a clean
build folder with the same figures ([tile route](runs/2026-12-23-tile-route.rst),
[top route 3](runs/2026-12-23-top-route-3.rst)). The RTL is frozen at commit
64b8c9c ([RTL freeze](runs/2026-12-23-rtl-freeze.rst)). The top has reached GDS
with a placement that spreads the sort over the east strip and a global route
that leaves room on M2 to M5. Its detailed route still has 33,049 router
violations (165,152 with the previous flow), nearly all beside the register
files' pins. Its setup misses by 307.8 ps at SS and its hold by 169.9 ps at FF
(signoff run on the routed top). The top's whole signoff run ends SIGNOFF
OPEN: 20 checks pass, among them bench, gatesim, coverage, mutants, crossings,
power and levels; equiv, rtl, routing, ir, drc (3,393 deck violations), lvs,
slack, clocks and electrical are open, each with its row in `signoff/pending`. The figures of
the top in this README come from the flow files of commit ff08e22 (routed with
`GRT_HOLD_REPAIR=0 ROUTE_PASSES=4`).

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
| Top placed setup at SS | WNS no worse than -44 ps (placement goal) | +2.5 ps at placement density 0.35 (+18.0 ps at 0.55), on the routed tile's views | [top route 3](runs/2026-12-23-top-route-3.rst) |
| Top routed, setup at SS and hold at FF | at least 0 | setup -307.8 ps (169 endpoints), hold -169.9 ps at FF (1,379 endpoints) and -60.4 ps at SS (signoff slack); after the tree -131.6 / -61.5 ps, at global route -305.2 / -231.5 ps (flow reports) | [top route 3](runs/2026-12-23-top-route-3.rst) |
| Top detailed route | clean | 33,049 router violations after five passes, nearly all beside the register files' pins; 156 shorts in signoff's lvs | same run |
| Skew across the hierarchy | at most 100 ps | 626.8 ps at SS, 437.1 ps at FF on the routed top (flat timing, below) | same run |
| SLVT share, all levels | at most 25% | 0.31% (routed top and tile; top's own cells 1.95%) | own check `make slvt-share`, [top route 3](runs/2026-12-23-top-route-3.rst) |
| Top outline | square, channels at most 12 um | 434.16 um square, channels 11.664 and 11.880 um | own check `make outline` |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 28,363 standard cells at synthesis, 39,757 routed (with taps, tree and repair buffers) | same run |
| Scan chains | balanced to one flop | top core chains 375 to 376 own flops, listing PASS (`make scan-chains` on the routed top) | same run |
| IR drop of the top | 2% (top share) | 3.874% (signoff ir, routed top with shorts) | [top route 3](runs/2026-12-23-top-route-3.rst) |
| Flat timing across the hierarchy | slack at least 0, skew at most 100 ps | func setup -403.3 ps at SS, func hold -200.5 ps at FF, shift hold -620.9 ps at SS; skew 626.8 ps at SS over 50,077 registers (`make flat-timing`) | same run |
| Idle-to-load power | at most 14% | 0.90% (idle 3.308 mW, sustained 367.053 mW of standard cells at TT, gate-level activity of the routed netlists, `make idle-power`) | [top route 3](runs/2026-12-23-top-route-3.rst) |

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
| top | `top-synth`, `top-floorplan`, `top-power`, `top-gpl`, `top-place`, `top-cts`, `top-grt`, `top-hold`, `top-route`, `top-eco`, `top-final` (GDS), `handoff` |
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

- The top's detailed route left 33,049 violations, nearly all in the 8 um of
  the east strip beside the register files, whose 212 pins a file stand on every
  third M4 track with only a 2 um halo before the rows. A keep-out of standard
  cells in front of those pins, judged by the router's first pass, is the next
  step. DRC and LVS of the top fail until the route is clean.
- The top misses setup (-307.8 ps; the job input's sort enables and tags into
  the sort, and broadcasts across the array, where no repeater can stand) and
  hold at FF (-169.9 ps; the sort keys into the tiles' stitched scan inputs and
  tile outputs into the sort). Hold repair on global-route wires exists as a
  stage (`make top-hold`) but did not end on this placement (stopped after 2
  hours 45 minutes), so the route was taken without it.
- Clock skew across the hierarchy is 626.8 ps at SS. The tree is balanced on
  placement wires only; a second balance on global-route wires stopped with
  EST-0104 in its fifth pass. The clock net of `u_tile_7` is slow on this route
  and was not traced.
- The enable register of the sort gate stands beside the gate, away from the
  cluster that clocks it, and arrives early.
- Static IR drop of the top is 3.874% against its 2% share, at the west port
  buffers, on a layout with shorts.
- The signoff run's rtl check leaves 302 sort registers unproved: synthesis
  turns each unpacked key array of the sort into two 96-bit words, so their
  names do not match the RTL's.
- In the idle-power runs the idle leakage (0.783 mW) reads higher than the
  sustained run's (0.535 mW); this was not traced.
