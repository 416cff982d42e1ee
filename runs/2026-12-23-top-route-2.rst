Top, second pass: balanced chains, clock tree trials, routing to GDS
====================================================================

The frozen RTL (64b8c9c) was synthesized and placed again in ``build/falcon_sbc``
with the flow files of this record, on the views of the routed tile
(``build/sbc_tile``, the tile of the SIGNOFF PASS run in runs/signoff.csv). Runs used
eight threads unless a stage says otherwise.

Scan chains
-----------

``flow/falcon_sbc/chains.tcl`` now gives each of the 16 core chains 375 or 376 of
the top's own flops (6,013 in all), where the previous placement had 374 to 376,
so the chains differ by one flop at most. Placement log:

.. code-block:: text

   [INFO FLW-0072] scan chain 0: 376 top flops, then u_tile_0
   ...
   [INFO FLW-0072] scan chain 10: 376 top flops, then u_tile_10
   [INFO FLW-0072] scan chain 11: 375 top flops, then u_tile_11
   ...
   [INFO FLW-0072] scan chain 15: 375 top flops, then u_tile_15
   [INFO FLW-0073] scan chain scan_mem_in to scan_mem_out: 268 flops on mem_clk
   [INFO FLW-0073] scan chain scan_ring_in to scan_ring_out: 161 flops on ring_clk

Placement ended at SS with no negative slack (``reports/4_3_timing.rpt``:
``wns max 0.00``, ``tns max 0.00``; ideal clocks).

Clock tree trials
-----------------

Three trees were built from this placement. Figures are from placement wires,
after repair, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - 1
     - The two registers that hold every gate open in reset (``reset_gates``,
       ``reset_dist``) clocked from the ring, as early as the gates, to give
       their long wires to the sort gate a whole period; balance at both corners
     - before repair setup -447.7 ps (``core_reset_early`` into
       ``reset_gates``, launched 735 ps later than it is captured) and hold
       -376.6 ps; hold repair stopped at its limit of 8,191 buffers
       (RSZ-0060). Dropped.
   * - 2
     - Balance at both corners (the committed scripts of the previous
       session), and an enable register that also feeds a scan input follows
       its gate (see below)
     - latency target 892.8 ps SS / 579.2 ps FF; 7,795 hold buffers, 45,693
       cells; setup -149.7 ps, hold +6.6 ps. Dropped for the cell count and
       latency.
   * - 3
     - Balance at SS only (the tree of the previous session's route), with the
       same enable change
     - 22 hold buffers, 39,053 cells; setup -127.6 ps TNS -547.6 ps, hold
       -42.0 ps TNS -808.7 ps. Taken.

The enable change: ``follow_enable`` moves the cells that serve only a gate's
enable beside the gate. Since the chains are stitched at placement, every
enable register also drives a scan input, and the walk had stopped at it; it
now counts loads other than scan inputs. In trial 2 it moved
``u_job_in/sort_gate_enable`` to the sort gate in the east strip, away from the
cluster that clocks it, and setup repair then cloned that cluster's root buffer
(``clone_1_clock_cluster_clk_11``), so the register's clock arrives about
250 ps before the mean. The same holds in trial 3: the clock report's lowest
``clk`` register latency is 437.7 ps against a mean of 703.8 ps
(``reports/5_clock.rpt``), which is that register. This is a weakness of the
taken tree and is listed in the pending rows.

Trial 3, clock report at SS on placement wires:

.. code-block:: text

   clk      registers  6013  latency min  437.7 mean  703.8 max  738.3  skew 300.5 ps
   clk      with the tiles: latency  437.7 to  748.2, skew 310.4 ps
   mem_clk  registers   268  latency min  686.8 mean  699.4 max  746.0  skew  59.2 ps
   ring_clk registers   163  latency min  130.0 mean  133.6 max  142.2  skew  12.3 ps
   5_cts: setup SS WNS -127.6 TNS -547.6 ps, hold FF WNS -42.0 TNS -808.7 ps

Worst setup: ``u_job_in/valid_stage[2]`` into ``u_tile_11`` (-127.6 ps, the
valid broadcast over the array), then ``valid_stage[8]`` into
``sort_gate_enable`` (-89.5 ps). Worst hold: ``pop_ray[4]`` into a register-file
read address (-42.0 ps, an input port).

Global route
------------

``make top-grt`` on the tree of trial 3, with no layer adjustment (a trial on
the previous session's tree with adjustments of 0.5, 0.4, 0.2, 0.2, 0.1 and 0.1
on M2 to M7 was still in its overflow iterations after 25 minutes and was
stopped). The router ended with no overflow after ten extra iterations, in
9 minutes; the stage, with slew and setup repair on its wires and no hold
repair, took an hour.

.. code-block:: text

   M2 15.53%  M3 18.44%  M4 14.57%  M5 16.14%  M6 17.67%  M7 5.21%   overflow 0
   6_1_grt: setup SS WNS -691.0 TNS -27566.4 ps, hold FF WNS -168.1 TNS -42736.9 ps
   6_2_grt: setup SS WNS -312.6 TNS  -1084.5 ps, hold FF WNS -174.0 TNS -30270.7 ps

Worst setup after repair: ``u_job_in/valid_stage[2]`` into ``u_tile_11``
(-312.6 ps), then the credit ray from the stack in the east strip to
``u_job_in/job_credit_ray`` in the west (-139.9 ps); both cross the array,
where no repeater can stand. Worst hold: tile outputs into the sort's
key registers (``u_tile_14`` into ``u_sort/key_q10[1][80]``, -174.0 ps at FF).

The clock report on global-route wires shows why: the tiles' clock pins,
balanced on placement wires, now arrive early, most at FF.

.. code-block:: text

   SS clk   registers 6013  latency min 463.1 mean 744.1 max 869.5
   SS clk   with the tiles: latency 463.1 to 869.5, skew 406.4 ps
   FF clk   registers 6013  latency min 371.6 mean 487.5 max 639.5
   FF clk   tiles' registers 370.4 (u_tile_12) to 525.1 (u_tile_10)
   FF clk   with the tiles: latency 370.4 to 639.5, skew 269.1 ps

The tile clock wires over the array were estimated on placement wires when the
tree was balanced, and the routed wires are faster; the top registers' late
end (869.5 ps) is a few clusters whose global-route wires are slower. A second
balance on global-route wires, with the edit procedures that the balance
already has, is the next step; it was not run.

Detailed route
--------------

``make top-route`` at 14 threads on that global route. Pin access and track
assignment took about 8 minutes; the first pass of the detailed router took
43 minutes and left 142,113 violations (``logs/6_route_try1.log``):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      0      1      0      1      0      0
   CutSpcTbl            0      0      0      0   4058      0   3557      0    796      0    463      0
   EOL                  0   2632      0   3789      0   2076      0   1108      0    256      0    145
   Metal Spacing       59   2664      0   6650      0   1490      0   1145      0    426      0    277
   Recheck              9   1339      0   1182      0    776      0    619      0    276      0     35
   Short                0  18183   1659  19403    385   7652    472   5707    177   1817    105    701
   eolKeepOut           0  12939      0  13293      0  14684      0   6938      0   1698      0    471

The tile's first pass had left 5,400 on its whole area. Shorts on M2 and M3
dominate, which points at the global route: it ran with no layer adjustment,
so it filled gcells in the strips to their last track, and the router then
cannot lay the wires apart. At that count the later passes would have taken
hours, so the run was stopped in its second pass and the route was run again
with its first pass only (``ROUTE_PASSES=1``), to reach fill, GDS and a whole
signoff run, however dirty.

The bound of one pass gave two (the router's last iteration is counted from
zero), so the second run did its first pass (142,113 violations again, the
same guides) and a second one, 51 minutes in all at 14 threads, and ended with
133,217 violations (``logs/6_route.log``):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      4      0      1      0      1      0      3      0      0      0      0
   CutSpcTbl            0      0      0      0   4127      0   3833      0    614      0    560      0
   EOL                  0   2259      0   3509      0   2238      0   1424      0    304      0    207
   Metal Spacing       55   2219      0   5691      0   1542      0   1313      0    330      0    210
   Recheck              9     91      0     69      0     11      0      1      0      0      0      0
   Short                0  15915   1429  17663    389   8600    408   4952    129   1562    106    516
   eolKeepOut           0  10765      0  12683      0  16246      0   8547      0   2013      0    669

The second pass removed only 6% of the violations, so more passes on these
guides would not converge in useful time. The route has to start again from a
global route that leaves room (layer adjustments, judged at global route by
the detailed router's first pass), which this session did not reach.

Fill, GDS and the flow's final report
-------------------------------------

``make top-final`` (fill, database, DEF, netlist, GDS) took 9 minutes. The
stream holds every via of the DEF (V1 to V7, the tiles' own left out on both
sides) and the tiles' and kit cells' layouts; the kit's two SRAM macros have
no layout. The flow's final report reads the extracted wires, of which 47
drivers are unannotated (opens that the route left), so its figures are
approximate:

.. code-block:: text

   V1 DEF 4062671 GDS 4062671 ok   ...   V6 DEF 398410 GDS 398410 ok   GDS VIAS PASS
   cells 39494  flops 6470  gates 21  area 122193.5 um2  SLVT 0.8% of the top's own cells
   final: setup SS WNS -238.2 TNS -8852.1 ps, hold FF WNS -99.8 TNS -14186.3 ps

.. image:: pictures/top_routed.png

Own checks on the routed top
----------------------------

``make scan-area-checks CHECK_TILE_DB=build/sbc_tile/final.odb
CHECK_TOP_DB=build/falcon_sbc/final.odb``:

.. code-block:: text

   SCAN CHAINS PASS chains=18 scan_flops=6440 on_chains=6440 excluded=4, clk shares 375 to 376
   CHAIN scan_in[0]    pass length=3130 compared=128   (scan_in[0] to [10] alike)
   CHAIN scan_in[11]   pass length=3129 compared=129   (scan_in[11] to [15] alike)
   CHAIN scan_mem_in   pass length=268 compared=2990
   CHAIN scan_ring_in  pass length=161 compared=3097
   SCAN PASS chains=18 shifted=3258 compared=8140
   SLVT PASS falcon_sbc_own=0.76% sbc_tile=0.18% all=0.22% limit=25.0%
   OUTLINE PASS 5 targets met (top 434.160 um square, channels 11.664 and 11.880 um)

The chain listing now passes, so the project's own row ``scan_chain_balance``
left ``signoff/pending``.

Whole signoff run of the top
----------------------------

``signoff run signoff/falcon_sbc.toml -j 12 --record`` on ``final.odb`` and
``final.gds`` of this record, started at 17:34. A first start had stopped
after its equiv check showed that the configuration lacked its
``[[inserted]]`` scan entry (6,440 registers compared with scan live); the
entry was added and the run started again. Check lines as printed (pending
rows were written while the run went on, from its own figures, so some
failing checks printed before their row existed):

.. code-block:: text

   PASS  lock, size, design, structure, placement, crossings, bench (17 of 17),
         gatesim (24 of 24), coverage, grid, mutants, power, parasitics, corners,
         exceptions, constrained, sdc, macros
   N/A   rebuilt, frozen, antenna
   FAIL  equiv        5 of 6: 16 of 8567 macro inputs differ (the tiles' scan_in pins)
   FAIL  rtl          4 of 6: 302 of 6325 registers not proved, all in the sort;
                      130 RTL and 40 netlist registers without partner
   OPEN  lvs          6 of 7: 699 shorts (VDD to VSS among them)
   FAIL  electrical   0 of 13: 1179 pins over the slew limit at SS (worst 1.634 ns),
                      3 over the capacitance limit
   OPEN  slack        31 of 39: setup/func/SS -238.2 ps (217 endpoints),
                      hold/func/FF -99.8 ps (734), hold/shift/SS -594.7 ps (92)
   OPEN  clocks       17 of 22: port register skew 61.4 / 80.3 / 93.2 ps at SS / TT / FF
                      (limit 44.4), clock slew 277.6 ps at TT (limit 60)
   FAIL  ir           1 of 2: drop on VDD 2.495% (limit 2), 17.5 mV at input361
   OPEN  drc          3 of 19: M3.W.1 10, M4.AUX.3 822, M4.S.1 720, M4.S.2 4396,
                      M5.AUX.3 58, M5.S.2 2812, and more rules in report.json

   FAIL  routing      4 of 43: shorts on V2 (1,429) and V3 (389), spacing in the sort strip
   PASS  levels       1 of 1 (the tile's run: SIGNOFF PASS on the same GDS and RTL)
   PASS  goals        2 of 2 (tests per cycle 16, latency 16 cycles)

   SIGNOFF FAIL falcon_sbc (not signed off): 20 passed; failed: equiv, rtl, routing, ir,
   electrical; open: drc, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt,
   faults, record

The verdict is FAIL rather than OPEN because the rows for equiv, rtl, ir,
electrical and routing were written after those checks had printed, from
their figures. All of its failing checks now stand in ``signoff/pending``; the
run was not repeated to show the verdict with them. Its figures are in
runs/signoff.csv.

Flat timing and skew across the hierarchy
-----------------------------------------

``make flat-timing`` with the routed top's netlist and the flow's extracted
wires (``final.spef``, 47 drivers unannotated), and the tile's netlist and
parasitics from its signed-off run, one sta session a mode and corner
(2,250 s):

.. code-block:: text

   func SS:  setup -344.2  hold  -69.6 ps
   shift SS: setup 4903.1  hold -594.7 ps
   func FF:  setup   37.4  hold  -93.8 ps
   shift FF: setup 5212.9  hold -412.0 ps
   FLAT TIMING FAIL worst setup -344.2 ps (func SS), worst hold -594.7 ps (shift SS)
   SS late: 50077 registers 522.6 to 863.2 ps, skew 340.7 ps (top 6013 307.8, tiles 44064 171.2)
   SS late: 16 tiles, tile means 708.0 (u_tile_12) to 837.0 ps (u_tile_10)
   FF late: 50077 registers 384.7 to 597.1 ps, skew 212.4 ps
   CLOCK SKEW FAIL across the hierarchy, limit 100 ps: 340.7 ps late at SS, 277.1 ps early at SS,
   212.4 ps late at FF, 186.4 ps early at FF

The worst flat setup paths are tile outputs into the sort's first key register
(``u_tile_0/out_key[5]`` into ``u_sort/key_q10[0][5]``), with 280 ps of cells
and up to 410 ps of wire.

What was not run or not checked
-------------------------------

- The idle-to-load power ratio (``make idle-power``) was not run on the routed
  top.
- The top's hand-off views (``make top-views``) were not written from it.
- No hold or setup repair, and no clock balance, ran after global route.
- The routed top's equivalence to the RTL rests on equiv and gatesim; the
  rtl check's unproved sort registers were not traced further.
