Tile placement at the slow corner
=================================

The first full-size tile went from RTL to detailed placement in one clean run
(``make tile-clean tile-gpl tile-place tile-report tile-abstract``, four
threads, flow and RTL of commit 39e9704). It decided how the tile is
synthesized and that its RTL needs no further pipelining for placement.

Synthesis
---------

We tried the tile with the five plane units and the interval unit kept as
modules through ABC, then flat. Keeping the hierarchy stopped constants and
the shared operand registers from merging across the plane boundaries.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Ideal-wire slack at SS
   * - planes and interval kept
     - 37,226
     - +95.9 ps
   * - flat
     - 29,069
     - +153.4 ps

The flat netlist has 2,754 flops and 7 clock gates in 3,437 um2. It is 21%
above the plan's estimate of 24,000 cells and well inside the limit of 48,000.

Placement
---------

The core is sized from the synthesized area with the scan flops at 58%, which
gives 72.576 by 87.480 um (aspect 1.21). Placed timing is at SS with ideal
clocks, 27 ps of setup uncertainty and 5% derates on cells and nets:

.. code-block:: text

   cells    28373
   flops    2754
   L        28322
   R        51
   SL       0
   utilization_pct 57.4
   wns_ps   31.4
   tns_ps   0.0

The worst path runs from the E8 copy of the ray limits through the E9
interval compare and key select to ``out_key[7]`` (27 cells, 806.2 ps
arrival, 837.6 ps required). The next ones start at the normal scale's sign
and end in the E4 partial sums (+56 ps), and in the E7 normalize shift
(+66 ps).

.. image:: pictures/tile_placed.png
   :width: 300

What was not checked
--------------------

- The clock is ideal. Skew over the seven gated branches will take part of
  the 31 ps, and the views written from this database have no tree latency.
- Hold is not repaired in this flow yet.
- Shift mode is checked for names only; with ``scan_en`` at 1 the timer stops
  the clock at the gates, so the flow cannot time it (signoff times it).
