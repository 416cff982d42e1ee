Top placement on the tile abstract
==================================

The top was synthesized with the tile as a black box (its SS Liberty from the
placed tile), floorplanned as planned and placed with repair
(``make top-synth top-floorplan top-power top-gpl top-place top-report`` with
four threads, in ``build/top_flow/run1`` and then ``run2``). The two runs
differ only in the tile's timing views: run2 reads a copy of the tile's SS
Liberty without its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(below). The flow files
are those of the commit that adds this record; after the run only comments and
the report script changed. It decided that the top needs RTL changes before
its placed timing can meet the goal.

Figures
-------

.. code-block:: text

   cells    33567
   flops    5107
   gates    21
   L        28969
   R        3365
   SL       1207
   slvt_pct 3.6
   die_um   434.160
   wns_ps   -202.1
   tns_ps   -30899.6
   wns_grt_ps -561.1        (run2; run1 -663.0)
   tns_grt_ps -164422.9     (run2)

Synthesis gave 29,336 standard cells (5,077 flops, 21 clock gates), against
the plan's 18,000 and the limit of 54,000. Global routing of the placed top
had no overflow on M2 to M7 (13.3% of the tracks used). The die is 434.16 um
square.

.. image:: pictures/top_placed.png
   :width: 400

The picture shows the staging SRAMs on the west edge, the register files on
the east edge and the standard cells in the west, east and south strips. The
picture script draws the tiles only as their pin grid.

Causes
------

.. list-table::
   :header-rows: 1

   * - Path (run2)
     - Placed slack (ps)
     - After global route (ps)
   * - ``core_reset`` to ``u_job_in/g_staging[4].u_gate.u_icg/ENA``
     - -202
     -
   * - ``u_job_in/record_next_ray[1]`` to ``u_stack/pop_avail[14]``
     - -152
     -
   * - ``u_sort/hit_q10[0]`` to ``u_sort/rank_q11[1][22]``
     - -140
     - -189
   * - ``u_sort/out_valid`` to ``u_counters/dropped[22]``
     - -125
     - -246
   * - staging register to tile 15
     - -79
     - -552
   * - ``u_stack/credit_ray[0]`` to port ``job_credit_ray[0]``
     -
     - -561

- ``core_reset`` reaches the clock gate enables and the rest of the core from
  one flop. Each unit needs its own registered copy.
- The pop availability is computed from a record ray that crosses from the
  west strip to the east strip in the same cycle. It should be produced one
  cycle earlier and registered at the stack.
- The sort's compare and popcount still share E11 (911 ps of cells). A
  separate rank stage takes the latency from 15 to 16, inside the limit of 18.
- One register drives the broadcast coefficients to all 16 tiles. Each tile
  row needs its own copy, as the plan has it.
- ``job_credit_*`` comes from the stack in the east strip and leaves on the
  west edge. It needs a register near the west edge, and the interface
  document must then give the credit one more cycle.
- The event pulses into the counters should be registered.

The tile's Liberty views, written by ``flow/common/abstract.tcl``, give the
clock pin ``min_clock_tree_path`` 0 and ``max_clock_tree_path`` 1990 ps, so
OpenSTA times the tile's clock-to-output at -1845 ps and every tile-to-sort
path shows over 2 ns of false slack (run1's ``central.rpt``). The views must
be written without those arcs before the top's tile-to-sort slack means
anything. run2 used a corrected copy that is not in the repository.

What was not checked
--------------------

- The clock is ideal. Hold, clock skew and the shift mode were not timed.
- The tiles' views come from the placed tile, without a clock tree.
