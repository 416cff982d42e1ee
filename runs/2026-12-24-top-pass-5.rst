Top, fifth pass: the sort off the register files' keep-out
==========================================================

The fourth pass's detailed route did not converge (85,501 violations after five
passes), and 40,769 of the 41,771 violations it reported lay in the 18 um of the east
strip between the tile array and the register files' 12 um keep-out. This pass finds
the cause in the placement and fixes it there.

Cause
-----

The cell area in 4 um by 20 um bins of the east strip (``scripts/placement_density.tcl``
on the fourth pass's ``4_place.odb``, x from the array's east edge at 392 um, rows
end at 412.7 um) shows a wall of cells against the keep-out:

.. code-block:: text

   y  280.0 |   11   11   16   44   95    8    3    3    3
   y  240.0 |   10   24   25   65  108    3    0    0    0
   y  200.0 |   19   29   30   85  104    3    0    0    0
   y  160.0 |   18   23   23   52  109    8    5    5    5
   x        |  392  396  400  404  408  412  416  420  424

The detailed route's violations peak in the same columns (6,833 to 8,863 per um
of x from 406 to 408 um). The strip is used to about a quarter elsewhere. The global
placer does not see rows, so the carved keep-out was free space to it: it put 690 um2
of the sort (the record register that feeds the register files' write data and the
rank logic around it) over the keep-out, pulled by the 1,060 register-file pins, and
the detailed placer then packed those cells into the nearest rows.

Fix
---

* The register files' keep-out is also a placement blockage (``create_blockage`` in
  the floorplan). A blockage on every carved area, the tiles' keep-outs too, made the
  global placer's region free areas negative and it diverged (GPL-0305), so only the
  keep-out that caused the fault has one.
* Electrical repair lifts the case analysis on ``scan_en`` and ``test_mode`` after the
  tree and in the ECO stage as it did at placement. The tree moves each gate-enable
  register beside its gate after the placement repair, and with the case in force the
  repair after the tree left the scan enable of those registers unbuffered (the
  fourth pass's worst slew, 2.147 ns at ``u_job_in/sort_gate_enable`` SE).

Two placements were compared on the fourth pass's synthesis: the blockage alone, and
the blockage with the keep-out cut to 8 um. Both leave the wall at half to nine
tenths of the rows in the 4 um in front of the keep-out, and the rest of the strip at
about a quarter. The 8 um keep-out only moves the wall 4 um east, so the keep-out
stays at 12 um.

.. code-block:: text

   y  280.0 |   13   24   23   24   57   15    3    3    3
   y  240.0 |   12   23   24   21   72    9    0    0    0
   y  200.0 |   19   29   27   23   82    3    0    0    0
   y  160.0 |   17   26   31   31   83   11    5    5    6
   x        |  392  396  400  404  408  412  416  420  424

Results
-------

Build ``top5`` is the fourth pass, build ``top6`` this one; both from the same
synthesized netlist at 6 to 12 threads, with the signed-off tile's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Fifth pass
   * - placed, setup SS
     - +0.2 ps
     - -0.5 ps
   * - tree, setup SS / hold FF
     - -7.1 / -70.8 ps
     - -4.6 / -26.9 ps
   * - clk skew with the tiles, SS / FF (placement wires)
     - 101.9 / 78.6 ps
     - 94.0 / 68.9 ps
   * - peak bin of the east strip, 4_place
     - 109%
     - 88%
   * - global route overflow
     - 43
     - 0
   * - global route, setup SS / hold FF (before repair)
     - -303.2 / -77.4 ps
     - -242.8 / -49.5 ps
   * - clk skew with the tiles on global-route wires, SS / FF
     - 203.5 / 161.9 ps
     - 167.1 / 105.7 ps
   * - detailed route, violations after the first pass
     - 98,508
     - 33,081

The first pass of the detailed route (12 threads, 21.5 minutes) ends with a third of
the fourth pass's violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33081.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2567    193   2428     65    773    160   1271    101    774     10    450
   eolKeepOut           0   4887      0   2832      0   2328      0   1217      0    219      0     27

The route converges, pass by pass (12 threads, 10 to 22 minutes a pass):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33081.
   [INFO DRT-0199]   Number of violations = 13752.
   [INFO DRT-0199]   Number of violations = 13492.
   [INFO DRT-0199]   Number of violations = 7262.
   [INFO DRT-0199]   Number of violations = 5991.
   [INFO DRT-0199]   Number of violations = 5128.

The router's report after the sixth pass puts all but one of its 5,128 violations in
the east strip, 4,766 of them at x 409 to 412 um, which is the 4 um in front of the
keep-out where the placement left 57% to 88% of the rows used (y 160 to 170, 210 to
240 and 250 to 260 um carry most). Those are the densest bins of the table above.

The band is not made by the global placer. Its placement (``4_1_global.odb``) has
that band at 22% to 30% like the rest of the strip, but it also leaves about 320 um2
of cells on top of the register files themselves (x 424 to 434 um, y 140 to 300 um):
the stack's pop response register ``pop_rsp_record``, the sort's ``out_record`` and
``key_q*`` registers and logic around them. The detailed placer moves those to the
nearest free rows, which are the band. We read this as the east region's three boxes
being placed as one rectangle that also covers the register files, but that was not
checked in the placer's code. A trial with a 50% partial blockage on the band
(build ``exp9``) lowered it to 10% to 17% in the global placement but left the cells
on the register files, and its detailed placement stopped on a failed row check of
707 tap cells, so it gives no legal placement.

The global placement step of the flow now steps every cell that overlaps the register
files or their keep-out (3,489 cells on this pass) back over the 14 um west of the
keep-out before the detailed placer sees them. Judged on this pass's global placement
followed by the detailed placer alone (build ``exp10``, no repair), the band is gone
and the strip peaks at 53%:

.. code-block:: text

   y  280.0 |   13   33   37   38   37    3    0    0    0
   y  240.0 |   11   30   38   32   37    4    0    0    0
   y  200.0 |   18   37   41   41   40    4    0    0    0
   y  160.0 |   16   38   52   53   43    3    0    0    0
   x        |  392  396  400  404  408  412  416  420  424

The same placement without the step gives the band again (52% to 83% at x 408 um),
so the band is the detailed placer's and not the repair's. A trial build of the next
pass with the step (build ``top7``, this pass's floorplan, three threads) keeps that
shape through repair: the strip peaks at 53% after ``4_place`` (the table's rows at
y 160 to 300 um read 33% to 53%, and 3% at x 412 um), with setup at -0.4 ps at SS.
After its tree, setup reads -13.4 ps at SS and hold -50.1 ps at FF, with clk skew
with the tiles 94.1 ps at SS and 69.8 ps at FF on placement wires; its route had not
run at this record's commit. The route of this pass was still running at this
record's commit (1,753 violations after its eleventh pass).

The worst setup path on global-route wires is the core reset's early register
(``core_reset_early``, in clock cluster 12) to ``u_stack/pop_ready``: 889 ps of
repeated wire across the die after a clock arrival of 875 ps, against the east port
cluster's 1,573 ps. Repair on extracted wires belongs to the ECO stage, which has not
run on this pass.

Not run on this pass: the ECO stage, GDS, signoff and the own checks.

Tile views rebuilt
------------------

A top placement launched with date-based make and without ``-o`` on the tile's views
rebuilt the tile from synthesis in two make processes at once, which broke the tile's
``final.odb``. The tile was then rebuilt alone from a clean folder at eight threads,
as in its signed-off run. Its LEF, Liberty views at SS, TT and FF and netlist came
out byte-identical to the signed-off ones, and its GDS differs only in time stamps
(``LayoutDiff`` of the two streams finds no difference), so the tile stands as
signed off. The content stamps of this session's make keep a new checkout from
rebuilding it.
