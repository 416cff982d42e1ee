Falcon-SBC design review
========================

The plan was checked against the requirements before design work began, by
reviewers independent of its authors who worked concrete cases through it. A
second review of the revised plan found five more faults. A third review
covered the pipeline change made after the first placement of the top: the
separate rank stage of the sort, the second register of the credit return,
the unit copies of the core reset, the row copies of the coefficient register,
the registered counter events and the incoming record register at the stack.
It found six faults, all in the documents, and the RTL needed no change. A
fourth review, by one reviewer new to the design, covered the change of
floorplan and clock after the first full pass of the top. It found no serious
fault and two thin margins. Every finding below has a failing case, and every fix is now part of the
specification and the interface document. No target was relaxed.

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
     - own check `make outline` (channel widths 11.664 and 11.880 um on the placed top); cells in channels are not checked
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
       while the core is in reset. Since ``fill_ready`` changes only at
       ``mem_clk`` edges, the fill register and the staging write stay out of
       reset until it has fallen, so a fill accepted after the core has
       entered reset is still written. The interface states the last edge at
       which a job or pop can still complete and what is lost.
     - bench runs test=reset_core (all eight ``clk`` phases, all valids
       high, then a fill at every ``mem_clk`` edge, read back after the
       reset) and test=reset_both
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
     - A further plain stage after each synchronizer, of three flops in the
       core and two in the ring. Its first flop drives only the second, beside
       it. Only the second and the flops loaded from it drive resets, ready
       registers and gate enables, so they change only at clock edges and
       never read a flop that may still be settling.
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

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A job of one ray accepted at A shows in ``pop_avail`` after A+13, is
       popped at A+14 at the earliest and returns its credit after A+16, so
       the credit is spent again at A+17. Four credits carry at most four jobs
       of one ray in 17 edges, and a sender that rotates four rays offers only
       16 jobs in 17 cycles. The interface gave the credit edge but not this
       consequence.
     - low
     - The interface states the 17-edge round trip and that one job per cycle
       needs at least five rays in rotation.
     - document only. The credit edge is checked in every bench run that
       pops. Bench run test=sustained rotates all 32 rays, so the five-ray
       limit itself is not exercised.
   * - 20
     - The specification opened the stack gate for the registered pop request,
       a push or reset. A lone job's record needs the gated clock at E13, where
       the drop decision, the write entry and the availability count take it
       from the incoming record register, and at E13 there is neither a pop
       nor a push. A gate built as described would show the record in
       ``pop_avail`` for one cycle and write it to a stale entry.
     - medium
     - The specification gives the enable as built (valid bits of the pop
       request register, the read stage, the incoming record register and the
       record register, and reset) and lists the registers that stay on the
       ungated clock, ``pop_avail`` among them.
     - document only. The gate as built runs in bench run test=stack.
   * - 21
     - The west strip estimate (about 1,600 um2, 23% of a 20 by 354 um strip)
       was not recomputed for the three added row copies. They add 960 flops,
       about 350 um2 as scan flops, which gives about 1,950 um2 and 28%.
     - medium
     - The floorplan section gives the built floorplan. The west strip is
       24 um wide, and its cells with the copies need about 9.7 um at 50% with
       a third more for repair.
     - document only. The copies have not been placed yet.
   * - 22
     - The list of reset copies names ``sbc_counters``, but the unit list had
       no such module and said that the counters are in the core, so the
       registers behind that copy could not be found from the document.
     - low
     - ``sbc_counters`` is listed with its counters, event registers, holding
       registers and the core side of the snapshot handshake. The core side of
       the settings handshake and the core copies of CONTROL, TILE_ENABLE and
       SURVIVOR_LIMIT are listed under ``sbc_job_in``, where the RTL has them.
     - document only
   * - 23
     - The specification gave a synchronous reset to every register but the
       synchronizer flops, while the interface keeps the held snapshot values
       through ``rst_n`` alone. Holding registers built with a reset would read
       0 through the ring after a core reset with snapshot ready still set.
     - low
     - The specification says that the five holding registers have no reset
       and why, and that data registers qualified by a valid bit have none
       either.
     - document only
   * - 24
     - The clock gating list named no gate for the staging output register or
       for the four row copies of the coefficients and limits (1,280 flops
       each), so the idle power estimate could not tell whether 2,560 flops are
       clocked in every cycle.
     - low
     - The list gives every gate of the RTL, among them the offset gate,
       opened after a staging read, and the coefficient gate, opened at E2 of
       every job.
     - document only

The third review also worked these cases through the changed pipeline and
found them correct: a pop of one ray at the record's load edge E13 and at its
write edge E14, four back-to-back jobs on one ray with four credits, the
credit rule against overflow, an overflow at the new write edge on a full ray,
``pop_avail`` against the discard decision, entering ``rst_n`` with the second
credit register, leaving it with the unit copies of the reset, the 32-cycle
minimum reset against the longer pipeline, the ring reset alone and with the
core reset, the first access after each reset, a snapshot at the edge where an
event is registered, the held values read through the ring, ring writes in
mid-traffic, the latency limit and the fill cost, the scan chain length, the M6
row tracks with the row copies, the farthest tile input, the tiles' reset from
the row copies of the reset, the east strip with the added rank stage, the credit
path across the die, the sort's root gate for the added stage, entering and
leaving reset with the copies, and the rendering of the documents.

Of the checks named in the last columns, the bench runs, the CI floorplan
check of the tile, the early signoff runs, the four-state Icarus run and the
scan shift simulation of the tile exist and pass. The signoff crossings check
has passed on the synthesized top only. Placed timing at the top has been run
once, on the RTL before the pipeline change. The gate-level bench, the signoff
ir check and the scan shift simulation of the top's chains have not been run
yet, because neither level has a clock tree or routing.

Fourth review
-------------

The change under review: standard-cell rows in the channels for the top's
repeaters and clock buffers, an H-tree from the row gates to one final buffer
beside each tile's ``clk`` pin, a keep-out in front of the register files'
pins, each tile at the head of its core chain, and the ring crossings
constrained in shift as they are in functional mode. The reviewer worked
through the channel area and tracks, the broadcast and tile-to-sort timing
with repeaters, the latency of the H-tree (about 340 ps at SS), skew across
the levels (about 77 ps at FF) and the enables of the row gates, and found
them sound at first order.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Both edges of a vertical channel carry pins. A 5 um keep-out on each
       side leaves 1.66 um of the 11.664 um channel for the repeaters of the
       widest channel, about 500 a tile row west of column 1.
     - medium
     - 6 um in front of the tile's inputs over its full height, and 3 um in
       front of its outputs over the middle third only, where the 15 output
       pins are. A channel keeps 5.66 um of row over two thirds of the
       height and 2.66 um beside the outputs.
     - floorplan stage of the top (rows carved around each tile), placement
       of the channel repeaters in the fourth top pass
   * - 26
     - A tree balanced at SS alone drifts at FF, because padding buffers and
       wires scale differently between the corners. About 320 offset
       endpoints of tile column 0 are then short of hold at FF.
     - medium
     - Padding is counted at SS and FF together, each corner's latency scaled
       to SS by the ratio of the tile's insertion delays.
     - clock report and hold at FF after the tree in the fourth top pass
   * - 27
     - "Plain channels" can be read as channels without cells, which would
       forbid the repeaters. The requirements ask for straight channels of at
       most 12 um between tiles, without abutment or feedthrough.
     - low
     - The specification says that the channels are plain straight channels
       and that they carry cell rows for repeaters and clock buffers.
     - document only

