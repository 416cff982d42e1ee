Top, eighth pass: the touch-up stage to a finished route
========================================================

The seventh pass (``runs/2026-12-25-top-pass-7.rst``) left the ECO stage's route with
setup -150.0 ps and hold -32.6 ps, no stage that read the shift constraints, and a
touch-up stage (a second repair on the ECO route's extracted wires) whose route stopped
in its third pass with DRT-1231. This pass takes the touch-up stage to a finished route,
lets the final stage read it, and judges it by a whole signoff run.

Flow and inputs
---------------

* Build ``top9`` (the seventh pass's stages up to the ECO stage, kept), then
  ``make top-touchup`` and ``make top-final`` at ``NUM_CORES=12`` with the flow of the
  commits below. The stamps of the stages before the touch-up were adopted after the
  change to ``repair_clock_slew`` in commit 91b879e, which renames nothing that those
  stages made (``make adopt-stamps``).
* The signed-off tile's views (``build/sbc_tile`` equals the signed-off copy by
  sha256).

Touch-up stage: what changed
----------------------------

Commits 91b879e and c5240b7:

* **Shift-mode hold of the scan inputs** (``touchup_shift.tcl``, a session of its own
  that reads the shift constraints). OpenSTA passes no clock edge through an ICG whose
  SE is held at 1, and the shift constraints hold ``scan_en`` at 1, so in the flow the
  registers behind the 22 clock gates, the tiles among them, had no clock in shift mode,
  and the constraints' mean-arrival reference pins were drawn from the other registers.
  The session holds each gate's SE at 0; the constraints then warn once for each of the
  22 pins and the constraint's value stands, and any other warning stops the session
  (seen to stop it once, on a copy of the shift constraints with a port that does not
  exist: ``[ERROR FLW-0190] ...: 23 warnings, 22 of them for the 22 clock gates held at
  0``). With that the flow reads what signoff reads:

  .. list-table::
     :header-rows: 1

     * - Shift hold from the scan inputs
       - flow, SE free
       - flow, gates' SE held at 0
       - signoff (seventh pass)
     * - ``scan_mem_in`` to ``u_fill/fill_ready`` SI, SS
       - -105.3 ps
       - -144.9 ps
       - -144.8 ps
     * - the same, FF
       - -54.3 ps
       - -40.6 ps
       - -40.9 ps
     * - ``scan_in[0]`` to ``u_tile_0``, FF
       - no path (tile unclocked)
       - -33.1 ps
       - -34.0 ps

  It counts the delay cells (``HB4xp67``) that each first load of a scan input needs to
  reach the 10 ps hold margin at SS and FF; the touch-up puts them in. The functional
  constraints hold every scan input at 0, so no functional path changes.

  .. code-block:: text

     [INFO FLW-0181] shift_before: shift hold SS WNS -144.9 ps, from the scan inputs -144.87 ps
     [INFO FLW-0181] shift_before: shift hold FF WNS -40.6 ps, from the scan inputs -40.61 ps
     [INFO FLW-0181] shift_mended: shift hold SS WNS -31.2 ps, from the scan inputs 12.70 ps
     [INFO FLW-0181] shift_mended: shift hold FF WNS -32.6 ps, from the scan inputs 14.41 ps
     [INFO FLW-0186] 7 scan input loads get 9 delay cells

  (The -31.2 and -32.6 ps left are functional paths, which the functional repair of
  the touch-up mends.)

* **Clock pin slew and port register trim** on the extracted wires, as in the ECO
  stage:

  .. code-block:: text

     [INFO FLW-0174] clock slew: 51 pins over 75.0 ps at SS, 4 leaf buffers added, 0 gates sized up
     [INFO FLW-0177] port skew trim pass 1: clock_cluster_clk_port_west/A padded by one buffer, worst 44.7 to 37.9 ps
     [INFO FLW-0177] port skew trim pass 2: clock_cluster_clk_port_west/A padded by one buffer, worst 37.9 to 46.1 ps

  (the second pad made it worse and was taken out again).

* **Route in sessions of its own.** The edits are saved (``6_4_edits.odb``, its own
  stamp) and ``touchup_route.sh`` runs the detailed route from them. When the router
  stops with DRT-1231, the pin is written to ``6_4_reroute.txt`` and the next attempt
  clears the wires of every net of that pin's cell and of the cells within a micron of
  it, which are then routed in the guides that they had.

Touch-up run
------------

``make top-touchup TOP_BUILD=build/top9 NUM_CORES=12`` (commit 91b879e for the edits):

.. code-block:: text

   [INFO FLW-0090] 6_4_before: setup SS WNS -150.0 TNS -3585.2 ps, hold FF WNS -32.6 TNS -699.9 ps
   [INFO FLW-0185] 9 delay cells put in for shift-mode hold
   [INFO FLW-0174] clock slew: 51 pins over 75.0 ps at SS, 4 leaf buffers added, 0 gates sized up
   [INFO RSZ-0034] Found 842 slew violations.
   [INFO RSZ-0038] Inserted 551 buffers in 769 nets.
   [INFO RSZ-0046] Found 600 endpoints with hold violations.
   [INFO FLW-0090] 6_4_repaired: setup SS WNS 10.0 TNS 0.0 ps, hold FF WNS 1.4 TNS 0.0 ps
   [INFO FLW-0175] port register skew after the touch-up: 37.9 ps at most from the mean
   [INFO FLW-0141] 3129 nets touched by the touch-up
   [INFO FLW-0144] 628039 guides of 50465 untouched nets saved

Its route's first attempt stopped as on the seventh pass, after the first two passes
(37,186 and 1,545 violations), in the third with
``[ERROR DRT-1231] Pin u_sort/tag_q12\[10\]$_DFF_P_/D does not have access point``.
The pin's cell was untouched, and a separate ``pin_access`` session on the same
database found no signal pin without a preferred access point (145,501 pins), so the
stop cannot be foreseen from the database. The first form of the restart did not find
the instance (the router prints the escaped name; fixed in c5240b7), and the restart
that then ran was given the pin from the first attempt's log
(``TOUCHUP_REROUTE_SEED``), so that its first attempt cleared the 62 nets of the cells
within a micron of it (58 of them had wires). A run from nothing at the same thread
count makes the same first attempt and then this one. It ended clean:

.. code-block:: text

   37365 1549 906 49 26 23 23 1 1 1 1 1 1 1 1 1 1 1 0   (violations after each pass)
   [INFO FLW-0143] touch-up route: 0 violations left
   elapsed time = 00:46:15 (12 threads), peak memory 25.4 GB

The final stage then read the touch-up's route (commit 3474a05):

.. code-block:: text

   [INFO FLW-0090] final: setup SS WNS -146.8 TNS -4007.9 ps, hold FF WNS -31.5 TNS -481.1 ps
   cells 51137, SLVT 1.8% of the top's cells, utilization 66.8%

Setup barely moved (-150.0 to -146.8 ps) and hold stayed short, for one cause seen
twice. The worst setup path is again a broadcast, through a repeater that the touch-up's
repair added:

.. code-block:: text

   u_dist/tile_coef[177]$_DFF_P_/QN (SDFHx1)   13.2 fF  slew 175.5  134.8 ps
   u_dist/_3652_/Y (INVx4)                       8.6 fF  slew  70.7   67.9 ps
   wire15684/Y (BUFx2)                           6.9 fF  slew  39.3   59.2 ps
   wire20289/Y (BUFx2, new)                     38.9 fF  slew 193.4   65.8 ps
   wire4778/Y (BUFx16f)                         37.1 fF  slew  34.7  216.7 ps
   wire4777/Y (BUFx16f)                         28.8 fF  slew  35.6  160.0 ps
   u_tile_3/in_coef[177]                                slew 118.8   37.3 ps
   -146.8 slack (VIOLATED)

and the worst hold path ends on a register that the clock slew repair moved to a new
leaf buffer (``clock_leaf_clknet_leaf_25_u_dist_coef_clock_1``, 32 fF, 72 ps of slew
at the clock pin at FF after the route). Both are nets that the touch-up made, and the
repair timed them by wire load (EST-0027), since the extraction annotates only the
nets that it knows: ``wire20289/Y`` read 26.0 ps of slew at SS during the repair. Read
after ``estimate_parasitics -placement`` it reads 124.5 ps.

A probe session showed the order that keeps both: ``estimate_parasitics -placement``
before ``read_spef`` leaves the extracted nets annotated from the extraction (47
drivers unannotated, as with the extraction alone), and a buffer put in afterwards is
estimated from its placement at once (still 47 unannotated, 0 in part; with the
extraction alone the new net is one more unannotated driver and its old net one more
in part). Estimating after the extraction instead replaces every extracted net
(``u_dist/_3652_/Y`` 74.3 to 51.9 ps). A second ``read_spef -name`` set was not used by
the timer (53,610 drivers unannotated). The touch-up now estimates before it reads the
extraction, and repairs setup to a 20 ps margin (commit 6157486). On the same edits its
new repeaters (``wire2xxxx``) came out as 274 BUFx16f, 130 BUFx12f, 69 BUFx4f and 35 BUFx6f,
against 261 BUFx2, 196 BUFx3 and 50 BUFx2 (SLVT) before.

.. image:: pictures/top_routed_8.png

Whole signoff run
-----------------

``signoff run signoff/falcon_sbc.toml -j 4 --record`` on build ``top9`` after the
final stage (started 10:27 UTC, 5,248 s, with no detailed route beside it; recorded in
``runs/signoff.csv``):

.. code-block:: text

   PASS  lock, size, design, structure, equiv, rtl, crossings, bench, lvs, coverage, grid,
         placement, gatesim, parasitics, corners, constrained, exceptions, sdc, power,
         macros, mutants, drc, levels, goals
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 208 pins over; worst wire5981/A 0.6858 ns (at most 0.32)
         fail slew/func/TT: 116 pins over; fail slew/func/FF: 106 pins over
         fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[10],
              scan_in[11], scan_in[12], scan_in[13], scan_in[14] and 6 more
   OPEN  slack        32 of 39 items passed
         fail setup/func/SS: -0.14675 ns, u_dist/tile_coef[177]$_DFF_P_/QN to u_tile_3/in_coef[177];
              88 of 21025 endpoints miss
         fail hold/func/SS: -0.027061 ns, u_job_in/stage_coef[239] to u_dist/tile_coef[1007]; 3 endpoints
         fail hold/func/FF: -0.031526 ns, u_job_in/stage_coef[61] to u_dist/tile_coef[61]; 37 endpoints
         fail hold/shift/SS: -0.027061 ns (the same functional path); hold/shift/FF: -0.031526 ns
   OPEN  clocks       18 of 22 items passed
         fail port_skew/func/SS/clk: 0.057723 ns (at most 0.04444), u_job_in/coef_0[135] at 0.8509,
              mean 0.7932; 82 of 706 port registers over
         fail port_skew/func/TT/clk: 0.049744 ns; 46 of 706 port registers over
         fail slew/func/TT: 147.61 ps (at most 60), u_dist/tile_offset[194]$_DFF_P_/CLK; 116 of 6444 pins over
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 2.1336 % (at most 2), 14.9 mV at input275 (1.377, 163.35)
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row falcon_sbc:routing: remove the row
   SIGNOFF FAIL falcon_sbc (not signed off): 24 passed; failed: routing; open: ir, slack, clocks, electrical

The one routing failure is the pending row of the seventh pass's M2 spacing, which the
touch-up's route removed: the routing check itself found nothing, and the row is
taken out with this record. Against the seventh pass:

.. list-table::
   :header-rows: 1

   * - Item (signoff)
     - seventh pass (ECO route)
     - eighth pass (touch-up route)
   * - setup at SS
     - -150.0 ps, 123 endpoints
     - -146.8 ps, 88 endpoints
   * - hold at FF / SS
     - -32.6 ps, 108 endpoints / -31.2 ps
     - -31.5 ps, 37 endpoints / -27.1 ps, 3 endpoints
   * - shift hold at SS
     - -144.8 ps (scan_mem_in)
     - -27.1 ps (a functional path; the scan inputs meet hold)
   * - router violations (routing check)
     - 1 (M2 spacing)
     - 0
   * - slew pins at SS / TT
     - 250 / 76
     - 208 / 116
   * - port register skew at SS
     - 51.6 ps, 8 of 706 over
     - 57.7 ps, 82 of 706 over
   * - clock pin slew at TT
     - 177.1 ps on 61 pins
     - 147.6 ps on 116 pins
   * - IR drop on VDD
     - 2.13%
     - 2.13%

Three of the misses come from one cause: the nets that the touch-up's repair made were
timed by wire load. The worst setup path and 175 of the 209 slew pins at SS run through
such repeaters (``wire5981/A``, the worst slew pin, is driven through a long wire by
``wire20417``, a new ``BUFx2``); the worst hold path ends on a register that the clock
slew repair moved to a new leaf buffer. The port register skew grew after the touch-up's
trim padded the west port cluster by one buffer: the flow read 44.7 to 37.9 ps, signoff
51.6 to 57.7 ps with the west cluster's registers now the latest. The flow's reading of
the port registers does not match signoff's (695 registers with mean 820.3 ps at SS in
the flow's report, 706 with mean 793.2 ps in signoff's); that is not understood yet,
and the touch-up no longer trims (commit f69fcac). The 11 scan inputs that enter a tile
with no buffer between were there before this pass (the tiles head their chains since
finding 4 of the closure review); the seventh pass's electrical check failed all of its
items too. The IR drop is unchanged: its 74 worst points lie on the M1 rails between
x = 1.1 and 20 um and y = 160 and 170 um, where the west port input buffers and hold
buffers crowd the edge; the grid there has not been changed.

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` (3 threads, 1,341 s) on that run's netlist and parasitics and the
signed-off tile's:

.. code-block:: text

   func SS: UNCLOCKED 0  SLACK setup -196.2 SLACK hold -27.1 NO RISING EDGE 0  (401 s)
   shift SS: UNCLOCKED 0  SLACK setup 5284.1 SLACK hold -27.1 NO RISING EDGE 0  (274 s)
   func FF: UNCLOCKED 0  SLACK setup 199.4 SLACK hold -31.5 NO RISING EDGE 0  (373 s)
   shift FF: UNCLOCKED 0  SLACK setup 5511.6 SLACK hold -31.5 NO RISING EDGE 0  (293 s)
   FLAT TIMING FAIL worst setup -196.2 ps (func SS), worst hold -31.5 ps (func FF) in 1341 s
   SS late: 50077 registers 790.5 to 954.1 ps, skew 163.7 ps (top 6013 163.7, tiles 44064 108.1), 15 macro clock pins 845.2 to 915.0 ps
   SS early: 50077 registers 680.8 to 827.2 ps, skew 146.4 ps (top 6013 142.2, tiles 44064 94.4), 15 macro clock pins 739.7 to 793.0 ps
   SS late: 16 tiles, widest inside u_tile_3 42.0 ps, tile means 813.8 (u_tile_8) to 880.0 ps (u_tile_14)
   FF late: 50077 registers 471.3 to 607.2 ps, skew 135.9 ps (top 6013 135.9, tiles 44064 70.9), 15 macro clock pins 487.0 to 574.2 ps
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 163.7 ps late at SS, 146.4 ps early at SS, 135.9 ps late at FF, 118.7 ps early at FF

Shift hold in flat timing went from -105.3 to -27.1 ps at SS (the functional path).
Skew across the hierarchy rose from 122.7 to 163.7 ps at SS: the top's own registers now
span 790.5 to 954.1 ps (the latest ``u_job_in/stage_coef[74]``; the west port cluster's
registers at about 908 ps after the touch-up's pad; 161 of the stack's
``pop_rsp_record`` registers over 880 ps). The ten worst central paths at SS are all
broadcasts from the dist unit:

.. code-block:: text

   rank group slack arrival launch cell wire start end
    1 broadcast  -196.2  1788.0   844.4   681.2   262.4 u_dist/tile_coef[177]$_DFF_P_ u_tile_3/coef_q3[177]$_DFF_P_
    2 broadcast  -184.8  1814.1   843.6   690.6   279.7 u_dist/tile_offset[1143]$_DFF_P_ u_tile_14/offset_q3[23]$_DFF_P_
    3 broadcast  -170.5  1800.2   831.2   715.7   253.4 u_dist/tile_offset[1120]$_DFF_P_ u_tile_14/offset_q3[0]$_DFF_P_

Idle-to-load power
------------------

``POWER_BUILD=build/idle_power8 THREADS=3 make idle-power`` on that run's netlists and
TT parasitics of both levels (2,837 s, of which 1,803 s compiling):

.. code-block:: text

   idle window 256.0 to 2922.4 ns, simulated in 6 s
   sustained window 767.9 to 4323.1 ns, simulated in 291 s
   idle ANNOTATED 1811143 of 1811143 pins (100.00%)
   idle: standard cells 4.010 mW (internal 2.216, switching 1.015, leakage 0.7788, OpenSTA's leakage 0.7746), of which the clock tree 2.372 mW and the 16 tiles 0.766 mW; macros 1.289 mW not counted
   sustained: standard cells 380.957 mW (internal 210.258, switching 169.937, leakage 0.7619, OpenSTA's leakage 0.5268), of which the clock tree 38.798 mW and the 16 tiles 309.576 mW; macros 45.197 mW not counted
   counted: standard cells of the top and of the 16 tiles, with the clock tree and its clock gates; not counted: the ten SRAM macros, pads and fillers
   IDLE POWER PASS idle 4.010 mW / sustained 380.957 mW = 1.05% (limit 14%, TT, gate-level activity) in 2837 s

Leakage from the Liberty state tables is about the same in both runs (0.779 and
0.762 mW); OpenSTA's own leakage falls from 0.775 to 0.527 mW as activity rises, since it
gives a toggling cell only part of its leakage, which is why the third pass's figures
(taken from OpenSTA) read higher leakage in the idle run.

Scan, SLVT and outline checks
-----------------------------

``make scan-area-checks`` on the routed top (``final.odb`` of build ``top9``) and the
signed-off tile's ``final.odb``, each given as a file of its own so that make builds
nothing (a first try, given the build folders' paths at the default thread count,
started the tile's route stage again and was stopped before it wrote anything; the tile's
databases are unchanged):

.. code-block:: text

   SCAN CHAINS PASS chains=1 scan_flops=2754 on_chains=2754 excluded=0 masked=0
   SCAN CHAINS PASS chains=18 scan_flops=6440 on_chains=6440 excluded=4 masked=60, clk shares 375 to 376
   SCAN PASS chains=18 shifted=3258 compared=8140
   SLVT PASS falcon_sbc_own=1.83% sbc_tile=0.18% all=0.33% limit=25.0%
   record  falcon_sbc utilization 10.96% (7702.6 um2 of cells, taps 496.0 um2 apart, 70249.7 um2 free of 186624.0 um2 core)
   OUTLINE PASS 5 targets met

The shift's own listing counts 69 masked flops where the hand-off listing counts 60,
since ``scan_shift.sh`` does not pass the capture groups (``clk`` and ``mem_clk``
pulsed together) and so masks the crossings between them as well; masking plays no
part in a shift.

Central paths with the tile's Liberty view
------------------------------------------

``make central-paths CENTRAL_BUILD=build/central_paths8`` on the final stage's database
and extraction (build ``top9``) with the signed-off tile's SS Liberty view: the ten worst
setup paths at SS through the staging read, the broadcasts, the tile results and the
sort into the stack write (columns: rank, group, slack, launch clock arrival, cell
delay, wire delay, arrival, in ps):

.. code-block:: text

   GROUP staging   10 paths, worst slack   280.1 ps
   GROUP broadcast 10 paths, worst slack  -146.8 ps
   GROUP results   10 paths, worst slack   324.6 ps
   GROUP sort      10 paths, worst slack    -6.6 ps
   CENTRAL    1 broadcast  -146.8   844.4   481.5   260.1  1585.9  u_dist/tile_coef[177]$_DFF_P_/QN -> u_tile_3/in_coef[177]
   CENTRAL    2 broadcast  -128.7   843.6   515.3   278.7  1637.7  u_dist/tile_offset[1143]$_DFF_P_/QN -> u_tile_14/in_offset[23]
   CENTRAL    3 broadcast  -122.0   831.2   551.9   252.5  1635.7  u_dist/tile_offset[1120]$_DFF_P_/QN -> u_tile_14/in_offset[0]
   CENTRAL    4 broadcast  -120.5   844.4   481.5   233.8  1559.6  u_dist/tile_coef[177]$_DFF_P_/QN -> u_tile_2/in_coef[177]
   CENTRAL    5 broadcast  -111.4   852.7   457.1   274.3  1584.1  u_dist/tile_coef[440]$_DFF_P_/QN -> u_tile_7/in_coef[184]
   CENTRAL    6 broadcast  -110.6   844.5   567.5   207.0  1619.1  u_dist/tile_offset[1218]$_DFF_P_/QN -> u_tile_15/in_offset[18]
   CENTRAL    7 broadcast  -110.0   843.8   467.9   238.4  1550.1  u_dist/tile_coef[192]$_DFF_P_/QN -> u_tile_3/in_coef[192]
   CENTRAL    8 broadcast  -107.1   848.5   462.3   259.9  1570.7  u_dist/tile_coef[679]$_DFF_P_/QN -> u_tile_11/in_coef[167]
   CENTRAL    9 broadcast   -96.8   859.5   435.3   275.6  1570.4  u_dist/tile_coef[661]$_DFF_P_/QN -> u_tile_11/in_coef[149]
   CENTRAL   10 broadcast   -92.2   832.9   439.2   231.4  1503.5  u_dist/tile_coef[232]$_DFF_P_/QN -> u_tile_3/in_coef[232]

All ten are broadcasts, as in flat timing (where the tile's own first stage adds about
50 ps); the sort group's worst path reads -6.6 ps, the staging and result groups meet
with 280 and 325 ps to spare.

Next: the touch-up with placement estimates (build ``top10``)
--------------------------------------------------------------

Commits 6157486 and f69fcac change the touch-up stage for the causes above: placement
estimates under the extraction, a 20 ps setup margin, a delay cell on every scan input,
and no port register trim. It ran on build ``top10`` (the same stages up to the ECO
stage, stamps adopted; route at 12 threads with the same seed pin), through the final
stage; no signoff run was made on it in this session.

.. code-block:: text

   [INFO FLW-0192] 18 scan inputs met their first register or tile directly and get a delay cell
   [INFO FLW-0186] 18 scan input loads get 23 delay cells
   [INFO FLW-0090] 6_4_before: setup SS WNS -150.0 TNS -3585.2 ps, hold FF WNS -32.6 TNS -699.9 ps
   [INFO FLW-0090] 6_4_repaired: setup SS WNS 20.0 TNS 0.0 ps, hold FF WNS 1.9 TNS 0.0 ps
   [INFO FLW-0141] 3224 nets touched by the touch-up
   route: 38464 1706 965 82 71 55 52 52 3 3 2 2 1 (x12) violations after each of 24 passes
   [INFO FLW-0143] touch-up route: 1 violations left
   final: setup_wns_ps -211.3 setup_tns_ps -2579.8 hold_wns_ps -20.7 hold_tns_ps -224.7, 51155 cells

Total negative setup slack fell from -4,007.9 to -2,579.8 ps and hold from -31.5 to
-20.7 ps (TNS -481.1 to -224.7 ps), but the worst setup path is worse, -211.3 ps, on one
net that the route made long: ``u_dist/tile_offset[1055]`` QN drives an inverter into
``u_tile_13/in_offset[15]`` and the scan input of the next flop, with both cells where
they were in ``top9``; its extracted capacitance is 54.6 fF against 18.7 fF on the
eighth pass's route (738 ps of slew at the flop's output). The route's one violation
is again an M2 spacing at the pin of ``u_tile_4`` at (58.74, 139.20) um, now with
``tile_offset[808]``, the place where the ECO stage's route left its one violation too.
These are flow figures only: the run needs its signoff run, and the long net another
repair on its extracted wires.
