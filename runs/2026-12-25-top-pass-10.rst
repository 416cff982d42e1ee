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

The bands cost clock skew at global route: 244.2 ps at SS against 139.7, with the
latest leaves all in the west strip (the job unit's ``pipe_clock`` leaves at 907.9 to
971.4 ps, the west port cluster at 890.2 to 937.3 ps, two leaves of the offset gate at
892.3 and 931.3 ps, on global-route wires; the tile pins at 575.4 ps). The registers
that moved crowd the strip's rows beside the array, and the clock nets there take
longer routes. The ECO stage and the touch-up balance the entries on the extraction,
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

``signoff run signoff/falcon_sbc.toml -j 10 --record`` on build ``top12`` was started at
23:38 UTC and had not ended when this record was first committed; its figures are not
in this record yet.
