Function checks on the first full RTL
=====================================

The first signoff runs of the function group were made on the full RTL with
16 tiles (``signoff run signoff/falcon_sbc.toml --only lock,design,bench``,
then ``--only mutants,coverage``, six cores).

Bench
-----

The first bench run failed three runs on the counter snapshot:

.. code-block:: text

   fail run/test=sustained: BENCH FAIL at 3579.237 ns, clk edge 4027: snapshot JOBS 1540
     SURVIVORS 11113 POPS 1527 DROPPED 0 FILLS 272 match no edge between the request and ready

JOBS and POPS reach their counters one edge after the accept edge, because
they count the registered job and pop, while SURVIVORS and FILLS count at
their own edges. The held copy now adds the pending job and pop event, so all
five values belong to one edge. After that fix (commit 3fa597e):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 224 s
   figures: bench_tests_per_cycle=16 bench_latency_cycles=15 bench_cycles=6886
            bench_newslot_tests_per_cycle=14

Coverage and mutants
--------------------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 304 s
   FAIL  mutants      0 of 2 items passed, 1307 s
           fail all: 80 % (at least 85), 24 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught

The survivors were edge-plane rounding and sticky faults in single tiles, bits
of the interval compare trees, the test-mode reset bypass, the held DROPPED
value and several clock-gate enables. The bench checked plane results only
through the normal slab and to the key's four fraction bits, so a one-ulp
error in an edge plane of one tile never showed. We added tests rather than
change the design:

- every plane-vector result is probed at its exact boundary (a hit with the
  limit at the result, a miss one step beyond) through all five evaluators of
  all 16 tiles, with a sweep of the sticky position and signed-zero and
  near-tie jobs,
- lone jobs with one to three idle cycles between them,
- held counters read again after further events,
- the reset release with ``test_mode`` at 1, two edges earlier in ``clk`` and
  ``ring_clk``.

On signoff's own mutant netlist the bench then caught 29 of 30 and 14 of 20.
The seven that survive change nothing at the ports: clock-gate enables stuck
open (``u_sort_gate``, the tile stage gates and the tile valid bits, which
feed only those gates), the stack pointer's reset (the pointer is used only
relative to itself) and a zero test in the interval unit that can only see a
denormal, which a plane never returns. The control bar is met with no margin.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench
     - 14 of 17
     - 17 of 17
   * - mutants, all
     - 24 of 30
     - 29 of 30 (bench rebuilt on signoff's mutant netlist)
   * - mutants, control
     - 13 of 20
     - 14 of 20
   * - twelve runs
     - 32.5 s
     - 36.0 s

The CI run of commit ec7bc2a, which adds the tests, repeated the draw:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 245 s
   PASS  mutants      2 of 2 items passed, 1148 s
   mutants_percent 96.7, control_mutants_percent 75.0

That is 29 of 30 and 15 of 20. The six survivors are the kinds listed above
that change nothing at the ports.
