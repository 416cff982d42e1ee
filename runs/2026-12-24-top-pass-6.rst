Top, sixth pass: a clean detailed route
=======================================

The fifth pass's detailed route converged slowly (1,753 violations after eleven
passes), with nearly all of them in the 4 um of the east strip in front of the
register files' keep-out, where the detailed placer had packed the cells that the
global placer left on the register files. Its worst setup path on global-route wires
ran from the core reset's first plain stage, placed in the south-west, to
``u_stack/pop_ready`` at the north-east. This pass takes both fixes through the whole
flow.

Flow and inputs
---------------

* Build ``top8``, flow of commit 1cd2960: the step of cells off the register files
  (commit 55c6485) and the placement of the reset source (commit 1cd2960), both in
  ``flow/falcon_sbc/place.tcl``.
* The synthesized netlist, floorplan and power grid are those of the fifth pass
  (same content stamps: the stages' inputs did not change), with the signed-off tile's
  views.
* Threads: 6 up to the global route, 12 for the detailed route and after it.

Reset source
------------

The first plain stage of the core reset (``core_reset_early``) loads the eleven unit
and row copies in every strip, ``job_ready`` in the west and ``pop_ready`` at the
north-east, in one cycle. The global placer puts it beside its synchronizer in the
south-west. The global placement step now moves it, and the one inverter that
synthesis put on its output, to the row point nearest the centre of its 14 loads' box:

.. code-block:: text

   [INFO FLW-0153] core_reset_early$_DFF_P_ and 1 buffers moved from (141.8, 35.1) to (222.9, 178.7) um, centre of 14 loads

A trial of this pass without the move (build ``top7``, the same flow otherwise) had
the reset path as its worst on global-route wires, -256.9 ps at SS. With the move, the
worst path from the reset source has +156.2 ps (to ``u_job_in/job_ready``), and it
leaves the list of worst paths:

.. code-block:: text

   Endpoint                               Delay   Delay   Slack
   u_job_in/job_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1600.96 1444.74  156.22 (MET)
   reset_counters$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1549.77 1367.65  182.12 (MET)
   reset_job_in$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1564.97 1335.95  229.03 (MET)

Figures up to the detailed route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass (``top6``)
     - Sixth pass (``top8``)
   * - placed, setup SS
     - -0.5 ps
     - -0.4 ps
   * - tree, setup SS / hold FF
     - -4.6 / -26.9 ps
     - -17.4 / -50.1 ps
   * - clk skew with the tiles after the tree, SS / FF (placement wires)
     - 94.0 / 68.9 ps
     - 91.2 / 69.8 ps
   * - global route overflow
     - 0
     - 0
   * - global route, setup SS / hold FF (no repair)
     - -242.8 / -49.5 ps
     - -206.1 / -51.5 ps
   * - clk skew with the tiles on global-route wires, SS / FF
     - 167.1 / 105.7 ps
     - 135.4 / 79.1 ps
   * - detailed route, violations after the first pass
     - 33,081
     - 28,273
   * - detailed route, end
     - 1,753 after eleven passes (not finished)
     - 0 after fifteen passes, 82 minutes at 12 threads

The detailed route converges without a stall:

.. code-block:: text

   28273 10358 8910 1256 572 443 263 151 92 48 29 25 25 3 0
   [INFO FLW-0110] detailed route: 0 violations left

The first pass takes 19.5 minutes and the second 24.7; from the fourth on a pass takes
one to five minutes. The report after the tenth pass has 29 violations left, in the
sort at the east strip and in the fill unit at the west strip, none in front of the
register files.

The worst setup paths on global-route wires are now the dist unit's broadcasts into
the tiles (``u_dist/tile_offset[892]`` into ``u_tile_11``, -206.1 ps). Their launch
register is an ``SDFHx1`` whose output drives 30 fF at a slew of 394 ps, followed by
an ``INVx4`` at 34 fF: sizing on extracted wires in the ECO stage is their repair.
Setup into the dist unit's registers has 324 ps to spare, and hold from them into the
tiles has +12.0 ps at FF.

ECO stage
---------

The ECO stage (``make top-eco``) had never finished on a routed top. On this pass it
showed four faults, each fixed in the stage's script:

* The tree builder had cloned ``u_fill``'s clock gate as
  ``clone_1_u_fill/u_fill_gate.u_icg`` in the top module. In the extracted wires that
  name reads as a path into ``u_fill``, so the clone's pins stayed unannotated and the
  stage stopped (``FLW-0121``). Such names now take ``_`` for ``/`` before the
  extraction (``flow/falcon_sbc/names.tcl``, in the ECO and final stages).
* The clock balance on extracted wires read a tile entry 21 ps earlier in the pass
  after one padding buffer was added, took 5 ps a buffer, added nine, and left the tiles
  of rows 1 and 3 about 100 ps late (entries 780 to 902 ps against a target of
  800.3 ps). The ECO stage now takes at least 15 ps a buffer; its entries then end
  within 780.3 to 807.2 ps.
* Hold repair left endpoints short (``RSZ-0064``). A delay cell now goes in front of
  each endpoint still short at FF unless its setup slack at SS is under 100 ps: 14
  cells in two passes, and one endpoint left, ``u_stack/g_rf[0].u_rf.raddr_in[6]``
  (-107.0 ps at FF on the flow's timing), an input of the pop port whose register
  hangs on the east port cluster, 74 ps after the mean clock arrival at FF.
* The detailed route of the edits did not converge. With a full global route after
  the edits the router's first pass reported 1,280,897 violations at 30% of the die;
  with an incremental global route, 345,617 at 10% and 743,184 at 50% after 20
  minutes, against 28,273 for the whole first pass of the route stage. The router's
  first pass routes every net from its guides whatever wires it finds, so the stage now
  clears every signal wire after the incremental global route and keeps the guides.
  That form was started at this record's commit and had not finished.

On the extracted wires of the detailed route, before any edit, the flow reads setup
-304.2 ps at SS and hold -62.9 ps at FF. After the balance, setup repair by sizing
alone reaches +0.005 ps on the flow's timing (the new nets are timed by wire load,
since repair has no placement estimate on extracted wires), and hold repair leaves
-107.0 ps at the one endpoint above:

.. code-block:: text

   [INFO FLW-0090] 6_3_before: setup SS WNS -304.2 TNS -70123.7 ps, hold FF WNS -62.9 TNS -10868.8 ps
   [INFO FLW-0105] balance pass 5: target 800.3 ps, 0 padding buffers added, 0 removed
   [INFO FLW-0090] 6_3_balanced: setup SS WNS -206.6 TNS -25236.1 ps, hold FF WNS -70.0 TNS -10148.1 ps
   [INFO FLW-0170] hold mend pass 1: 14 endpoints short at FF, 13 delay cells added, 1 left for setup
   [INFO FLW-0141] 15412 nets touched by the edits

Signoff of the detailed route without the ECO stage
---------------------------------------------------

Since the ECO stage had not finished, the final stage was run on the detailed route
itself (build ``top8r``: ``6_route.odb`` copied by hand as ``6_3_eco.odb``, then
``flow/falcon_sbc/final.tcl`` and the GDS recipe of the Makefile), and the whole
``signoff run signoff/falcon_sbc.toml -j 6`` was run on it. This is the detailed route
with no clock balance and no repair on extracted wires; its figures are those of this
record's commit, not of a flow stage that make would rebuild.

.. image:: pictures/top_routed_6.png

Flat timing across the hierarchy (``make flat-timing``, on that run's netlist and
parasitics and the signed-off tile's):

.. code-block:: text

   func SS: UNCLOCKED 0  SLACK setup -351.7 SLACK hold -100.9 NO RISING EDGE 0  (433 s)
   shift SS: UNCLOCKED 0  SLACK setup 5168.2 SLACK hold -88.7 NO RISING EDGE 0  (404 s)
   func FF: UNCLOCKED 0  SLACK setup 157.4 SLACK hold -71.8 NO RISING EDGE 0  (415 s)
   shift FF: UNCLOCKED 0  SLACK setup 5453.2 SLACK hold -81.6 NO RISING EDGE 0  (293 s)
   FLAT TIMING FAIL worst setup -351.7 ps (func SS), worst hold -100.9 ps (func SS) in 1545 s
   SS late: 50077 registers 626.5 to 856.2 ps, skew 229.8 ps (top 6013 229.8, tiles 44064 93.5), 15 macro clock pins 636.9 to 814.1 ps
   FF late: 50077 registers 388.4 to 537.5 ps, skew 149.1 ps (top 6013 149.1, tiles 44064 82.0), 15 macro clock pins 385.0 to 487.5 ps
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 229.8 ps late at SS, 213.5 ps early at SS, 149.1 ps late at FF, 135.9 ps early at FF

The skew lies in the top's own registers (229.8 ps at SS); the tiles' registers span
93.5 ps among themselves. The ECO stage's balance on extracted wires is what brings the
top's entries together (780.3 to 807.2 ps after it, above).

The flat run's worst setup paths are the dist unit's broadcasts into the tiles'
registers, as on global-route wires:

.. code-block:: text

   u_dist/tile_offset[1223]$_DFF_P_ u_tile_15/offset_q3[23]$_DFF_P_ -351.7
   u_dist/tile_coef[935]$_DFF_P_ u_tile_15/coef_q3[167]$_DFF_P_ -346.4
   u_dist/tile_coef[763]$_DFF_P_ u_tile_11/coef_q3[251]$_DFF_P_ -317.4

The flat run's report of the ten worst central-network paths misses them: it lists
only the tile results into the sort (212.6 to 308.5 ps at SS). Its broadcast group ends
at the tiles' input pins, which are endpoints in the top's own timing but only
hierarchical pins of the flat netlist, so that group finds nothing there and the ten
come from the other groups. This is a fault of the flat report, not yet fixed; the
central-paths record of the top (``make central-paths``) times the top with the tile's
Liberty view, where those pins are endpoints. The flat report's lines:

.. code-block:: text

   central network, ten worst setup paths at SS (ps): rank slack arrival launch cell wire start end
    1   212.6  1222.2   722.2   354.3   145.7 u_tile_12/out_key[8]$_DFF_P_ u_sort/key_q10[12][8]$_DFF_P_
    2   245.6  1173.5   722.1   301.6   149.9 u_tile_12/out_key[6]$_DFF_P_ u_sort/key_q10[12][6]$_DFF_P_
   10   308.5  1126.2   717.4   297.6   111.0 u_tile_4/out_key[1]$_DFF_P_ u_sort/key_q10[4][1]$_DFF_P_

The whole signoff run on that route (``signoff run signoff/falcon_sbc.toml -j 6``,
without ``--record``), as far as it had reported at this record's commit:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, rtl, bench, coverage, gatesim,
         placement, grid, crossings, parasitics, corners, mutants, macros,
         exceptions, constrained, sdc, power
   OPEN  electrical   0 of 13 items passed   (slew 1,134 pins at SS, worst 0.709 ns at u_dist/tile_coef[468] SI; 3 drivers over capacitance)
   OPEN  slack        28 of 39 items passed  (setup -304.25 ps at SS; hold -58.1 ps at FF, -48.5 ps at SS; output hold -16.7 ps at FF)
   OPEN  clocks       17 of 22 items passed  (port register skew 126.7 ps at SS against 44.4; clock slew 379.0 ps at TT on 119 pins)
   FAIL  lvs          7 of 8 items passed    (only "nothing fails under the pending row falcon_sbc:lvs: remove the row")
   FAIL  drc          3 of 4 items passed    (only "nothing fails under the pending row falcon_sbc:drc: remove the row")
   FAIL  ir           2 of 3 items passed    (only the stale pending row; drop 1.89% on VDD, 0.94% on VSS)

The run's last checks:

.. code-block:: text

   FAIL  routing      6 of 7 items passed    (only the stale pending row falcon_sbc:routing)
   FAIL  levels       0 of 1 items passed    (sbc_tile: no run of its own has judged this GDS)
   PASS  goals        3 of 3 items passed
   FAIL  record       14 of 21 items passed  (figures against runs/signoff.csv, which holds the third pass)
   SIGNOFF FAIL falcon_sbc (not signed off): 21 passed; failed: routing, ir, drc, lvs, levels, record; open: slack, clocks, electrical

So the route is clean by the router's rules, the kit's deck and the traced
connectivity, and its drop is within the top's 2% share; the four stale pending rows
(routing, drc, lvs, ir) are removed. The levels check failed because
``build/sbc_tile/final.gds`` was the tile's GDS rebuilt in the session of the fifth
pass, the same layout as the signed-off one by LayoutDiff but not the same bytes, while
the top's own stream had taken the signed-off copy. With the signed-off GDS put back in
``build/sbc_tile``, ``signoff run signoff/falcon_sbc.toml --only levels`` passes. The
record check compares with the third pass's row of ``runs/signoff.csv``; this run was
not recorded there, since it is not a run of the flow as make rebuilds it. What stays open is timing, electrical and clock quality, which the ECO
stage is there to repair.

The ECO stage's last form (every wire cleared after the incremental global route) was
running at this record's commit: its detailed route's first pass left 73,593
violations (the route stage's first pass 28,273), with about 5,000 more cells from the
balance, repair and hold buffers, and its second pass stood at 51,520 at 70% of the
die after half an hour. Whether it converges is not known at this commit.
