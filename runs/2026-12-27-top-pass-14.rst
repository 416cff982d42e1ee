Top, fourteenth pass: slow tree nets, far clock pins and port register skew
===========================================================================

The thirteenth pass laid the reset repairs out, but five clock figures came out worse
than on the tenth pass. Its whole signoff run read port register skew 88.4 ps against
44.4, skew across the hierarchy 327.7 ps at SS, clock pin slew 252.5 ps at TT and 150
slew pins at SS, and flat timing read hold -5.2 ps at SS. Two causes stood behind them.

* Nine registers of the job unit sat on a leaf that spans 318 um. The clock slew repair
  of the ECO stage and of touch-up round 1 hung their sibling buffers on the BUFx8 net
  above that leaf, which then reached 166 um and gave the last of them 686 ps of slew at
  SS, so the nine registers were clocked about 140 ps after the rest.
* The stack's pop response registers in the east strip were clocked late, up to 88.4 ps
  after the mean of all registers, behind ``clkbuf_2_0__f_u_stack/g_rf[0].u_rf.rclk``. That
  BUFx12f at y 182 um drove eight leaf buffers up to 129 um away, 139 ps at SS on
  placement wires, and 254 to 288 ps routed once the ECO stage had hung two siblings on
  it. Nothing after the balance brought the port registers back to the limit.

Most of signoff's slew pins were not clock pins. Of the 150 at SS, 97 were repeater
inputs and 41 were scan enable pins, which the slew passes of the ECO stages read about
three times low on placement wires (a sort scan enable pin 116 ps estimated and 347 ps
extracted, a job unit repeater input 92 and 464 ps behind an INVx4 that drives 48 um).

Repairs
-------

* Tree stage (``cts.tcl``): the far leaf move of commit eea0845, and then every net of a
  built tree whose loads read over 60 ps at SS on placement wires has its driver sized
  up, from BUFx4 to BUFx16f. At the largest size its loads are split in two halves, with
  the driver at the centre of the nearer half and a copy of it, driven from its input, at
  the other, so that every load keeps its depth in the tree (commit 13d3328).
* Clock slew repair of the ECO stage and touch-up round 1 (``clock_siblings.tcl``): the
  input pins of tree buffers are repaired like register pins, a slow register pin first
  joins a leaf of its tree at the same depth within 30 um, and a buffer that keeps the
  first group of its pins moves to that group's centre (commit 13d3328).
* Touch-up round 1 (``port_skew.tcl``): after the counted balance, a counted trim pads
  or unpads the register entries so that the port registers come to the mean of all
  registers. On the thirteenth pass's ECO route it read 65.4 ps before and 49.5 ps after
  (commit 13d3328).
* ECO stage and touch-up rounds (``mend.tcl``): before any edit, the driver of every pin
  over the kit cells' 320 ps slew limit at SS is sized up on the extraction, up to three
  passes. On the thirteenth pass's ECO route 261 nets had such a pin, and 78 after three
  passes (commit 527ea2b).

Flow and inputs
---------------

* Tile: the signed-off tile, unchanged (``build/sbc_tile``, routed at 8 threads).
* Top: ``make top-route NUM_CORES=12`` and then the later targets, with ``-o`` on the
  tile's stamps from ``6_route.stamp`` on, from the tree stage (``5_cts`` reruns because
  ``cts.tcl`` changed; synthesis, floorplan and placement are the thirteenth pass's). The
  flow of commit 527ea2b (06585d5 from touch-up round 2) and the constraints of commit 31b5919.

Tree stage and global route
---------------------------

.. code-block:: text

   [INFO FLW-0207] 208 registers moved to a nearer leaf of their tree; the farthest register beyond 30 um of its own leaf buffer is now 80.6 um from its nearest
   [INFO FLW-0208] tree slew pass 1: 40 nets over 60 ps at SS, 40 drivers sized up, 0 nets split
   [INFO FLW-0208] tree slew pass 3: 31 nets over 60 ps at SS, 4 drivers sized up, 27 nets split
   [INFO FLW-0208] tree slew pass 6: 10 nets over 60 ps at SS, 2 drivers sized up, 8 nets split

.. list-table::
   :header-rows: 1

   * - Stage
     - Thirteenth pass
     - Fourteenth pass
   * - 5_cts, setup SS / hold FF
     - -32.6 / -51.0 ps
     - -19.8 / -31.5 ps
   * - 5_cts, register skew at SS (clk)
     -
     - 72.9 ps
   * - 5_cts, skew with the tiles, SS / FF
     -
     - 87.8 / 70.7 ps
   * - 5_cts, port registers from the mean, SS
     -
     - 31.9 ps at most (stack's gate 27.7 ps wide)
   * - 6_1_grt, setup SS (TNS)
     - -152.3 ps (-1.9 ns)
     - -237.7 ps (-2.8 ns)
   * - 6_1_grt, hold FF (TNS)
     - -109.8 ps (-24.4 ns)
     - -57.7 ps (-16.8 ns)
   * - global route overflow
     - 0
     - 0
   * - worst broadcast at global route
     - -27.3 ps
     - -53.8 ps

The thirteenth pass's own clock report of the tree stage was overwritten by this pass.
A trial of the far leaf move alone on the same placement read register skew 84.4 ps at
SS, skew with the tiles 96.1 ps and the stack's gate 58.5 ps wide, so the sizing and
splitting of slow tree nets gave the rest.

The worst setup path at global route is a tile enable of row 2,
``u_job_in/enable_stage[2][10]`` into ``u_tile_10``, whose SDFHx1 drives 28 fF (355 ps of
slew) and then a NOR2x1 that drives 26.7 fF to the first repeater (334 ps). Setup repair
of the ECO stage runs on the extraction and sizes them.

Route stage
-----------

The detailed route (12 threads) ended clean after 14 passes in 1 hour 20 minutes, where
the thirteenth pass's had one violation left after 24 passes in 1 hour 44 minutes:

.. code-block:: text

   31600 11654 10374 1436 713 384 179 117 20 17 9 5 5 0

.. image:: pictures/top_route_14.png
   :width: 350

On the route stage's extraction, before the ECO stage's repair:

.. code-block:: text

   6_3_before: setup SS WNS -339.0 TNS -29476.2 ps, hold FF WNS -74.9 TNS -15621.2 ps
   setup: u_job_in/enable_stage[2][10] to u_tile_10  -339.0
          u_job_in/enable_stage[2][7] to u_tile_7    -213.6
          reset_job_in to u_job_in/sort_gate_enable  -192.2

The tree stage held its nets under 60 ps on placement wires, but some read about twice
that routed. The west port cluster's ``clkbuf_2_1__f_clock_cluster_clk_port_west_net``
(a BUFx16f at y 188 um) drives leaf buffers 74 um away with 106 ps of slew at SS, and the
registers behind them, the job unit's ``coef_0`` port registers, are clocked 101.7 ps
after the mean of all registers on this extraction. The ECO stage's clock slew repair
splits that net (below).

ECO stage
---------

.. code-block:: text

   [INFO FLW-0211] slew mend: 425 nets with a pin over 320.0 ps, 387 drivers sized up
   [INFO FLW-0211] slew mend: 188 nets with a pin over 320.0 ps, 142 drivers sized up
   [INFO FLW-0211] slew mend: 139 nets with a pin over 320.0 ps, 93 drivers sized up
   [INFO FLW-0209] 0 slow clock pins moved to a leaf buffer of their tree within 30 um
   [INFO FLW-0197] clock slew: 89 pins over 75.0 ps at SS, 8 sibling and 4 leaf buffers added, 10 gates sized up
   [INFO FLW-0175] port register skew after the balance: 81.0 ps at most from the mean
   [INFO FLW-0090] 6_3_balanced: setup SS WNS -161.8 TNS -23382.9 ps, hold FF WNS -84.4 TNS -25181.0 ps
   [INFO FLW-0090] 6_3_repaired: setup SS WNS 5.4 TNS 0.0 ps, hold FF WNS -6.6 TNS -43.8 ps
   [INFO FLW-0090] 6_3_slew: setup SS WNS -194.6 TNS -25265.2 ps, hold FF WNS -82.5 TNS -23859.7 ps

The thirteenth pass's ECO stage found 158 clock pins over 75 ps at SS and added 23
sibling buffers. Seven nets of the upper tree levels had both of their loads slow; their
drivers moved to the centre of the loads, and no sibling was added there. The port
register skew after the balance reads the new sibling nets by wire load. Its worst
register, in the west cluster, is late, so the port skew trim stops at once. Touch-up
round 1 measures the skew again on the ECO route's extraction.

Its detailed route ended after 24 passes in 1 hour 14 minutes with one M2 spacing left at
``u_tile_8``'s west pins, the place where the earlier passes' routes left one or two;
touch-up round 1 routes that net again.

.. code-block:: text

   34029 12616 11747 1714 672 423 248 177 62 59 29 24 14 14 2 1 1 1 1 1 1 1 1 1
   violation type: Metal Spacing  srcs: inst:u_tile_8 net:net1269
   bbox = (58.7390, 240.2100) - (58.7520, 240.2280) on Layer M2

Touch-up round 1
----------------

Round 1 read the ECO route's extraction:

.. code-block:: text

   [INFO FLW-0090] 6_4_before: setup SS WNS -113.3 TNS -4700.5 ps, hold FF WNS -41.7 TNS -7834.2 ps
   [INFO FLW-0175] port register skew before the touch-up: 111.7 ps at most from the mean
   [INFO FLW-0211] slew mend: 185 nets with a pin over 320.0 ps, 177 drivers sized up
   [INFO FLW-0211] slew mend: 79 nets with a pin over 320.0 ps, 67 drivers sized up
   [INFO FLW-0197] clock slew: 29 pins over 75.0 ps at SS, 5 sibling and 0 leaf buffers added, 0 gates sized up
   [INFO FLW-0204] counted balance: target 805.0 ps, 15 padding buffers added, 41 removed, 0 entries late with no padding left
   [INFO FLW-0210] counted port skew trim: 0 padding buffers changed, worst port register 73.1 ps from the mean
   [INFO FLW-0090] 6_4_repaired: setup SS WNS 10.7 TNS 0.0 ps, hold FF WNS 0.1 TNS 0.0 ps

The row-2 tile enables are no longer the worst setup paths. The worst are
``u_stack/drop_pending`` into ``u_counters/stored_seen`` (-113.3 ps) and the job port's
coefficient inputs into ``coef_0`` (-97.0 ps), and the worst hold path ends at
``u_stack/avail[30][1]`` (-41.7 ps). The thirteenth pass read -85.0 and -102.3 ps here.

Port register skew on this extraction, at SS:

.. code-block:: text

   627 port registers, mean of all registers 831.4 ps, 291 further than 44.4 ps from it
   clock_cluster_clk_port_west/A     366  mean  +18.3  from  -14.4 to  +72.9 ps
   clock_cluster_clk_port_east/A      39  mean  +13.5  from  +10.7 to  +18.8 ps
   u_stack/u_stack_gate.u_icg/CLK    222  mean +102.9  from  +96.3 to +111.7 ps

The stack's registers now spread 15.4 ps, against 128.8 ps on the thirteenth pass, but
the whole gate is late. The ECO stage's balance aimed it at 813.4 ps after its clock
slew repair had put sibling buffers on two upper nets of the gate's tree, timed by wire
load, and the ECO route put it at 912.4 ps. Round 1's counted balance takes five padding
buffers from it. The counted trim then reads 73.1 ps, with the west port cluster's late
registers the worst, and taking one buffer from that cluster made its early registers
the worst (90.5 ps), so the trim changed nothing. Both the balance and the trim count
from arrivals measured after round 1's own clock slew repair, which put sibling buffers
on three upper nets of the west cluster's tree and moved the drivers of two more, and
timed those nets by wire load. Measured
that way the cluster's port registers spread from -90.0 to +54.8 ps around the mean at
SS, against -14.4 to +72.9 ps on the extraction before the repair (a run of the same
steps on a copy of the ECO database, without the slew mend).

Touch-up round 2 therefore balances and trims again by count on round 1's extraction,
with padding only (commit 4c5e9b6). Padding at an entry moves all of its registers
together, and the west cluster's port registers spread 87.3 ps on the ECO route, 1.5 ps
under the 88.8 ps window that the limit leaves around the mean, which padding in steps
of about 20 ps at SS seldom centres. Round 2 then
also pads the early leaf buffers of each entry that holds port registers, with the entry
moved by the count of buffers that leaves its worst port register nearest the mean
(commit 06585d5). The same balance, entry trim and leaf trim, run alone on a copy of the
ECO route's database and extraction, read:

.. code-block:: text

   [INFO FLW-0204] counted balance: target 805.0 ps, 15 padding buffers added, 45 removed, 0 entries late with no padding left
   [INFO FLW-0210] counted port skew trim: 1 padding buffers changed, worst port register 46.1 ps from the mean
   [INFO FLW-0212] leaf trim: 15 leaf buffers padded by 24 buffers, worst port register 33.8 ps from the mean, counted

Round 1 ran with the flow of commit 527ea2b, whose round 1 is the same as that of the
later commits, and the pass goes on with ``-o`` on round 1's stamps.

Round 1's detailed route stopped in its third pass (926 violations at 80%) on a pin
without an access point, ``u_job_in/enable_0[8]/SI`` (``DRT-1231``). Its second attempt,
which clears the nets around that pin, ended after 20 passes in 45 minutes with one M1
short between ``clknet_0_u_dist/offset_clock`` and the net of the offset gate's first
padding buffer, which round 2 routes again:

.. code-block:: text

   31662 1277 879 52 25 25 6 1 1 1 1 1 1 1 1 1 1 1 1 1

Touch-up round 2
----------------

Round 2 read round 1's extraction (flow of commit 06585d5):

.. code-block:: text

   [INFO FLW-0090] 6_5_before: setup SS WNS -138.6 TNS -1730.1 ps, hold FF WNS -58.7 TNS -11826.6 ps
   [INFO FLW-0175] port register skew before the touch-up: 65.2 ps at most from the mean
   [INFO FLW-0211] slew mend: 101 nets with a pin over 320.0 ps, 91 drivers sized up
   [INFO FLW-0211] slew mend: 70 nets with a pin over 320.0 ps, 53 drivers sized up
   [INFO FLW-0204] counted balance: target 815.5 ps, 23 padding buffers added, 13 removed, 2 entries late with no padding left
   [INFO FLW-0210] counted port skew trim: 0 padding buffers changed, worst port register 55.5 ps from the mean
   [INFO FLW-0212] leaf trim: 9 leaf buffers padded by 17 buffers, worst port register 35.7 ps from the mean, counted
   [INFO FLW-0090] 6_5_repaired: setup SS WNS 0.7 TNS 0.0 ps, hold FF WNS 0.9 TNS 0.0 ps
   [INFO FLW-0141] 1765 nets touched by the touch-up

Port register skew on round 1's extraction, at SS:

.. code-block:: text

   627 port registers, mean of all registers 841.2 ps, 131 further than 44.4 ps from it
   clock_cluster_clk_port_west/A     366  mean  +16.5  from  -30.6 to  +65.2 ps
   clock_cluster_clk_port_east/A      39  mean  -32.1  from  -34.9 to  -26.9 ps
   u_stack/u_stack_gate.u_icg/CLK    222  mean   +1.4  from   -5.6 to  +10.3 ps

Round 1's balance brought the stack's gate to the mean, and the west cluster's spread is
now 95.8 ps, wider than the window, which the leaf trim narrows (the entry one buffer
earlier, nine early leaves padded). The 35.7 ps is counted, not measured: round 2's
route and the final stage's extraction give the measured figure. Round 2's detailed route
started and was stopped by the session's end.

Not yet run
-----------

Round 2's route, the final stage, GDS and hand-off views, the whole signoff run and the
project's own checks (flat timing, scan, outline, SLVT share, central paths, idle power)
have not been run on this pass, so no figure of the pass is signed off and the thirteenth
pass's stay the top's recorded result. Round 2's edits (``build/falcon_sbc/6_5_edits.odb``)
are kept. ``touchup.tcl`` and ``port_skew.tcl`` changed after round 1's edits only in
what round 2 does, so the pass goes on with ``-o build/falcon_sbc/6_4_edits.stamp`` and
the tile's stamps, and round 2's route starts again from its edits.
