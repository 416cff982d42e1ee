Function checks after the pipeline change
=========================================

The function group was run on commit 29fce0b, which moved the record load to
E13, the write to E14 and the credit to P+2 (``signoff run
signoff/falcon_sbc.toml --only lock,design,bench,coverage``, then ``--only
mutants``, four cores each, in build folders of their own).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        17 of 17 items passed, 408 s
   PASS  coverage     3 of 3 items passed, 487 s
   figures: bench_tests_per_cycle=16 bench_latency_cycles=16 bench_cycles=6886
            bench_newslot_tests_per_cycle=14
   PASS  mutants      2 of 2 items passed, 1516 s
           all: 93.333 % (at least 85), 28 of 30 caught
           control: 70 % (at least 70), 14 of 20 caught

Before the RTL change the testbench was moved to the new timing. On the old
RTL it then failed 11 of 12 runs (the idle run has no traffic), for example
``pop_avail is 00000020, expected 00000000`` one edge early and
``job_credit_valid is 1 with no pop that took a record 2 edges before``, which
shows that the moved checks can fail.

Survivors
---------

Eight mutants survived. One could be seen at the ports and now has a test.
The ring run ends with a long phase (tile enables off, one job a cycle, no
pops) until JOBS passes 33,000, then reads a snapshot. With counter bit 15 of
JOBS held at 0 in a copy of the RTL the run fails:

.. code-block:: text

   BENCH FAIL ... snapshot JOBS 605 SURVIVORS 32749 POPS 13373 DROPPED 19872 FILLS 1417
     match no edge between the request and ready

After that change (commit 2179590) ``--only bench`` passes 17 of 17, and the
12 runs take 36.1 s together. The mutant run has not been repeated, so the
control figure of 15 of 20 that this implies is not yet signoff's.

The seven others change nothing at the ports. Each was also planted by hand in
a copy of the RTL (the tile ones in all 16 tiles), and all 12 runs passed,
which supports the reasons but does not prove them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - ``u_interval.value[135]`` inverted in the zero test
     - A plane result is never denormal, so the zero test differs only for
       a zero result, which then orders -0 below +0. Every candidate at zero
       has key 0, so no hit or key changes.
   * - ``reset_dist`` stuck at 1
     - The reset only opens the offset and coefficient gates. The extra loads
       reach tile stages whose valid bit is 0.
   * - stack pointer load enable of one ray stuck at 1
     - The ray's push pointer loses its reset. Write and read entries both
       count from the pointer, so the order is kept from any start value.
   * - tile valid bit of stage 8 stuck at 1
     - Stages 8 and 9 stay clocked. The sort reads a tile's hit only for a
       valid job that enables the tile, and that job is in place.
   * - tile stage 5 enable without its own valid bit
     - Stage 5 keeps its last job, so later stages repeat its hit, only in
       sort slots that are not valid.
   * - tile reset term stuck at 0 in the stage 3 enable
     - The stage 3 valid bit is still cleared, because the enable contains
       it. Only the data of an invalid stage differs.
   * - reset value of a tile valid bit inverted
     - One phantom result passes stages 8 and 9 just after the tile's reset,
       while the sort's own valid pipeline is still clear.

What was not checked
--------------------

- The twelve runs take 36.1 s of the 40 s allowed, and the figure moves with
  the machine's load.
- DROPPED does not pass bit 15 in any run.
