Falcon-SBC design review
========================

The plan was checked against the requirements before design work began, by
reviewers independent of its authors who worked concrete cases through it. A second
review of the revised plan found five more faults. Every finding below has a
failing case, and every fix is now part of the specification and the interface
document. No target was relaxed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 40 um spine of sort and distribution logic between rows 1 and 2 of
       the tiles put placed cells where the floorplan allows only a 12 um plain
       channel.
     - high
     - Packed 4 by 4 array with 12 um channels. Sort, stack control and pop
       port in an east strip, tile pins on the west and east edges.
     - CI floorplan check (channel widths, no cells in channels)
   * - 2
     - After the last job the root gate of the sort and stack closes, so a pop
       many cycles later gets no clock edge and no response is ever produced.
       Putting ``pop_valid`` into the root enable leaves 232 ps for a
       root-to-leaf insertion delay of 170 to 300 ps.
     - high
     - A separate gate near the east column, opened by the registered pop
       request, a push or reset.
     - bench run test=stack (pops long after the last job), gate-level bench
   * - 3
     - Occupancy clears on the first reset edge and closes the gates. The tile
       valid bits and the stack counts then get no clock edge during reset,
       and ``pop_rsp_valid`` is unknown afterwards.
     - high
     - Reset is ORed into every gate enable of its domain, and the minimum
       reset length includes the gate's latch and the tile's reset
       register.
     - four-state Icarus run, bench run test=reset_core
   * - 4
     - ``rst_n`` falls just before an edge with ``job_valid`` high. The
       registered ``job_ready`` still accepts a job that the reset then
       discards, and ``fill_ready`` completes a fill as late as 6.6 ns after a
       core reset begins.
     - high
     - Readies fall with their domain's reset, and ``fill_ready`` also falls
       while the core is in reset. The interface states the last edge at which
       a transfer can still complete and what is lost.
     - bench runs test=reset_core and test=reset_both (all eight ``clk``
       phases, all valids high)
   * - 5
     - ``job_ready`` low for the write cycle still lets the job accepted one
       cycle earlier read the single-port SRAM on the write edge.
     - medium
     - ``job_ready`` is cleared for the accept edge whose SRAM read would land
       on the write edge.
     - bench run test=fill_phase
   * - 6
     - A fill in every ``mem_clk`` period that always takes a job cycle
       leaves 7 jobs per 8 cycles, 14 tests per cycle.
     - medium
     - The fill is written in a cycle without a read (idle or a repeated
       slot). A cycle is forced only when none comes, and that rate is stated.
     - bench runs test=sustained and test=newslot
   * - 7
     - The latency table ended at the stack write, but the record reaches the
       pop response register at E15, so the reserve was 3 cycles, not 4.
     - medium
     - The table runs to the response register. 15 planned, 3 in reserve.
     - ``FIGURE latency_cycles`` of bench run test=sustained against 18
   * - 8
     - An int16 by 24-bit product and a 40-bit add in one stage take 650 to
       850 ps where about 700 ps of logic fits, which would push SLVT past
       25%.
     - medium
     - Two multiply stages with carry-save at the boundary. Alignment and add
       of the bias in a stage of their own.
     - tile timing at SS and the SLVT share from the placed tile
   * - 9
     - A register file clocked on both ports in every cycle draws 6.05 mW, not
       3 mW. With a single 0.544 um M7 strap and a feed every 40 um, the east
       column drops 38 mV, 5.4% of the rail.
     - medium
     - Grid sized for the Liberty figures, with five straps per net on M6 and
       M7 over the east column.
     - signoff ir at the top
   * - 10
     - Chains never mix domains and there are three domains, but only core
       scan ports were planned.
     - medium
     - 16 core chains plus one ``mem_clk`` chain and one ring chain, each with
       its own ports.
     - scan shift simulation, CI scan check
   * - 11
     - Asynchronous assertion needs the kit's ``DFFASRHQNx1``, which has no
       scan version, so full scan could not be met.
     - medium
     - The four synchronizer flops are listed by name, left off the chains and
       bypassed in shift by ``test_mode``.
     - CI scan check (the only non-scan flops), signoff crossings check
   * - 12
     - A counter on ``ring_clk`` sees at most one synchronized event in two
       ring cycles, and up to nine jobs arrive in that interval, so it reads
       low.
     - medium
     - Counters count in the core. A SNAPSHOT write copies all five at one
       edge through a handshake.
     - bench runs test=ring and test=sustained (counters read while counting)
   * - 13
     - The intersector cannot see job accepts, so some pops reach rays whose
       record is in flight. One empty pop in eight starves the sender of
       credits and throughput falls to 14 tests per cycle.
     - medium
     - ``pop_avail[31:0]``, a registered vector of rays with a record to pop.
     - bench run test=sustained (pops only flagged rays)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The pop request register sat behind the local gate, whose enable comes
       from that same register. Once the gate closed after a quiet period, no
       later pop could load the register, so it could never open again.
     - high
     - The pop request register (valid and ray) is on the ungated clock.
     - bench run test=stack (pop after a long idle), gate-level bench
   * - 15
     - The sender was told to keep at most four records per ray but had no way
       to learn when a record was popped, so it either stalled after four jobs
       on a ray or overran the stack.
     - high
     - ``job_credit_valid`` and ``job_credit_ray`` on the west edge, one pulse
       per popped record and four credits per ray after reset. A record beyond
       four is discarded and counted in DROPPED.
     - bench runs test=stack and test=sustained
   * - 16
     - The synchronizer output asserts asynchronously. Gating readies and gate
       enables with it changes ``job_ready`` in the sender's setup window and
       an ICG enable inside its setup window, which can clip a clock pulse.
     - high
     - A further two-flop plain stage after each synchronizer. Only its output
       drives resets, ready registers and gate enables, so they change only at
       clock edges.
     - bench runs test=reset_core, test=reset_ring and test=reset_both,
       signoff crossings check
   * - 17
     - At release the root gate enable drops with the reset while the tile's
       own reset register has not yet sampled the release. The clock stops, the
       tiles stay in reset and the first job is lost.
     - high
     - Root gates are held open after release until the tiles' reset
       registers have released, and ``job_ready`` stays low until then.
     - bench run test=reset_core (job at the first ready edge), four-state
       Icarus run
   * - 18
     - With up to four records per ray the plan did not say which one a pop
       returns, so neither the testbench nor the intersector could predict a
       response.
     - medium
     - First in, first out.
     - bench run test=stack

Of the checks named in the last columns, the bench runs, the CI floorplan
check and the early signoff runs exist and pass. The gate-level bench, the
signoff crossings and ir checks, the scan shift simulation of the top and
placed timing at the top have not been run yet, because neither level has a
clock tree or routing.
