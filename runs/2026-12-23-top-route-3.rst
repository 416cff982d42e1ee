Top, third pass: the sort spread over the east strip, a global route with room
===============================================================================

Both levels were built again from a clean build folder on a new machine, from the
frozen RTL (64b8c9c). The tile (``make tile-final tile-views``, eight threads) came
out as before: 30,956 cells, setup +16.3 ps at SS, hold +4.7 ps at FF, and its whole
signoff run gave SIGNOFF PASS with the same figures as runs/signoff.csv (setup
0.016401 ns, hold 0.005034 ns), so the file was left unchanged.

The top was first rebuilt with the flow of the second pass (commit 424d014, eight
threads): placement +18.0 ps, after the tree -127.6 ps setup and -42.0 ps hold at FF,
the same figures as that pass. Its global route with no layer adjustment ended with
no overflow, at -264.6 ps setup and -171.4 ps hold after repair.

Cause of the routing violations
-------------------------------

A trial global route of that placement with a quarter of M2 to M7 held back
(``scripts/grt_trial.tcl``, three overflow iterations) shows where the detailed
router runs out of room. ``scripts/congestion_regions.py`` sums its overflow by
floorplan region:

.. code-block:: text

   region                 direction   density 0.55   density 0.35
   east strip             horizontal      5760              85
   over tile column 0     horizontal      2766            2866
   east strip             vertical        1625              49
   west strip             vertical        1319            1606
   SRAM column            vertical         624             590
   total                                 13866            6820

Cell area by 20 um of the east strip's height showed why: the placer, at a target
density of 0.55, packed the sort into 60 um of the strip's 394 um (375 um2 in a bin
of 640 um2, 59%), and left the rest of the strip nearly empty. The strips are used to
about a quarter on average. At a target density of 0.35 the sort spreads from 120 to
320 um (at most 200 um2 a bin) and the east strip's overflow is gone. The rest lies
at the west edge of the first tile column, where the wires from the west strip climb
to M6 to cross the array, and in the west strip itself.

Holding back a quarter of M2 to M5 and a tenth of M6 and M7, the global route of the
spread placement did not converge in 30 iterations (over an hour; the router then
dropped the clock nets' spacing rule and began again, and the run was stopped). With
0.15 on M2 to M5 and none on M6 and M7, which carry no pins and are the only layers
over the tiles, it ended without overflow in 10 iterations (15 minutes).

Hold on the global route
------------------------

The tree is balanced on placement wires. On the global route the tile clock wires
over the array are faster, the tiles launch early, and their outputs miss hold at
the sort. Hold is now repaired on the global-route wires in a stage of its own
(``make top-hold``, ``flow/falcon_sbc/hold.tcl``). On the rebuilt top of the second
pass's flow it took 11 minutes and 2,359 buffers:

.. code-block:: text

   6_2_before: setup SS WNS -264.6 TNS -743.4 ps, hold FF WNS -171.4 TNS -27143.0 ps
   6_2_hold:   setup SS WNS -247.0 TNS -1868.8 ps, hold FF WNS  -57.5 TNS  -1970.1 ps

A second balance of the tree on global-route wires was tried there first. Its passes
added and removed padding as planned, and its fifth pass stopped with EST-0104
(inconsistent parasitics state) after a padding buffer was removed inside an
incremental global route. It was left out.

Second pass's flow, routed as a fallback
----------------------------------------

The rebuilt top of the second pass's flow, with hold repaired as above, was routed
with ``ROUTE_PASSES=1`` (two passes) at eight threads while the new placement went
through its global route. It is no better than before: 178,268 violations after the
first pass (48 minutes) and 165,152 after the second (86 minutes in all), where the
second pass's route at 14 threads had left 133,217.

The spread placement, routed
----------------------------

The top with the new placement density went through ``make top-cts top-grt`` (eight
and four threads) and then ``make top-route`` with ``GRT_HOLD_REPAIR=0
ROUTE_PASSES=4`` at 14 threads. Its hold stage on the global route found 3,535
endpoints (worst -231.5 ps, the stitched scan input of ``u_tile_7``) and had not
ended after 35 minutes, so the route was taken from the global route without it.
The repair was left running beside the route and was stopped after 2 hours 45
minutes, still in its first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass's flow, rebuilt
     - Spread placement
   * - placement, setup at SS (ideal clocks)
     - +18.0 ps
     - +2.5 ps
   * - after the tree, setup SS / hold FF
     - -127.6 / -42.0 ps
     - -131.6 / -61.5 ps
   * - global route, overflow
     - 0 (no adjustment)
     - 0 (0.15 on M2 to M5)
   * - global route after repair, setup SS / hold FF
     - -264.6 / -171.4 ps
     - -305.2 / -231.5 ps
   * - detailed route, violations after the first pass
     - 178,268
     - 52,626
   * - detailed route, violations at the end
     - 165,152 (2 passes, 8 threads, 86 min)
     - 33,049 (5 passes, 14 threads, 87 min)
   * - final, setup SS / hold FF (flow report, 47 drivers unannotated)
     -
     - -307.8 / -169.9 ps
   * - cells, SLVT share of the top's own cells
     -
     - 39,757, 1.9%

The router's passes went 52,626, 38,384, 39,813, 34,702 and 33,049, so more passes
on these guides would gain little. Its report (at most 10,000 of each type) places
28,320 of its 28,457 entries in the east strip, and nearly all of them in the 8 um
beside the register file column (x 416 to 425 um, y 140 to 260 um):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1316      0   1002      0    159      0     97      0
   EOL                  0    752      0   1068      0    744      0    381      0     73      0     53
   Metal Spacing       18    600      0   1110      0    349      0    319      0     69      0     53
   Short                0   3232    290   3351     71   1945     98    962     25    232     13     69
   eolKeepOut           0   3141      0   3643      0   4953      0   2292      0    398      0    165

Each register file has 212 pins on M4 along its west edge, one on every third M4
track, and only its 2 um halo lies between them and the rows, where the stack
logic stands at full density. The west strip, which held a third of the violations
before, now has 125. The next step is a keep-out of standard cells several microns
deep in front of the register files' pins, judged again by the router's first pass.

The global route of the spread placement also made the clock worse. The tile clock
pins arrive from 488.7 to 908.7 ps at SS (``u_tile_7`` alone at 908.7; the others
within 250 ps), against 479.2 to 561.6 ps on the second pass's global route, and the
clock reaches the tiles' registers from 634.9 to 1,112.7 ps. Why the clock net of
``u_tile_7`` is slow on this global route was not traced.

.. image:: pictures/top_routed_3.png

Whole signoff run of the top
----------------------------

``signoff run signoff/falcon_sbc.toml -j 10 --record`` on ``final.odb`` and
``final.gds`` of the spread placement took 39 minutes and ended SIGNOFF OPEN,
every failing check standing in ``signoff/pending``:

.. code-block:: text

   PASS  lock, size, design, structure, placement, crossings, bench (17 of 17),
         gatesim (24 of 24), coverage, parasitics, corners, grid, power (251.7 mW),
         mutants, exceptions, constrained, sdc, macros, levels, goals
   N/A   frozen, rebuilt, antenna, faults, record
   OPEN  equiv        5 of 6: the tiles' 16 scan_in pins
   OPEN  rtl          4 of 6: 302 of 6325 sort registers not proved
   OPEN  lvs          6 of 7: 156 shorts (699 before)
   OPEN  electrical   0 of 13: 897 pins over the slew limit at SS, worst 1.853 ns
   OPEN  slack        28 of 39: setup/func/SS -307.8 ps (169), hold/func/FF -169.9 ps
                      (1379), hold/func/SS -60.4 ps, hold/shift/SS -620.9 ps
   OPEN  clocks       17 of 22: port register skew 58.2 / 78.7 / 93.2 ps at SS / TT / FF
                      (limit 44.4), clock slew 333.4 ps at TT
   OPEN  ir           1 of 2: 3.874% on VDD at the west edge (limit 2)
   OPEN  routing      4 of 40: 28,387 router violations in the database
   OPEN  drc          3 of 16: 3,393 deck violations (M4 spacing beside the register files)

The rtl check's unproved registers come from synthesis: each unpacked key array
of the sort (``key_q10[0:15]`` of 12 bits) becomes two 96-bit words
(``key_q10[0][95:0]``, ``key_q10[1][95:0]``), so 130 RTL registers and 40
netlist registers find no partner by name.

Own checks on the routed top
----------------------------

.. code-block:: text

   SCAN CHAINS PASS chains=18 scan_flops=6440 on_chains=6440 excluded=4, clk shares 375 to 376
   SCAN PASS chains=18 shifted=3258 compared=8140
   SLVT PASS falcon_sbc_own=1.95% sbc_tile=0.18% all=0.31% limit=25.0%
   OUTLINE PASS 5 targets met
   func SS: SLACK setup -403.3 SLACK hold -134.9      func FF: setup -82.3 hold -200.5
   shift SS: SLACK hold -620.9                         shift FF: hold -447.6
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 626.8 ps late at SS, 535.5 ps
   early at SS, 437.1 ps late at FF, 376.6 ps early at FF

Flat timing read the flow's extraction of the top (one set of extraction rules
serves both corners) and the tile's SPEF of each corner. The ten worst setup paths
from the tiles into the sort are in ``reports/central_paths.rpt`` of the flat
timing folder. At SS (cell and wire delay of each path, ps):

.. code-block:: text

   central network, ten worst setup paths at SS (ps): rank slack arrival launch cell wire start end
    1   -91.2  1577.6   721.1   529.9   326.8 u_tile_12/out_hit$_SDFF_PP0_ u_sort/hit_q10[12]$_DFF_P_
    2   -63.8  1549.2   807.0   461.7   280.4 u_tile_4/out_key[2]$_DFF_P_ u_sort/key_q10[0][50]$_DFF_P_
    3   -49.0  1541.0   813.0   475.9   252.1 u_tile_0/out_key[8]$_DFF_P_ u_sort/key_q10[0][8]$_DFF_P_
    4   -35.0  1526.9   812.8   394.4   319.8 u_tile_0/out_key[9]$_DFF_P_ u_sort/key_q10[0][9]$_DFF_P_
    5   -16.9  1501.5   808.0   436.4   257.1 u_tile_4/out_key[7]$_DFF_P_ u_sort/key_q10[0][55]$_DFF_P_
    6   -16.2  1475.9   763.4   452.8   260.0 u_tile_8/out_key[10]$_DFF_P_ u_sort/key_q10[1][10]$_DFF_P_
    7    -8.8  1498.0   808.5   459.8   229.7 u_tile_4/out_hit$_SDFF_PP0_ u_sort/hit_q10[4]$_DFF_P_
    8     0.7  1484.2   807.4   432.4   244.4 u_tile_4/out_key[1]$_DFF_P_ u_sort/key_q10[0][49]$_DFF_P_
    9     3.6  1472.5   807.4   439.0   226.1 u_tile_4/out_key[10]$_DFF_P_ u_sort/key_q10[0][58]$_DFF_P_
   10    21.3  1464.2   720.5   465.0   278.9 u_tile_12/out_key[6]$_DFF_P_ u_sort/key_q10[1][54]$_DFF_P_

The hand-off views of the routed top (``make top-views``) were written after two
fixes: the extraction check now counts only unannotated drivers whose nets have
loads (the top's 47 are 30 unread register-file outputs, the tiles' unread
``out_valid`` and one tie; one loaded net taken out of the SPEF makes it fail),
and each corner session names its corner. The views' own report gives setup
-307.8 ps at SS and hold -169.9 ps at FF.

The idle-to-load power run (``make idle-power``) was started beside the signoff
run, and its gate-level Verilator build was killed by the kernel for memory
(11.8 GB resident). It was started again once the signoff run's DRC alone
remained, with the flow's extraction of the top and the tile's TT SPEF, and took
43 minutes, most of it in the build:

.. code-block:: text

   idle: standard cells 3.308 mW (internal 1.760, switching 0.765, leakage 0.7829), of which the 16 tiles 0.766 mW
   sustained: standard cells 367.053 mW (internal 203.281, switching 163.237, leakage 0.5352), of which the 16 tiles 310.374 mW
   IDLE POWER PASS idle 3.308 mW / sustained 367.053 mW = 0.90% (limit 14%, TT, gate-level activity) in 2576 s

The idle run's leakage reads higher than the sustained run's, which was not
traced.

What was not done
-----------------

- No keep-out in front of the register files' pins; the route is not clean.
- No hold repair before the detailed route on this placement, and no second clock
  balance on global-route wires.
- Slew was not repaired after the detailed route.
