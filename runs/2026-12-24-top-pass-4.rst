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
