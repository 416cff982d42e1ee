Tile to GDS
===========

The placed tile of flow commit 39e9704 (RTL unchanged since then) was taken
through the clock tree, routing, fill and GDS with ``make tile-cts tile-route
tile-final tile-views`` at eight threads in ``build/sbc_tile``, and then run
through signoff without the function group (``signoff run
signoff/sbc_tile.toml --only logic,timing,layout,decks,project``). This run
decided that the tile can be signed off and gave the top its timing views.

Clock tree
----------

Each of the seven clock gates and the ungated clock gets a tree of its own:
the sinks are split into compact groups of equal count, a buffer drives each
group, and a root buffer near the west clock pin drives the groups. Clock
wires are estimated on M5 before routing. The tree builder of the kit's flow
was not used, because it balances gated against free branches coarsely.
After the tree the functional constraints are read again, setup is repaired at
SS and hold at FF with both corners loaded, with a hold margin of 10 ps inside
and 4 ps at the inputs.

Figures
-------

.. code-block:: text

   stage   cells  SL  util_pct setup_wns_ps hold_wns_ps clk_mean_arrival_SS/FF_ps
   5_cts   30459  17  60.1     +0.1         +4.3        185.1 / 110.6
   final   30956  56  60.6     +16.3        +4.7        179.8 / 107.9

Detailed routing took 10 minutes (eight threads) and ended with 0
violations. The GDS was checked against its DEF via by via
(``reports/7_gds_vias.txt``, ``GDS VIAS PASS``). The same stream with the
LEFs named from another folder also exits 0 but loses most V2 cuts, which the
check then reports.

.. image:: pictures/tile_routed.png
   :width: 300

Signoff
-------

The first signoff run failed equivalence and the RTL check on one register:

.. code-block:: text

   fail registers: 1 of 2754 registers' next states differ from the synthesised netlist: out_hit
   fail setup/func/SS: -0.004344 ns (at least 0), in_coef[254] to coef_q3[254]$_DFF_P_/D

When the flops were stitched again in clock-tree order, three functional loads
of the old chain's last flop were moved with its scan output to the new last
flop. The stitch now moves only the scan input pins. The rebuilt tile passes
every check that was run but ``record``, which needs a recorded run:

.. code-block:: text

   PASS equiv rtl structure crossings placement grid routing power ir drc lvs
        corners parasitics slack clocks electrical sdc constrained exceptions
   setup_slack_func_SS_ns=0.016401   hold_slack_func_FF_ns=0.005034
   clock_latency_ns=0.1798  clock_skew_ns=0.0397  port_skew_ns=0.0231  clock_slew_ps=44.8
   utilisation_pct=60.6  drc_violations=0  ir_drop_pct=0.38  power_mw=11.69

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clock)
     - Routed
   * - Setup WNS at SS (ps)
     - +31.4
     - +16.4
   * - Hold WNS at FF (ps)
     - not repaired
     - +5.0
   * - Cells
     - 28,373
     - 30,956
   * - Utilization
     - 57.4%
     - 60.6%
   * - SLVT share
     - 0%
     - 0.2%

The views for the top (``sbc_tile_{SS,TT,FF}.lib``, one session a corner,
without ``set_driving_cell``) now carry the built tree:
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` are 146.1 and
204.0 ps at SS and 84.9 and 131.5 ps at FF, in place of 0 and 1,990 ps.
Each model was compared with the routed tile's own arcs in that corner (32 of
32 arcs per corner).

Whole run
---------

The tile's configuration then ran all twelve bench runs with ``u_tile_0`` as
its instance (a first whole run with the sustained run alone failed coverage,
81% of branches, and mutants, 17 of 30, for that reason). The whole run
``signoff run signoff/sbc_tile.toml --record -j 8`` on commit 9056dab's
configuration and this layout ends:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 873 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1540 s
   PASS  coverage     3 of 3 items passed, 1545 s
           lines 100 % (96 of 96), branches 100 % (53 of 53)
   PASS  gatesim      24 of 24 items passed, 1586 s
   PASS  mutants      2 of 2 items passed, 1766 s
           all 29 of 30 caught, control 18 of 20 caught
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sbc_tile: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record

runs/signoff.csv holds the figures of that run.

What was not checked
--------------------

- The kit's technology LEF has no antenna rules, so the antenna check has
  nothing to judge (N/A), and no diode was inserted.
- Hold inside the tile has 5 ps of margin; flat timing across the hierarchy
  may read it a few ps worse.
