RTL freeze
==========

The RTL is frozen at commit 64b8c9c (``rtl/tile`` unchanged since c6e7fa8,
``rtl/top`` last changed by 64b8c9c). From here an RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.

What the freeze rests on:

- signoff bench 17 of 17, coverage and mutants pass on the frozen pipeline
  (`function 2 <2026-12-23-function.rst>`_), latency 16 cycles and 16 tests
  per cycle.
- The tile is routed and passes every signoff check that has been run on it
  (`tile route <2026-12-23-tile-route.rst>`_).
- The top places at +17.0 ps (SS, ideal clocks) on the routed tile's views,
  after the reset copies per unit and per tile row, the split sort stage, the
  broadcast copies and the credit register
  (`top placement 2 <2026-12-23-top-placement-2.rst>`_ for the first of these
  runs).
- The third review of the pipeline change found no fault in the data path.

Known items that may still call for an RTL change, each to be judged from a
report:

- The enable of the tile's input stage gate comes from ``in_valid``, which
  arrives late in the cycle, and the gate's setup bounded the tile's clock
  tree. Registering that enable would relieve it.
- The top's clock tree after placement missed setup by 107.6 ps and hold at
  FF by 64.7 ps. The paths are not yet read to the end, so it is not known
  whether any of them needs the RTL.
- Seven mutants survive that change nothing at the ports (see the function
  record).
