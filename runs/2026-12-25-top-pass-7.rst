Top, seventh pass: the ECO stage on the routed top
==================================================

The sixth pass left a clean detailed route (``top8``) with no clock balance and no
repair on extracted wires, and an ECO stage whose route did not converge (73,593
violations after its first pass, 51,520 at 70% of its second). This pass takes the
ECO stage to a finished route on that database, judges it by the whole signoff run,
and tries a second, smaller repair on top of it (the touch-up stage).

Flow and inputs
---------------

* Build ``top9``: the stages of ``top8`` up to the detailed route, taken over by
  content stamps (``make adopt-stamps``; the procedures added to ``clock.tcl`` are not
  called before the ECO stage), then ``make top-eco`` at ``NUM_CORES=12`` with the
  flow of commit 708a8de (the later move of the hold mend into ``mend.tcl`` changes no
  behaviour), ``make top-final`` at ``NUM_CORES=12``.
* The signed-off tile's views (``build/sbc_tile`` equals the signed-off copy by
  sha256).
* Whole signoff: ``signoff run signoff/falcon_sbc.toml -j 4 --record``.

ECO stage: what changed
-----------------------

Each change answers a fault seen on the sixth pass (commit 708a8de):

* **Route of the edits.** The edits no longer run inside an incremental global route.
  After them every signal net loses its wires, a full global route is made as in the
  global-route stage, and the detailed route starts from it. The first pass then goes
  as in the route stage:

  .. list-table::
     :header-rows: 1

     * - First pass, violations at
       - route stage (``top8``)
       - ECO, incremental guides (sixth pass)
       - ECO, full global route (this pass)
     * - 10% / 20% of the die
       - 4,168 / 4,774
       - 15,313 / 15,962
       - 4,568 / 5,229
     * - end of the first pass
       - 28,273
       - 73,593
       - 31,236

  The route ended with one violation after 24 passes (93 minutes at 12 threads):
  ``31236 11535 10307 1629 815 344 182 117 51 28 14 10 9 9 5 5 1 1 1 1 1 1 1 1``, a
  metal spacing on M2 between ``tile_coef[266]`` and the pin of ``u_tile_4`` it enters.

* **Clock pin slew.** ``repair_clock_slew`` reads the clock pins of registers and
  macros at SS before the balance. Over 75 ps a pin's group gets a leaf buffer (at most
  16 pins a buffer, two buffers at least where most of a net is slow), and a gate with
  one or two loads is sized up to ``ICGx3``:

  .. code-block:: text

     [INFO FLW-0172] clonenet_1_u_fill_fill_clock: 56 of 56 clock pins over 75.0 ps at SS, on 4 new leaf buffers
     [INFO FLW-0174] clock slew: 104 pins over 75.0 ps at SS, 12 leaf buffers added, 10 gates sized up
     [INFO FLW-0176] 10 clock pins over 75.0 ps at SS after the edits

* **Port register skew.** After the balance the port registers stood 48.3 ps from
  their mean at SS (limit 44.4); a trim pads one entry a pass while the worst distance
  falls:

  .. code-block:: text

     [INFO FLW-0175] port register skew after the balance: 48.3 ps at most from the mean
     [INFO FLW-0177] port skew trim pass 1: u_stack/u_stack_gate.u_icg/CLK padded by one buffer, worst 48.3 to 41.1 ps
     [INFO FLW-0177] port skew trim pass 2: u_stack/u_stack_gate.u_icg/CLK padded by one buffer, worst 41.1 to 35.9 ps

* **Setup margin.** Setup is repaired to 25 ps, since the route is made again.

On the extracted wires of the sixth pass's route, and after the edits (new nets timed
by wire load):

.. code-block:: text

   [INFO FLW-0090] 6_3_before: setup SS WNS -304.2 TNS -70123.7 ps, hold FF WNS -62.9 TNS -10868.8 ps
   [INFO FLW-0090] 6_3_balanced: setup SS WNS -222.7 TNS -27186.0 ps, hold FF WNS -70.0 TNS -13183.7 ps
   [INFO FLW-0170] hold mend pass 1: 76 endpoints short at FF, 76 delay cells added, 0 left for setup
   [INFO FLW-0090] 6_3_repaired: setup SS WNS 1.1 TNS 0.0 ps, hold FF WNS 0.1 TNS 0.0 ps

The repair added 1,322 repeaters (1,849 slew violations), resized 1,339 cells, and put
in 1,452 hold buffers and 76 delay cells; 16,141 nets were touched.

After the route
---------------

The final stage's timing on the new route:

.. code-block:: text

   [INFO FLW-0090] final: setup SS WNS -150.0 TNS -3585.2 ps, hold FF WNS -32.6 TNS -699.9 ps

Setup fell from +1.1 ps to -150.0 ps. The worst path is again a broadcast, and a
repeater that the repair put in is its cause:

.. code-block:: text

   u_dist/tile_coef[663]$_DFF_P_/QN (SDFHx1)   14.0 fF  slew 181.6   140.7 ps
   wire15889/Y (BUFx2_ASAP7_75t_L)             43.4 fF  slew 210.1    58.2 ps
   wire5995/Y (BUFx16f_ASAP7_75t_R)            34.8 fF  slew  40.9   279.2 ps
   wire5994/Y (BUFx16f_ASAP7_75t_R)            34.0 fF  slew  28.6   164.0 ps
   u_tile_11/in_coef[151]                               slew 251.7    83.0 ps
   -150.0 slack (VIOLATED)

``wire15889`` is new: the repair sized it as ``BUFx2`` because a new net has no
extracted wire and is timed by wire load (EST-0027), which reads the 43 fF it drives
after the route as a light load. That is the stage's remaining weakness: every net
that its repair adds is judged without its wire until the next extraction.

.. image:: pictures/top_routed_7.png

Whole signoff run
-----------------

``signoff run signoff/falcon_sbc.toml -j 4 --record`` on build ``top9`` (started
03:17 UTC). The run was killed by the kernel's out-of-memory killer after 4,531 s,
while its routing check ran beside the touch-up stage's detailed route (25 GB) started
in the same hour; the signoff process had been given the higher OOM score so that the
route would be kept. Its checks up to then, in the order they reported:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, rtl, bench, coverage, placement,
         gatesim, grid, mutants, crossings, power, parasitics, corners, macros,
         constrained, exceptions, sdc, lvs
   OPEN  electrical   0 of 13 items passed
         slew/func/SS: 250 pins over; worst u_dist/_4188_/Y 0.6126 ns (at most 0.32)
         capacitance/func/SS: 1 pins over; worst u_dist/_4188_/Y 46.94 fF (at most 46.08)
         slew/func/TT: 76 pins over; worst wire7703/A 0.522 ns
   OPEN  slack        32 of 39 items passed
         setup/func/SS: -0.14998 ns, u_dist/tile_coef[663]$_DFF_P_/QN to u_tile_11/in_coef[151]; 123 of 21025 endpoints miss
         hold/func/SS: -0.031228 ns, u_job_in/stage_tmin[8]$_DFF_P_/QN to u_dist/tile_tmin[104]$_DFF_P_/D; 28 endpoints
         hold/func/FF: -0.032646 ns, u_dist/tile_tmin[24]$_DFF_P_/QN to u_dist/tile_coef[205]$_DFF_P_/SI; 108 endpoints
         hold/shift/SS: -0.14477 ns, scan_mem_in to u_fill/fill_ready$_SDFF_PP0_/SI; 30 endpoints
   OPEN  clocks       19 of 22 items passed
         port_skew/func/SS/clk: 0.051596 ns (at most 0.04444), u_stack/pop_rsp_record[213]$_SDFFCE_PN0P_/CLK at 0.8485, mean 0.7969; 8 of 706 port registers over
         slew/func/TT: 177.06 ps (at most 60), u_dist/tile_coef[212]$_DFF_P_/CLK; 61 of 6444 pins over
   FAIL  ir           1 of 2 items passed
         drop/VDD: 2.1291 % (at most 2), 14.9 mV at input275 (1.377, 163.35)
   ERROR routing      5 of 6 items passed
         rules: openroad exited with -9 (killed with the run)

Against the sixth pass's route without the ECO stage: setup -304.3 to -150.0 ps,
hold at FF -58.1 to -32.6 ps, port register skew 126.7 to 51.6 ps, clock slew 379.0 ps
on 119 pins to 177.1 ps on 61, slew pins at SS 1,134 to 250; the drop on VDD rose from
1.89% to 2.13% with the ECO stage's 4,000 or so new cells, and the shift mode's hold
(repaired by no stage: the ECO stage reads the functional constraints) went from -48.5
to -144.8 ps at SS at the scan input of the fill unit. lvs still passes on the new
route. The checks that the killed run did not reach were run again on their own
(``--only electrical,drc,routing,levels,goals --out build/signoff/top9_rest``):

.. code-block:: text

   OPEN  electrical   0 of 13 items passed, 1475 s
   FAIL  routing      5 of 6 items passed, 2234 s
         fail rules/Metal_Spacing/M2: 1 ...: inst:u_tile_4 and tile_coef[266] at 58.745 139.203 um
   PASS  drc          3 of 3 items passed, 2441 s
         note: the deck ran on 388 of the die's 1936 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        0 of 3 items passed, 0 s
         error bench_tests_per_cycle: this run measured no figure bench_tests_per_cycle; ...
   SIGNOFF FAIL falcon_sbc (not signed off): 2 passed; failed: routing, goals; open: electrical; not run: ...

electrical gave the same items as in the killed run. routing fails on the one
violation that the ECO stage's route left (M2 spacing between ``tile_coef[266]`` and
the pin of ``u_tile_4``), which the kit's deck in drc does not flag on the windows
that it drew. goals could not be judged in a run of some checks only: its figures
(bench throughput and latency, die area) come from checks that this run left out; it
passed in the sixth pass's whole run, and the die is unchanged.

The run was not recorded in ``runs/signoff.csv``: the killed run wrote no record, and
the record check needs a whole run.

Flat timing across the hierarchy (``make flat-timing`` on that run's netlist and
parasitics and the signed-off tile's):

.. code-block:: text

   func SS: UNCLOCKED 0  SLACK setup -219.5 SLACK hold -31.2 NO RISING EDGE 0  (560 s)
   shift SS: UNCLOCKED 0  SLACK setup 5294.7 SLACK hold -105.3 NO RISING EDGE 0  (331 s)
   func FF: UNCLOCKED 0  SLACK setup 169.8 SLACK hold -32.6 NO RISING EDGE 0  (446 s)
   shift FF: UNCLOCKED 0  SLACK setup 5515.8 SLACK hold -54.3 NO RISING EDGE 0  (303 s)
   FLAT TIMING FAIL worst setup -219.5 ps (func SS), worst hold -105.3 ps (shift SS) in 1640 s
   SS late: 50077 registers 798.6 to 921.3 ps, skew 122.7 ps (top 6013 122.7, tiles 44064 102.6), 15 macro clock pins 851.0 to 915.5 ps
   SS late: 16 tiles, widest inside u_tile_10 42.0 ps, tile means 822.4 (u_tile_8) to 883.0 ps (u_tile_14)
   FF late: 50077 registers 478.1 to 587.5 ps, skew 109.4 ps (top 6013 102.1, tiles 44064 71.7), 15 macro clock pins 492.4 to 571.1 ps
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 122.7 ps late at SS, 107.6 ps early at SS, 109.4 ps late at FF

Skew across the hierarchy fell from 229.8 to 122.7 ps at SS. What is left lies between
the tiles: their mean register arrivals span 60.6 ps at SS (822.4 to 883.0 ps), while
inside one tile they span 42 ps at most; the balance sets each tile's driver to the mean
of its slow and fast readings, scaled, and the tiles' wires differ in how they scale.

The central paths of the flat run now hold the broadcasts (commit b77b9a2); all ten
worst at SS are broadcasts from the dist unit:

.. code-block:: text

   rank group slack arrival launch cell wire start end
    1 broadcast  -219.5  1820.0   876.4   617.4   326.0 u_dist/tile_coef[663]$_DFF_P_ u_tile_11/coef_q3[151]$_DFF_P_
    2 broadcast  -203.8  1829.5   850.0   736.6   243.1 u_dist/tile_offset[610]$_DFF_P_ u_tile_7/g_edge[1].u_plane.offset[2]$_DFF_P_
    3 broadcast  -185.2  1776.9   921.3   648.3   207.3 u_dist/tile_coef[212]$_DFF_P_ u_tile_3/coef_q3[212]$_DFF_P_

Touch-up stage (trial)
----------------------

Since the ECO stage's repair judges the nets that it adds by wire load, a second
repair on the extracted wires of its route was tried (``flow/falcon_sbc/touchup.tcl``,
``make top-touchup``, commit 1427f26). It keeps every wire and guide that its edits do
not touch, locks the unchanged cells while the new and resized ones are legalized, and
routes the touched nets again:

.. code-block:: text

   [INFO FLW-0090] 6_4_before: setup SS WNS -150.0 TNS -3585.2 ps, hold FF WNS -32.6 TNS -699.9 ps
   [INFO FLW-0175] port register skew before the touch-up: 44.7 ps at most from the mean
   [INFO FLW-0090] 6_4_repaired: setup SS WNS 10.0 TNS 0.0 ps, hold FF WNS 1.4 TNS 0.0 ps
   [INFO FLW-0141] 3176 nets touched by the touch-up
   [INFO FLW-0144] 628057 guides of 50454 untouched nets saved

Its repair found 842 slew violations on the ECO stage's route (551 repeaters in 769
nets), resized 305 cells and added 741 hold buffers and 5 delay cells. The detailed
route of its first forms did not hold the kept wires:

.. list-table::
   :header-rows: 1

   * - Form (first pass of the detailed route)
     - at 10% of the die
   * - incremental global route, extraction in the stage's session
     - 883,511
   * - full global route with the untouched nets' guides put back, extraction in the session
     - 873,038 (873,371 without a new pin access)
   * - the same, extraction in a session of its own (``touchup_rc.tcl``)
     - 8,332
   * - for comparison: every wire and guide kept, one net rerouted, no extraction in the session
     - 18

So the extraction in the session that keeps the wires was what broke them for the
router; the guides were not tried again without being put back. In its last form the
first pass ended at 35,157 violations (23 minutes at 12 threads) and the second at
1,449 (21 minutes); the third stood at 1,172 at 40% of the die when the stage was
stopped at 05:07 UTC, to give the memory to the signoff checks above that the first
run had lost. The final stage does not read this stage yet (commit 1427f26), and none
of its figures is a routed result.

Started again after the commits above, at the same thread count, it repeated the same
first two passes (35,157 and 1,449) and then stopped in its third with

.. code-block:: text

   [ERROR DRT-1231] Pin u_sort/tag_q12\[10\]$_DFF_P_/D does not have access point

on a net that the touch-up did not touch. The stage needs to clear that net's wires too
and route again when the router stops so; that is not written yet.
