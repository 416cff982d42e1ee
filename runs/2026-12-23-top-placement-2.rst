Top placement after the pipeline change
=======================================

The top of commit 29fce0b (split sort stage, credit register at the west edge,
reset and broadcast copies, registered counter events) was synthesized,
floorplanned and placed with the repository's top flow (``make top-synth
top-floorplan top-power top-gpl top-place top-report``, four threads) in a
build folder of its own. The tile's views were the placed tile's SS and FF
Liberty with the false ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
removed by a script run outside the repository, the same correction as run2 of
the first top placement. The clock is ideal. This run decided that the RTL
changes meet the placement goal, and that the wires across the tile array need
a different repair before routing.

Figures
-------

.. code-block:: text

   cells    31669        (placed, standard cells)
   flops    6466
   gates    21
   L        28861
   R        2774
   SL       8
   utilization_pct 65.2  (cells, taps and macros over the core)
   slvt_pct 0.0
   die_um   434.160
   wns_ps   17.4
   tns_ps   0.0
   wns_grt_ps -338.0
   tns_grt_ps -6072.0

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (run2)
     - This run
   * - Placed WNS (ps)
     - -202.1
     - +17.4
   * - Placed TNS (ps)
     - -30,899.6
     - 0
   * - WNS at global route (ps)
     - -561.1
     - -338.0
   * - Flops
     - 5,107
     - 6,466

.. image:: pictures/top_placed_2.png
   :width: 400

The worst placed paths:

.. code-block:: text

   17.4  u_job_in/valid_stage[2]       -> u_tile_15
   24.8  u_stack/g_rf[0].u_rf.raddr_in[3] -> u_stack/g_rf[0].u_rf.u_macro
   24.9  core_reset                    -> u_tile_12
   33.9  u_sort/count_q12[3]           -> u_sort/out_record[247]

Global route
------------

Global routing had no overflow. With its parasitics two tile-to-sort paths
fail:

.. code-block:: text

   tile 4 to sort   -304.0   wire 644.5   cell 480.3   u_tile_4 -> u_sort/key_q10[0][58]
   tile 8 to sort   -276.3   wire 618.8   cell 478.5   u_tile_8 -> u_sort/key_q10[1][1]

     1   28.9  129.6  129.6 ^ u_tile_4/out_key[10] (sbc_tile)
     1   81.8  142.0  271.6 ^ wire2457/Y (BUFx16f_ASAP7_75t_R)
     1    2.0  852.7 1124.3 ^ wire2456/Y (BUFx16f_ASAP7_75t_R)

Electrical repair put a repeater (``wire2457``) just east of the output pins
of tile 4, inside the array. The array has no rows, so the flow moves such
cells to the nearest edge of the array. For a tile of the west column that is
the west strip (x = 55.4 um), and the net then runs 80 um back west and
340 um east to the next repeater (x = 395.2 um) with nothing in between.
The fix belongs to the routing stage of the top: move a repeater out of the
array towards the pins that it connects rather than to the nearest edge, and
keep the long nets over the array on M6 and M7.

What was not checked
--------------------

- The clock is ideal, and hold and the shift mode were not timed.
- The tile's views come from the placed tile with its clock arcs removed by
  hand. The repository's flow will read the views of the routed tile.
