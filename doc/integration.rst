Falcon-SBC integration notes
============================

Falcon-SBC (``falcon_sbc``) is delivered as a hard macro of 434.16 um square on
ASAP7, routed on M2 to M7. Inside it stand 16 copies of the hardened tile
``sbc_tile``, five staging SRAMs (``fakeram7_64x256``) and five stack register
files (``fakeregfile_128x64``). The parent places one copy per ray-tracing unit,
connects its clocks, resets and supplies as described below, and feeds it from
the traversal unit on the west and the intersector on the east.

The block is **not signed off**. The views below come from the best routed
top so far, and the items that miss their targets are listed under
`Open items`_.

Pins
----

All signal pins are on three edges. The north edge has none.

======== ===== ====== =============================================================
Edge     Layer Pins   Ports
======== ===== ====== =============================================================
west     M4    637    ``clk``, ``mem_clk``, ``rst_n``, ``job_*``, ``fill_*``
east     M4    330    ``pop_*``
south    M5    44     ``ring_clk``, ``ring_rst_n``, ``ring_*``, ``test_mode``,
                      ``scan_en``, ``scan_*``
======== ===== ====== =============================================================

The macro columns block M4 along the west and east edges, so the pins on those
edges are placed in the gaps between the macros. The port list, widths and
functions are in the Falcon-SBC interface, section Ports.

Clocks
------

============ ============ ================================================================
Port         Period       Relation
============ ============ ================================================================
``clk``      888.8 ps     core clock, 1.125 GHz
``mem_clk``  7110.4 ps    exactly ``clk``/8, from the same source, rising edges aligned
``ring_clk`` 4 ns         asynchronous to both
============ ============ ================================================================

``clk`` and ``mem_clk`` are timed inside the block as related clocks. The fill
handshake crosses from ``mem_clk`` to ``clk``, and ``fill_ready`` back, as
ordinary single-cycle paths with no synchronizer. The fill register (slot,
plane and word) is used only by the staging write, which comes two ``clk``
edges after the ``mem_clk`` edge that loads it at the earliest, so its paths
into the core are timed as two-cycle paths. This only holds when ``mem_clk`` is
derived from the source of ``clk`` by a divide-by-eight, and every rising edge
of ``mem_clk`` coincides with a rising edge of ``clk``. The parent must deliver
the two clocks to the block's pins within 50 ps of each other, in either
direction. The block's functional constraints add that offset to the setup
and hold uncertainty of every path between the two clocks, and the block is
signed off with it, so the parent needs no timing of its own for the fill
paths inside the block. A free-running ``mem_clk`` from another source is not
supported.

``ring_clk`` meets the core only through four-phase handshakes with two-flop
synchronizers, so it needs no relation to the other two clocks.

In shift mode the tester drives all three clock ports with one 100 MHz clock,
so the block contains no clock multiplexer.

Resets
------

Both resets are active low. They assert asynchronously and are released
through synchronizers inside the block, in any order and at any phase of any
clock.

============== ======================= ==========================================
Port           Minimum length          Ready after release
============== ======================= ==========================================
``rst_n``      32 ``clk`` cycles       ``job_ready`` and ``pop_ready`` within 12
               (four ``mem_clk``       ``clk`` cycles, ``fill_ready`` after the
               periods)                fourth ``mem_clk`` edge
``ring_rst_n`` 8 ``ring_clk`` cycles   frames from the fifth ``ring_clk`` edge
============== ======================= ==========================================

Inside the block each reset input is bounded to one core period (888.8 ps) to
its synchronizer and has no hold check. After a core reset the register ring
sends its settings to the core again, and they are in force for jobs accepted
more than 16 ``ring_clk`` periods after the release. What each reset clears and
keeps is given in the Falcon-SBC interface, section Resets.

Port budgets
------------

The block meets these budgets at its pins, measured from the mean clock
arrival at the registers behind each group of ports. The parent owns the rest
of each cycle.

=========================== ============== ========= ==========
Ports                       Clock          Input max Output max
=========================== ============== ========= ==========
``job_*``, ``fill_*``       clk, mem_clk   355 ps    355 ps
``pop_*``                   clk            400 ps    400 ps
``ring_*``                  ring_clk       2 ns      2 ns
``scan_*`` (shift mode)     shift clocks   4 ns      4 ns
=========================== ============== ========= ==========

The minimum input and output delays are 0. Every input is assumed to be
driven by ``BUFx4_ASAP7_75t_R`` and every output to carry 5 fF.

Job and credit
--------------

A job is accepted at a ``clk`` edge where ``job_valid`` and ``job_ready`` are
both 1, and ``job_ready`` never depends on how full the stack is. The sender
guards the stack with credits instead. It holds four credits for each of the
32 rays after every core reset, spends one for each job of a ray, and gets one
back for each cycle of ``job_credit_valid``, for the ray on
``job_credit_ray``. A credit can be spent again 17 edges after the job that
spent it at the earliest, so a sender that offers a job every cycle must rotate
at least five rays. A sender that breaks the rule loses records, which the
DROPPED counter shows. The rule is specified in the Falcon-SBC interface,
section Job port.

Pop
---

A pop is accepted at a ``clk`` edge where ``pop_valid`` and ``pop_ready`` are
both 1, and ``pop_ready`` is 1 whenever the core is out of reset. The response
is loaded two edges later and ``pop_rsp_valid`` is 1 for exactly one cycle,
with no backpressure. The pop takes the oldest record of ``pop_ray`` when
``pop_avail`` showed a record for that ray in the cycle before the accept edge,
and returns a credit with it. Otherwise the response is empty and all its
fields are 0. An intersector that pops only rays flagged in ``pop_avail`` never
gets an empty response, and a job's record can be popped 14 edges after its
accept edge. The protocol is specified in the Falcon-SBC interface, section
Stack and pop port.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are M7 straps running north to south, 0.544 um wide, with a ``VDD`` and a
``VSS`` strap every 5.4 um across the core and an extra pair over the register
file column. The parent is expected to drop its M8 straps onto them.

The drop analysis of the block assumes M8 straps running east to west at a
pitch of 40 um for each net, ``VDD`` at 20 um and ``VSS`` at 40 um from the
south edge, with a source wherever an M8 strap crosses an M7 strap of its net.
A parent with a sparser M8 grid, or one that leaves out crossings, gives a
larger drop than the block's figures.

The specification's limit of 3% static drop per rail is shared between the
levels: 1% for the tile and 2% for the top. The drop in the parent's M8 and the
layers above it is not part of that share and must be budgeted by the parent.
The drop is analysed at the power of the testbench's sustained run.

Views
-----

``make handoff`` writes the package into ``HANDOFF_DIR`` (by default the
``handoff`` folder of the top's build folder) from the final routed top and the
signed-off tile, and then reads every view back. No view is kept in the
repository.

================================= ===================================================================
File                              Contents and how it is made
================================= ===================================================================
``falcon_sbc.gds``                the layout, streamed by KLayout from the final DEF with the kit's
                                  cells and the tile's layout merged in
``falcon_sbc.lef``                abstract from OpenROAD ``write_abstract_lef``, with M1 to M7
                                  blocked over the block
``falcon_sbc.v``                  the final netlist. Tiles and macros are instances of
                                  ``sbc_tile``, ``fakeram7_64x256`` and ``fakeregfile_128x64``
``falcon_sbc_SS.lib``, ``_TT``,   timing models from OpenROAD ``write_timing_model`` on the
``_FF``                           extracted layout, with propagated clocks and without port drivers,
                                  uncertainty or derates
``falcon_sbc_SS.spef``, ``_TT``,  parasitics of the top's own nets from the OpenROAD extractor
``_FF``
``falcon_sbc.func.sdc``,          the constraints of each mode as read on the routed top, written by
``falcon_sbc.shift.sdc``          OpenROAD ``write_sdc``. Port budgets name the register nearest the
                                  mean clock arrival as their reference pin.
``falcon_sbc.scan``                the scan chain description (`Scan`_)
``sbc_tile/``                     the tile's netlist, abstract, timing models, parasitics and scan
                                  chain description
``falcon_sbc.manifest``           every file that the netlist needs, by cell, view and corner, with
                                  the kit's files named from the kit's root
================================= ===================================================================

Note the following about the views.

* Each timing model is written in an OpenROAD session of its own, with one
  corner loaded, because with several corners loaded the fast model gets the
  slow clock-to-output and hides hold misses in the parent.
* The timing models list ``VDD`` and ``VSS`` as plain input pins without
  arcs. They must be left unconnected in a timing netlist of the parent.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same extraction.
* The macros have a typical Liberty view only, which is used at every corner.
  Their delays are derated by 10% in the block's constraints, and every timing
  figure that involves them is an estimate.
* The kit's SRAM macros have no layout, so their cells in the GDS are empty
  and their abstracts stand for them.
* The tile's layout is inside ``falcon_sbc.gds``. For timing across both
  levels, read ``falcon_sbc.v`` and ``sbc_tile/sbc_tile.v`` together, the top's
  SPEF, and the tile's SPEF once for each of ``u_tile_0`` to ``u_tile_15``
  (``read_spef -path``). The tile's netlist keeps its fill and tap cells,
  which have no timing view.

The read-back (``scripts/handoff_check.sh``) uses only the files in the
manifest and fails on any read error and on any warning other than the kit's
own Liberty notes:

* OpenSTA links the top's netlist on the kit's cells, the macros and the
  tile's model at each corner, reads that corner's SPEF (every loaded net must
  be annotated) and the functional constraints, runs ``check_setup`` and
  reports timing. The shift constraints are read at SS, where unconstrained
  endpoints are not counted because ``scan_en`` at 1 takes the timing checks
  off every functional data pin.
* OpenSTA links each corner's timing model in a parent that contains only the
  block, and times it.
* OpenSTA links the tile's netlist with the tile's SPEF at each corner.
* OpenROAD reads both abstracts on the kit's technology LEF.
* KLayout reads the GDS and counts its top cell and the tile and macro
  instances.
* Every chain of the scan chain description must begin and end on ports of
  the netlist.
* The port lists of the netlist, the three timing models and the abstract
  must agree.

Scan
----

Every flop is a scan flop apart from the four asynchronous flops of the reset
synchronizers, which ``test_mode`` bypasses. Chains never mix clocks.

================= ===================================== ============ ==============
Chains            Ports                                 Clock        Length (flops)
================= ===================================== ============ ==============
16 core chains    ``scan_in[i]`` to ``scan_out[i]``     ``clk``      3,129 to 3,130
memory interface  ``scan_mem_in`` to ``scan_mem_out``   ``mem_clk``  268
ring              ``scan_ring_in`` to ``scan_ring_out`` ``ring_clk`` 161
================= ===================================== ============ ==============

Each core chain runs through a share of the top's flops and then through one
tile's chain of 2,754 flops. The lengths are those of the third routed top.

To shift, the tester sets ``scan_en`` and ``test_mode`` to 1, holds ``rst_n``
and ``ring_rst_n`` at 1 and drives all clock ports at 100 MHz. Loading a core
chain takes about 31.3 us. The kit's scan flop has only an inverting output,
so some chains deliver their data inverted. The scan chain description in the
package gives each chain's cells in shift order, its polarity, the flops left
out and the capture rule for the asynchronous domains.

In capture, ``scan_en`` is 0 and ``test_mode`` stays at 1. A capture cycle
pulses ``clk`` and ``mem_clk`` together, or ``ring_clk`` alone, and the flops
that take data from the other group (60 in the third routed top) are masked
in every pattern. In functional operation ``scan_en``, ``test_mode`` and the
scan inputs must be held at 0.

Open items
----------

These items are not signed off. Each has its row in the pending list of the
sign-off configuration. The figures are from the thirteenth pass's route (record "Top,
thirteenth pass"), taken through the ECO stage, two rounds of the touch-up stage, the
final stage, the whole signoff run and flat timing, with the signed-off tile.

========================== ==================================================== ==============
Item                       Figure                                               Target
========================== ==================================================== ==============
setup, func, SS            -135.8 ps, 82 endpoints (tile enables of row 2)      0
hold, func, FF             -15.8 ps, 4 endpoints                                0
hold, shift                the functional paths above                           0
flat timing, both levels   func setup -160.2 ps at SS, func hold -15.8 ps at    0
                           FF and -5.2 ps at SS
clock skew across levels   327.7 ps at SS, 282.3 ps at FF                       100 ps
port register skew         88.4 ps at SS, 44 of 706 port registers over         44.4 ps
clock slew                 252.5 ps at TT on 20 pins                            60 ps
slew                       150 pins over the slew limit at SS (worst            Liberty limits
                           0.686 ns)
========================== ==================================================== ==============

Every path between ``clk`` and ``mem_clk`` meets with the 50 ps offset (setup +113.2 ps at
SS, hold +12.2 ps at FF). Hold at SS, IR drop (1.72% on VDD, 1.81% on VSS against the
top's 2%), DRC, LVS, the routing rules and the port buffers pass on that route.

Equivalence with the RTL and with the synthesized netlist passes on that route.

Until these close, integration should note the following.

* The timing models carry the top's own paths as routed, including the setup
  and hold misses above, and the parent's timing with them is not final.
* The abstract and the GDS will change with the touch-up stage's repairs, which add
  and move cells and route the nets that they touch again. The pins, outline and supply straps are
  expected to stay where they are.
* The floorplan inside the block is being revised. The pin edges, layers and
  clocks described here are not expected to change.
