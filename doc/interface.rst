Falcon-SBC interface
====================

Falcon-SBC (``falcon_sbc``) accepts a job in every cycle, each a ray paired
with a displaced base triangle, and its 16 tiles test the triangle's 16
subtriangles against the ray. Each job leaves one 256-bit record of the surviving subtriangles,
nearest first, in a stack that holds four records for each of 32 rays. The
intersector pops the records from the east side. The subtriangle offsets are
filled ahead of the jobs into a staging memory of 64 slots, and a register ring
on its own clock carries enables, a survivor limit and event counters.

Edges are rising edges. We number the ``clk`` edges, and ``mem_clk`` rises
together with every eighth ``clk`` edge. A transfer takes place at an edge at
which valid and ready are both 1. Every output comes straight from a register
on the port's own clock. "After edge k" names the value loaded at edge k, which
the receiver samples at edge k+1.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 888.8 ps.
   * - ``mem_clk``
     - in
     - 1
     - west
     - Memory interface clock, 7110.4 ps, exactly ``clk``/8 from the same
       source, rising edges aligned with ``clk``.
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset of the ``clk`` and ``mem_clk`` domains, active low.
   * - ``ring_clk``
     - in
     - 1
     - south
     - Ring clock, 4 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - Reset of the ``ring_clk`` domain, active low.
   * - ``test_mode``
     - in
     - 1
     - south
     - 0 in function. 1 in shift mode, where it bypasses the reset
       synchronizers so that the tester drives the resets directly.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable and clock gate test enable. 0 in function.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - south
     - Core chains (``clk``).
   * - ``scan_mem_in``, ``scan_mem_out``
     - in, out
     - 1
     - south
     - ``mem_clk`` chain.
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - south
     - Ring chain (``ring_clk``).

In shift mode the tester drives all clock ports at 100 MHz. The scan
outputs are tied low in the RTL and connected when the chains are stitched
after synthesis.

Job and credit (``clk``, west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ================================================
Port                 Dir Width Description
==================== === ===== ================================================
``job_valid``        in  1     Job offered
``job_ready``        out 1     Job can be accepted
``job_ray``          in  5     Ray slot, 0 to 31
``job_slot``         in  6     Staging slot of the base triangle
``job_ref``          in  28    Base-triangle reference, returned in the record
``job_coef``         in  256   Scale and bias coefficients, FP32 (table below)
``job_tmin``         in  32    Ray distance lower limit, FP32
``job_tmax``         in  32    Ray distance upper limit, FP32
``job_credit_valid`` out 1     One pulse for each popped record
``job_credit_ray``   out 5     Ray of the returned credit
==================== === ===== ================================================

The job payload is 359 bits. ``job_coef`` is laid out as follows.

========== ======================
Bits       Field
========== ======================
[31:0]     normal scale
[63:32]    normal bias
[95:64]    edge 0 scale
[127:96]   edge 0 bias
[159:128]  edge 1 scale
[191:160]  edge 1 bias
[223:192]  edge 2 scale
[255:224]  edge 2 bias
========== ======================

Fill (``mem_clk``, west)
~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ==================================================
Port               Dir Width Description
================== === ===== ==================================================
``fill_valid``     in  1     Fill word offered
``fill_ready``     out 1     Fill word can be accepted
``fill_slot``      in  6     Staging slot
``fill_plane``     in  3     Plane 0 to 4. Values 5 to 7 are accepted and ignored.
``fill_data``      in  256   16 offsets, int16 two's complement, offset of
                             subtriangle i in bits [16i+15:16i]
================== === ===== ==================================================

Pop (``clk``, east)
~~~~~~~~~~~~~~~~~~~

=================== === ===== =================================================
Port                Dir Width Description
=================== === ===== =================================================
``pop_valid``       in  1     Pop request
``pop_ready``       out 1     Pop request can be accepted
``pop_ray``         in  5     Ray to pop
``pop_rsp_valid``   out 1     Response, one cycle per accepted pop
``pop_rsp_hit``     out 1     1 when the pop took a record
``pop_rsp_count``   out 5     Survivors in the record, 0 to 16
``pop_rsp_ref``     out 28    Base-triangle reference of the record
``pop_rsp_record``  out 256   The record
``pop_avail``       out 32    Bit r is 1 when ray r holds a record to pop
=================== === ===== =================================================

``pop_rsp_hit``, ``pop_rsp_count``, ``pop_rsp_ref`` and ``pop_rsp_record``
have a meaning only while ``pop_rsp_valid`` is 1, and ``job_credit_ray`` only
while ``job_credit_valid`` is 1.

Ring (``ring_clk``, south)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ===== =================================================
Port                Dir Width Description
=================== === ===== =================================================
``ring_in``         in  1     Serial frame data, least significant bit first
``ring_in_frame``   in  1     1 for each bit of a frame
``ring_out``        out 1     Serial frame data to the next node
``ring_out_frame``  out 1     1 for each bit of a frame
=================== === ===== =================================================

Port timing
~~~~~~~~~~~

Budgets are measured from the average clock arrival at the registers behind
the ports. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.
Minimum input and output delays are 0.

=========================== ============== ========= ==========
Ports                       Clock          Input max Output max
=========================== ============== ========= ==========
``job_*``, ``fill_*``       clk, mem_clk   355 ps    355 ps
``pop_*``                   clk            400 ps    400 ps
``ring_*``                  ring_clk       2 ns      2 ns
``scan_*`` (shift mode)     shift clocks   4 ns      4 ns
=========================== ============== ========= ==========

Function
--------

Plane evaluation
~~~~~~~~~~~~~~~~

Tile i tests subtriangle position i (0 to 15). For each of five planes it takes
the offset of position i from the staging word of that plane and computes
``t = o * s + b``, where ``o`` is the int16 offset and ``s`` and ``b`` are the
plane's FP32 scale and bias from ``job_coef``. The exact real value
``R = o*s + b`` gets a single rounding to FP32, toward minus infinity (RD) for an
entry and toward plus infinity (RU) for an exit.

===== ============== ============ =============================================
Plane Offset         Coefficients Role
===== ============== ============ =============================================
0     normal low o0  normal       scale sign 0: entry ``RD(o0*s + b)``.
                                  scale sign 1: exit ``RU(o0*s + b)``
1     normal high o1 normal       scale sign 0: exit ``RU(o1*s + b)``.
                                  scale sign 1: entry ``RD(o1*s + b)``
2     edge 0         edge 0       scale sign 0: exit (RU). sign 1: entry (RD)
3     edge 1         edge 1       as plane 2
4     edge 2         edge 2       as plane 2
===== ============== ============ =============================================

The role is chosen by the sign bit of the scale alone, so -0 and a NaN with
its sign bit set select the same role as a negative scale. Denormal inputs
(scale, bias, ``job_tmin``, ``job_tmax``) are taken at their exact value and
never flushed. Special values give the following results.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operands or exact value
     - Result
   * - ``s`` or ``b`` is NaN
     - NaN
   * - ``s`` is infinite and ``o`` = 0
     - NaN
   * - ``o*s`` infinite and ``b`` the opposite infinity
     - NaN
   * - any other infinite operand
     - the infinity of the correct sign
   * - finite ``R`` beyond the largest finite value
     - RD: positive gives 0x7F7FFFFF, negative gives -inf.
       RU: positive gives +inf, negative gives 0xFF7FFFFF.
   * - 0 < ``R`` < 2^-126
     - RD: +0. RU: 2^-126 (0x00800000).
   * - -2^-126 < ``R`` < 0
     - RD: -2^-126 (0x80800000). RU: -0.
   * - ``R`` = 0 exactly
     - a zero, whose sign has no effect at any output
   * - NaN result
     - -inf for an entry, +inf for an exit

A result is never denormal. Because an entry only ever rounds or flushes down
and an exit only up, an interval is never narrower than the exact one, and a
NaN opens it fully. A subtriangle that exact arithmetic keeps is therefore
never culled.

Interval and key
~~~~~~~~~~~~~~~~

A NaN ``job_tmin`` is taken as -inf and a NaN ``job_tmax`` as +inf. For each
position:

* ``entry`` is the largest of ``job_tmin``, the normal entry and the edge
  entries, and ``exit`` is the smallest of ``job_tmax``, the normal exit and
  the edge exits, compared in IEEE order with -0 equal to +0.
* ``hit`` is 1 when ``entry <= exit``.
* ``key`` (12 bits) is ``{entry[30:23], entry[22:19]}`` when ``entry`` is
  greater than zero, and 0 otherwise. An entry of +inf gives 0xFF0, and a
  positive denormal entry gives a key below 0x010.

Sort and record
~~~~~~~~~~~~~~~

The tile enables and the survivor limit are those in force at the job's accept
edge (see `Register ring`_).

* ``eff_hit[i] = hit[i] & TILE_ENABLE[i]``.
* The rank of a surviving position i is the number of surviving positions j
  with ``key[j] < key[i]``, or with ``key[j] == key[i]`` and ``j < i``.
* ``count = min(popcount(eff_hit), limit)``, where ``limit`` is
  SURVIVOR_LIMIT and values above 16 act as 16.
* For k below ``count``, record bits [16k+15:16k] carry
  ``{position[3:0], key[11:0]}`` of the survivor ranked k. The remaining record
  bits are 0.

Every accepted job produces exactly one record, with its ``job_ref`` and
``count``, even when ``count`` is 0.

Job port
--------

A job is accepted at edge E0 when ``job_valid`` and ``job_ready`` are both 1.
Its whole payload, the tile enables and the survivor limit are taken at E0.
``job_ready`` is 1 except in these cases:

* the core is in reset or is still leaving it (see `Resets`_),
* the job enable (CONTROL bit 0) in force in the core is 0,
* the accept edge is taken for a fill write (see `Fill port and staging`_).

``job_ready`` does not depend on how full the stack is. The sender guards the
stack with credits instead. After every core reset the sender holds four
credits for each ray. Each job spends one credit of its ray, and each pulse of
``job_credit_valid`` returns one credit of ``job_credit_ray``. A sender that
never has more than four jobs of one ray accepted and not yet credited never
loses a record.

A credit can be spent again 17 edges after the job that spent it, at the
earliest. For a job accepted at edge A, ``pop_avail`` shows its record after
A+13, a pop can be accepted at A+14, and its credit is on ``job_credit_valid``
after A+16, so the next job that uses the credit can be accepted at A+17.
Under the credit rule, jobs of one ray are therefore accepted at no more than
four of any 17 consecutive edges, and a sender that offers a job in every
cycle must rotate at least five rays. With R rays in rotation and R below
five, at most 4R jobs are accepted in any 17 consecutive edges. A sender that
registers the credit before using it adds one edge, and five rays still
suffice.

Fill port and staging
---------------------

The staging memory holds one 256-bit word for each plane (0 to 4) and slot
(0 to 63). A fill transfer at ``mem_clk`` edge M replaces one word. A fill with
``fill_plane`` 5 to 7 completes its transfer and has no other effect. It writes
nothing, is not counted in FILLS and takes no job cycle.

``fill_ready`` is 1 except while the ``mem_clk`` domain is in reset and while
the fill enable (CONTROL bit 1) in force is 0. It never waits for jobs, so a
fill can be accepted at every ``mem_clk`` edge. Every fill that the port
accepts is written. The fill register and the staging write stay out of reset
until ``fill_ready`` has fallen, so this holds also for a fill accepted after
the core has entered reset (section Entering reset).

Write edge
~~~~~~~~~~

The staging memories are single-port, so a fill word is written at a ``clk``
edge W at which no job reads them. A job accepted at edge A reads the memories
at A+1 unless it reuses the staging output register. A job reuses it when all
of these hold:

* it is not the first job accepted since the core reset ended,
* its slot equals the slot of the job accepted just before it,
* no fill of that slot was written after the read that loaded the staging
  output register, up to and including edge A.

An edge W is free when no job is accepted at W-1, or the job accepted at W-1
reuses the register. The fill accepted at M is written at the first free edge
among M+2 to M+6. When none of these is free, ``job_ready`` is 0 after edge
M+5, so no job is accepted at M+6, and the word is written at W = M+7.

A job accepted at edge A uses, for each plane, the word of the last fill
written at an edge up to and including A. A word is never mixed. A fill
accepted at M therefore never reaches a job accepted at M+1 or earlier, always
reaches a job accepted at M+7 or later, and reaches the jobs in between
according to W.

Fill cost
~~~~~~~~~

With a fill in every ``mem_clk`` period and a new slot on every job,
``job_ready`` is 0 for one accept edge in eight, and the block sustains 7 jobs
in 8 cycles (14 tests per cycle). When every period has a free edge among M+2
to M+6, that is an idle cycle or a job that repeats the previous slot at one of
the accept edges M+1 to M+5, fills cost no job cycle and the block sustains one
job per cycle (16 tests per cycle).

Stack and pop port
------------------

Each ray holds up to four records in first-in, first-out order. A pop returns
the oldest record of its ray that no earlier pop has taken.

Pop timing
~~~~~~~~~~

A pop is accepted at edge P when ``pop_valid`` and ``pop_ready`` are both 1.
``pop_ready`` is held at 1 while the core is out of reset (see `Resets`_), so
pops never wait.

* The response is loaded at P+2. ``pop_rsp_valid`` is 1 after P+2 for exactly
  one cycle, and there is no backpressure.
* The pop takes a record when ``pop_avail[pop_ray]`` was 1 just before P (the
  value after P-1). The response then has ``pop_rsp_hit`` 1 and the record's
  count, reference and bits.
* Otherwise the pop is empty: ``pop_rsp_hit``, ``pop_rsp_count``,
  ``pop_rsp_ref`` and ``pop_rsp_record`` are all 0.
* A pop that takes a record is credited after edge P+2: ``job_credit_valid``
  is 1 for one cycle with ``job_credit_ray`` equal to the popped ray. An empty
  pop returns no credit.

pop_avail
~~~~~~~~~

For ray r and edge k, let ``avail`` be the number of records of ray r loaded
into the record register at edges up to k that are not discarded, less the
number of pops of ray r accepted at edges up to k that took a record.
``pop_avail[r]`` after edge k is 1 when ``avail`` is greater than 0. A pop
counts from its own accept edge, so an intersector that pops only rays flagged
in ``pop_avail`` can pop one ray on consecutive edges and never gets an empty
response.

Latency
~~~~~~~

The record of a job accepted at E0 is loaded into the record register at E13
and written to the stack at E14. ``pop_avail`` is 1 after E13, a pop accepted
at E14 reads the stack at E15, and the response is loaded at E16. Latency,
counted from the accept edge to the edge that loads the response, is 16
cycles when nothing else is queued for the ray.

Overflow
~~~~~~~~

A pop accepted at P frees its entry for writes from edge P+2. A record is
written at its write edge W unless its ray already holds four records there,
counting the records written before W less the pops that took a record and
were accepted at W-2 or earlier. Such a record is discarded. It is not
written, never counts in ``pop_avail``, returns no credit, adds 1 to DROPPED
and adds nothing to SURVIVORS. The sender's credit count for the ray then
stays one short until the next core reset. A sender that keeps the credit rule
never sees a discard.

Register ring
-------------

The block is one node of a daisy-chained ring. A frame is 48 bits, sent least
significant bit first with ``ring_in_frame`` 1 for each bit, and at least one
idle cycle lies between two frames.

=========== ========= =====================================================
Bits        Field     Use
=========== ========= =====================================================
[7:0]       hop       Access happens in the node that sees hop 0
[8]         write     1 write, 0 read
[15:9]      address   Register address
[47:16]     data      Write data, or the value read
=========== ========= =====================================================

* Every node forwards every frame with hop decremented by one, modulo 256.
* The node carries out the access at the edge where it samples the 48th bit.
  For a read it puts the register value into the data field, and for a write
  it leaves the field as received.
* A frame shorter than 48 bits performs no access and passes unchanged, hop
  included. Bits after the 48th pass unchanged.
* An unknown address reads as 0 and ignores writes, and so does a write to a
  read-only register. Unused register bits read as 0.
* The node is a 48-stage shift register. A bit sampled at edge k appears on
  ``ring_out`` and ``ring_out_frame`` after edge k+47. ``ring_out`` has no
  meaning while ``ring_out_frame`` is 0.

Registers
~~~~~~~~~

======= ============== ============================================ ======== ======
Address Name           Bits                                         Reset    Access
======= ============== ============================================ ======== ======
0x00    CONTROL        [0] job enable, [1] fill enable               0x3      RW
0x01    TILE_ENABLE    [15:0] one bit per position                   0xFFFF   RW
0x02    SURVIVOR_LIMIT [4:0] records keep at most this many entries  16       RW
0x03    SNAPSHOT       write: request a snapshot. Read: [0]          0        RW
                       snapshot ready, [1] update pending
0x04    JOBS           [31:0] jobs accepted                         0        R
0x05    SURVIVORS      [31:0] sum of the counts of records written  0        R
0x06    POPS           [31:0] pops that took a record               0        R
0x07    DROPPED        [31:0] records discarded                     0        R
0x08    FILLS          [31:0] fill words written                    0        R
======= ============== ============================================ ======== ======

Enables and limit
~~~~~~~~~~~~~~~~~

CONTROL, TILE_ENABLE and SURVIVOR_LIMIT are copied into the core by a
four-phase request and acknowledge handshake, with the value held from request
to acknowledge. The core changes its three copies together at one edge, so
every job sees one consistent set, taken at its accept edge.

* Jobs accepted later than 8 ``ring_clk`` periods after the write edge use
  the written value. Jobs accepted before that see the old or the new set,
  never a mix.
* A write during a handshake is carried by the next one.
* SNAPSHOT bit 1 (update pending) is 1 from a write of CONTROL, TILE_ENABLE or
  SURVIVOR_LIMIT until the core has acknowledged a handshake started after it.
  It is also 1 after either reset until the core has acknowledged the resend.
  While the core is out of reset it returns to 0 within 8 ``ring_clk`` periods
  of the last write, and within 16 of the release of either reset.
* ``job_ready`` is 0 at every ``clk`` edge, and ``fill_ready`` at every
  ``mem_clk`` edge, more than 8 ``ring_clk`` periods after the write edge of a
  cleared enable, and a set enable takes effect within the same bound. Jobs
  and fills already accepted complete.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

The five counters are 32 bits wide, wrap around and count in the core at these
edges: JOBS at the accept edge, SURVIVORS and DROPPED at the record's write
edge, POPS at the pop's accept edge and FILLS at the write edge W.

A write of SNAPSHOT clears snapshot ready and requests a snapshot through a
second handshake. At one edge S the core takes a snapshot of all five
counters, and each held value counts the events at edges before S. The
holding registers load one edge after S. After that the ring raises snapshot
ready, and 0x04 to 0x08 read the held values. While the core is out of reset,
snapshot ready is 1 within 8 ``ring_clk`` periods of the SNAPSHOT write edge.
While snapshot ready is 0 these reads return 0. A SNAPSHOT write while a
snapshot is in progress is ignored, and the one in progress completes.

Resets
------

Both resets assert asynchronously and release synchronously. ``rst_n`` must be
held low for at least 32 ``clk`` cycles (four ``mem_clk`` periods) and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles. They may be asserted in any
phase of any clock, alone or together, and released in any order. With
``test_mode`` at 1 the ``clk`` and ``ring_clk`` domains leave reset exactly two
edges of their own clock earlier after a release than with ``test_mode`` at 0,
because the bypass skips the two clearing flops of their synchronizers.

Entering reset
~~~~~~~~~~~~~~

* ``job_ready`` and ``pop_ready`` are 0 at every ``clk`` edge from the fourth
  after ``rst_n`` falls. ``pop_rsp_valid``, ``job_credit_valid`` and
  ``pop_avail`` are 0 at every ``clk`` edge from the fifth.
* ``fill_ready`` is 0 at every ``mem_clk`` edge from the third after ``rst_n``
  falls.
* ``ring_out_frame`` is 0 at every ``ring_clk`` edge from the fourth after
  ``ring_rst_n`` falls.

A job or pop accepted at the first three ``clk`` edges after ``rst_n`` falls
is lost in the reset, with no record, response or credit. The core is in reset
from the fourth ``clk`` edge after the fall, and ``fill_ready`` can still be 1
at the first ``mem_clk`` edge from that edge on. A fill accepted then is written
like any other, and the staging memories keep it through the reset. FILLS does not
count a fill that is written while the core is in reset.

Leaving reset
~~~~~~~~~~~~~

* ``job_ready`` and ``pop_ready`` rise within 12 ``clk`` cycles of ``rst_n``
  rising, so a job and a pop can be accepted at the thirteenth ``clk`` edge
  after the rise at the latest. ``job_ready`` stays 0 until the release has
  reached every tile, so the first job after a reset is processed normally.
* ``fill_ready`` rises at the latest after the fourth ``mem_clk`` edge after
  ``rst_n`` rises, when the fill enable in force is 1.
* The ring node handles frames whose first bit is sampled at the fifth
  ``ring_clk`` edge after ``ring_rst_n`` rises or later. Bits that arrive
  while the node is in reset are lost, and the remainder of a 48-bit frame cut
  by the reset is a shorter frame and passes unchanged.

The first access after a reset needs no warm-up. The first job reads its slot
from the staging memories. The first pop is empty unless a record has arrived.
The first fill is written by the rule above, and the first ring frame is
handled normally.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - Jobs in flight, every stack, ``pop_avail``, pending credits and
       responses, the five counters and the reuse state of the staging output
       register. The core's copies of
       CONTROL, TILE_ENABLE and SURVIVOR_LIMIT return to their reset values.
     - Staging memory contents, the ring registers, frames on the ring, the
       held snapshot values. A snapshot in progress completes after the reset
       ends.
   * - ``ring_rst_n`` alone
     - Ring registers, frames inside the node, a snapshot in progress
       (snapshot ready is 0).
     - All core traffic. No transfer is refused or lost, and the counters keep
       counting. The core keeps its copies until the ring sends the reset
       values.
   * - both
     - Everything listed in both rows above.
     - Staging memory contents.

After a core reset the ring sends its register values to the core again, and
after a ring reset it sends the reset values. In both cases the values are in
force for jobs accepted more than 16 ``ring_clk`` periods after ``rst_n`` or
``ring_rst_n`` rises. After a core reset the core uses its reset values until
the resend arrives, and a write made in that window is in force 8 ``ring_clk``
periods after its write edge, as any write. Note that a block whose job or
fill enable is held at 0 by the ring is open during that window, so a sender
that wants it closed across a core reset must hold ``job_valid`` and
``fill_valid`` low until then.

The staging memories are not initialized. A job on a slot whose planes have
not been filled since power-up gives an undefined record. After the minimum
reset the control outputs (``job_ready``, ``job_credit_valid``,
``fill_ready``, ``pop_ready``, ``pop_rsp_valid``, ``pop_avail``,
``ring_out_frame``) are never unknown.

Because every rule above is stated in edges of the port's own clock, it holds
for ``rst_n`` asserted in any of the eight ``clk`` phases of a ``mem_clk``
period, with every valid held high. No transfer completes at an edge at which
its ready is 0.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Jobs of one ray on consecutive edges
     - Each makes its own record. The ray's push pointer and count update on
       every edge, and the records are popped in accept order.
   * - A record written and a pop accepted for one ray at one edge
     - Independent. They use different entries and ``avail`` counts both.
   * - A pop of the record being written
     - The record counts in ``pop_avail`` from E13, so the earliest pop is at
       E14 and reads at E15, after the write at E14. A read and a write of one
       entry never meet at one edge.
   * - A pop of an empty ray
     - Empty response, no credit, not counted in POPS.
   * - A pop of a ray whose record is in flight
     - Empty response as above. The record stays and a later pop takes it once
       ``pop_avail`` shows it.
   * - A fifth record for one ray
     - Cannot happen under the credit rule. When the rule is broken the record
       is discarded as described in `Overflow`_.
   * - Fill of a slot still being read by jobs in flight
     - Jobs accepted before W use the old word and jobs accepted at W or later
       the new one, plane by plane. The sender orders fills against jobs.
   * - A job repeating a slot just filled
     - After the fill no job reuses the old data of that slot. The next job on
       the slot reads the memories again and sees the new word.
   * - A fill and a job offered at one edge
     - The order is free. Both are accepted and the write rule applies.
   * - A ring write while jobs are in flight
     - Each job keeps the set taken at its accept edge.
   * - A snapshot while the counters count
     - All five values are taken at one edge and are mutually consistent.
   * - A ring write during a handshake, a SNAPSHOT write during a snapshot
     - The write is carried by the next handshake. The SNAPSHOT write is
       ignored.
   * - Reset in any ``clk`` phase with every valid high
     - As in `Resets`_.
   * - Infinities, NaN, zero scale, denormals
     - As in `Plane evaluation`_. A zero scale makes the plane equal to its
       bias for every offset, and the role follows the scale's sign bit.

Tile
----

Each of the 16 tiles (``u_tile_0`` to ``u_tile_15``, module ``sbc_tile``)
computes the hit and key of its position. Tile i gets the offsets of position
i and the broadcast coefficients and limits, and its hit is not yet masked by
TILE_ENABLE.

=============== === ===== =====================================================
Port            Dir Width Description
=============== === ===== =====================================================
``clk``         in  1     Core clock
``rst``         in  1     Synchronous active-high reset, which the tile
                          registers once before using it
``scan_en``     in  1     Scan shift enable
``scan_in``     in  1     Tile chain input
``scan_out``    out 1     Tile chain output (tied low in the RTL)
``in_valid``    in  1     Input valid
``in_offset``   in  80    Planes 0 to 4, plane p in bits [16p+15:16p]
``in_coef``     in  256   Coefficients, laid out as ``job_coef``
``in_tmin``     in  32    Ray lower limit
``in_tmax``     in  32    Ray upper limit
``out_valid``   out 1     Output valid
``out_hit``     out 1     Interval not empty
``out_key``     out 12    Sort key of the entry
=============== === ===== =====================================================

The tile input register samples the inputs at E3, and they are don't-care
while ``in_valid`` is 0. The outputs come from the tile output register loaded
at E9, six edges later, and ``out_hit`` and ``out_key`` have a meaning only
while ``out_valid`` is 1. The tile registers every port at its boundary.

The tile is constrained with input and output delays of 600 ps (minimum 0) on
every data port against ``clk``. These budgets are derived from the wire
lengths of the top in the specification, section Tile port budgets.
