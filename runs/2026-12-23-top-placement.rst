Top placement on the tile abstract
==================================

The top was synthesized with the tile as a black box (its SS Liberty from the
placed tile), floorplanned as planned and placed with repair
(``make top-synth top-floorplan top-power top-gpl top-place top-report`` with
``BUILD_ROOT=build/top_flow`` renamed ``run1``, four threads). The flow files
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
   wns_grt_ps -663.0
   tns_grt_ps -167679.6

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

- ``core_reset`` reaches the enables of the staging SRAM clock gates and the
  rest of the core from one flop. At placement this gave the worst path
  (-202.1 ps into ``u_job_in/g_staging[4].u_gate.u_icg``). The registered
  reset needs a small tree of register copies, one per strip.
- ``job_credit_valid`` comes from the stack in the east strip and leaves on the
  west edge, so its path crosses the die. With global-route parasitics it
  misses by 663 ps. The credit needs a register near the west edge, and the
  interface document must then give the credit one more cycle.
- The coefficient and offset broadcast from the staging output register to the
  far column of tiles has 620 to 780 ps of wire (``staging to tile 15``,
  -78.7 ps at placement, -529.4 ps at global route). The latency reserve of
  three cycles allows one more register stage between the tile columns, which
  would take the latency from 15 to 16.

The report's table of tile-to-sort paths prints slacks of over 2 ns with
negative cell delays, which cannot be right. We did not use those rows.

What was not checked
--------------------

- The clock is ideal. Hold, clock skew and the shift mode were not timed.
- The tiles' views come from the placed tile, without a clock tree.
