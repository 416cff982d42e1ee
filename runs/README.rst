Runs
====

Each row is one run that decided something. Slack is setup at SS with 27 ps
of uncertainty and 5% derates, with ideal clocks until a level has a tree.
Hold, overflow and DRC count are blank where the stage does not give them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile synthesis, flat
     - tile
     - synthesis
     - +153.4 (ideal wires)
     - 0
     -
     -
     -
     - 3,437
     - `tile placement <2026-12-22-tile-placement.rst>`_
   * - tile synthesis, planes kept
     - tile
     - synthesis
     - +95.9 (ideal wires)
     - 0
     -
     -
     -
     -
     - `tile placement <2026-12-22-tile-placement.rst>`_
   * - tile placement
     - tile
     - detailed placement
     - +31.4
     - 0
     - not repaired
     -
     -
     - 3,618
     - `tile placement <2026-12-22-tile-placement.rst>`_
   * - top synthesis
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 3,703 (cells only)
     - `top placement <2026-12-23-top-placement.rst>`_
   * - top placement, run1 and run2
     - top
     - placement, global route estimate
     - -202.1 placed, -561.1 global route (run2)
     - -30,900 placed, -164,423 global route (run2)
     - not timed
     - 0
     -
     - die 188,495
     - `top placement <2026-12-23-top-placement.rst>`_
   * - top placement after the pipeline change
     - top
     - placement, global route estimate
     - +17.4 placed, -338.0 global route
     - 0 placed, -6,072 global route
     - not timed
     - 0
     -
     - die 188,495
     - `top placement 2 <2026-12-23-top-placement-2.rst>`_
   * - function checks after the pipeline change
     - top
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `function 2 <2026-12-23-function.rst>`_
   * - tile to GDS, signoff without the function group
     - tile
     - GDS
     - +16.4 (SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 3,822 (cells), die 6,699
     - `tile route <2026-12-23-tile-route.rst>`_
   * - tile whole signoff run
     - tile
     - signed off (SIGNOFF PASS)
     - +16.4 (SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 3,822 (cells), die 6,699
     - `tile route <2026-12-23-tile-route.rst>`_
   * - own checks on the placed top and the routed tile
     - both
     - placement (top), GDS (tile)
     -
     -
     -
     -
     -
     -
     - `own checks 2 <2026-12-23-own-checks-2.rst>`_
   * - top on the routed tile
     - top
     - global route with repair (detailed route not reached)
     - +17.0 placed, -107.6 after the tree, -305.8 at global route after repair
     - 0 placed, -213.0 after the tree, -543.0 at global route
     - -64.7 (FF, after the tree), -187.1 at global route, not repaired
     - 0
     -
     - die 188,495
     - `top route <2026-12-23-top-route.rst>`_
   * - top, second pass (balanced chains, slow-corner tree, two detailed-route passes)
     - top
     - GDS, whole signoff run (SIGNOFF FAIL)
     - -127.6 after the tree, -312.6 at global route, -238.2 routed (signoff)
     - -547.6 after the tree, -1,084.5 at global route, -8,727 routed (signoff)
     - -42.0 (FF, after the tree), -174.0 at global route, -99.8 routed (FF, signoff)
     - 0
     - 133,217 (router)
     - die 188,495; 39,494 cells
     - `top route 2 <2026-12-23-top-route-2.rst>`_
   * - top rebuilt with the second pass's flow, hold repaired on global-route wires, two detailed-route passes (fallback)
     - top
     - detailed route
     - +18.0 placed, -127.6 after the tree, -264.6 at global route, -247.0 after hold repair
     - -547.6 after the tree, -757.1 at global route
     - -42.0 (FF, after the tree), -171.4 at global route, -57.5 after hold repair
     - 0
     - 165,152 (router)
     - die 188,495
     - `top route 3 <2026-12-23-top-route-3.rst>`_
   * - top, third pass (placement density 0.35, global route at 0.15 on M2 to M5, five detailed-route passes)
     - top
     - GDS, whole signoff run
     - +2.5 placed, -131.6 after the tree, -305.2 at global route, -307.8 routed (flow report)
     - -288.9 after the tree, -7,754.9 at global route, -6,646.7 routed (flow report)
     - -61.5 (FF, after the tree), -231.5 at global route (not repaired), -169.9 routed (FF, flow report)
     - 0
     - 33,049 (router)
     - die 188,495; 39,757 cells
     - `top route 3 <2026-12-23-top-route-3.rst>`_
   * - top, fourth pass (cell rows in the channels, H-tree to the tiles, register file keep-out, tile at the head of its chain)
     - top
     - detailed route (five passes, not converging)
     - +0.2 placed, -7.1 after the tree, -303.2 at global route (before repair)
     - -8.7 after the tree, -23,829.2 at global route
     - -70.8 (FF, after the tree), -77.4 at global route
     - 43
     - 98,508 after the first pass, 86,645 after the fourth (router)
     - die 188,495; 28,593 cells at synthesis
     - `top pass 4 <2026-12-24-top-pass-4.rst>`_
   * - top, fifth pass (register files' keep-out as a placement blockage, scan enables repaired after the tree)
     - top
     - detailed route, eleventh pass (route going on at this row's commit)
     - -0.5 placed, -4.6 after the tree, -242.8 at global route (before repair)
     - -4.6 after the tree, -11,572.2 at global route
     - -26.9 (FF, after the tree), -49.5 at global route
     - 0
     - 33,081 after the first pass, 5,128 after the sixth, 1,753 after the eleventh (router)
     - die 188,495; 45,454 cells after the tree
     - `top pass 5 <2026-12-24-top-pass-5.rst>`_
   * - top, sixth pass (cells stepped off the register files, core reset source at the centre of its loads)
     - top
     - detailed route clean; signoff on it without the ECO stage (ECO stage's route not finished)
     - -0.4 placed, -17.4 after the tree, -206.1 at global route (before repair), -304.3 routed (signoff, no ECO)
     - -21.6 after the tree, -7,341.7 at global route
     - -50.1 (FF, after the tree), -51.5 at global route, -58.1 routed (signoff, no ECO)
     - 0
     - 28,273 after the first pass, 0 after the fifteenth (router); signoff drc and lvs pass
     - die 188,495; 45,029 cells after the tree
     - `top pass 6 <2026-12-24-top-pass-6.rst>`_
   * - top, seventh pass (ECO stage routed from a full global route, clock pin slew repair, port skew trim)
     - top
     - signoff checks (whole run killed by the OOM killer; rest run on its own)
     - -150.0 (signoff, ECO stage's route)
     - -3,655
     - -32.6 (FF, signoff), shift -144.8 (SS)
     - 0
     - 1 router violation after 24 passes
     - die 188,495; 49,875 cells
     - `top pass 7 <2026-12-25-top-pass-7.rst>`_
   * - top, eighth pass (touch-up stage: shift-mode hold of the scan inputs, repair on the ECO route's extracted wires, touched nets rerouted)
     - top
     - whole signoff run (``--record``), flat timing
     - -146.8 (signoff)
     - -4,008
     - -31.5 (FF, signoff), shift -27.1 (SS, a functional path)
     - 0
     - 0 router violations after 19 passes (second attempt)
     - die 188,495; 51,137 cells
     - `top pass 8 <2026-12-25-top-pass-8.rst>`_
   * - top, ninth pass (second touch-up round on build top10's route: repair on the extraction alone, sibling clock buffers, cells off rails without a via)
     - top
     - whole signoff run (``--record``), flat timing
     - -142.6 (signoff)
     - -1,877
     - -38.9 (FF, signoff), -12.3 (SS)
     - 0
     - 2 router violations after 24 passes (M2 spacing at u_tile_4's west pins); signoff drc and lvs pass, routing fails on the 2
     - die 188,495; 51,456 cells
     - `top pass 9 <2026-12-25-top-pass-9.rst>`_
   * - top, tenth pass (full pass from the power stage with the ninth pass's flow; ECO stage and touch-up of commit 8bf421b, with the clock balance in touch-up round 1)
     - top
     - whole signoff run (``--record``), flat timing
     - -138.9 (signoff)
     - -731
     - -31.0 (FF, signoff); SS passes
     - 0
     - 1 router violation after the second touch-up round (M2 spacing at u_tile_4's west pins); signoff drc, lvs and ir pass, routing open on the 1
     - die 188,495; 51,124 cells
     - `top pass 10 <2026-12-25-top-pass-10.rst>`_
   * - top, eleventh pass (build top14: dist row bands and leaf clusters of 12 within 20 um; ECO stage and the counted balance of touch-up round 1)
     - top
     - GDS; signoff slack, clocks and electrical (``--only``, not the whole run)
     - -151.9 (signoff)
     - -1,445
     - -77.6 (FF, signoff), -17.4 (SS)
     - 0
     - ECO route 130 violations after 24 passes; both touch-up routes clean
     - die 188,495; 52,691 cells
     - `top pass 11 <2026-12-26-top-pass-11.rst>`_
   * - top, twelfth pass (reset and crossing repairs of commit fe34ca4; tile and top rebuilt from an empty build folder, top with the flow of the eleventh pass)
     - top
     - detailed route, stopped by the end of the session (global route read)
     - -344.1 (global route, hold stage's database)
     - -23,102
     - -216.4 (FF, global route, before the ECO stage's repair)
     - 38 (global route, beside row 3's band)
     - route at 174 violations after 23 passes, stopped; no routed database
     - die 188,495
     - `top pass 12 <2026-12-26-top-pass-12.rst>`_
   * - top, thirteenth pass (the fill register's paths into the core as two-cycle paths, with its proof; flow of the twelfth pass)
     - top
     - whole signoff run (``--record``), flat timing, hand-off
     - -135.8 (signoff)
     - -1,318
     - -15.8 (FF, signoff); SS passes
     - 0
     - route 1 violation after 24 passes; ECO route and both touch-up routes clean; signoff's routing rules all pass (the check failed only on the tenth pass's pending row; with it removed, ``--only routing`` passes)
     - die 188,495; 51,900 cells
     - `top pass 13 <2026-12-26-top-pass-13.rst>`_
   * - top, fourteenth pass (slow tree nets sized and split, far clock pins moved, port register skew trimmed by count, slow pins' drivers sized on the extraction; from the tree stage)
     - top
     - touch-up round 2's edits (its route, the final stage and signoff to follow)
     - -113.3 (ECO route's extraction, before round 1)
     - -4,701
     - -41.7 (FF, same extraction)
     - 0
     - route clean after 14 passes; ECO route 1 violation after 24 passes; round 1's route 1 after 20
     - die 188,495
     - `top pass 14 <2026-12-27-top-pass-14.rst>`_
