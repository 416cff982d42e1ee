Own checks: four-state run and tile scan shift
==============================================

Two of the project's own scripts were run for the first time.

``make xcheck`` runs ``scripts/xcheck.sh``: Icarus on the full RTL with every
register starting at X, both resets at their minimum lengths, then every
control output sampled from release, and again after one job, one pop and one
ring frame. Elaborating the 16 tiles takes Icarus about 25 minutes; the run
itself takes 12 s.

.. code-block:: text

   XCHECK PASS clk_samples=984 ring_samples=218 unknown=0

On a copy of the RTL with the reset of the stack's availability counters
removed, the same script failed (``pop_avail`` unknown from 32.4 ns):

.. code-block:: text

   XCHECK FAIL clk_samples=1074 ring_samples=238 unknown=1075 errors=3

``make scan-shift`` runs ``scripts/scan_shift.sh``: it writes the netlist of
the globally placed tile, counts its SDFH flops and shifts a pattern through
the chain at 10 ns with ``scan_en`` at 1.

.. code-block:: text

   SCAN PASS chain_length=2754 parity=0 shifted=2882 compared=128

A netlist copy with one link cut and one with two links swapped both failed
(65 and 64 mismatches of 128).

Not covered: the top's 16 core chains and its ``mem_clk`` and ``ring_clk``
chains, which the top flow stitches but which have not been simulated.

Weaknesses of these runs:

- The Icarus elaboration time grows with the square of the tile count. The
  per-bit generate blocks of ``sbc_prefix_adder`` account for most of it; a
  whole-vector form of one level compiled in a fraction of the time, but its
  equivalence was not checked and the RTL is unchanged.
- Icarus 13 returned a wrong ``$isunknown`` on a wide concatenation in a small
  test, so the bench gathers the control outputs into one 37-bit net first.
- Only start-up from an all-unknown state is tried, and ``ring_rst_n`` is held
  for 31.37 ns, slightly under its 8-cycle minimum of 32 ns. Data outputs are
  not checked.
- The scan shift uses the globally placed netlist without delays. Capture mode
  and hold are not covered, and the chain must be checked again after the
  clock tree and repair.
