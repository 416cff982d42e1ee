Top, eleventh pass: the dist row bands and small leaf clusters through the ECO stage, the counted balance and the whole signoff run
===================================================================================================================================

The tenth pass (``runs/2026-12-25-top-pass-10.rst``) ended with signoff open on setup
(-138.9 ps at SS, dist broadcasts into the tiles), hold (-31.0 ps at FF), clock pin
slew (246.5 ps at TT), 142 slew pins and one router spacing, and with build ``top14``
routed: the pass that carries the dist row bands and the leaf clusters of at most 12
registers within 20 um (commit 54a08b5). This pass takes ``top14`` through the ECO
stage, the two touch-up rounds (round 1 now with the counted balance of commit
b236477, run here for the first time) and the final stage, and judges it by the whole
signoff run.

Flow and inputs
---------------

* Build ``top14``: synthesis and floorplan as in build ``top12``; power grid,
  placement, tree, global route and hold stage at ``NUM_CORES=3`` and the route at 3
  with the flow of commit 54a08b5 (recorded in the tenth pass's record); the ECO
  stage, both touch-up rounds and the final stage at ``NUM_CORES=12`` with the flow of
  commit 4e695f9 (``make top-final ... NUM_CORES=12 -o build/top14/6_route.stamp``).
* The signed-off tile's views (``build/sbc_tile_s4``, equal to the signed-off copy).

ECO stage
---------

.. code-block:: text

   6_3_before:    setup SS WNS -219.1 TNS -27440.1 ps, hold FF WNS -113.6 TNS -18753.7 ps  (route stage's extraction)
   clock slew:    171 pins over 75.0 ps at SS, 21 sibling and 4 leaf buffers added, 10 gates sized up
   balance:       target 798.6 ps, 171 + 43 + 17 + 17 padding buffers added in five passes
   port register skew after the balance: 82.2 ps, trim 66.5 ps (one buffer at u_stack/u_stack_gate)
   6_3_balanced:  setup SS WNS -172.2 TNS -18596.7 ps, hold FF WNS -79.6 TNS -20575.0 ps
   6_3_repaired:  setup SS WNS 1.8 TNS 0.0 ps, hold FF WNS -6.0 TNS -8.3 ps              (extraction, new nets by wire load)
   6_3_slew:      setup SS WNS -156.8 TNS -2395.9 ps, hold FF WNS -78.1 TNS -49482.9 ps (placement estimates of every net)
   ECO route:     41352 21258 21591 8071 5546 4024 3406 2978 2491 2047 1294 879 678 380 317 247 234
                  1144 228 167 154 144 140 137 130 (25 passes, about 2 h 40 min at 12 threads, peak 28.4 GB): 130 left

Against the tenth pass (build ``top12``), the route stage's extraction read setup
-219.1 ps against -286.5 ps and TNS -27.4 ns against -59.5 ns: the bands halved the
broadcasts' total. Hold at FF read -113.6 against -53.3 ps, as at global route.

The ECO route converged far more slowly than the tenth pass's (27657 11090 10348 1304
479 ... 1 in 21 passes, 57.5 minutes) and stopped at its limit of 24 passes after the
first with 130 violations: 111 in the west strip, 98 of them beside tile row 3 (x = 25
to 50 um, y = 350 to 400 um: shorts and spacings on M2 and M3 between staging data, the
fill unit's nets and the job unit's repeaters), and 19 beside the sort's registers in
the east strip (x = 400 to 425 um, y = 200 to 250 um). At the fifth pass 4,024 violations
were left, 1,132 of them beside row 3's band and 2,201 beside the sort. Row 3's band is
where the route stage also left its 4.

Touch-up round 1: the counted balance
-------------------------------------

.. code-block:: text

   6_4_before:    setup SS WNS -109.6 TNS -10015.5 ps, hold FF WNS -80.6 TNS -5823.3 ps  (ECO route's extraction)
   port register skew before the touch-up: 110.0 ps at most from the mean (u_stack/u_stack_gate branch +3.5 to +110.0 ps)
   clock slew:    20 pins over 75.0 ps at SS, 4 sibling buffers
   counted balance: target 765.1 ps (mean of the tile entries), 14 padding buffers added, 58 removed, 0 entries late with no padding left
   6_4_repaired:  setup SS WNS 2.9 TNS 0.0 ps, hold FF WNS 0.3 TNS 0.0 ps
   touch-up route, round 1: 20237 2110 1366 184 97 36 36 0 (8 passes, 52 minutes at 12 threads, peak 24.3 GB): clean

The ECO stage's balance (target 798.6 ps on the route stage's extraction) again did not
hold through the ECO route: on its extraction the tile entries read 693.4 ps
(``u_tile_7``) to 809.8 ps (``u_tile_4``), 116 ps apart. The counted balance (every
entry measured once, each change counted at 20 ps a buffer, row gates kept) moved them
to an expected 756.9 to 774.3 ps (``build/top14/reports/6_4_balance.rpt``): two tiles
of row 1 took three and four buffers, eleven entries gave up one to four. The route of
round 1 came out clean.

Touch-up round 2
----------------

.. code-block:: text

   6_5_before:    setup SS WNS -216.7 TNS -3428.8 ps, hold FF WNS -61.8 TNS -2944.7 ps  (round 1 route's extraction)
   port register skew before round 2: 103.0 ps at most from the mean
   6_5_repaired:  setup SS WNS 0.1 TNS 0.0 ps, hold FF WNS 1.1 TNS 0.0 ps

Port register skew on round 1's extraction is 103.0 ps against the limit of 44.4 ps
(tenth pass: 35.0 ps). It is not the balance's entries: the west and east port
clusters read -2.7 and +8.4 ps from the mean on average, but the 290 port registers of
the stack's gate spread from -45.2 to +103.0 ps inside their own tree
(``build/top14/reports/6_5_port_skew_before.rpt``). The worst setup path on that
extraction (-216.7 ps) is a write-data path from the fill unit into staging SRAM 0,
where a hold buffer (``BUFx4``, 215 ps) drives a 42 fF wire ahead of four repeaters;
round 2's repair reads it met on the extraction.

Where the stack's clock arrives late
------------------------------------

A probe on round 1's route with its extraction (OpenSTA, SS, the clock's late arrival at
every register's clock pin) finds the stack's tree spread from 778.0 to 952.9 ps. Its
latest leaves stand in the east strip beside the sort, at x = 397 to 425 um and y = 244
to 316 um: the leaves ``clknet_leaf_4``, ``_5`` and ``_19`` of the stack gate's tree
(12 registers each, 934.8 to 939.1 ps) and the sibling buffers that the ECO stage's
clock slew pass hung beside ``clknet_leaf_3`` and ``_4`` (912.5 to 952.9 ps), while the
same tree's leaves at y = 116 to 147 um read 838 to 845 ps and those at y = 312 to
321 um 796 to 804 ps. The east strip beside the sort (x = 400 to 425 um, y = 200 to 300 um) is where the ECO
route left 2,201 of its 4,024 violations at the fifth pass and 19 at its end: the clock wires there are
long or detoured in a crowded region. The west strip shows the same: the dist unit's
offset registers read 800.6 to 942.0 ps and the job unit's 780.2 to 918.6 ps, against
the tiles' clock pins balanced near 765 ps. Neither balance (ECO stage or touch-up)
acts inside a gate's tree, so this spread reaches the port register skew and hold.

Round 2's route and the final stage
-----------------------------------

.. code-block:: text

   touch-up route, round 2, attempt 1: 12613 1306, stopped at the third pass on DRT-1231
                                       (no access point for u_sort/out_tag[24]$_DFF_P_/D)
   touch-up route, round 2, attempt 2: 12667 1295 730 113 28 10 10 0 (that net cleared; 40 minutes, peak 24.4 GB): clean
   final:         setup SS WNS -151.9 TNS -1445.5 ps, hold FF WNS -77.6 TNS -246.7 ps  (final extraction)
   GDS VIAS PASS; 52,691 cells, utilization 67.1%, SLVT 3.0% of the top's cells

The final clock report (flow's extraction, SS, ``build/top14/reports/final_clock.rpt``)
puts the tiles' clock pins at 559.6 (``u_tile_3``) to 593.3 ps (``u_tile_12``), 33.7 ps
apart, against 603.3 to 690.1 ps (87 ps) on the tenth pass: the counted balance of
round 1 held through both routes. The top's registers read 717.1 to 881.4 ps (164.3 ps,
tenth pass 99.8 ps) and the stack's register files' read clocks 775.3 to 893.7 ps: the
spread inside the gates' trees described above.

The two worst setup paths of the final report:

* ``u_fill/held_data[26]`` (``mem_clk``) to the write data of staging SRAM 0, -151.9
  ps: a hold buffer ``u_job_in/hold9323`` (``BUFx4``) drives 38.1 fF with 190.7 ps,
  followed by four ``BUFx16f`` repeaters of 93 to 140 ps each. Hold repair of the
  ``mem_clk`` to ``clk`` crossing put a small buffer at the head of a long wire; the
  touch-up's repair read the path met on its extraction with the new nets timed by wire
  load, and the route gave it back.
* ``u_dist/tile_offset[1201]`` to ``u_tile_15/in_offset[1]``, -106.3 ps: the register's
  clock pin reads 298.8 ps of slew and 99.4 ps of wire from its leaf buffer
  (``clkbuf_leaf_50_u_dist/offset_clock``, 12 loads, 48.9 fF), so it launches at
  944.0 ps, against the tile's clock pin at 593 ps plus the tile's own tree. The leaf
  clusters of 12 within 20 um were made before the ECO stage and the touch-ups moved
  cells in the west strip.

Hold at FF (-77.6 ps) is on job-unit registers into the dist unit's offset registers
(``u_job_in/stage_tmin[19]`` to ``u_dist/tile_offset[1201]``): the same late offset
leaves, now on the capture side.

.. image:: pictures/top_routed_11.png

Signoff checks run on it
------------------------

For lack of session time the whole signoff run was not made on this pass. With
``build/falcon_sbc`` pointing at ``top14``, ``signoff run signoff/falcon_sbc.toml --only
slack,clocks,electrical,routing -j 12 --out build/signoff_top14_partial`` gave (lines
shortened; the pending text of the tenth pass follows each in the tool's output):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1156 s
         fail slew/func/SS: 37 pins over; worst wire6383/A 0.5364 ns (at most 0.32), u_dist/tile_coef[930]$_DFF_P_/D 0.4481 ns
   OPEN  slack        32 of 39 items passed, 1156 s
         fail setup/func/SS: -0.15189 ns (at least 0), u_fill/held_data[26]$_DFF_P_/QN to u_job_in/g_staging[0].u_ram.u_macro/wd_in[26]; 70 of 21025 endpoints miss, by 1.445 ns in all
         fail hold/func/SS: -0.017369 ns, u_dist/tile_offset[1098]$_DFF_P_/QN to u_dist/tile_offset[1174]$_DFF_P_/SI; 1 of 21018 endpoints miss
         fail hold/func/TT: -0.050101 ns, u_job_in/stage_tmin[19]$_DFF_P_/QN to u_dist/tile_offset[1201]$_DFF_P_/SI; 4 of 21018 endpoints miss
         fail hold/func/FF: -0.077623 ns, u_job_in/stage_tmin[19]$_DFF_P_/QN to u_dist/tile_offset[1201]$_DFF_P_/SI; 10 of 21018 endpoints miss, by 0.2467 ns in all
         (the same hold paths in shift mode)
   OPEN  clocks       17 of 22 items passed, 1910 s
         fail port_skew/func/SS/clk: 0.10792 ns (at most 0.04444), u_stack/pop_rsp_record[223]$_SDFFCE_PN0P_/CLK at 0.8811, mean 0.7732; 53 of 706 port registers over
         fail slew/func/TT: 292.46 ps (at most 60), u_dist/tile_offset[1201]$_DFF_P_/CLK; 22 of 6444 pins over
         fail port_skew/func/TT/clk: 0.10182 ns; 46 of 706 over.   fail port_skew/func/FF/clk: 0.099476 ns; 46 of 706 over

   FAIL  routing      6 of 7 items passed, 2238 s
         fail pending/*: nothing fails under the pending row falcon_sbc:routing: remove the row
   SIGNOFF FAIL falcon_sbc (not signed off): 0 passed; failed: routing; open: slack, clocks, electrical; not run: (the rest)

The routing check's rule items all pass on this route; it fails only because the
pending row for the tenth pass's one spacing has nothing under it here. The row stays
while the tenth pass is the recorded one, and goes once a recorded whole run passes
routing.

Against the tenth pass (build ``top12``, whole signoff run):

* Better: slew pins 142 to 37 at SS; clock pin slew 73 to 22 pins over (but the worst
  246.5 to 292.5 ps, on the dist offset leaf above); the tiles' clock pins 87 to 33.7
  ps apart (counted balance); detailed route clean after both touch-up rounds and
  signoff's routing rules all pass (tenth pass: 1 spacing at ``u_tile_4``).
* Worse: setup -138.9 to -151.9 ps (24 to 70 endpoints, TNS -0.73 to -1.45 ns), now led
  by the fill-to-staging write data behind a hold buffer, the broadcasts second
  (-106.3 ps); hold at FF -31.0 to -77.6 ps and new misses at SS and TT, all on scan
  inputs of late dist offset registers; port register skew 34.0 to 107.9 ps, from the
  stack's tree in the east strip.
* Not run on this pass: drc, lvs, ir and the rest of the whole run, flat timing and
  skew across the hierarchy, scan checks, central paths, idle power. The tenth pass
  stays the one whose whole signoff run is recorded in ``runs/signoff.csv`` and named
  in the pending list.

What the pass leaves
--------------------

* The spread inside a gate's tree in the two crowded strips: the stack's tree in the
  east strip (port register skew), the dist offset leaves in the west strip (clock pin
  slew, broadcasts, hold). Neither balance acts there; the leaf clusters are fixed
  before the ECO stage and the touch-ups move cells around them.
* Hold buffers put at the head of a long wire on the ``mem_clk`` to ``clk`` write data
  into the staging SRAMs.
* The ECO route's slow convergence with the bands (130 violations at its pass limit);
  both touch-up routes ended clean.
