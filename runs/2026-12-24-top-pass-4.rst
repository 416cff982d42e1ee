Top, fourth pass: repeaters in the channels, an H-tree to the tiles
===================================================================

The third pass left the top with no place for a repeater between the tiles and a
clock tree whose tile wires ran 250 to 420 um over the array unbuffered. Its tile
clock pins arrived from 489 to 909 ps at SS on the global route, and the central
paths spent 400 to 530 ps of cell delay on one hop. This pass changes the floorplan
and the tree at that cause, and keeps everything else.

What changed
------------

* The channels keep their cell rows, cut flush with the tiles. Rows are carved away
  6 um in front of every tile's inputs (full height), 3 um in front of the middle
  third of its outputs, 12 um in front of the register files' pins and 2 um around
  the SRAMs. Every row gets a tap at each end (3,200 endcaps, 2,672 taps; the tap
  check on the floorplan found no row without one).
* ``repair_design`` runs with a maximum wire length of 160 um, and buffers that land
  over a tile are moved to the channel beside it nearest to the pins they drive.
* The tiles hang on an H-tree of ``BUFx16f``: a root in the channel between rows 1
  and 2, the four row gates in the channels between rows 0 and 1 and rows 2 and 3,
  a driver beside each gate, a west and an east branch buffer, and a final buffer
  beside each tile's ``clk`` pin.
* The port registers of each die edge are one cluster with a tree of their own.
  Padding is counted at SS and FF together.
* Each tile heads its core chain, and the shift constraints leave out hold only at
  the named ring crossings (capture rule in the specification).
* The top's synthesis keeps register arrays one flop per element, so the flops keep
  their RTL names.

Two trial builds decided the rest. The first (build ``top4``, the old synthesis and
chain order) gave:

.. code-block:: text

   4_3_timing: WNS 3.2 ps, TNS 0.0 ps
   5_cts: setup SS WNS -13.0 TNS -24.4 ps, hold FF WNS -57.6 TNS -158.6 ps
   6_1_grt: setup SS WNS -734.9 TNS -64494.1 ps, hold FF WNS -696.8 TNS -135941.5 ps
   Total overflow 249 (217 in 8 um of the east strip in front of the register files' keep-out)

The global route undid the tree. A hold path at FF showed why:

.. code-block:: text

     7  147.0   18.2   87.5  172.4 ^ clock_spine_clk_a2/Y (BUFx16f_ASAP7_75t_L)
     1    0.7   28.0  392.0  564.4 ^ clock_pad_clock_cluster_clk_11_A_0/Y (BUFx2_ASAP7_75t_L)
               389.0  129.0  809.4 ^ u_job_in/fill_age[0]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)

Two faults lay behind it:

* The clock nets could route on M2 and M3 (46 and 36 ohm/um against 19 on M5, which
  the tree was estimated on). With the clock nets held to M4 to M7 the tile pins
  moved from 444 ps at placement to 451 to 524 ps at SS on the global route, where
  the third pass had 489 to 909 ps.
* The spine net ``clock_spine_clk_a2`` reached x = 405.6 um, across the die. Repair
  after the tree had cloned the root of cluster 11 twice (``clone_1_clock_cluster_clk_11``
  at the array centre, ``clone_2_...`` in the east strip) to reach three enable
  registers (``row_enable[2]``, ``row_enable[3]``, ``sort_gate_enable``). The tree had
  moved those registers beside their clock gates after the registers were gathered
  into clusters, so cluster 11's tree spanned the die. Registers are now gathered
  after the enable cells have moved, and repair after the tree runs with
  ``-skip_gate_cloning``.

The east strip's overflow came from the sort packing against the new keep-out. One
site of padding on each side of every cell in global placement, as the stock flow has
for this kit, spread it.

The fourth pass
---------------

Build ``top5`` from a clean folder with all of the above (flow of commit 92fd3cd,
eight threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Third pass
     - Fourth pass
   * - synthesis, cells
     - 28,363
     - 28,593
   * - placement, setup at SS (ideal clocks)
     - +2.5 ps
     - +0.2 ps (6,252 repair buffers, 4,241 moved off the tiles)
   * - after the tree, setup SS / hold FF
     - -131.6 / -61.5 ps
     - -7.1 / -70.8 ps (TNS -8.7 / -246.5 ps)
   * - tile clock pins after the tree
     - about 490 ps (SS)
     - 483.3 to 486.1 ps (SS), 326.1 to 328.8 ps (FF)
   * - skew over the top's and tiles' registers after the tree
     - 284.1 ps (SS)
     - 101.9 ps (SS), 78.6 ps (FF)
   * - global route, overflow
     - 0
     - 43
   * - global route before repair, setup SS / hold FF
     - not recorded
     - -303.2 / -77.4 ps

.. image:: pictures/top_placed_4.png

The picture is the placed top: repeaters (blue) in the channels, most of them in the
channel west of tile column 1, where the row broadcasts first turn down.

Repair on global-route wires
----------------------------

The global-route stage then spent 30 minutes in the first iteration of
``repair_design`` without a line of output. A stack trace of the running process
showed the cause:

.. code-block:: text

   #1  grt::FastRouteCore::check2DEdgesUsage()
   #5  grt::GlobalRouter::updateDirtyRoutes(bool)
   #6  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   #7  rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   #8  rsz::RepairDesign::makeRepeater(...)

With global-route parasitics, every repeater that repair places sets off an
incremental global route of its net before the next one. The hold repair of the
third pass, which ran on global-route parasitics the same way, had not ended after
2 hours 45 minutes for the same reason. The stage was stopped, and repair moved out
of the global route: the global-route stage now only routes and reports, hold repair
on global-route wires is off unless ``GRT_HOLD_REPAIR=1``, and slew, setup and hold
are repaired in the ECO stage on the extracted wires of the detailed route, where
the nets that repair changes are estimated from their placement.

Detailed route
--------------

``make top-route`` with ``ROUTE_PASSES=4`` (five passes) at 12 threads took 140
minutes and did not converge:

.. code-block:: text

   pass        1       2       3       4       5
   violations  98,508  90,757  91,601  86,645  85,501

The router's report (at most 10,000 of each type, 41,771 entries) places 40,769
of them in the east strip between x = 400 and 413 um, the 18 um between the
tile array and the register files' new 12 um keep-out, from y = 120 to 300 um,
the height of the register file column. Their nets are the sort's (72,565
references to ``u_sort`` nets against 4,341 to ``u_stack``), not the register
files' pins:

.. code-block:: text

   Short M2 3,951   EolKeepOut M4 3,441   Short M3 2,767   CutSpacingTable V3 2,720
   CutSpacingTable V4 2,623   Metal Spacing M3 2,579   EndOfLine M3 2,353

The keep-out cleared the register files' pins, where the third pass failed, but
it took 12 of the 30 um that the sort had beside the column, and the sort, whose
compare network is wire-bound, is now too dense there to route. The channels,
the H-tree and the west strip route nearly clean (19 entries over the tiles, 94
in the west strip). The global route did not show this: it overflowed 43 times
in all. Giving the sort room is the next step, judged by the router's first
pass: spreading it over the full height of the east strip, where it is 40 um
wide above and below the column, or a shallower keep-out where the pins allow.

The ECO stage was not run on this route, because the route is far from clean
and the session had no time for its global and detailed route. The final stage
was run on the route as it is (``6_route.odb`` copied to ``6_3_eco.odb`` by hand)
for the timing and clock figures below.

Timing and checks on the routed fourth pass
-------------------------------------------

The final stage's report on extracted wires (flow of commit af569eb):

.. code-block:: text

   final: setup SS WNS -346.7 TNS -83960.7 ps, hold FF WNS -79.4 TNS -21495.2 ps
   SS clk registers 6013 latency min 586.7 mean 753.2 max 851.9 skew 265.2 ps
   FF clk registers 6013 latency min 370.0 mean 487.5 max 566.5 skew 196.5 ps
   tile clock pins 526.5 to 589.1 ps at SS, 371.0 to 423.5 ps at FF

``signoff run signoff/falcon_sbc.toml --only equiv,rtl,slack,clocks,electrical,crossings``
(24 minutes, ``-j 10``; the build folder of this pass was linked in as
``build/falcon_sbc``, no GDS). Equiv and rtl pass every item on the routed netlist,
so their pending rows were removed; they failed only because those rows were still
there:

.. code-block:: text

   FAIL  equiv        6 of 7  fail pending/macros: nothing fails under the pending row
   FAIL  rtl          6 of 7  fail pending/*: nothing fails under the pending row
   PASS  crossings    8 of 8
   OPEN  slack        24 of 39  setup/func/SS -346.7 ps (1291), hold/func/FF -79.4 ps (1018),
                                hold/func/SS -54.3 ps, hold/shift/SS -54.3 ps (third pass -620.9)
   OPEN  clocks       17 of 22  port skew 160.8 / 134.6 / 117.5 ps at SS / TT / FF (limit 44.4),
                                clock slew 323.7 ps at TT (u_fill/held_data[254] CLK)
   OPEN  electrical   0 of 13   2,101 slew pins at SS, worst 2.147 ns at u_job_in/sort_gate_enable SE

The worst slew pins are the scan enables of the gate-enable registers that the tree
moves beside their clock gates after the scan enable has been buffered, so their
scan-enable wires run hundreds of microns unrepeated. Routing, drc, lvs and ir
were not run on this route.

Ten worst central paths at SS (``make central-paths`` on this pass's final
database and extraction, slack, launch, cell delay and wire delay in ps):

.. code-block:: text

   GROUP staging   10 paths, worst slack   333.1 ps
   GROUP broadcast 10 paths, worst slack  -289.0 ps
   GROUP results   10 paths, worst slack   140.7 ps
   GROUP sort      10 paths, worst slack  -278.4 ps
    1 broadcast  -289.0   898.6   431.3   349.7  u_dist/tile_offset[281] -> u_tile_3/in_offset[41]
    2 sort       -278.4   685.5   979.1    82.0  u_sort/rank_q12[9][1] -> u_sort/out_record[70]
    3 broadcast  -274.7   863.4   528.2   217.3  u_job_in/enable_stage[2][7] -> u_tile_7/in_valid
    4 broadcast  -272.7   910.9   603.6   205.9  u_dist/tile_offset[1123] -> u_tile_14/in_offset[3]

The tile results into the sort now pass (third pass -81.5 ps). The broadcasts miss
because their registers are clocked at about 900 ps and the tiles' at 527 to 589 ps
plus their 146 ps of insertion: the routed clock, not the repeated wire, sets
them. The sort's own paths miss where it is packed against the keep-out.

.. image:: pictures/top_routed_4.png

Not done in this pass: the ECO stage (clock balance and repair on extracted wires),
GDS, drc, lvs, ir, the rest of the signoff run, flat timing, scan shift on the
routed chains and the idle-power run.
