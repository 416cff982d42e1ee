Top, twelfth pass: the reset and crossing repairs, rebuilt from a clean build folder
====================================================================================

This pass lays out the top once with three repairs of commit fe34ca4: every fill
that the port accepts is now written (the fill tracking and the staging write stay
out of reset until ``fill_ready`` has fallen), the core reset's first plain flop
drives only the second (a third plain flop, with the ready registers and every
reset copy loaded from the settled second), and the functional constraints add the
50 ps pin offset between ``clk`` and ``mem_clk`` to the uncertainty of every path
between the two clocks (77 ps setup, 58 ps hold). The machine was new, so the build
folder started empty and both levels were rebuilt from the checkout.

Flow and inputs
---------------

* Tile: ``make tile-final tile-views NUM_CORES=8`` in ``build/sbc_tile``, the thread
  count of the signed-off tile (20 minutes).
* Top: ``make top-final NUM_CORES=12`` in ``build/falcon_sbc`` with ``-o`` on the
  tile's stamps from ``6_route.stamp`` on, because the route stamps record the
  thread count and would otherwise rebuild the tile's route at 12 threads. The flow
  is that of the eleventh pass (dist row bands, leaf clusters, counted balance) with
  the placement change of fe34ca4. Synthesis, floorplan and power grid took 7
  minutes. A first ``make top-final NUM_CORES=12`` without the ``-o`` started the
  tile's route again at 12 threads and was stopped within a minute, before that
  route wrote anything.

A first placement run stopped at the new check:

.. code-block:: text

   [ERROR FLW-0205] reset source core_reset_early$_DFF_P_ is driven by SDFHx1_ASAP7_75t_L, not a flop

The check matched ``DFF`` in the master's name, and the first plain flop had already
become a scan flop (``SDFH``). It now matches the kit's flop names by their prefix,
and the rerun moved both flops together:

.. code-block:: text

   [INFO FLW-0153] core_reset_early$_DFF_P_, core_reset_stage\[0\]$_DFF_P_ and 3 buffers moved from (142.9, 46.5) to (222.9, 179.0) um, centre of 14 loads

Tile
----

The tile rebuilt to the same figures as its signed-off build, and its whole signoff
run (``signoff run signoff/sbc_tile.toml -j 3``, with the repaired testbench, which
tests the tile through the top) signs it off again, every recorded figure within the
run table's:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1729 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=29069 die_area_um2=6699.3 ... power_mw=11.692 period_ns=0.8888 setup_slack_ns=0.016401 hold_slack_ns=0.005034 ...
   SIGNOFF PASS sbc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A first whole run of the tile, started while the testbench was being changed, failed
its gatesim, power and ir checks on a bench that did not compile at that moment; the
run above is the second, on the committed bench.

Top stages
----------

.. code-block:: text

   scan chains:   16 core chains of 375 to 376 top flops behind each tile, 268 flops on mem_clk, 161 on ring_clk
   4_1_global:    WNS -910.5 TNS -96012.9 ps   (before repair)
   4_2_design:    WNS -94.5 TNS -3295.6 ps
   4_3_timing:    WNS 2.3 TNS 0.0 ps
   5_1_tree:      setup SS WNS -572.8 TNS -7771.7 ps, hold FF WNS -104.3 TNS -93081.7 ps
   5_cts:         setup SS WNS -32.6 TNS -37.2 ps, hold FF WNS -51.0 TNS -748.0 ps
   6_1_grt:       setup SS WNS -344.1 TNS -22413.9 ps, hold FF WNS -216.4 TNS -41462.5 ps
   broadcast:     worst setup -125.8 ps at SS, u_dist/tile_coef[814] to u_tile_15/in_coef[46]
   6_2_hold:      unchanged (hold is repaired by the ECO stage on the routed wires)

The clock tree's balance took four passes (target 709.7 ps, 435 + 106 + 2 padding
buffers, 16 removed). The global-route figures are read from the hold stage's
database (``report_checks`` at FF and SS on the global-route parasitics), and the
crossing paths between ``clk`` and ``mem_clk`` stand out with the offset in place:

.. code-block:: text

   setup SS, group clk (mem_clk launch):
   u_job_in/g_staging[0].u_ram.u_macro/wd_in[129] (fakeram7_64x256) 1521.42 1865.55 -344.13 (VIOLATED)
   u_job_in/g_staging[0].u_ram.u_macro/wd_in[167] (fakeram7_64x256) 1521.42 1791.09 -269.67 (VIOLATED)
   u_job_in/g_staging[4].u_ram.u_macro/addr_in[1] (fakeram7_64x256) 1496.44 1779.60 -283.16 (VIOLATED)
   u_stack/incoming_ray[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)            1514.33 1789.94 -275.61 (VIOLATED)
   hold FF, group clk:
   u_job_in/sort_tag[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)             801.92  585.51 -216.41 (VIOLATED)
   u_job_in/fill_reset$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                606.13  547.53  -58.60 (VIOLATED)
   u_job_in/fill_seen$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)              606.22  554.37  -51.85 (VIOLATED)

The worst setup endpoint is the fill word into the staging write data: ``held_data``
is launched at a ``mem_clk`` edge, crosses the west strip to the five staging SRAMs
and now carries 77 ps of setup uncertainty. The path is timed as one ``clk`` cycle,
although the write that uses it comes two ``clk`` edges after the launch at the
earliest (``fill_seen`` takes the toggle one edge after it). A two-cycle setup
exception on it would need its own proof or bench assertion and is not made in this
pass. The worst hold endpoints at global route are scan and data inputs of the job
unit's tag registers (``sort_tag``, ``record_next_ray``), not crossing paths, and their
clock arrivals were not read in this pass. The new crossing flops (``fill_reset``, ``fill_seen``) miss hold
by about the 50 ps of the offset, which the ECO stage's hold repair is to add.

Two signoff checks that need no routed top ran on this pass's databases:
``signoff run --early build/falcon_sbc/4_place.odb`` passes lock, placement,
constrained, exceptions and sdc (22 of 22 items, with the offset's uncertainties
read), and ``--only size`` passes on 28,549 synthesized cells. ``--only crossings``
could not run, because it reads the final database.

Route stage
-----------

The detailed route (12 threads) counted these violations after each pass. It ended
23 passes in 3 hours 56 minutes and was stopped in the next by the end of the session,
so this pass has no routed database. Several passes ran on one thread for most of their
time, the eighteenth for about 34 minutes:

.. code-block:: text

   31950 11460 10727 2776 1969 1636 1482 1408 1159 972 661 553 459 395 388 346 346 1152 392 324 283 193 174 ...

The global route had ended with congestion (``GRT-0115``), a total overflow of 38
in 14 report entries, 13 of them within 4 um of (34, 373) um: the west strip beside
tile row 3's band, where the eleventh pass's ECO route left 98 of its 130
violations. The detailed route's violations gathered at the same spot: 275 of the 283
after its twentieth pass lay within x 33 to 37 um and y 369 to 375 um, shorts and
spacings on M2 between the staging read data of ``g_staging[4]`` (``staging_data[1024]``
and up), the fill register's word and hold buffers of the fill and job units. That
corner of the fourth staging SRAM's pin edge held 250 cells, most of them ``BUFx2``
hold buffers of the fill and job units. Of the 8,860 hold buffers in the database,
1,704 stood in the buffer tree of the fill word (``held_data``) on its way to the 1,280
staging write data pins, where the offset adds 58 ps of hold uncertainty to the SRAMs'
own 50 ps hold time. The thirteenth pass times that word as the two-cycle path that it
is and starts again from the floorplan. The route stage of the eleventh pass, at 3 threads, ended with 4
violations after 25 passes. The stages after the route (ECO, both touch-up rounds, final) and the signoff
run of the top follow from ``build/falcon_sbc`` once the route ends, since each stage's
stamp is written only when the stage has ended.

Picture
-------

``runs/pictures/top_placed_12.png`` is the hold stage's database (placed, tree built,
before the detailed route), drawn by ``flow/common/picture.py``.

What the pass leaves
--------------------

* The route (stopped after 23 passes at 174 violations), the ECO stage, both touch-up
  rounds, the final stage and GDS of the top. The thirteenth pass replaces this one.
* The whole signoff run of the top with the repairs, and with it flat timing, skew
  across the hierarchy, the scan checks, the central paths, idle power and the
  hand-off views. Until it runs, the README's figures of the top stay those of the
  tenth pass, on the RTL and constraints before the repairs.
* The fill word's path into the staging write data, the worst setup endpoint at
  global route with the 50 ps offset (-344.1 ps), and the question whether its
  write two ``clk`` edges after the launch earns a two-cycle exception with a bench
  assertion.
* The placement stage's new checks (``FLW-0205``, ``FLW-0206``) had not been seen
  to fail on a bad input in this pass (both were since, see the thirteenth pass's
  record). ``FLW-0205`` fired once, on a good input, through the name
  match fixed above.
* The thread count: ``make signoff`` gives one ``NUM_CORES`` to both levels, and the
  tile's route stamps record 8 threads, so a whole ``make signoff`` at 12 threads
  would route the tile again at 12. This pass ran the two levels by their own
  targets instead.
