Top, tenth pass: a full pass from the power stage, the clock balance in the touch-up, and the dist row bands
============================================================================================================

The ninth pass (``runs/2026-12-25-top-pass-9.rst``) ended with signoff open on setup
(-142.6 ps at SS, dist broadcasts into the tiles), hold (-38.9 ps at FF), port register
skew (55.4 ps), clock pin slew (168.2 ps at TT), 132 slew pins and two router spacings,
and it started build ``top12``, a pass from the power stage on with that pass's flow.
This pass takes ``top12`` to GDS with one more change to the touch-up (the clock balance
of round 1), judges it by the whole signoff run, and tries two changes before the tree
at global route (builds ``top13`` and ``top14``), which the next full pass carries.

Flow and inputs
---------------

* Build ``top12``: synthesis and floorplan of build ``top11`` hard-linked; power grid,
  placement, tree, global route and hold stage at ``NUM_CORES=3`` and the route at 8
  with the flow of the ninth pass (commits 87fd075 to ab09f9d); the ECO stage, both
  touch-up rounds and the final stage at ``NUM_CORES=12`` with the flow of commit
  8bf421b (``make top-final ... -o build/top12/6_route.stamp``, since the route's stamp
  holds 8 threads).
* The signed-off tile's views (``build/sbc_tile_s4``, equal to the signed-off copy).

A lost ECO run
--------------

The ECO stage's first run at 8 threads routed clean (0 violations after 21 passes, 86
minutes) and then stopped with ``Error: eco.tcl, 189 invalid command name "step"``:
commit 8bf421b had moved four lines of ``eco.tcl`` while the session was in its
detailed route, and OpenROAD reads its main script as it goes, so it went on at the old
offset in the new file, in the middle of the ``detailed_route`` line. The stage was run
again from its start at 12 threads. No script that a running stage reads is edited now.

ECO stage and touch-up
----------------------

.. code-block:: text

   6_3_before:    setup SS WNS -286.5 TNS -59480.6 ps, hold FF WNS -53.3 TNS -9893.3 ps  (route stage's extraction)
   6_3_balanced:  setup SS WNS -227.3 TNS -24601.3 ps, hold FF WNS -65.2 TNS -12562.7 ps
   6_3_repaired:  setup SS WNS 1.4 TNS 0.0 ps, hold FF WNS 0.1 TNS 0.0 ps              (extraction, new nets by wire load)
   6_3_slew:      setup SS WNS -229.7 TNS -980.0 ps, hold FF WNS -87.1 TNS -21436.3 ps (placement estimates of every net)
   ECO route:     27657 11090 10348 1304 479 193 46 41 41 1 ... 1 (21 passes, 57.5 minutes at 12 threads, peak 27.6 GB)
   6_4_before:    setup SS WNS -148.7 TNS -5025.5 ps, hold FF WNS -44.8 TNS -1236.6 ps  (ECO route's extraction)
   port register skew before the touch-up: 40.9 ps at most from the mean
   clock slew: 21 pins over 75.0 ps at SS, 2 sibling buffers
   balance: target 791.6 ps (mean of the tile entries), 37 padding buffers added, 20 removed in six passes
   6_4_balanced:  setup SS WNS -121.2 TNS -3592.0 ps, hold FF WNS -37.3 TNS -524.7 ps
   6_4_repaired:  setup SS WNS 20.0 TNS 0.0 ps, hold FF WNS 2.0 TNS 0.0 ps
   touch-up route, round 1: 31938 1502 939 136 106 102 69 ... 7 6 (23 passes, 58 minutes, peak 24.4 GB): 6 left

The flow's reports after the slew pass of commit c121478 read placement estimates of
every net (``6_3_slew``, ``6_4_slew``), clock nets too, so their port register skew
(119.8 and 106.0 ps) and slack say little; since commit 8bf421b the extraction's figures
are reported first, under the names ``6_3_repaired`` and ``6_4_repaired``.

**The ECO stage's balance did not hold through its route.** It balances on the route
stage's extraction and then routes every net again. On build ``top11``'s ECO route the
tile entries read 784.6 to 836.8 ps against the ECO stage's target of 794.6 ps, and
the tiles' clock pins spread 61 ps in the final clock report. Touch-up round 1 now
balances every entry once more on the ECO route's extraction, padding and removing, to
the mean of the tile entries (commit 8bf421b); only the padding chains' short nets
change, so the rest of the tree keeps its extracted wires. A test on ``top11``'s ECO
route read the tile entries at 799.3 to 814.4 ps after it and port register skew 51.6
to 40.6 ps. The balance also rounds to the nearest buffer now: it had taken a buffer
off only where an entry was more than one buffer late, and a tile 16 ps late kept its
four.

On ``top12`` the flow's port register skew after the balance read 64.1 ps: the seven
registers over are the seven of the stack's 22 on ``clknet_leaf_23_u_stack/g_rf[0].u_rf.rclk``
that the clock slew repair had just moved to a sibling buffer, whose new net is timed
by wire load and reads 64 ps early; the rest of the branch reads -25 to +6 ps. What the
route makes of them is in the signoff figures below.

Trials before the tree: leaf clusters and dist row bands
-------------------------------------------------------

Two changes were judged at global route on copies of ``top12``'s earlier stages, each
against the stage before it (``FLW 203``, a new line of the global-route stage, gives
the worst path into the dist unit's output registers and out of them into the tiles):

.. code-block:: text

   build  change                                   setup SS   TNS       hold FF   clk skew SS / FF   into_dist  broadcast
   top12  (ninth pass flow)                        -212.4     -9.1 ns   -66.7     166.3 / 111.2      -          -
   top13  leaf clusters of 12 within 20 um         -237.4    -10.3 ns   -33.8     139.7 /  90.4      +354.9     -237.4
   top14  leaf clusters and dist row bands         -131.0     -4.2 ns  -114.4     244.2 / 177.9      +109.6      -24.2

*Leaf clusters.* With the tree builder's own choice (20 registers within 50 um, then
merged by the buffers' capacitance) the dist unit's offset gate drove 37 leaves of about
35 registers along the west strip, whose clock pins read 168 ps of slew at TT on the
ninth pass. With at most 12 registers within 20 um it drives 107. At global route the
top's clock skew fell from 166.3 to 139.7 ps at SS and hold from -66.7 to -33.8 ps at
FF.

*Dist row bands.* On the ninth pass's route the worst broadcast
(``u_dist/tile_offset[1217]`` to ``u_tile_15/in_offset[17]``, -142.6 ps) started at a
register at y = 190 um for a tile whose row spans 332.6 to 422.3 um, and its net ran
west over the staging SRAM column, north to y = 325 um and east along a channel on M2 to
M4 (48.0 fF extracted against 21.5 fF estimated from the placement, where the same path
read +166.3 ps). The offset registers of row 3's tiles lay at y = 69 to 396 um: the
placer set them between their five staging SRAMs and their tiles. The placement stage
now moves each row's 640 output registers, with the inverter on each output, into the
stretch of the west strip beside their row, keeping their order in y, before the scan
chains are stitched (commit 54a08b5). Placement regions for them made the global placer
diverge (``GPL-0305``), both inside the west region and beside it. At global route the
worst broadcast went from -237.4 to -24.2 ps and the staging reads into the registers
from +354.9 to +109.6 ps; the worst setup path is now a clock gate enable of the
staging SRAMs (-131.0 ps).

The bands cost clock skew and hold at global route: skew 244.2 ps at SS against 139.7
and hold -114.4 ps at FF against -33.8, with the
latest leaves all in the west strip (the job unit's ``pipe_clock`` leaves at 907.9 to
971.4 ps, the west port cluster at 890.2 to 937.3 ps, two leaves of the offset gate at
892.3 and 931.3 ps, on global-route wires; the tile pins at 575.4 ps). A likely cause,
not yet checked, is that the registers that moved crowd the strip's rows beside the
array and the clock nets there take longer routes. The ECO stage and the touch-up balance the entries on the extraction,
but not the spread inside one entry's tree, so whether the bands pay off is for the
route of the next pass to show; it was started as build ``top14`` (route at 3 threads).

.. code-block:: text

   6_5_before:    setup SS WNS -98.0 TNS -827.1 ps, hold FF WNS -53.3 TNS -4765.9 ps   (round 1 route's extraction)
   port register skew before round 2: 35.0 ps at most from the mean
   6_5_repaired:  setup SS WNS 10.8 TNS 0.0 ps, hold FF WNS 0.0 TNS 0.0 ps
   touch-up route, round 2: 22574 ... 1 (1 left: M2 spacing, tile_offset[590] at u_tile_4's west edge, 58.739 132.138 um)
   final:         setup SS WNS -138.9 TNS -731.3 ps, hold FF WNS -31.0 TNS -102.9 ps  (final extraction)

The final clock report (flow's extraction, SS) puts the top's registers at 749.6 to
849.4 ps (99.8 ps; ninth pass 737.2 to 850.3 ps) and the tiles' clock pins at 603.3
(``u_tile_5``) to 690.1 ps (``u_tile_8``), an 87 ps spread against 61 ps on the ninth
pass. The two latest tiles are ``u_tile_8`` and ``u_tile_4``, both in column 0, whose
final clock buffers stand in the west strip. The touch-up balance read ``u_tile_8``'s
entry at 788.9 ps (target 791.6 ps) with four new padding buffers timed by wire load,
and the routed entry is about 865 ps; ``u_tile_4``'s entry went from 701.0 to 799.5 ps
and back in passes 4 to 6 while its row gate gave up its padding, and its row gate took
one buffer more in the last pass, which no pass after it measured.

Whole signoff run
-----------------

.. image:: pictures/top_routed_10.png

``signoff run signoff/falcon_sbc.toml -j 10 --record`` on build ``top12`` (3,608 s), with
the pending list of the ninth pass:

.. code-block:: text

   PASS  lock size design equiv structure rtl bench gatesim coverage lvs placement power mutants
         crossings drc grid parasitics corners exceptions constrained sdc ir macros levels goals
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 142 pins over; worst wire6045/A 0.5508 ns (at most 0.32), wire6007/A 0.5475 ns (at most 0.32)
   OPEN  slack        36 of 39 items passed
         fail setup/func/SS: -0.13888 ns (at least 0), u_dist/tile_offset[615]$_DFF_P_/QN to u_tile_7/in_offset[55]; 24 of 21025 endpoints miss, by 0.7313 ns in all
         fail hold/func/FF: -0.030951 ns (at least 0), u_dist/tile_coef[750]$_DFF_P_/QN to u_tile_8/in_coef[238]; 17 of 21018 endpoints miss, by 0.1029 ns in all
   OPEN  clocks       20 of 22 items passed
         fail slew/func/TT: 246.54 ps (at most 60), u_dist/tile_offset[505]$_DFF_P_/CLK; 73 of 6444 pins over
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_tile_4 and tile_offset[590] at 58.745 132.147 um
   SIGNOFF OPEN falcon_sbc (not signed off): 25 passed; open: routing, slack, clocks, electrical

Against the ninth pass (build ``top11``):

* Port register skew passes: 34.0 ps at SS against 44.4 (ninth pass 55.4 ps, 7 over).
  This is the touch-up's balance: port register skew read 40.9 ps on the ECO route's
  extraction and 35.0 ps on round 1's.
* Hold at SS passes (ninth pass -12.3 ps); hold at FF -38.9 to -31.0 ps (96 to 17
  endpoints), now on broadcasts into ``u_tile_8``, the latest tile.
* Setup -142.6 to -138.9 ps at SS, 39 to 24 endpoints, TNS -1.9 to -0.73 ns. The ten
  worst central paths (``make central-paths``, ``build/central_paths10``) are broadcasts
  at -138.9 to -34.2 ps; only two are beyond -50 ps, both from offset registers of
  ``u_tile_7`` (row 1) whose register drives its wire from away from the row
  (``SDFHx1``, 222.5 ps clock to output, 80 ps of wire to its inverter). The sort's
  worst is +4.8 ps, the staging reads +273.2 ps, the tile results +237.1 ps.
* IR drop passes: 1.71% on VDD, 1.81% on VSS, on the full pass's grid, whose power
  stage stops on any rail stretch farther than 8 um from a via (touch-up round 1 still
  moved one cell off one such stretch, FLW-0194).
* Clock pin slew 168.2 to 246.5 ps at TT (80 to 73 pins), on the dist unit's offset
  branch, whose leaves were built with the old clusters (about 35 registers each).
* Slew pins 132 to 142 at SS; the worst are repeaters and register pins of the dist unit
  in the west strip. The slew pass on placement estimates (commit c121478) did not
  catch them: their routed nets are longer than their estimates.
* Router violations 2 to 1, at the same place on ``u_tile_4``'s west edge.

Flat timing, scan and other own checks
--------------------------------------

``FLAT_BUILD=build/flat_timing10 THREADS=8 make flat-timing`` (1,027 s) on the signoff
run's netlists and parasitics:

.. code-block:: text

   func SS:  setup -184.3  hold   7.9
   shift SS: setup 5238.5  hold   7.9
   func FF:  setup  176.6  hold -36.6
   shift FF: setup 5544.7  hold -36.6
   FLAT TIMING FAIL worst setup -184.3 ps (func SS), worst hold -36.6 ps (func FF)
   SS late: 50077 registers 802.8 to 956.0 ps, skew 153.2 ps (top 6013 107.6, tiles 44064 133.9)
   SS late: 16 tiles, widest inside u_tile_14 42.0 ps, tile means 838.1 (u_tile_5) to 930.1 ps (u_tile_8)
   FF late: 50077 registers 488.2 to 629.5 ps, skew 141.3 ps
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 153.2 ps late at SS, 124.5 ps early at SS, 141.3 ps late at FF, 117.2 ps early at FF

Skew across the hierarchy got worse (121.1 to 153.2 ps at SS): the tiles' means now span
92 ps, with the two column-0 tiles of rows 1 and 2 (``u_tile_4``, ``u_tile_8``) late, as
the final clock report showed. The balance that brought the port registers within the
limit timed its new padding buffers by wire load, and the padding of those two tiles
stands in the crowded west strip beside their clock pins; the next balance has to
measure on the route of its own edits, or keep those chains short.

A probe on the final database (flow's extraction, SS) follows ``u_tile_8``'s clock:
root 279.2 ps, five padding buffers in front of row gate 2 (to 380.6 ps), the gate,
row driver and west branch (486.0 ps), then the tile's four padding buffers, the first
of which takes 79.3 ps (the others 16.6 to 20.3 ps), because the branch's wire to the
final buffer beside the tile now ends at the first padding buffer, and the pin at
641.4 ps. ``u_tile_5`` has one padding buffer in front of row gate 1 (341.9 ps at its
gate). A padding buffer put on an extracted net is not in that net's extraction, so
the balance read that wire at the old pin, and it read ``u_tile_8``'s entry at
788.9 ps. Row gate 1 also took one buffer in the balance's last pass, which nothing
measured after it.

A test on ``top12``'s ECO route and its extraction (the touch-up's input) shows the
reading: with the entries measured once and each change counted at 20 ps a buffer
(``balance_counted``, commit b236477), ``u_tile_4`` (774.9 ps, no padding) gets one
buffer, ``u_tile_8`` (749.2 ps) two and ``u_tile_14`` (736.5 ps) three, and a timing
update after the edit reads them at 718.4, 756.2 and 771.1 ps: 56.5 ps earlier for one
buffer added, and 33 and 25 ps short of two and three buffers. The wire from each
branch to the old pin is gone from the reading. Counted, the tile entries are expected
at 783.4 to 801.1 ps; read after the edit, they span 718.4 to 801.4 ps. The
touch-up's round 1 now uses the counted balance, and keeps the row gates' padding as it
is, so that no tile depends on a row change made after it was counted.

``make scan-area-checks`` on the routed top with the signed-off tile (``build/scan10``):
SCAN CHAINS PASS (18 chains, 6,440 scan flops on chains, 4 left out, clk shares 375 to
376), SCAN PASS (shift through 18 chains, 3,258 shifted, 8,140 compared), SLVT PASS
(0.31% of all cells, the top's own 1.60%, the tile's 0.18%), OUTLINE PASS (5 targets).

``POWER_BUILD=build/idle_power10 THREADS=8 make idle-power`` on the signoff run's
netlists and TT parasitics of both levels (1,827 s, of which 1,050 s compiling):

.. code-block:: text

   idle: standard cells 3.998 mW (internal 2.190, switching 1.021, leakage 0.7872, OpenSTA's leakage 0.7828), of which the clock tree 2.350 mW and the 16 tiles 0.766 mW; macros 1.289 mW not counted
   sustained: standard cells 382.006 mW (internal 211.252, switching 169.985, leakage 0.7702, OpenSTA's leakage 0.5324), of which the clock tree 38.781 mW and the 16 tiles 309.559 mW; macros 45.197 mW not counted
   IDLE POWER PASS idle 3.998 mW / sustained 382.006 mW = 1.05% (limit 14%, TT, gate-level activity) in 1827 s

The windows are those of the eighth pass (idle 256.0 to 2922.4 ns, sustained 767.9 to
4323.1 ns).

What the pass leaves
--------------------

* The broadcasts (-138.9 ps) and the hold and clock pin slew of the dist unit's branch
  are the next pass's: it carries the dist row bands and the small leaf clusters, with
  the cost in west-strip clock skew that the global route showed. Build ``top14`` is that
  pass (floorplan to hold stage with the flow of commit 54a08b5, route at 3 threads).
  Its route ended with 4 violations after 25 passes (28270 12153 11516 1980 883 601 396
  227 ... 6 6 4 4 4; 3 hours 51 minutes, peak 20.5 GB), all M3 spacings to a VSS wire
  at x = 39.225 um, y = 376.4 to 379.1 um, in the west strip beside tile row 3, where
  the bands put that row's registers. The ECO stage and the touch-up come next (at 12
  threads, with ``-o build/top14/6_route.stamp``, since the stamps record the route's 3
  threads and commit b236477 changed ``clock.tcl`` by a procedure that the stages up to
  the route do not use).
* The touch-up balance: the column-0 tiles' late clocks after it (skew across the
  hierarchy 153.2 ps), and a row gate that moved in its last pass.
* The slew pins of the west strip's long routed nets, which no repair reads routed.
* The spacing at ``u_tile_4``'s west edge, left by every route since the seventh pass.
