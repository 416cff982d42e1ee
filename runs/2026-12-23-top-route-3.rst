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
