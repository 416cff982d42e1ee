Falcon-SBC specification
========================

Falcon-SBC is the oriented-slab bound culler of one ray-tracing unit. For a ray
and a displaced base triangle it encloses each of the 16 subtriangles between
two planes along the base normal and three edge planes, and keeps those whose
bound meets the ray's distance interval. Sixteen identical tiles test all 16
positions of a job in the same cycle. The survivors are then ordered by
distance in the centre of the block, and each job leaves a 256-bit record in a
stack of four records for each of 32 rays, from which the intersector pops. The block is
hardened on ASAP7 at 1.125 GHz in two levels.

What is seen at the ports, the arithmetic, the record format, the register
ring and the reset behaviour are specified in the interface document.

Levels and units
----------------

======== ============== ====== ====================================================
Level    Module         Copies Contents
======== ============== ====== ====================================================
top      ``falcon_sbc`` 1      job and fill ports, staging SRAMs and distribution,
                               sort, stack and pop, register ring, clocks, resets
tile     ``sbc_tile``   16     five plane units and one interval unit
======== ============== ====== ====================================================

The tiles are instances ``u_tile_0`` to ``u_tile_15``, and tile i tests
subtriangle position i. Both levels have the modes ``func`` and ``shift`` and
are signed off at their own level, the top with the tile's abstract and timing
model.

Units of the top, one module per file:

* ``sbc_job_in`` takes the job, contains the staging SRAMs, chooses for each
  ``clk`` edge between a job's read and a fill write, and keeps the job's tag
  (ray, reference, tile enables, survivor limit) in step with the tiles. It
  holds the core side of the settings handshake with the core copies of
  CONTROL, TILE_ENABLE and SURVIVOR_LIMIT, the root gate enables and the last
  register of the credit return, next to the west edge.
* ``sbc_fill`` is the ``mem_clk`` side of the fill port: ``fill_ready`` and
  the fill register, which holds the word for a whole ``mem_clk`` period until
  ``sbc_job_in`` writes it.
* ``sbc_dist`` contains the staging output register and one coefficient copy
  for each tile row, and sends each tile its offsets and the coefficients of
  its row.
* ``sbc_sort`` compares the 16 keys pair by pair, ranks the hits and places
  them in the record.
* ``sbc_stack`` keeps the pointers and counts of each ray, writes the records,
  answers pops and drives ``pop_avail``. It starts the credit return.
* ``sbc_counters`` contains the five event counters, the registers that take
  their event pulses, the five holding registers of the snapshot and the core
  side of the snapshot handshake.
* ``sbc_ring`` is the ring node with its registers on ``ring_clk`` and the ring
  side of both handshakes.
* Wrappers for the macros and special cells: ``sbc_sram_64x256``,
  ``sbc_rf_128x64``, ``sbc_clock_gate`` (ICG), ``sbc_sync`` (two-flop
  synchronizer) and ``sbc_reset_sync``.

In the tile, five copies of ``sbc_plane`` evaluate ``o * s + b`` (int16 offset,
FP32 scale and bias) without loss until a single directed rounding, and
``sbc_interval`` intersects the plane intervals with the ray limits and
produces the hit bit and the 12-bit key.

The tile count is the parameter ``N_TILES``. The requirements accept 12 to 16
tiles, but with fewer than 16 a base triangle takes two cycles and the block
falls short of 16 tests per cycle. We build 16 only. If the first synthesis is
far from the estimate of 400,000 cells we correct the floorplan, not the tile
count.

Pipeline
--------

Edges are counted in ``clk`` cycles from the accept edge E0. A tile registers
each of its ports at its own boundary, and no combinational path enters or
leaves a tile.

======== =========================================================== =====================
Edge     Stage                                                       Placed in
======== =========================================================== =====================
E0       job port register                                           west strip
E1       staging SRAM read at the job's slot                         west macro column
E2       staging output register (1,280 offset bits), four copies of  west strip
         the coefficients and limits (320 bits each, one per row)
E3       tile input register                                         tile
E4       multiply, partial products reduced to carry-save form       tile
E5       carry-propagate add of the product                          tile
E6       bias alignment and addition                                 tile
E7       normalization                                               tile
E8       rounding and flush                                          tile
E9       interval, hit, key, tile output register                    tile
E10      registers at the sort inputs                                east strip
E11      key comparison of every pair                                east strip
E12      rank of every survivor (population count) and record count  east strip
E13      scatter into the record register                            east strip
E14      register file write, pointer and count update               east strip and column
E15      register file read for a pop accepted at E14                east column
E16      pop response register                                       east strip
======== =========================================================== =====================

The latency from accept to the response register is 16 cycles against the
limit of 18. The first placement of the top put the key comparison and the
rank in one stage, with 911 ps of cells from the sort input register to the
rank register, so the rank has a stage of its own. We hold the other 2 cycles
back for stages that placed timing may still need. One more cycle could be
recovered by addressing the staging SRAMs directly from the job port at the
accept edge.

The stack learns the ray of each record from the job's tag at E11 and
registers it at E12, next to its own logic, so that ``pop_avail`` is loaded
at E13 together with the record register without a path across the die. For
the same reason the credit return has a second register in the west strip,
which delays the credit by one cycle. The event pulses into the counters are
registered at the counters, and the snapshot is delayed by the same edge.

The multiply takes two stages because a 16 by 24 bit product with carry-save
reduction and a 40-bit carry-propagate add does not fit one 888.8 ps cycle at
SS within the SLVT cap. For the same reason the bias alignment and add has a
stage of its own, ahead of normalization and rounding.

Memories
--------

======= ====================== ====== ===================================================
Use     Macro                  Copies Word and address
======= ====================== ====== ===================================================
staging ``fakeram7_64x256``    5      macro p holds plane p. Address is the slot, the word
        (single port)                 is the plane's 16 offsets of one base triangle.
stack   ``fakeregfile_128x64`` 5      address is {ray, entry}. Macros 0 to 3 hold record
        (one read, one write)         bits [63:0] to [255:192], macro 4 the header
                                      {valid, count, reference} in its low 34 bits.
======= ====================== ====== ===================================================

The kit has no usable simulation model for either macro, so the project keeps
its own behavioural models under ``sim/``. Both macros have a typical Liberty
view only. Their timing paths are derated by 10%, and every power or IR figure
that involves them is an estimate.

Clocks, resets and modes
------------------------

=========== ============ =========== ===================================================
Clock       Port         Period      Relation
=========== ============ =========== ===================================================
core        ``clk``      888.8 ps    
memory      ``mem_clk``  7110.4 ps   clk/8 from the same source, rising edges aligned
ring        ``ring_clk`` 4 ns        asynchronous to ``clk`` and ``mem_clk``
scan shift  every clock  10 ns       ``shift`` mode only
=========== ============ =========== ===================================================

``clk`` and ``mem_clk`` are timed together as related clocks. The fill toggle is
launched at a ``mem_clk`` edge and used by the core from the next ``clk`` edge,
and the core's inputs to ``fill_ready`` are captured at the next ``mem_clk``
edge, so these are ordinary one-cycle paths. The fill register (``held_slot``,
``held_plane``, ``held_data``) reaches the core only through the staging write:
the SRAMs' address, data and enables, their clock gates' enables and the reuse
check of a write to the staging output register's slot. A fill accepted at
``mem_clk`` edge M is seen at ``clk`` edge M+1 and written at M+2 at the
earliest, and the fill before it, accepted at M-8 or earlier, is written by M-1
because every fill is written two to seven ``clk`` edges after its acceptance.
No staging write happens at M or M+1, and without a write every use of the
register is masked. The functional constraints therefore give its paths into
the core two ``clk`` periods for setup. Their hold is checked at the launch
edge, except into the staging SRAMs and their clock gates, whose hold is checked
against M-1. No write at M can take the new value, and in a test capture, where
``clk`` and ``mem_clk`` are pulsed together from any state, the SRAMs are in no
chain. A property proof on the RTL (``make formal``, in CI) shows that no staging
write happens at a ``clk`` edge at which the fill register loads or at the next
one, from any clock phase, with free inputs and ``rst_n`` falling at any time
after the first reset. Its covers reach a write at M-1 and at M+2, so the window
has no slack. That every use of the register is masked without a write is read
from ``sbc_job_in`` (staging arbitration and reuse), not proved. The
parent may deliver ``mem_clk`` up to 50 ps before or after ``clk`` at the pins,
half of the 100 ps that skew may reach across the hierarchy. The functional
constraints add that offset to the setup and hold uncertainty of every path
between the two clocks (77 ps and 58 ps), so the crossing is signed off with
it. The ring and the core exchange values only through four-phase handshakes with
``sbc_sync`` on request and acknowledge. The clocks are asynchronous groups,
and each held value is constrained with a data-path maximum delay of 888.8 ps,
because it is stable for at least two destination cycles before the
synchronized request or acknowledge uses it.

Two synchronizers (``sbc_reset_sync``) bring the resets in: ``rst_n`` into
``clk`` and ``ring_rst_n`` into ``ring_clk``. Each is two
``DFFASRHQNx1_ASAP7_75t_R`` flops with asynchronous assertion and synchronous
release. Three plain scan flops follow the core's synchronizer and two the
ring's. The synchronizer's output asserts asynchronously, so the first plain
flop can go metastable when ``rst_n`` falls in its setup window. It therefore
drives only the second plain flop, which is placed beside it. Only the second
plain flop and the registers loaded from it drive synchronous resets, ready
registers and clock gate enables, so none of them changes except at a clock
edge or reads a flop that may still be settling. ``test_mode`` bypasses the
synchronizers in ``shift``.

The ``mem_clk`` domain takes the core's registered reset through one
``mem_clk`` flop. That path is timed like any other between the two related
clocks, so it needs no synchronizer of its own, and ``fill_ready`` is 1 within
21 ``clk`` cycles of the rise of ``rst_n``. ``fill_ready`` is loaded only at ``mem_clk``
edges, so it can still accept a fill at the first ``mem_clk`` edge after the
core has entered reset. The fill tracking of ``sbc_job_in`` (the seen, done and
age registers) is therefore reset by a ``clk`` flop that follows the
``mem_clk`` reset flop, not by the core's reset. The fill accepted at that
edge is written at the second ``clk`` edge after it, which is also the first
edge at which the tracking is in reset, and the ``mem_clk`` reset flop clears
the toggle six ``clk`` edges later. Every fill that the port accepts is thus
written. The reset inputs are false paths into the asynchronous clear
pins, because the synchronizer is built to absorb them. Every other register
that needs a reset value has a synchronous reset, because the kit's scan flops
have no asynchronous clear. Data registers that are qualified by a valid bit
have no reset. The five holding registers of the counter snapshot have none
either. They keep their values through ``rst_n`` because the ring may read
them at any time while snapshot ready is set.

The third plain flop of the core is repeated once for each of ``sbc_job_in``,
``sbc_fill``, ``sbc_dist``, ``sbc_sort``, ``sbc_stack`` and ``sbc_counters``
once for the root gate enables and once for each row of four tiles. Every
copy is loaded from the second plain flop at the same edge as the third, so
every unit enters and leaves reset at the same edge, and each copy can be
placed next to its unit or its row. A
single flop for the whole core gave -202 ps at the first placement, into the
enables of the staging SRAM gates, and a single flop for the 16 tile reset
pins gave -135 ps, because no repeater can stand over the array. The tiles
register their reset once more. The third plain flop itself drives only the
ring's synchronizer. The plain stage and the copies carry a keep attribute so
that synthesis does not merge them.

The minimum reset lengths cover the longest chain that each reset must clear.

* ``rst_n``, 32 ``clk`` cycles. The ``mem_clk`` domain needs the core's reset,
  its own reset flop and one clearing edge, under three ``mem_clk`` edges, and
  we add one period for the phase at which ``rst_n`` falls. The fill
  tracking's reset flop adds one ``clk`` edge to that chain. The core's chain
  (three plain stages, the tile's reset register, the gate latch and the
  clearing edge) is six ``clk`` edges. The unit copies of the reset sit beside
  the third plain stage, and every register added for placed timing is
  cleared by its copy directly, so the chain is still six edges. The 28.4 ns
  is also seven ``ring_clk`` periods, long enough for the ring to see the core
  reset through its synchronizer.
* ``ring_rst_n``, 8 ``ring_clk`` cycles. The ring's own chain is three edges
  (two plain stages and the clearing edge). While the ring is held in reset the
  core must also see each handshake request fall and drop its acknowledge, so
  that the first handshake after the release starts from idle.

In ``func`` the inputs ``scan_en`` and ``test_mode`` are 0. In ``shift`` both
are 1 and the tester drives all clock ports at 100 MHz, so the design needs no
clock multiplexer.

Clock gating
~~~~~~~~~~~~

Every clock gate is ``sbc_clock_gate`` (``ICGx1_ASAP7_75t_R`` with
``SE`` = ``scan_en``). Every enable is ORed with the reset of its unit (the
unit's copy of the core reset, the tile's reset register or the ``mem_clk``
reset flop), so gated registers see the reset edges. A gate passes edge k when
its enable is 1 after edge k-1.

* At the clock entry, one root gate per tile row of four tiles and one for the
  sort. Their enables are registers in ``sbc_job_in``, loaded from the valid
  bits of the tag pipeline a cycle ahead of the data: a row is clocked from E3
  to E10 of every job that enables one of its tiles, and the sort from E10 to
  E14. After a reset they are held open until the tiles' own reset registers
  have released.
* In the tile, one gate per stage from E3 to E9, open while the stage or the
  stage before it holds a valid job.
* In ``sbc_job_in``, a gate for the E1 stage and the tag pipeline, open while a
  job is in E0 to E12, and one gate per staging SRAM, opened for a read or for
  a write of its plane.
* In ``sbc_dist``, a gate for the staging output register (1,280 bits), opened
  at E2 only when the job read the staging SRAMs at E1, so that a job that
  repeats the previous slot keeps the register. A second gate clocks the four
  row copies of the coefficients and limits (1,280 bits) at E2 of every job.
* Near the east column, the stack gate clocks the per-ray counts and pointers,
  the drop decision and write entry, the read stage, the response data
  registers and the read clocks of the register files. Its enable is the valid
  bit of the pop request register, the read stage, the incoming record
  register or the record register, or the stack's reset. It therefore passes
  edges P+1 and P+2 of a pop accepted at P, and edges E13 and E14 of a record.
  At E13 the drop decision, the write entry and the availability count take
  the record, and at E14 it is pushed.
* One gate per register file on its write clock, opened for a record that is
  written and not discarded.
* In ``sbc_counters``, a gate for the five counters and the holding registers,
  opened by any registered event and by the load of a snapshot.
* On ``mem_clk``, a gate for the fill register, opened by every fill transfer.

Some registers stay on the ungated ``clk`` because they must capture an input
at any edge or change at a pop's accept edge: the job register, the pop
request register (valid, ray and the sampled ``pop_avail`` bit), the incoming
record register, ``pop_avail``, ``pop_rsp_valid``, both credit registers,
``job_ready``, ``pop_ready``, the counters' event registers and both
handshakes. ``pop_valid`` comes too late in the cycle to enable a gate.

Floorplan
---------

Data flows west to east and the top is laid out that way. The figures below
are those of the built floorplan. The tile is sized from its synthesized
netlist, and the top is built around the tile's abstract.

Tile
~~~~

The flat synthesis of the tile gives 29,069 cells, 2,754 of them flops, in
3,437 um2. Once every flop is swapped for its scan flop the cells take
3,638 um2.

* At 58% starting utilization and a height of 1.2 times the width, the core
  would be 72.30 by 86.75 um.
* The width is rounded up to whole steps of 0.432 um (eight sites, also whole
  M4 and M5 pitches) and the height to whole row pairs of 0.54 um, so that both
  outer rails are on one net. The core is 72.576 by 87.480 um, at 57.3%
  utilization.
* With a margin of 1.08 um on every side the tile is 74.736 by 89.64 um
  (aspect 1.20).

All tiles are placed R0 with their inputs on the west edge and outputs on the
east edge, on M4. The west edge has 405 input pins (401 data bits, ``clk``,
``rst``, ``scan_en`` and ``scan_in``). Between the margins it offers 1,822 M4
tracks at 0.048 um, and the pins are spread evenly on every fourth track. The
15 output pins are spread over the middle third of the east edge.

Top
~~~

The top is built outward from the tile array. Tiles and macros stand on a grid
of 0.432 um across and 2.16 um up (eight rows, also whole M4 pitches), so that
they sit on the row grid and their pins on the top's tracks.

* Tile pitch: the tile plus a 12 um channel, rounded down to the grid. That is
  86.400 um across (channel 11.664 um) and 101.520 um up (channel 11.880 um).
  The channels are plain straight channels between the tiles, with no
  abutment and no feedthrough, and they carry standard-cell rows for the
  top's repeaters and clock buffers (see Channels below).
* Array: 3 x 86.400 + 74.736 = 333.936 um wide and
  3 x 101.520 + 89.640 = 394.200 um tall. Tile i is in row i/4 from the south
  and column i mod 4 from the west.
* Strip cells: at the synthesis recorded with the first top placement, before
  the rank stage and the row copies were added, the west units (``sbc_job_in``,
  ``sbc_fill``, ``sbc_dist``) take 1,090 um2, the east units (``sbc_sort``,
  ``sbc_stack``) 2,200 um2 and the south units (``sbc_ring``,
  ``sbc_counters``) 390 um2. At 50% utilization with a third more for buffers
  and repair they need 7.4, 14.9 and 2.6 um along the 394.2 um of the array.
  The three added row copies are 960 flops (about 350 um2 as scan flops) and
  the rank stage about 370 flops (about 135 um2), so the west strip needs
  about 9.7 um and the east strip about 15.8 um. The top's cell count at the
  synthesis of the current RTL is given in the run records.
* Strip widths: the strips are set wider than their cells need, for the pin
  escape of the macros and the ports. The west strip is 24 um, the east strip
  30 um, the south strip 24 um and the north strip 12 um (one channel).
* Die: the width is 1.08 + 33.25 (SRAM) + 24 + 333.936 + 30 + 8.36 (register
  file) + 1.08 = 431.71 um and the height 1.08 + 24 + 394.2 + 12 + 1.08 =
  432.36 um. The die is square, with its side rounded up to the 2.16 um grid,
  at 434.16 um. The spare 2.45 um of width goes to the east strip (32.45 um)
  and the spare 1.8 um of height to the south strip (25.8 um). The core margin
  is 1.08 um, so the core is 433.08 um square.
* The array's corner is also rounded up to the grid, to (58.752, 28.08) um.
  In the placed design the west strip is therefore 24.42 um wide, the east
  strip 32.02 um, the south strip 27.0 um tall and the north strip 10.8 um.

The west strip holds the job register, the staging arbitration, the fill
register, the staging output register and the four row copies of the
coefficients. The vertical spread of offsets and coefficients to the four
tile rows runs on M5 and M7 in the strip and over the SRAM column, which
blocks only M1 to M4. The east strip holds the sort, the stack control and
the pop port. The sort is wire-bound and its compare network must spread, so
its cells stay sparse. The south strip holds the ring node and registers, the
counters, the reset synchronizers and the test logic. During global placement
each unit is held to its strip by a placement region.

The staging output register and the coefficient copies are placed by tile
row: after global placement, the registers that drive one tile row (the
offsets of its four tiles and its coefficient and interval copy), with the
inverter on each output, move into the stretch of the west strip beside that
row, keeping their order, before the scan chains are stitched. Left to the
placer, they sat between their five staging SRAMs and their tiles, up to
150 um away from their row, and the broadcasts ran along the strip before
they crossed the array. A placement region for each row made the global
placer diverge. On global-route wires this moves the worst broadcast from
-237.4 to -56.0 ps at SS and the worst staging read into these registers from
+354.9 to +78.0 ps (builds top13 and top14, runs/2026-12-25-top-pass-10.rst).

The macros stand in two columns at the edges of the core.

* The five staging SRAMs (33.25 by 46.8 um) are flush with the west core edge
  and mirrored (MY), which turns their pins east toward the staging output
  register. Every tile reads every plane, so they are spread over the array's
  height at a pitch of (394.2 - 46.8) / 4 = 86.85 um. Each position is rounded
  down to the 2.16 um grid, so they stand at y = 28.08 um and every 86.4 um
  above it, with gaps of 39.6 um that carry the west pins.
* The five stack register files (8.36 by 33.6 um) are R0 and flush with the
  east core edge (to within one 0.054 um site), where their pins already face
  west. They are stacked with 4 um gaps (two 2 um halos) into a 184 um column
  centred on the array. Rounding each to the 2.16 um grid puts them between
  y = 131.76 and 316.56 um, with gaps of 3.12 to 5.28 um.

Job, fill, clock and reset pins (637) are on the west edge and the pop pins
(330) on the east edge, both on M4. The ring, scan and test pins (44) are on
the south edge, on M5. The macro columns block M4 at the west and east edges,
so those pins are placed in the gaps between the macros, clear of their
halos. On the west edge about 180 um of edge is left, with room for about
1,870 pins at two tracks apart, and the 637 pins take a third of it.

The offset and coefficient wires of a tile row run east on M6 above that row
and turn down in the channel west of each tile to reach its pins. At the west
end of a row there are 640 of them (80 offset bits for each of four tiles and
the row's 320 coefficient and limit bits). The row pitch of 101.52 um gives
1,586 M6 tracks at 0.064 um. The M6 power straps (a VDD and VSS pair of
0.288 um every 5.4 um) take about 12 tracks per pair, about 225 in all, which
leaves about 1,360 and puts the distribution at 47%.

Channels
~~~~~~~~

Every wire that crosses the array needs repeaters, because a run of 250 to
420 um without one is several hundred picoseconds at SS. The channels
therefore keep their cell rows, cut flush with the tiles, and lose rows only
where a pin edge needs room for its escape.

* West edge of every tile (405 input pins on every fourth M4 track): no rows
  within 6 um, over the tile's full height.
* East edge (15 outputs in the middle third): no rows within 3 um, over the
  middle third only.
* A vertical channel thus keeps 5.66 um of row over two thirds of a tile's
  height and 2.66 um beside the outputs, about 418 um2 a tile row. The
  repeaters of the widest channel, west of column 1 (about 500 a row as
  ``BUFx12f``, 130 um2), take about a third of it. The horizontal channels
  keep their full 11.88 um.
* Register files: no rows within 12 um of the west edge, where the 212 pins
  of each file stand on every third M4 track. That is one M5 track for each
  pin to turn up on before the standard cells begin. This keep-out is also a
  placement blockage, because the global placer does not see rows. Without
  it the placer put about 690 um2 of the sort into the keep-out, and the
  detailed placer packed those cells against its edge at over 95% of the
  rows. Cells that the global placer still leaves on the register files are
  stepped back over the 14 um west of the keep-out before detailed
  placement.
* SRAMs: a 2 um halo on every side.

Every channel row is at least 2 um long and gets a tap cell at each end.
Repair puts its buffers along the route of
each net, and a buffer that lands over a tile is moved to the channel beside
that tile that is nearest to the pins it drives.

Clock tree
~~~~~~~~~~

The tiles are clocked by an H-tree that has the same wire and the same cells to
every tile. Its root buffer stands in the channel between tile rows 1 and 2,
at the middle of the columns, and drives the four row gates, which stand in
pairs in the channels between rows 0 and 1 and between rows 2 and 3, 101.5 um
above and below it. Each row gate and a driver beside it feed a west and an
east branch buffer 86.4 um apart, and each branch feeds two final buffers,
one beside each tile's ``clk`` pin, just west of its keep-out. Every stage is
a ``BUFx16f``. The root hangs on the clock spine, a chain of repeaters every
100 um along the strips around the array, which also carries the roots of the
top's own register clusters and gate trees. Below each cluster root and gate,
the tree builder makes the leaf trees with leaf clusters of at most 12
registers within 20 um: with its own choice the dist unit's offset gate drove
37 leaves of about 35 registers each along the west strip, whose clock pins
read 168 ps of slew at TT against the 60 ps limit.

The top's registers are balanced to the tiles' registers, whose clock arrives
at the pin plus the tile's own insertion delay (146 ps at SS). The port
registers of each die edge form one cluster with a tree of their own, so
that their skew is that of one tree. Padding buffers in front of each entry
are counted at SS and FF together: the latency of an entry is the mean of the
two corners, each scaled to SS by the ratio of the tile's insertion delays.
A balance at SS alone drifts at FF, because padding buffers and wires scale
differently between the corners. After the tree of the fourth top pass the
tile pins were at 483.3 to 486.1 ps at SS and 326.1 to 328.8 ps at FF, and the
clock skew over the top's and the tiles' registers was 101.9 ps at SS and
78.6 ps at FF on placement wires (runs/2026-12-24-top-pass-4.rst).

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's input and output delays are both set to 600 ps of the 888.8 ps
period. The top's share is set by its longest wires, repeated in the
channels. The figures are at SS (0.63 V,
100 C) from the kit's Liberty and the layer RC of the PDK's extraction
settings.

* Clock to output of ``SDFHx2`` driving 10 fF: 125 to 135 ps, taken as 130 ps.
* Repeated M6 wire: 64 ps per 100 um with ``BUFx8`` every 190 um, 50 ps with
  ``BUFx12f`` every 160 um. We take 60 ps per 100 um. A row segment of 240 um
  driven from its end by ``BUFx12f`` with four tile loads gives 123 ps, which
  agrees.
* Farthest input: from a row's coefficient copy in the middle of the west
  strip to the west edge of column 3 is 12 + 3 x 86.4 = 271 um east. We keep
  the 152 um from mid-height to the centre of an outer row in the estimate,
  for offset bits placed away from their row, so about 420 um.
* Farthest output: from the east edge of column 0 to the sort input registers
  near mid-height of the east strip is 3 x 86.4 + 16 = 275 um east and 152 um
  north or south, again about 420 um.

============================ =========== ============
Path (top side)              Input       Output
============================ =========== ============
clock to output              130 ps      in the tile
wire, 420 um at 60 ps/100 um 252 ps      252 ps
setup allowance                          20 ps
total                        382 ps      272 ps
budget                       600 ps      600 ps
margin                       218 ps      328 ps
============================ =========== ============

The input margin holds the hierarchy skew (up to 100 ps) and the extra buffer
stage of each row's four-way coefficient broadcast. Inside the tile each of
these paths has only the boundary register and one buffer, which get
888.8 - 27 - 600 = 261.8 ps. An output pin drives an unrepeated M6 run of up
to 259 um across the next tiles. The tile's constraints load every output with
5 fF, so that wire is seen only when the top is timed with the tile's
Liberty view.

The first placement of the top did not check these budgets. The tile's
Liberty view then carried clock tree arcs that gave every tile-to-sort path a
false slack. The input side failed while one coefficient register drove all
16 tiles: from that register to tile 15 by 79 ps placed and by 552 ps after
global routing. The row copies replace that register, and both budgets are
checked again at the next placement of the top.

Power
-----

Grid
~~~~

Inside the tile, M1 and M2 rails follow the cell rows and vertical M5 straps
carry the supply, and those straps are the tile's power pins. The top places M5
straps over its strips and over the SRAMs, whose rails are on M4, and M6 and
M7 straps across the whole die. Its grid stops at M7. Power comes from M8
straps of the parent, assumed to cross our M7 every 40 um, and the IR analysis
uses those crossings as its sources.

Every stretch of a row's rails lies within 8 um of a via stack up to M5; the M5
straps' 5.4 um pitch gives 2.7 um at most. Around the SRAMs and register files the
macro grids stop the top's M5 straps 1.7 um from the macro, 0.3 um inside the rows'
2 um halo, so that the first rail beside a macro is crossed by them. With both halos at
2 um the straps stopped a few nanometres short of that rail, the grid generator
dropped the via stacks there, and eight rails beside the macros fed their cells from
the first strap past the macro's edge, up to 38 um away; on the eighth pass the worst
points of the drop analysis (2.13% of VDD) lay on one of them. The power stage stops if
any rail stretch is farther than 8 um from a via.

Because the drops of the two levels add, the 3% static limit per rail is
divided, 1% to the tile and 2% to the top. At 0.7 V that is 7 mV and 14 mV.

Macro power
~~~~~~~~~~~

The requirements budget 3 mW for each SRAM macro. The macros' Liberty views
put 1.345 pJ on both edges of every clock pin, so one clock pin running at
1.125 GHz costs 3.03 mW. A staging SRAM read every cycle draws 3 mW, and a
stack register file with both of its clocks running draws 6.05 mW. The east
column draws 30 mW.

For the east column, a single 0.544 um M7 strap (0.74 ohm per um) fed every
40 um carries 9.4 mA per span, and the drop at mid-span is
9.4 mA x 29.5 ohm / 8 = 35 mV, 5% of the rail. We place five VDD and five VSS
straps of 0.544 um on M7, with matching M6 straps, over the column, which
brings that drop to about 7 mV, half of the top's share.

Idle power
~~~~~~~~~~

Most frames carry no displaced geometry, so idle power matters. The clock gates
listed above stop the tiles, the sort and the stack when no job is in flight,
and the staging and register-file clocks when they are not accessed. The idle
ratio is the standard-cell power of the testbench's idle run over that of its
sustained run, and it must stay at or below 14%. SLVT cells are limited to 25% of the
cells and are used only on critical paths, because their leakage counts in the
idle figure.

Test
----

All flops are scan flops apart from the four ``DFFASRHQNx1`` flops of the reset
synchronizers, which ``test_mode`` bypasses and which stay off the chains.
Chains never mix clock domains.

================ ====== =========================================================
Chain            Count  Contents
================ ====== =========================================================
core (``clk``)   16     from ``scan_in[i]`` through tile i's own chain (M = 1),
                        then a share of the top's core flops to ``scan_out[i]``,
                        balanced to within one flop
``mem_clk``      1      fill port register and ``mem_clk`` control
ring             1      ring node, registers and ring-side synchronizers
================ ====== =========================================================

Each tile heads its core chain, so its ``scan_in`` pin stays on the
``scan_in[i]`` port as in the synthesized netlist, and only the top's own flops
are stitched after placement. With 2,754 flops per tile and about 6,000 core
flops in the top, a core chain is about 3,130 flops long and takes 31.3 us to
load at 100 MHz. No chain ends on the first stage of a synchronizer.

We shift with ``scan_en`` and ``test_mode`` at 1 and both resets held
inactive, and the tester pulses every clock port together at 100 MHz. Since no
chain crosses a domain, the shift is safe with all clocks running.

Capture has ``scan_en`` at 0, with ``test_mode`` and the resets as in shift.
The clocks form two capture groups, which are never pulsed in the same capture
cycle:

* ``clk`` and ``mem_clk``, which are related and pulsed together.
* ``ring_clk``, which is asynchronous to both and pulsed alone.

The 60 flops that take their data from the other group are masked in every
pattern. In the core these are the first stages of the settings and snapshot
request synchronizers and the settings registers (``job_enable``,
``fill_enable``, ``tile_enable`` and ``survivor_limit``), 25 flops. In the ring
they are the first stages of the two acknowledge synchronizers and of the core
reset synchronizer, and the ring registers that load the held counters, 35
flops. A crossing is therefore never launched and captured at one edge, so the
shift constraints give the crossing paths into exactly these flops no hold check
and bound them to one shift period, the least time from the other group's last
shift edge to a capture edge. The fill register's paths into the staging SRAMs and their clock gates
have no hold check in shift, because a word written while the chains shift is
the moving pattern, no test defines the SRAM contents, and the gates pass the
clock in shift whatever their enable. All other paths of the shift mode are timed
with the three clocks together.

The scan chain description delivered with the block (``make
scan-description``) gives the ports, clock, length and cells in shift order of
every chain, the capture groups, the masked flops and the excluded flops.

Verification
------------

The Python reference model in ``model/`` is bit exact for plane evaluation,
interval, key, sort and record. The self-checking testbench in ``tb/`` is
written from the interface document, not from the RTL, and compares every
response with the model. It prints ``FIGURE tests_per_cycle`` and
``FIGURE latency_cycles`` and ends with ``BENCH PASS``. FP vectors made by the
model are kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Purpose
   * - ``+test=sustained``
     - ``job_valid`` held high, fills at full rate with a repeated slot in every
       ``mem_clk`` period, pops only on rays flagged in ``pop_avail``, counters
       read while they count. Gives 16 tests per cycle, the latency and the
       activity for the full-load power.
   * - ``+test=newslot``
     - As above, but every job uses a different slot. Shows the fill cost of
       one job in eight (14 tests per cycle).
   * - ``+test=idle``
     - Every port quiet with clocks running. Gives the idle activity.
   * - ``+test=fill_phase``
     - A fill at every ``clk`` phase of a ``mem_clk`` period under
       back-to-back jobs, and fills of slots in use.
   * - ``+test=stack``
     - Back-to-back jobs on one ray, pops in the write cycle, empty and early
       pops, pops long after the last job, credit return, FIFO order and a
       fifth record.
   * - ``+test=reset_core``
     - ``rst_n`` alone, at its minimum length, from a random start, in
       mid-traffic and at each of the eight ``clk`` phases of a ``mem_clk``
       period while every valid is high, then an access at the first ready
       edge. Then a fill at every ``mem_clk`` edge while ``rst_n`` falls in
       each of the eight phases, and after each reset a job reads back every
       slot and plane that a fill accepted since the last ``mem_clk`` edge
       before the fall addressed.
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone, in mid-frame and during both handshakes.
   * - ``+test=reset_both``
     - Both resets together at their minimum lengths, in both release orders.
   * - ``+test=ring``
     - Reads and writes of every register, unknown addresses, short and long
       frames, hop counting, writes while jobs are in flight and snapshots.
   * - ``+test=fp``
     - Infinities, NaN, zero scale, overflow in both directions and values
       near the flush limit, against the model's vectors.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic on every port with random resets.

Beyond the testbench, a four-state Icarus run checks that no control output is
unknown after reset, a scan shift simulation runs through every chain, and a
CI check holds the placed design to the floorplan and scan rules above
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers).
