Top, ninth pass: a second touch-up round, the supply rails beside the macros, and the port register mean
=========================================================================================================

The eighth pass (``runs/2026-12-25-top-pass-8.rst``) ended with the touch-up stage's
route clean and signoff open on setup (-146.8 ps at SS), hold (-31.5 ps at FF), port
register skew (57.7 ps), clock pin slew (147.6 ps at TT), slew pins (208 at SS) and IR
drop (2.13%). Its touch-up then ran once more with placement estimates under the
extraction (build ``top10``, flow figures only). This pass judges build ``top10`` by
signoff, finds why the touch-up's repair did not hold after its route, why the flow's
port register skew read lower than signoff's, and why one supply rail dropped 2.13%;
it then runs a second touch-up round on ``top10``'s route (build ``top11``) and judges
that by a whole signoff run.

Flow and inputs
---------------

* Build ``top11``: the stages of build ``top10`` up to its first touch-up round
  (``6_4_touchup``, commits 6157486 and f69fcac), hard-linked, then round 2 (``6_5``)
  with the flow of commit 015defa and the final stage with that of commit 758db60, at
  ``NUM_CORES=12``. The stamps
  of the stages before round 2 were adopted (``make adopt-stamps``) with the power stage
  of commit 7e6b103, since those stages' outputs were made before the later commits:
  round 1 (``6_4``) ran with placement estimates under the extraction and without the
  rail move or the sibling buffers, and the power grid is the earlier one (commit
  87fd075 changes it for the next full pass, see below).
* The signed-off tile's views (``build/sbc_tile_s4``, equal to the signed-off copy).

Signoff on build ``top10``
--------------------------

``signoff run signoff/falcon_sbc.toml --only slack,clocks,electrical,ir -j 4`` on build
``top10`` (no record; the checks read what the flow's final report read):

.. code-block:: text

   fail setup/func/SS: -0.21127 ns, u_dist/tile_offset[1055]$_DFF_P_/QN to u_tile_13/in_offset[15]; 77 of 21025 endpoints miss, by 2.58 ns in all
   fail hold/func/FF: -0.02065 ns, u_job_in/stage_coef[61]$_DFF_P_/QN to u_dist/tile_coef[61]$_DFF_P_/D; 22 of 21018 endpoints miss
   fail hold/func/SS: -0.011996 ns, u_job_in/enable_0[9]$_DFF_P_/QN to u_dist/tile_coef[52]$_DFF_P_/SI; 1 of 21018 endpoints miss
   fail slew/func/SS: 152 pins over; worst u_dist/_4885_/A 0.8599 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_dist/tile_offset[1055]$_DFF_P_/QN 56.74 fF (at most 46.08)
   fail port_skew/func/SS/clk: 0.057755 ns (at most 0.04444), u_stack/pop_rsp_record[213]$_SDFFCE_PN0P_/CLK at 0.8499, mean 0.7921; 13 of 706 port registers over
   fail slew/func/TT: 155.2 ps (at most 60), u_dist/tile_offset[194]$_DFF_P_/CLK; 59 of 6444 pins over
   fail drop/VDD: 2.1309 % (at most 2), 14.9 mV at input275 (1.377, 163.35)

Against the eighth pass's whole run (build ``top9``): setup -146.8 to -211.3 ps (TNS
-4.0 to -2.6 ns), hold -31.5 to -20.7 ps at FF, slew pins at SS 208 to 152, clock pins
over the slew limit at TT 116 to 59, port register skew 57.7 to 57.8 ps, IR drop the same.

Findings
--------

**The touch-up's repair ran on placement estimates, not on the extraction.** Commit
6157486 read ``estimate_parasitics -placement`` before the extraction so that new nets
would be estimated rather than timed by wire load. A probe on the first round's route
(build ``top11``) showed that the first repair command then estimates every net again
from its placement, the extracted ones too: the leaf clock net
``clknet_leaf_33_u_dist/offset_clock``, which no edit touched, read 31.3 fF of wire
from the extraction before ``repair_design`` and 12.1 fF after it. So round 1 repaired
to +20.0 ps on estimates, and its route missed by 211.3 ps on the net
``u_dist/tile_offset[1055]`` QN, whose extracted capacitance is 56.7 fF and whose
estimate was 18.7 fF. Without a repair command in between, the round-2 session also
stopped with ``[ERROR EST-0104] inconsistent parasitics state`` at its first repair,
after the clock edits had changed nets in the database (round 1 had put in delay cells
with ``insert_buffer`` first, which it did not stop on). The touch-up now repairs on the
extraction alone (commit 7e6b103): the routed nets keep their extracted wires, the nets
that the edits make are timed by wire load, and, since wire load reads a new net's wire
as free, the repair may not use ``BUFx2`` or ``BUFx3`` (a new repeater is a ``BUFx4`` at
least). The ECO stage, which had the same wire-load timing, bars them too (commit
36152c6).

**Signoff's port register skew counts from the mean of all the top's registers.** The
flow measured each port register's distance from the mean of the port registers alone.
Signoff's timing data for build ``top10`` give the reference register nearest the mean
of all 6,013 top registers on ``clk`` (792.1 ps at SS), and that is the mean that it
reports; the port registers' own mean is 808.5 ps. With the mean of all registers
(``mean_clock_arrival clk``, commit d382d02) the flow reads 57.8 ps and 13 registers
over at SS, as signoff does; it had read 49.7 ps. The late registers are the stack's
(``u_stack/u_stack_gate`` branch, 290 port registers at +14 to +58 ps from the mean) and
the east port cluster (+35 to +39 ps). The trim that padded the earliest port entry to
raise the mean cannot work against that mean (the port registers are a ninth of all),
so it now pads only early registers. An ECO that moved each late port register to a
nearby leaf net below the same gate or cluster with an earlier arrival was tried on the
round-1 route (probe sessions, not committed): within 40 um it moved 49 registers and
left 6 over the limit at SS, within 80 um 61 and 2 over, but the latest register then
read +58.1 ps, and copies of the late leaf buffers read 40 to 90 ps early because the
changed clock nets are timed by wire load. A late branch needs to be balanced at the
tree, not at the ECO.

**The worst IR drop lies on rails that have no via up over a macro's width.** The 74
worst points of the drop analysis (eighth pass) all lie on one row's rail at
y = 163.35 um, from x = 1.1 to 20 um, with 14.9 mV against 0.8 mV on the rail 0.54 um
above it. That is the first rail above a staging SRAM's 2 um halo. The macro grids cut
the top grid's M5 straps at the halo, a few nanometres short of that rail, and the grid
generator dropped the via stacks there (``[WARNING PDN-0195] Removing 7 via(s) between
M2 and M5``, 35 such warnings); the rail fed its cells from the first strap past the
SRAM, up to 38 um away. ``rail_gaps`` (``flow/falcon_sbc/rails.tcl``) finds eight such
rails on the grid: the first row above each of the five staging SRAMs (x = 1.08 to
39.37 um) and three beside the register files. The power stage now sets the macro
grids' halo 0.3 um inside the rows' halo, which leaves no rail stretch farther than
8 um from a via, and stops on any such stretch (commit 87fd075; on the earlier grid the
stage stopped with ``[ERROR FLW-0198] 8 rail stretches farther than 8 um from a via from
M2 up``; with the change, 3 PDN-0195 warnings are left, all between M5 and M6). That
needs a full pass from the power stage. On this pass's routed database the touch-up
instead moves the cells on those stretches off them (``far_rail_cells``, commit 015defa).

Round 2 on build ``top11``
--------------------------

``make top-final TOP_BUILD=build/top11 NUM_CORES=12`` (round 2's edits and route at
commit 015defa). The round's session first reads the route's extraction and its shift
session finds nothing to mend (0 delay cells; the scan inputs meet shift hold with
24.9 ps at SS and 29.7 ps at FF):

.. code-block:: text

   [INFO FLW-0090] 6_5_before: setup SS WNS -211.3 TNS -2579.8 ps, hold FF WNS -20.7 TNS -224.7 ps
   [INFO FLW-0197] clock slew: 43 pins over 75.0 ps at SS, 4 sibling and 0 leaf buffers added, 0 gates sized up
   [INFO RSZ-0034] Found 429 slew violations.
   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 108 buffers in 421 nets.
   [INFO RSZ-0046] Found 165 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 189 hold buffers.
   [INFO FLW-0090] 6_5_repaired: setup SS WNS 20.3 TNS 0.0 ps, hold FF WNS 0.2 TNS 0.0 ps
   [INFO FLW-0194] 120 cells on 8 rail stretches farther than 8.0 um from a supply via moved off them
   [INFO FLW-0141] 1332 nets touched by the touch-up

(The session's port register lines, 49.7 ps before and 64.7 ps after, still measured
from the port registers' own mean; commit d382d02 came after it.) The first run of this
round, at commit 7e6b103, looked for the cells on rail stretches before their
legalization and read 346 cells on 232 stretches, most of them rows that unplaced new
cells only crossed; it was stopped in its route, and commit 015defa looks after the
first legalization.

Its route, from the edits, at 12 threads (48 minutes, peak 24.1 GB), violations after
each of the 24 passes:

.. code-block:: text

   20384 936 589 55 24 24 12 12 5 5 5 3 3 2 2 2 2 2 2 2 2 2 2 2
   [INFO FLW-0143] touch-up route: 2 violations left

Both are M2 spacings between a wire and a pin on ``u_tile_4``'s west edge (x = 58.74 um,
y = 131.3 and 207.2 um), where the seventh pass's ECO route and build ``top10``'s route
had also left their one violation. A session that cleared the nets around the two (398
nets: named in the report, on cells within 2 um, or with route guides within 2 um) and
routed them again (commit 7f9fd31) stood at 5 violations, all at the same pins, after
20 passes, and was stopped before it wrote its database; the commit is taken back
(758db60), and the final stage read the round's route with its 2 violations
(``make top-final ... -o build/top11/6_5_touchup.stamp``, at commit 758db60):

.. code-block:: text

   [INFO FLW-0090] final: setup SS WNS -142.6 TNS -1876.8 ps, hold FF WNS -38.9 TNS -1118.9 ps
   cells 51,456, SLVT 1.9% of the top's cells, utilization 66.8%

.. image:: pictures/top_routed_9.png

Whole signoff run
-----------------

``signoff run signoff/falcon_sbc.toml -j 4 --record`` on build ``top11`` (5,069 s), with
the pending list of the eighth pass:

.. code-block:: text

   PASS  lock size design structure bench equiv rtl coverage lvs gatesim power crossings
         placement grid parasitics corners constrained exceptions sdc mutants drc levels goals
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        32 of 39 items passed
   OPEN  clocks       19 of 22 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row falcon_sbc:ir: remove the row
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M2: 2 in .../routing/violations.txt: inst:u_tile_4 and net21472 at 58.745 131.337 um, inst:u_tile_4 and tile_offset[819] at 58.745 208.170 um
   SIGNOFF FAIL falcon_sbc (not signed off): 24 passed; failed: routing, ir; open: slack, clocks, electrical

The open and failed items, against the eighth pass (build ``top9``) and build ``top10``:

.. list-table::
   :header-rows: 1

   * - Item
     - eighth pass (top9)
     - top10 (round 1 only)
     - ninth pass (top11)
   * - setup, func, SS
     - -146.8 ps, 88 endpoints, TNS -4.0 ns
     - -211.3 ps, 77, TNS -2.6 ns
     - -142.6 ps, 39, TNS -1.9 ns (``u_dist/tile_offset[1217]`` to ``u_tile_15/in_offset[17]``)
   * - hold, func, FF
     - -31.5 ps, 37 endpoints
     - -20.7 ps, 22
     - -38.9 ps, 96 (``u_job_in/stage_coef[81]`` to ``u_dist/tile_offset[346]`` SI)
   * - hold, func, SS
     - -27.1 ps
     - -12.0 ps, 1
     - -12.3 ps, 2
   * - slew pins, func, SS
     - 208 (worst 0.686 ns)
     - 152 (0.860 ns)
     - 132 (0.761 ns, a shift-hold delay cell's input); capacitance passes
   * - port register skew, SS
     - 57.7 ps, 82 over
     - 57.8 ps, 13 over
     - 55.4 ps, 7 over (``u_stack/pop_rsp_record[213]`` at 850.3 ps, mean 795.0 ps)
   * - clock pin slew, TT
     - 147.6 ps, 116 pins
     - 155.2 ps, 59 pins
     - 168.2 ps, 80 pins (``u_dist/tile_offset[505]`` CLK)
   * - IR drop
     - 2.13% VDD
     - 2.13% VDD
     - passes: 1.71% VDD (under ``u_tile_9``), 1.81% VSS (under ``u_tile_13``)
   * - routing
     - clean
     - 1 (router)
     - 2 M2 spacings at ``u_tile_4``'s west pins

What the figures show:

* **IR drop passes.** With the 120 cells moved off the eight rail stretches that have no
  via up, the worst points are no longer at the die's west edge but under the tiles, at
  1.71% on VDD and 1.81% on VSS against the top's 2% share. The grid fix in the power
  stage (commit 87fd075) removes the stretches themselves in the next full pass.
* **Setup and slew improved, hold and clock pin slew got worse.** Round 2's repair on the
  extraction found the long nets that round 1's estimates had hidden (setup TNS -2.6 to
  -1.9 ns, the worst -211.3 to -142.6 ps). The slew misses that are left are mostly
  nets that the repairs made and timed by wire load (a ``BUFx4`` that round 2 put in
  drives an 85 um wire with 523 ps of slew at SS; ``wire7704``, a ``BUFx16f``, drives
  27 loads over 98 um with 580 ps at its loads), the detoured net of build ``top10``
  (``u_dist/tile_offset[1055]`` QN, 533 ps at ``u_dist/_4885_/A``), and the nets of
  the scan inputs, which the functional constraints hold at 0 so that the repair does
  not see them (a shift-hold delay cell's input at 761 ps). Commit c121478 adds, after
  the repair on the extraction, a repair of slew and capacitance alone on placement
  estimates of every net with the scan inputs let free, in the ECO stage and in the
  touch-up; it has not run yet.
* **Hold.** 90 of the 96 hold endpoints at FF are scan inputs (SI) and data inputs of
  registers of the dist unit's offset branch, spread over more than 20 of its leaf
  nets, none of them the two leaf nets whose slow pins round 2 moved to sibling
  buffers. The clock pins of that branch are also the worst for slew (168.2 ps at TT,
  ``clkbuf_leaf_32_u_dist/offset_clock`` drives 40 loads and 49.7 fF, 55.6 ps of wire
  delay to ``u_dist/tile_offset[346]`` at FF). Round 2's repair had read +0.2 ps at FF;
  what moved these clocks later between the repair and the final route has not been
  found. The touch-up now edits the tree in round 1 only (commit 9a8c75d).
* **Port register skew** is the same kind of miss as on build ``top10``: the stack's
  gated branch is late (7 registers over, 55.4 ps at SS); see the finding above.
* **Routing**: the two M2 spacings at ``u_tile_4``'s west pins. The kit's DRC deck
  passes the GDS.

Flat timing across the hierarchy
--------------------------------

``FLAT_BUILD=build/flat_timing9 THREADS=3 make flat-timing`` (1,042 s) on the whole run's
netlist and parasitics and the signed-off tile's:

.. code-block:: text

   func SS: UNCLOCKED 0  SLACK setup -195.0 SLACK hold -12.3 NO RISING EDGE 0  (282 s)
   shift SS: UNCLOCKED 0  SLACK setup 4927.3 SLACK hold -12.3 NO RISING EDGE 0  (222 s)
   func FF: UNCLOCKED 0  SLACK setup 180.7 SLACK hold -38.9 NO RISING EDGE 0  (297 s)
   shift FF: UNCLOCKED 0  SLACK setup 5336.8 SLACK hold -38.9 NO RISING EDGE 0  (241 s)
   FLAT TIMING FAIL worst setup -195.0 ps (func SS), worst hold -38.9 ps (func FF) in 1042 s
   SS late: 50077 registers 789.9 to 911.0 ps, skew 121.1 ps (top 6013 121.1, tiles 44064 106.4), 15 macro clock pins 844.3 to 917.3 ps
   SS early: 50077 registers 681.1 to 789.7 ps, skew 108.6 ps (top 6013 105.0, tiles 44064 92.9), 15 macro clock pins 739.0 to 795.4 ps
   SS late: 16 tiles, widest inside u_tile_15 42.0 ps, tile means 814.1 (u_tile_8) to 878.5 ps (u_tile_14)
   FF late: 50077 registers 471.1 to 583.9 ps, skew 112.8 ps (top 6013 111.6, tiles 44064 71.5), 15 macro clock pins 487.5 to 573.9 ps
   FF early: 50077 registers 411.9 to 503.0 ps, skew 91.1 ps (top 6013 89.4, tiles 44064 61.2), 15 macro clock pins 429.5 to 495.6 ps
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 121.1 ps late at SS, 108.6 ps early at SS, 112.8 ps late at FF

Skew across the hierarchy fell from 163.7 to 121.1 ps at SS: the top's latest register
now stands at 911.0 ps against 954.1 ps (the eighth pass's latest was
``u_job_in/stage_coef[74]``; why it moved has not been traced); the tiles' means still
span 814.1 to 878.5 ps. Flat setup (-195.0 ps) is the broadcast path with the tile's own first stage,
as before (-196.2 ps).

Scan, SLVT and outline checks
-----------------------------

``make scan-area-checks`` on the routed top (``final.odb`` of build ``top11``) and the
signed-off tile's databases, each given as a file of its own (``build/scan9``):

.. code-block:: text

   SCAN CHAINS PASS chains=1 scan_flops=2754 on_chains=2754 excluded=0 masked=0
   SCAN CHAINS PASS chains=18 scan_flops=6440 on_chains=6440 excluded=4 masked=60, clk shares 375 to 376
   SCAN PASS chains=18 shifted=3258 compared=8140
   SLVT PASS falcon_sbc_own=1.95% sbc_tile=0.18% all=0.35% limit=25.0%
   record  falcon_sbc utilization 11.16% (7837.6 um2 of cells, taps 496.0 um2 apart, 70249.7 um2 free of 186624.0 um2 core)
   OUTLINE PASS 5 targets met

Central paths with the tile's Liberty view
------------------------------------------

``make central-paths CENTRAL_BUILD=build/central_paths9`` on the final stage's database
and extraction (build ``top11``):

.. code-block:: text

   GROUP staging   10 paths, worst slack   246.1 ps
   GROUP broadcast 10 paths, worst slack  -142.6 ps
   GROUP results   10 paths, worst slack   325.0 ps
   GROUP sort      10 paths, worst slack    17.5 ps
   CENTRAL    1 broadcast  -142.6   843.3   533.6   251.1  1628.0  u_dist/tile_offset[1217]$_DFF_P_/QN -> u_tile_15/in_offset[17]
   CENTRAL    2 broadcast  -130.4   904.5   376.5   296.0  1577.0  u_dist/tile_coef[212]$_DFF_P_/QN -> u_tile_3/in_coef[212]
   CENTRAL    3 broadcast  -121.7   850.4   465.6   254.1  1570.2  u_dist/tile_coef[149]$_DFF_P_/QN -> u_tile_3/in_coef[149]
   CENTRAL   10 broadcast   -55.5   852.0   434.3   213.7  1500.0  u_dist/tile_coef[181]$_DFF_P_/QN -> u_tile_3/in_coef[181]

(columns: rank, group, slack, launch clock arrival, cell delay, wire delay, arrival, in
ps). The ten worst are still broadcasts, from -146.8 to -92.2 ps on the eighth pass to
-142.6 to -55.5 ps; the sort group now meets (-6.6 to +17.5 ps). The idle power run was
not repeated on this pass (the eighth pass's 1.05% stands in the README with its run).

What the pass leaves, and the next full pass
--------------------------------------------

Every change of this pass to the flow is in the ECO stage, the touch-up and the power
stage, so a pass from the power stage on carries them all: the grid without rail
stretches far from a via, the ECO stage's sibling clock buffers and its repair with the
two smallest buffers barred and a slew pass on placement estimates, and two touch-up
rounds that repair on the extraction, the second without clock edits. The misses that
this pass shows have causes that an ECO does not reach:

* The broadcasts into the tiles (-142.6 ps, -195.0 ps flat) and the detours of their
  nets, the offset branch's slow clock pins and late hold, and the two spacings at
  ``u_tile_4``'s pins all sit in the west strip between the staging SRAMs and the
  array, where the dist unit's 2,560 registers and their repeaters crowd. The floorplan
  of that strip, or the register stage of the review's finding 9, is the next lever.
* The stack's gated branch is about 30 ps later than the mean of all registers, which
  port register skew sees; it needs balancing at the tree.

Next full pass, started (build ``top12``)
-----------------------------------------

A pass from the power stage on with the flow of this pass's commits (floorplan and
synthesis of build ``top11`` hard-linked, ``NUM_CORES=3`` to the hold stage, 8 from the
route on) has these stage figures so far; it has no signoff run and is not recorded
above:

.. code-block:: text

   3_power: 3 PDN-0195 warnings (38 on the earlier grid), no rail stretch farther than 8 um from a via
   5_cts: setup SS WNS -17.4 TNS -21.6 ps, hold FF WNS -50.1 TNS -230.3 ps (the same as build top11's)
   6_2_hold: setup SS WNS -212.4 TNS -9421.9 ps, hold FF WNS -66.7 TNS -4907.2 ps (global-route wires)
   route: 28349 9932 8258 1070 436 202 124 119 115 42 9 4 4 0 (violations after each pass, 84 minutes at 8 threads)

Its ECO stage stopped in its route with ``[ERROR DRT-0222] Pin
clkbuf_leaf_2_u_stack\/g_rf\[0\].u_rf.rclk/Y is not visited by any guide``: all 15 loads
of that leaf net were slow, the sibling repair moved them all to two copies, and the
leaf buffer was left driving nothing. Since commit ab09f9d the first group stays on the
leaf buffer; the ECO stage was started again from the route.
