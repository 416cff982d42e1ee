Top, third pass: the sort spread over the east strip, a global route with room
===============================================================================

Both levels were built again from a clean build folder on a new machine, from the
frozen RTL (64b8c9c). The tile (``make tile-final tile-views``, eight threads) came
out as before: 30,956 cells, setup +16.3 ps at SS, hold +4.7 ps at FF, and its whole
signoff run gave SIGNOFF PASS with the same figures as runs/signoff.csv (setup
0.016401 ns, hold 0.005034 ns), so the file was left unchanged.

The top was first rebuilt with the flow of the second pass (commit 424d014, eight
threads): placement +18.0 ps, after the tree -127.6 ps setup and -42.0 ps hold at FF,
the same figures as that pass. Its global route with no layer adjustment ended with
no overflow, at -264.6 ps setup and -171.4 ps hold after repair.

Cause of the routing violations
-------------------------------

A trial global route of that placement with a quarter of M2 to M7 held back
(``scripts/grt_trial.tcl``, three overflow iterations) shows where the detailed
router runs out of room. ``scripts/congestion_regions.py`` sums its overflow by
floorplan region:

.. code-block:: text

   region                 direction   density 0.55   density 0.35
   east strip             horizontal      5760              85
   over tile column 0     horizontal      2766            2866
   east strip             vertical        1625              49
   west strip             vertical        1319            1606
   SRAM column            vertical         624             590
   total                                 13866            6820

Cell area by 20 um of the east strip's height showed why: the placer, at a target
density of 0.55, packed the sort into 60 um of the strip's 394 um (375 um2 in a bin
of 640 um2, 59%), and left the rest of the strip nearly empty. The strips are used to
about a quarter on average. At a target density of 0.35 the sort spreads from 120 to
320 um (at most 200 um2 a bin) and the east strip's overflow is gone. The rest lies
at the west edge of the first tile column, where the wires from the west strip climb
to M6 to cross the array, and in the west strip itself.

Holding back a quarter of M2 to M5 and a tenth of M6 and M7, the global route of the
spread placement did not converge in 30 iterations (over an hour; the router then
dropped the clock nets' spacing rule and began again, and the run was stopped). With
0.15 on M2 to M5 and none on M6 and M7, which carry no pins and are the only layers
over the tiles, it ended without overflow in 10 iterations (15 minutes).

Hold on the global route
------------------------

The tree is balanced on placement wires. On the global route the tile clock wires
over the array are faster, the tiles launch early, and their outputs miss hold at
the sort. Hold is now repaired on the global-route wires in a stage of its own
(``make top-hold``, ``flow/falcon_sbc/hold.tcl``). On the rebuilt top of the second
pass's flow it took 11 minutes and 2,359 buffers:

.. code-block:: text

   6_2_before: setup SS WNS -264.6 TNS -743.4 ps, hold FF WNS -171.4 TNS -27143.0 ps
   6_2_hold:   setup SS WNS -247.0 TNS -1868.8 ps, hold FF WNS  -57.5 TNS  -1970.1 ps

A second balance of the tree on global-route wires was tried there first. Its passes
added and removed padding as planned, and its fifth pass stopped with EST-0104
(inconsistent parasitics state) after a padding buffer was removed inside an
incremental global route. It was left out.

Second pass's flow, routed as a fallback
----------------------------------------

The rebuilt top of the second pass's flow, with hold repaired as above, was routed
with ``ROUTE_PASSES=1`` (two passes) at eight threads while the new placement went
through its global route. It is no better than before: 178,268 violations after the
first pass (48 minutes) and 165,152 after the second (86 minutes in all), where the
second pass's route at 14 threads had left 133,217.

The spread placement, routed
----------------------------

The top with the new placement density went through ``make top-cts top-grt`` (eight
and four threads) and then ``make top-route`` with ``GRT_HOLD_REPAIR=0
ROUTE_PASSES=4`` at 14 threads. Its hold stage on the global route found 3,535
endpoints (worst -231.5 ps, the stitched scan input of ``u_tile_7``) and had not
ended after 35 minutes, so the route was taken from the global route without it.
The repair was left running beside the route and was stopped after 2 hours 45
minutes, still in its first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass's flow, rebuilt
     - Spread placement
   * - placement, setup at SS (ideal clocks)
     - +18.0 ps
     - +2.5 ps
   * - after the tree, setup SS / hold FF
     - -127.6 / -42.0 ps
     - -131.6 / -61.5 ps
   * - global route, overflow
     - 0 (no adjustment)
     - 0 (0.15 on M2 to M5)
   * - global route after repair, setup SS / hold FF
     - -264.6 / -171.4 ps
     - -305.2 / -231.5 ps
   * - detailed route, violations after the first pass
     - 178,268
     - 52,626
   * - detailed route, violations at the end
     - 165,152 (2 passes, 8 threads, 86 min)
     - 33,049 (5 passes, 14 threads, 87 min)
   * - final, setup SS / hold FF (flow report, 47 drivers unannotated)
     -
     - -307.8 / -169.9 ps
   * - cells, SLVT share of the top's own cells
     -
     - 39,757, 1.9%

The router's passes went 52,626, 38,384, 39,813, 34,702 and 33,049, so more passes
on these guides would gain little. Its report (at most 10,000 of each type) places
28,320 of its 28,457 entries in the east strip, and nearly all of them in the 8 um
beside the register file column (x 416 to 425 um, y 140 to 260 um):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1316      0   1002      0    159      0     97      0
   EOL                  0    752      0   1068      0    744      0    381      0     73      0     53
   Metal Spacing       18    600      0   1110      0    349      0    319      0     69      0     53
   Short                0   3232    290   3351     71   1945     98    962     25    232     13     69
   eolKeepOut           0   3141      0   3643      0   4953      0   2292      0    398      0    165

Each register file has 212 pins on M4 along its west edge, one on every third M4
track, and only its 2 um halo lies between them and the rows, where the stack
logic stands at full density. The west strip, which held a third of the violations
before, now has 125. The next step is a keep-out of standard cells several microns
deep in front of the register files' pins, judged again by the router's first pass.

The global route of the spread placement also made the clock worse. The tile clock
pins arrive from 488.7 to 908.7 ps at SS (``u_tile_7`` alone at 908.7; the others
within 250 ps), against 479.2 to 561.6 ps on the second pass's global route, and the
clock reaches the tiles' registers from 634.9 to 1,112.7 ps. Why the clock net of
``u_tile_7`` is slow on this global route was not traced.

.. image:: pictures/top_routed_3.png
