Top on the routed tile: placement, clock tree and routing
=========================================================

The frozen RTL (64b8c9c) was synthesized, placed and given a clock tree with
the repository's top flow in ``build/falcon_sbc``, on the views of the routed
tile. Placement and the clock tree ran with the flow files of commit 71455ef.
Global and detailed routing, fill and GDS then ran from that clock-tree
database with the stage scripts as committed with this record (``make
top-final -o build/falcon_sbc/5_cts.odb``, eight threads).

Placement
---------

.. code-block:: text

   synthesis  28,363 standard cells, 16 tiles, 10 macros
   4_2_design WNS -163.8 ps  TNS -303.9 ps
   4_3_timing WNS  +17.0 ps  TNS 0        (SS, ideal clocks)

The first placement of 29fce0b on these views had missed by -135.1 ps, all
on one net: ``core_reset`` from the south strip to the reset pins of all 16
tiles, unrepeated over the array (1,540 ps of slew at ``u_tile_12/rst``).
Commit 64b8c9c gives each tile row its own copy, and the floorplan puts the
reset copies into the region of the unit that they serve.

Clock tree
----------

The tree is built by ``flow/falcon_sbc/clock.tcl``: a ring of repeaters in the
strips around the array, clusters of port registers fed from the ring, one
driver for each tile in the west strip, and pads that hold each gate's
branch to the tiles' insertion delay. The tile's clock pins are fed about
146 ps (SS) ahead of the top's registers, so that the tiles' registers line up
with them.

.. code-block:: text

   clk      registers  6013  latency min  657.8 mean  692.4 max  715.0  skew  57.2 ps
   clk      with the tiles: latency  653.0 to  730.5, skew  77.5 ps
   mem_clk  registers   268  latency min  686.8 mean  699.2 max  746.0  skew  59.2 ps
   ring_clk registers   163  latency min  130.0 mean  133.6 max  142.2  skew  12.3 ps
   5_1_tree: setup SS WNS -237.4 TNS -2459.1 ps, hold FF WNS -87.5 TNS -40125.2 ps
   5_cts:    setup SS WNS -107.6 TNS -213.0 ps, hold FF WNS -64.7 TNS -71.0 ps

These figures rest on placement estimates of the wires. The worst setup path
is the job valid bit into ``u_tile_11/in_valid`` (-107.6 ps), over a 320 ps
unrepeated wire of the valid broadcast; the worst hold path is
``pop_ray[4]`` into a register-file read address (-64.7 ps at FF).

Global route
------------

The resistance-aware router, which had taken a tile output to the sort from
-304 to -62 ps on the top of 29fce0b, ran over 30 minutes on this top's
overflow iterations (three minutes each) with a layer adjustment of 0.25 and
again with none, and was stopped both times. The plain router ended in
11 minutes with no overflow:

.. code-block:: text

   M2  15.07%  M3 18.17%  M4 14.17%  M5 15.90%  M6 18.17%  M7 5.35%   overflow 0
   6_1_grt: setup SS WNS -605.4 TNS -17289.6 ps, hold FF WNS -185.4 TNS -29856.9 ps

Setup repair on the global-route wires took the top from -507.9 ps to
-305.8 ps (TNS -543.0 ps), with three endpoints left, all at the sort root
gate's enable (``u_sort_gate.u_icg/ENA``). Hold repair at FF then found 1,889
endpoints (worst -187.1 ps at ``u_sort/key_q10[1][80]``, a tile output into
the sort) and had not finished its first pass after 45 minutes:

.. code-block:: text

   final |  148 |  500 |  20 | 0 | 8 | -0.0% | -305.823 | -543.0 | -543.0 | 3 | u_sort_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1889 endpoints with hold violations.
       0 |    0 |    0 |   0 | +0.0% | -187.092 | -38412.012 | u_sort/key_q10[1][80]$_DFF_P_/D

To reach a first detailed route, the clock-tree database was also routed
globally without repair (7 minutes, no overflow, 14.1% of the tracks) and
given to the detailed router at six threads. After 15 minutes its first pass
stood at 10% with 8,117 open violations, a pace of over two hours for that
pass alone, and both runs were stopped at the end of the session.

This tree was balanced at SS only. At FF the top's registers and the
tiles' registers spread over 125 ps (placement estimate), and the hold misses
from the tiles into the sort are of that size. The clock tree scripts
committed after this run balance both corners. Detailed routing, GDS and the top's signoff run
were not reached.

What was not checked
--------------------

- After this run the clock tree scripts were changed to balance SS and FF
  together (top registers 49 and 38 ps apart at SS and FF on a trial, against
  57 and 87 ps here, for about 150 ps more latency). That version ran only in
  a trial folder, without repair or routing. A rebuild of the clock tree from
  the committed files therefore gives a different tree from the one routed
  here.
- The tiles' clock stubs across the array are estimated on M5 when the tree is
  balanced, and were not balanced again on routed wires.
