Top, thirteenth pass: the fill register timed as two-cycle paths
================================================================

The twelfth pass stalled in its detailed route at the pin corner of the fourth
staging SRAM (``g_staging[4]``, x 33 to 37 um, y 369 to 375 um), where the global
route had overflowed and hold buffers of the fill and job units crowded the west
strip. The 50 ps pin offset between ``clk`` and ``mem_clk`` had put 58 ps of hold
uncertainty on every path of the fill register into the staging SRAMs, besides
their own 50 ps hold time, and the fill word's buffer tree alone held 1,704 hold
buffers. The same paths gave the worst setup endpoint (-344.1 ps, the fill word
into the staging write data).

The fill register (``held_slot``, ``held_plane``, ``held_data``) is used only by the
staging write. A fill accepted at ``mem_clk`` edge M is written at ``clk`` edge M+2 at
the earliest, and the fill before it is written by M-1, so no staging write happens
at M or M+1 and every use of the register is masked there. The functional
constraints of commit 31b5919 give its paths into the core two ``clk`` periods for
setup, keep their hold at the launch edge, and check hold into the staging SRAMs
and their clock gates against M-1. The shift constraints drop the hold check into
those pins. ``make formal`` proves the premise on the RTL (``abc pdr``, 14 s) and finds
a counterexample on a copy of ``sbc_job_in`` that writes one edge early:

.. code-block:: text

   staging_write_prove: engine_0 (abc pdr) returned PASS
   staging_write_cover: reached cover statement ... step 111   (write at M+2)
   staging_write_cover: reached cover statement ... step 123   (write at M-1)
   faulty copy: failed assertion ... staging_write_check.sv:186.7-186.53 step 113, DONE (FAIL, rc=2)

An assertion in the testbench was tried first and given up: the design check fails
a bench that reaches inside the design (``bench/inside``), and the netlist runs of
the same bench have no such names. Run on that trial bench, the assertion held in
all twelve runs on the RTL and fired in eleven of them on the faulty copy; the
unchanged bench, whose staging scoreboard follows the write edge at the ports,
failed six of its twelve runs on a copy that only writes one edge early.

A first run with the exception on the fill word alone reached global route with no
overflow, setup -191.6 ps and hold -84.3 ps, and its worst crossing paths were
``held_plane`` and ``held_slot`` into the fourth staging SRAM and its clock gate (-154.3
and -130.1 ps). The same premise covers them, so the exception took in the whole
register, and this pass started again from the floorplan with it.

Flow and inputs
---------------

* Tile: the signed-off tile of the twelfth pass, unchanged (``build/sbc_tile``, routed
  at 8 threads).
* Top: ``make top-final NUM_CORES=12`` with ``-o`` on the tile's stamps from
  ``6_route.stamp`` on, from the floorplan (synthesis does not read the constraints
  and was kept). Flow of the twelfth pass, constraints of commit 31b5919. The tree
  stage's far leaf move (below) came later, so the pass goes on with ``-o
  build/falcon_sbc/5_cts.stamp`` as well, which keeps its own tree.

``signoff run --early build/falcon_sbc/4_place.odb`` passes lock, placement,
constrained, exceptions and sdc (22 of 22 items). Its exceptions check notes that the
three multicycle paths need the project's proof, which ``make formal`` gives.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Twelfth pass
     - Thirteenth pass
   * - 4_3_timing, setup SS
     - +2.3 ps
     - +2.3 ps
   * - 5_1_tree, hold FF
     - -104.3 ps
     - -76.4 ps
   * - 5_cts, setup SS / hold FF
     - -32.6 / -51.0 ps
     - -32.6 / -51.0 ps
   * - 6_1_grt, setup SS (TNS)
     - -344.1 ps (-22.4 ns)
     - -152.3 ps (-1.9 ns)
   * - 6_1_grt, hold FF (TNS)
     - -216.4 ps (-41.5 ns)
     - -109.8 ps (-24.4 ns)
   * - global route overflow
     - 38
     - 0
   * - worst broadcast at global route
     - -125.8 ps
     - -27.3 ps
   * - hold buffers in the hold stage's database
     - 8,860
     - 7,123

The worst setup endpoints at global route are the tile enables of
``u_tile_10`` and ``u_tile_11`` (-152.3 and -141.7 ps) and the staging clock gates'
enables from ``event_job`` (-114.9 ps). No fill register path is among them. The worst
hold endpoints are the job port's inputs into the job register (``job_tmin``,
``job_tmax``, -109.8 ps at FF), which the ECO stage repairs on the routed wires.

Route stage
-----------

The detailed route (12 threads) ended its 24 passes in 1 hour 44 minutes with one
violation, where the twelfth pass's had 174 left after 23 passes in 3 hours 56
minutes. Its passes after the third took 2 to 8 minutes each:

.. code-block:: text

   31607 11331 10282 1499 600 286 162 114 52 49 12 11 11 2 2 2 1 1 1 1 1 1 1 1
   violation type: Metal Spacing  srcs: net:tile_coef\[402\] inst:u_tile_4
   bbox = (58.7390, 139.5000) - (58.7520, 139.5180) on Layer M2

The one left is an M2 spacing at ``u_tile_4``'s west pins, the place where every
route since the seventh pass left one or two; the ECO stage routes again. On the
route stage's extraction, before the ECO stage's repair:

.. code-block:: text

   6_3_before: setup SS WNS -281.8 TNS -25703.6 ps, hold FF WNS -100.8 TNS -18661.5 ps
   setup: u_job_in/enable_stage[2][10] to u_tile_10  -281.8
          u_job_in/enable_stage[2][11] to u_tile_11  -209.3
          u_job_in/event_job to g_staging[4].u_gate.u_icg  -177.2
   hold:  u_dist/tile_tmax[121] to u_job_in/sort_tag[25]  -100.8
          job_tmin[5] to u_job_in/tmin_0[5]  -84.5

The worst setup paths are the job unit's tile enables into the tiles of row 2
and the staging clock gates' enables. No fill register path is among them. The
worst hold path ends at ``sort_tag[25]``, whose clock pin was the latest of the
``clk`` tree on the global route (942.5 ps at SS against a mean of 764.1 ps), as on
the twelfth pass.

That pin and the launch of the two worst setup paths share one leaf net of the job
unit's pipeline gate, ``clknet_leaf_47_u_job_in/pipe_clock``. The tree builder hung 12
registers on it from y 82 to 400 um, its buffer at (49.6, 184.4) um: the tile enables
of ``enable_stage[2]`` about 100 um below it and ``record_next_ray[0]``, ``record_next_ray[2]``
and ``sort_tag[25]`` about 200 um above it. The tree was built with clusters of at most
12 registers and a diameter of 20 um, yet on the tree stage's database 26 of the 511
leaf nets have a register more than 40 um from their buffer (215.8 um on this one,
104.7 um on the next, a leaf of the dist unit's coefficient gate). The ECO stage's
clock slew repair puts those registers on sibling buffers (``FLW-0196``: 12 of 12 pins
of this leaf over 75 ps at SS, one sibling buffer added).

ECO stage
---------

The ECO stage reads the route stage's extraction, repairs clock slew, balances the
clock entries again, repairs setup and hold, and routes every signal net again:

.. code-block:: text

   [INFO FLW-0197] clock slew: 158 pins over 75.0 ps at SS, 23 sibling and 4 leaf buffers added, 10 gates sized up
   [INFO FLW-0175] port register skew after the balance: 87.7 ps at most from the mean
   [INFO FLW-0177] port skew trim pass 2: u_stack/u_stack_gate.u_icg/CLK padded by one buffer, worst 72.0 to 64.5 ps
   [INFO FLW-0090] 6_3_balanced: setup SS WNS -165.8 TNS -18057.9 ps, hold FF WNS -104.3 TNS -19353.0 ps
   [INFO FLW-0090] 6_3_repaired: setup SS WNS 1.2 TNS 0.0 ps, hold FF WNS -1.6 TNS -3.1 ps
   [INFO FLW-0090] 6_3_slew: setup SS WNS -166.3 TNS -967.6 ps, hold FF WNS -74.7 TNS -12303.3 ps

The repaired figures are on the extraction with the new nets timed by wire load,
and the slew figures on placement estimates of every net, which the stage's own
comments explain. Its detailed route ended clean after 20 passes in 1 hour 57
minutes:

.. code-block:: text

   34152 12652 11694 1763 626 337 185 140 86 71 45 34 31 30 30 30 1 1 1 0
   [INFO FLW-0143] ECO route: 0 violations left

Touch-up round 1 read the ECO route's extraction and repaired it:

.. code-block:: text

   [INFO FLW-0181] shift_before: shift hold SS WNS -163.4 ps, from the scan inputs -163.38 ps
   [INFO FLW-0181] shift_mended: shift hold SS WNS -73.8 ps, from the scan inputs 62.53 ps
   [INFO FLW-0090] 6_4_before: setup SS WNS -85.0 TNS -786.2 ps, hold FF WNS -102.3 TNS -4819.5 ps
   [INFO FLW-0090] 6_4_repaired: setup SS WNS 10.0 TNS 0.0 ps, hold FF WNS 0.1 TNS 0.0 ps
   setup: u_job_in/enable_stage[2][6] to u_tile_6  -85.0
          u_dist/tile_offset[622] to u_tile_7  -73.3
   hold:  u_dist/tile_coef[415] to u_job_in/sort_enable[13]  -102.3

The worst hold endpoints on the ECO route (``sort_enable[12]`` to ``[14]``) were
registers of the 318 um leaf, now on the ECO stage's sibling buffer, which the far
leaf move of the tree stage would have kept on a leaf of their own.

Touch-up rounds and final stage
-------------------------------

The session that followed reran round 1's route, which the end of the previous
session had stopped, with the same command (``make top-final NUM_CORES=12`` with
``-o`` on the tile's stamps and on ``build/falcon_sbc/5_cts.stamp``). Only the
route of round 1 and the later stages ran; the stamps of every earlier stage matched.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (TNS)
     - Hold FF (TNS)
     - Port register skew
   * - Round 1, on the ECO route's extraction
     - -85.0 ps (-0.79 ns)
     - -102.3 ps (-4.8 ns)
     - 99.2 ps
   * - Round 1, repaired (new nets by wire load)
     - +10.0 ps
     - +0.1 ps
     - 122.9 ps
   * - Round 2, on round 1's route extraction
     - -140.0 ps (-0.95 ns)
     - -178.5 ps (-5.5 ns)
     - 88.9 ps
   * - Round 2, repaired (new nets by wire load)
     - -21.5 ps (3 endpoints)
     - +1.2 ps
     - 121.8 ps
   * - Final stage, extracted, both corners in one session
     - -135.8 ps (-1.32 ns)
     - -15.8 ps (-0.05 ns)
     -

Round 1's route ended clean after 9 passes in 1 hour 18 minutes, and round 2's after
13 passes in 1 hour 21 minutes:

.. code-block:: text

   round 1: 24731 1886 1218 172 84 78 78 0 0
   round 2: 15817 1236 999 297 139 94 89 77 41 2 1 1 0

On round 1's route, the worst hold endpoints were the scan and data inputs of
``sort_tag[25]``, ``record_next_ray[0]`` and ``[2]`` and ``sort_enable[12..14]`` of the
job unit (-179.2 ps), the registers of the 318 um leaf again. Round 2 put in 925 hold
buffers and 21 delay cells for them. It could not buffer the row-2 tile enables
(``enable_stage[2][9..11]``, ``valid_stage[2]``; ``RSZ-0075`` on every try), sized 272
gates instead, and left three setup endpoints at -21.5 ps, into ``u_tile_10`` and
``u_tile_11``. The final stage's extraction then reads -135.8 ps on those enables.

The final database has 51,900 cells, tiles and macros (6,472 sequential, 22 clock
gates), a utilization of 67.0% counting the tiles and macros, and 1.4% of them are
SLVT (final stage summary).

Hand-off views
--------------

``make handoff NUM_CORES=12`` with the same ``-o`` options wrote the timing views,
parasitics, abstract, netlist, constraints and GDS of the top (one corner a
session). Its recipe then calls ``make scan-description`` as a sub-make, which does
not receive ``-o`` from the command line and, at 12 threads, began to route the tile
again (its route stamps hold 8); that sub-make was stopped at once, and the tile's
database was not written. The scan description and the read-back check were then
run by the recipe's own commands (``scripts/scan_chains.tcl`` for the tile and the
top, and ``scripts/handoff_check.sh build/falcon_sbc/handoff``):

.. code-block:: text

   SCAN CHAINS PASS chains=18 scan_flops=6442 on_chains=6442 excluded=4 masked=60, clk shares 375 to 376
   READ PASS netlist_func_SS: slack: setup -135.8 ps, hold 7.6 ps
   READ PASS netlist_func_FF: slack: setup 129.1 ps, hold -15.8 ps
   READ PASS netlist_shift_SS: slack: setup 5456.2 ps, hold 12.3 ps
   HANDOFF CHECK PASS: 15 of 15 reads clean

The same stop also ended the first start of the whole signoff run, 17 minutes in;
it was started again from the beginning.

Crossing between clk and mem_clk with the pin offset
----------------------------------------------------

Every path between the two clocks, in each direction, read on the final database
with the functional constraints, one corner a session (the hand-off's parasitics of
that corner):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``mem_clk`` to ``clk``
     - +113.2 ps
     - +153.2 ps
     - +524.7 ps
     - +12.2 ps
   * - ``clk`` to ``mem_clk``
     - +228.0 ps
     - +62.0 ps
     - +447.7 ps
     - +62.1 ps

The reports show the offset in the inter-clock uncertainty (77 ps for setup, 58 ps
for hold). The worst setup path is ``held_toggle`` into ``fill_age[0]`` and the worst
hold path ``mem_reset`` into ``fill_reset``, both at the fill tracking. No crossing
path is among the signoff run's failing endpoints.

Whole signoff run
-----------------

.. image:: pictures/top_final_13.png

``signoff run signoff/falcon_sbc.toml -j 10 --record`` on ``build/falcon_sbc`` (1 hour
18 minutes), made at commit 6b6572b with the pending list of the tenth pass:

.. code-block:: text

   PASS  lock size design equiv structure rtl bench placement gatesim crossings coverage grid lvs
         power mutants drc parasitics corners macros ir exceptions constrained sdc levels goals
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 150 pins over; worst clock_sibling_clock_sibling_clknet_leaf_47_u_job_in_pipe_clock_0_net_0/A 0.6858 ns (at most 0.32)
   OPEN  slack        36 of 39 items passed
         fail setup/func/SS: -0.13578 ns (at least 0), u_job_in/enable_stage[2][10]$_DFF_P_/QN to u_tile_10/in_valid; 82 of 21029 endpoints miss, by 1.318 ns in all
         fail hold/func/FF: -0.015756 ns (at least 0), u_dist/tile_tmax[23]$_DFF_P_/QN to u_job_in/enable_stage[2][9]$_DFF_P_/SI; 4 of 21022 endpoints miss, by 0.0518 ns in all
   OPEN  clocks       17 of 22 items passed
         fail port_skew/func/SS/clk: 0.088448 ns (at most 0.04444), u_stack/pop_rsp_record[155]$_SDFFCE_PN0P_/CLK at 0.9172, mean 0.8288; 44 of 706 port registers over
         fail slew/func/TT: 252.47 ps (at most 60), u_job_in/enable_stage[2][9]$_DFF_P_/CLK; 20 of 6446 pins over
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row falcon_sbc:routing: remove the row
   SIGNOFF FAIL falcon_sbc (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical

Every routing rule passes: the route is clean, and the check failed only on the
tenth pass's pending row for the M2 spacing at ``u_tile_4``, which is now removed.
With the row removed, ``signoff run signoff/falcon_sbc.toml --only routing --out
build/signoff_routing13`` gives ``PASS  routing  6 of 6 items passed``. The other pending rows were brought to this pass's figures after
the run. Against the tenth pass (before the repairs):

* Setup -138.9 to -135.8 ps at SS (24 to 82 endpoints, TNS -0.73 to -1.32 ns); the
  worst paths moved from the dist broadcasts to the job unit's tile enables of row 2,
  launched from the registers of ``clknet_leaf_47_u_job_in/pipe_clock``.
* Hold at FF -31.0 to -15.8 ps (17 to 4 endpoints); hold at SS passes.
* Port register skew 34.0 ps (passing) to 88.4 ps: the stack's pop response
  registers are clocked late (917.2 ps against the mean of 828.8 ps at SS). The ECO
  stage's balance left 87.7 ps and its repairs 154.2 ps, and each touch-up round
  read about 90 ps before its repair and about 122 ps after it.
* Clock pin slew 246.5 ps on 73 pins to 252.5 ps on 20 pins, now at the leaf's
  registers behind two sibling buffers in a row.
* Slew pins 142 to 150 at SS, the worst at the second sibling buffer's input.
* IR drop 1.71 / 1.81% to 1.72 / 1.81%; drc, lvs, equiv, bench, mutants, crossings and
  the other checks pass as before.

Flat timing, scan and other own checks
--------------------------------------

``FLAT_BUILD=build/flat_timing13 THREADS=4 make flat-timing`` (1,459 s) on the signoff
run's netlists and parasitics with the signed-off tile:

.. code-block:: text

   func SS:  setup -160.2  hold  -5.2
   shift SS: setup 5292.4  hold  -4.6
   func FF:  setup  129.1  hold -15.8
   shift FF: setup 5569.8  hold -15.9
   FLAT TIMING FAIL worst setup -160.2 ps (func SS), worst hold -15.9 ps (shift FF)
   SS late: 50079 registers 820.5 to 1148.2 ps, skew 327.7 ps (top 6015 327.7, tiles 44064 109.3)
   SS late: 16 tiles, widest inside u_tile_7 42.0 ps, tile means 839.2 (u_tile_2) to 906.5 ps (u_tile_8)
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 327.7 ps late at SS, 303.4 ps early at SS, 282.3 ps late at FF, 251.0 ps early at FF

Nine registers of the top are clocked after 1,000 ps at SS: ``enable_stage[2][9..11]``,
``record_next_ray[0]`` and ``[2]``, ``sort_enable[12..14]`` and ``sort_tag[25]`` of the job
unit, the registers of ``clknet_leaf_47_u_job_in/pipe_clock``, now behind two sibling
buffers in a row. Without them the top's registers span 820.5 to 983.6 ps (163.1 ps,
the stack's pop response registers being the latest), still over the limit. The ten
worst flat paths are the tile enables of row 2 launched from them (-160.2 to
-56.6 ps into the tiles' stage-3 gates and valid bits), then broadcasts of the dist
unit (-52.5 to -43.6 ps).

``make central-paths CENTRAL_BUILD=build/central_paths13`` (SS, tile view): staging
reads +114.7 ps, broadcasts -135.8 ps (three tile enables of row 2 beyond -80 ps, the
next -15.1 ps), tile results +258.0 ps, sort +20.3 ps.

``make scan-area-checks`` on the routed top with the signed-off tile
(``SCAN_BUILD=build/scan13``, with ``-o`` on the two final databases so that make
does not look at their stages):

.. code-block:: text

   SCAN CHAINS PASS chains=18 scan_flops=6442 on_chains=6442 excluded=4 masked=60, clk shares 375 to 376
   SCAN PASS chains=18 shifted=3258 compared=8138
   SLVT PASS falcon_sbc_own=1.35% sbc_tile=0.18% all=0.29% limit=25.0%
   OUTLINE PASS 5 targets met

``make formal`` (proof PASS, both covers reached, 14 s) and ``make xcheck`` (XCHECK
PASS, 984 clk and 217 ring_clk samples, no unknown) were run again on the same
checkout.

``POWER_BUILD=build/idle_power13 THREADS=10 make idle-power`` on the signoff run's
netlists and TT parasitics (a first start at 2 threads was stopped in its compile
and started again at 10):

.. code-block:: text

   sustained: standard cells 385.929 mW (internal 214.783, switching 170.378, leakage 0.7688), of which the clock tree 42.728 mW and the 16 tiles 309.570 mW; macros 45.197 mW not counted
   IDLE POWER PASS idle 4.415 mW / sustained 385.929 mW = 1.14% (limit 14%, TT, gate-level activity) in 2853 s

Trial: far leaf registers moved before the balance
--------------------------------------------------

The tree stage now moves every register that lies more than 30 um from its leaf
buffer to the nearest leaf of the same tree, before the balance (``FLW-0207``). It was
tried on this pass's placed database in a build folder of its own, through the tree
and the global route stages at 3 threads, beside this pass's ECO stage. This pass's
own stages were made without it.

.. code-block:: text

   [INFO FLW-0207] 208 registers moved to a nearer leaf of their tree; the farthest register beyond 30 um of its own leaf buffer is now 80.6 um from its nearest

.. list-table::
   :header-rows: 1

   * - Tree stage database, then global route
     - This pass
     - Trial
   * - leaf nets with a register more than 40 um from their buffer
     - 26 of 511 (farthest 215.8 um)
     - 3 of 511 (farthest 55.9 um)
   * - 5_cts, setup SS / hold FF
     - -32.6 / -51.0 ps
     - -9.4 / -51.0 ps
   * - 6_1_grt, setup SS (TNS)
     - -152.3 ps (-1.9 ns)
     - -161.9 ps (-1.8 ns)
   * - 6_1_grt, hold FF (TNS)
     - -109.8 ps (-24.4 ns)
     - -70.8 ps (-20.1 ns)
   * - global route overflow
     - 0
     - 0

The worst hold path of the trial's global route is a job port input into the job
register (``job_coef[21]``, -70.8 ps), and ``sort_tag[25]`` is no longer among the worst.
The worst setup endpoints are still the tile enables of row 2 from the job unit
(``valid_stage[2]`` to ``u_tile_10``, -161.9 ps), wires of about 250 um from the west
strip that the leaf move does not shorten. The change goes into the next pass from
the tree stage; this pass goes on with its own tree.

Picture
-------

``runs/pictures/top_routed_13.png`` is the route stage's database (before the ECO
stage), drawn by ``flow/common/picture.py``.

Placement checks on bad inputs
------------------------------

The reset source checks of the placement stage (``FLW-0205``, ``FLW-0206``) had not been
seen to fail on a bad input. The stage's RESET SOURCE section was run by itself on the
twelfth pass's global-route database, once unchanged and once each with a fault made
by odb: a second functional load on the first plain flop's output (the D pin of
``u_job_in/fill_seen``), and the first plain flop's output driven by a NAND gate
instead. Both faults stopped the section, and the unchanged database passed:

.. code-block:: text

   extra load:  [ERROR FLW-0206] first plain stage core_reset_stage\[0\]$_DFF_P_ has more than one load
   gate driver: [ERROR FLW-0205] reset source core_reset_early$_DFF_P_ is driven by NAND2xp33_ASAP7_75t_R, not a flop
   unchanged:   [INFO FLW-0153] core_reset_early$_DFF_P_, core_reset_stage\[0\]$_DFF_P_ and 15 buffers moved from (223.0, 179.0) to (222.9, 178.7) um, centre of 14 loads

Limits of the proof
-------------------

* It is one unbounded engine (``abc pdr``). Plain k-induction to depth 40 fails on an
  unreachable state (a pending fill whose age is stuck at 7 while jobs read every
  cycle), and no strengthening invariant was written. A bounded check to 100 ``clk``
  cycles passed on the RTL.
* The harness copies the top's reset chain (synchronizer, three plain flops, the
  copies of the fill and job units) and connects ``sbc_fill`` and ``sbc_job_in`` as the
  top does. A later change of the top's wiring does not reach it by itself.
* It proves which edges can meet in a zero-delay model, in functional mode. That every
  use of the fill register is masked when no write happens is read from
  ``sbc_job_in`` (staging arbitration, staging reuse), not proved.
