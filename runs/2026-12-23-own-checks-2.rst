Own checks on the placed top and the routed tile
================================================

The project's own scripts for what the signoff command does not measure were
run on the placed top of 64b8c9c (``build/falcon_sbc/4_place.odb``) with the
routed tile (``build/sbc_tile/final.odb``), through ``make scan-area-checks``
and ``make scan-shift``. Each was also run once on a damaged input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seen to fail on
   * - Scan shift, all 18 chains of the top (Verilator, 359 s)
     - PASS: core chains 3,128 to 3,130 flops, mem_clk chain 268, ring_clk
       chain 161
     - a netlist with a cut link, a swapped pair between two chains and a
       bypassed flop (four chains fail)
   * - Scan shift, the routed tile's chain (Icarus)
     - PASS: 2,754 flops
     - a cut netlist (63 mismatches)
   * - Chain listing (hand-off view of each chain in shift order)
     - FAIL: the top's own flops on the 16 core chains range from 374 to 376
     - a cut link, a link swapped between the mem_clk and ring_clk chains
   * - SLVT share
     - PASS: top's own cells 0.04%, tile 0.19%, all levels 0.18% of 521,938
       cells
     - a tile copy with 15,872 cells swapped to SLVT (55.94%)
   * - Outline and utilization
     - PASS: tile 57.30% at floorplan, 74.736 x 89.640 um (aspect 1.199), top
       434.160 um square, channels 11.664 um between columns and 11.880 um
       between rows
     - a tile moved 2 um east (channels 9.664 to 13.664 um)

The chain listing fails because ``flow/falcon_sbc/chains.tcl`` rounds each band
and each share up, so the last share of a band is two or three flops short.
It stands in ``signoff/pending`` as ``scan_chain_balance``.

Flat timing and idle power
--------------------------

``make flat-timing`` and ``make idle-power`` exist, but the routed top does not
yet, so they have run only on development inputs (the top after its clock
tree with wires estimated from placement, and the routed tile). Their figures
are not results of the design and are not entered in the README's table.
They show that the scripts run from end to end:

.. code-block:: text

   idle power   idle 3.204 mW, sustained 356.177 mW at TT, ratio 0.90%
                (gate-level Verilator runs of the bench, both BENCH PASS)
   flat timing  func SS setup -382.2 ps hold -154.0 ps, func FF hold -179.9 ps,
                shift SS hold -623.7 ps (ring-to-core synchronizer first stages)
   skew         250.4 ps at SS over 6,013 top and 44,064 tile registers, from a
                trial tree whose tile arrivals range from 723.7 to 905.9 ps

Each script fails on a missing netlist or SPEF, and flat timing also on a
top without a clock tree (skew 9,837 ps) and on a netlist whose clock nets are
named like their drivers.

What was not checked
--------------------

- The shift runs with zero delay and one shared clock, so hold in shift,
  skew and capture are not covered.
- Whether the channels are free of cells is not checked.
