# Falcon-SBC

Falcon-SBC is the oriented-slab bound culler of a ray-tracing unit. For one ray
and one displaced base triangle per cycle it bounds each of the triangle's 16
subtriangles by a slab along the base normal and three edge planes, keeps those
whose bound meets the ray's distance interval, and leaves a 256-bit record of
the survivors, nearest first, in a per-ray stack that the intersector pops. It
is hardened on ASAP7 at 1.125 GHz in two levels: 16 copies of the tile
`sbc_tile` and the top `falcon_sbc` with five staging SRAMs and five stack
register files.

![placed tile](runs/pictures/tile_placed.png)

The picture is the tile after detailed placement (run
[tile placement](runs/2026-12-22-tile-placement.rst)).

## Status

The design is **not signed off**. The RTL, the testbench, the reference model,
both levels' constraints and the flow through placement exist. The tile meets
the placement goal; the top does not yet. Neither level
has a clock tree, routing or GDS yet, so no whole `signoff` run has been made.
What is open is listed below and in `signoff/pending`.

## Targets and results

Each row names the run or commit that its figure comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained run | at least 16 tests per cycle | 16.0 | signoff bench, `bench_tests_per_cycle` |
| Latency, accept to readable record | at most 18 cycles | 15 | signoff bench, `bench_latency_cycles` |
| Throughput, new slot on every job | one job in eight lost to fills (specified) | 14.0 | signoff bench, `bench_newslot_tests_per_cycle` |
| Tile placed setup slack at SS, 27 ps, 5% OCV | WNS no worse than -44 ps (placement goal) | +31.4 ps, TNS 0 (ideal clock) | [tile placement](runs/2026-12-22-tile-placement.rst) |
| Tile SLVT share | at most 25% | 0% | same run |
| Tile utilization | 58% at the start | 57.3% at floorplan, 57.4% placed | same run |
| Tile outline | near square | core 72.576 x 87.480 um (aspect 1.21) | same run |
| Tile size | 48,000 cells (limit) | 29,069 at synthesis | same run |
| Top placed setup slack at SS | WNS no worse than -44 ps (placement goal) | -202.1 ps placed, -561.1 ps at global route (missed) | [top placement](runs/2026-12-23-top-placement.rst) |
| Top SLVT share | at most 25% | 3.6% | same run |
| Top size | 54,000 cells (1.5 times the planned 36,000) | 29,336 at synthesis | same run |
| Top outline | square | 434.16 um square, 12 um channels, no global-route overflow | same run |
| Coverage | 90% lines and branches | passed | signoff coverage, commit 3fa597e |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | signoff mutants in the CI run of commit ec7bc2a |
| Hold at FF, skew across levels (100 ps), IR drop (1% tile, 2% top), idle power (14%) | | not measured | needs clock trees and routing |

## Using the repository

Tools that the project needs, all on the machine's PATH: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout and Python 3 with pytest. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs from `.ci/run`, is:

    scripts/ci.sh

It runs the reference model's tests, `signoff run signoff/falcon_sbc.toml --only
lock,design,bench,mutants`, the tile flow through global placement with its
checks, `signoff run --early` on the placed tile and on the synthesized top,
and `scripts/check_floorplan.tcl` on the placed tile. It ends with a line
`ci: N passed, M failed`.

Flow targets, each with its database under `build/` (a link to a cache folder
is fine):

| Level | Targets |
|---|---|
| tile | `tile-synth`, `tile-floorplan`, `tile-gpl`, `tile-place`, `tile-report`, `tile-abstract` |
| top | `top-synth`, `top-floorplan`, `top-power`, `top-gpl`, `top-place`, `top-report` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/tile`, `rtl/top` | SystemVerilog, one module per file |
| `sim` | behavioural models of the two SRAM macros |
| `model` | Python reference model, its tests and the vector generator |
| `tb` | self-checking top-level testbench, twelve runs |
| `tests/cases` | vectors written by `model/make_vectors.py` |
| `constraints` | SDC by level and mode (`func`, `shift`) |
| `flow` | Tcl flow: common procedures and one folder per level |
| `signoff` | sign-off configuration per level, locked limits, pending list |
| `doc` | specification, interface, design review |
| `runs` | run table and records |

## Open items

- Clock trees, routing, GDS and hand-off views (GDS, LEF, Liberty, netlist, SPEF,
  SDC) are not built at either level, and no whole signoff run exists.
- The top misses the placement goal. The registered core reset needs a copy
  per unit, the credit return a register near the west edge, the sort a
  separate rank stage (latency 15 to 16), the broadcast one register per tile
  row, and pop availability an earlier, registered record ray. See the top
  placement record.
- The tile's Liberty views carry a false clock-tree-path arc on the clock pin,
  which hides the tile-to-sort paths at the top.
- Of the project's own scripts, the four-state Icarus run (`make xcheck`) and
  the scan shift of the tile's chain (`make scan-shift`) exist and pass
  ([own checks](runs/2026-12-23-own-checks.rst)). The top's chains are not
  simulated, and flat timing, skew across levels and idle-to-load power have
  no script yet.
- The RTL is not frozen.
