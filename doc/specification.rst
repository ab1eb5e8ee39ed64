Humanes-ISU specification
=========================

The clause issue unit (ISU) schedules whole clauses of a shader core onto its
two execution pipes. It holds up to 56 resident warps, keeps six dependency
slots for each, fetches each warp's next clause through a 16 KB clause cache
into a staging file, and streams a staged clause to its pipe once the slots
that the clause waits on have cleared. The block is one flat level, ``isu``,
on ASAP7 with the metal stack cut to M1..M7, clocked at 900 MHz.

The ports, their timing and their protocols are specified in the interface
document (Humanes-ISU interface). The floorplan, the power grid, the clock
plan and the timing and throughput budgets are in Humanes-ISU floorplan and
clocking. This document covers the function and the microarchitecture.

Parameters
----------

===================  ======  ===================================================
Name                 Value   Meaning
===================  ======  ===================================================
``WARPS``            56      resident warps (see Sizing)
``SLOTS``            6       dependency slots per warp
``PIPES``            2       execution pipes
``STAGE_SLOTS``      16      staging slots per pipe, 8 words each
``CACHE_SETS``       64      clause cache sets of one 64-byte line per way
``CACHE_WAYS``       4       clause cache ways
``FILLS``            4       outstanding line fills
===================  ======  ===================================================

Sizing
------

The number of resident warps sets the size of the block. The context macros
are 64 words deep, so 48 to 64 warps fit them, and the benchmark workload
keeps 56 warps active, so at least 56 are needed to run it. Trial synthesis
at the slow corner, counting cells as sign-off counts them (buffers and ties
aside), gave the figures below (run record Sizing synthesis). 56 warps come nearest the planned 50,000 cells
among the sizes that can run the benchmark.

=====  ===========  =========
Warps  Logic cells  Registers
=====  ===========  =========
48     50,543       11,273
56     52,582       11,553
64     55,125       11,833
=====  ===========  =========

The outline follows from the synthesis of the RTL at freeze: 7,641 um2 of
cells and 7,356 um2 of macros at 50% utilization and 1.2 to 1 give a core of
189.92 by 157.95 um and a die of 192.08 by 160.11 um (Humanes-ISU floorplan
and clocking, Die). The outline is fixed from RTL freeze on.

Warp numbers 56 to 63 name no warp. A return or a branch result for one of
them is counted as stray, and ``WARP_LIMIT`` values above 56 allow every warp.

Clause format
-------------

Code lives in a 4 GB window. The upper address bits ``code_base[47:32]`` are
the configuration register ``CODE_BASE``. A program counter (PC) is a 28-bit
address of a 128-bit word inside the window. A clause is one header word
followed by its body: T tuple words and then C constant words.

=========  ========  ============================================================
Bits       Field     Meaning
=========  ========  ============================================================
[2:0]      tuples    T − 1, so T is 1 to 8
[5:3]      consts    C, 0 to 7; T + C must not exceed 8, and C is clamped to 8 − T
[11:6]     wait      the slots that must be clear before the clause is granted
[12]       set       the clause sets a slot
[15:13]    slot      the slot that it sets; values 6 and 7 set nothing
[16]       branch    the clause ends in a branch; the pipe returns the next PC
[17]       end       the last clause of the program
[127:18]   ―         ignored
=========  ========  ============================================================

The next sequential clause starts at PC + 1 + T + C, modulo 2\ :sup:`28`. The
compiler makes a clause that sets slot s also wait on s. The header word is
not sent to the pipe.

Warp states
-----------

Each warp is in one of six states.

===============  ===============================================================
State            Meaning
===============  ===============================================================
``FREE``         not resident
``FETCH``        resident, waiting to have its next clause fetched
``STAGING``      its clause is being looked up and copied into a staging slot
``STAGED``       its clause is in its staging slot, waiting for grant
``BRANCH_WAIT``  its branching clause was granted; the next PC is awaited
``DRAIN``        its end clause was granted; it waits to be retired
===============  ===============================================================

================  ===============  =============================================
From              To               When
================  ===============  =============================================
``FREE``          ``FETCH``        a launch is accepted and written to the context
``FETCH``         ``STAGING``      the fetch picks the warp
``STAGING``       ``STAGED``       the body is written and the next PC stored
``STAGED``        ``FETCH``        grant of a clause with neither branch nor end
``STAGED``        ``BRANCH_WAIT``  grant of a clause with branch and not end
``STAGED``        ``DRAIN``        grant of a clause with end
``BRANCH_WAIT``   ``FETCH``        a branch result for the warp is accepted
``DRAIN``         ``FREE``         the edge after the retire transfer
================  ===============  =============================================

A clause with both branch and end is treated as an end clause, and a branch
result that the pipe returns for it is counted as stray. A warp is
ready when it is ``STAGED`` and no slot of its wait mask is pending. Ready is
held in one flop per warp.

Dependency slots
----------------

Each warp has six pending bits. A slot is set pending in the cycle that the
clause which sets it is granted. It is cleared by a result return that names
the warp and the slot. Returns are judged against the pending bits as they
stood before the cycle, so the rules are:

* Two or more returns that name one pending slot in one cycle clear it once.
  None of them counts as stray.
* A return for a slot that is not pending is ignored and counted as stray.
  A slot number of 6 or 7 is always stray.
* A return and a grant that sets the same slot in one cycle leave the slot
  pending. The set wins.
* Returns are registered at the block edge, so a return sampled at edge n
  clears its slot at edge n + 1.

Launch and retire
-----------------

A launch is accepted into a holding register. It is written to the lowest
free warp below the configured ``WARP_LIMIT``, with all three context words
written in one cycle. A launch taken at edge n is written at edge n + 1 at the
earliest. The write at edge m takes the lowest warp below the limit that was
``FREE`` after edge m − 2, so a warp whose retire transfer is at edge m − 2 or
m − 1 is passed over once. ``WARP_LIMIT`` is checked at the write. The warp is bound to the pipe that has fewer resident
warps, pipe 0 on a tie. Every clause of the warp is staged and issued on that
pipe, in program order. ``launch_ready`` is low while the holding register is
full, so a launch with no free warp waits until a warp retires or the limit is
raised.

A warp in ``DRAIN`` is retired once no slot of it is pending and the last word
of its end clause has left the pipe port. Of several such warps the lowest is
retired first, picked a cycle ahead, and a warp becomes eligible one cycle
after the transfer of its last word. Its launch tag is read from the context and offered on the
retire port, and the warp becomes ``FREE`` at the edge after the retire
transfer.

Context
-------

Three 64x28 single-port macros hold each warp's context at the warp's row.

=========  =====================================================================
Macro      Contents
=========  =====================================================================
``ctx0``   resume PC
``ctx1``   constant base bits [27:0], which are address bits [31:4]
``ctx2``   launch tag in [27:16], constant base bits [43:28] in [15:0]
=========  =====================================================================

Each macro serves one access a cycle. A request is served in the same cycle
as a higher one when it needs none of the macros that the higher one takes
(a retire read of ``ctx2`` beside a ``ctx0`` write). The context arbiter
serves, in fixed priority, a launch write (all three), a retire read (``ctx2``), a branch write
(``ctx0``, pipe 0 ahead of pipe 1), a next-PC write from a stager (``ctx0``,
pipe 0 first) and a fetch read (all three). Each clause costs at most two
``ctx0`` accesses: the fetch read and one write, which is the next sequential
PC for a clause without a branch and the resolved PC for a clause with one.

Fetch and staging
-----------------

Each pipe has 16 staging slots of 8 words in its staging file, which is two
two-port 128x64 macros side by side (128 bits wide, 128 words; slot s holds
words 8s to 8s + 7). Each slot has a descriptor in flops behind its own clock
gate: warp, PC, constant base, T and C.

The fetch picks at most one warp every two cycles among warps in ``FETCH``
whose pipe has a free staging slot and room in its stager's request queue.
Each pipe has its own rotating priority, which starts at the warp after the
last one picked for that pipe, and the lowest warp found in this way on
either pipe is picked. A pick for one pipe never moves the other pipe's
priority, so a warp that waits while its pipe has no room is not passed over
when the room returns. Staging is eager while the pipe has more than four
free slots. With four or fewer, only warps with no pending slot are picked,
so clauses that must still wait do not fill the staging file. The pick allocates the lowest
free slot of the pipe, reads the three context words, and hands the request
(warp, slot, PC, constant base) to the pipe's stager.

Each pipe has a stager made of a lookup side and a copy side, joined by three
line buffers.

* The lookup side takes requests in order. It looks up the line that holds
  the header, then at once the following line, and, once the header is
  decoded, each further line that the body needs. It starts on the next
  request as soon as the current clause's last line is looked up. A line
  buffer is claimed when its lookup is made. The buffer that the copy side is
  reading may be claimed once three or fewer of its reads remain, because the
  new line lands two cycles after the lookup starts.
* The copy side decodes the header from the line buffer at the head in the
  same cycle as it writes the first body word, since that word's place in the
  line follows from ``PC[1:0]`` alone. It then writes one body word a cycle
  into the slot, taking words from the next line buffer where the body
  crosses a line. A line that the clause turns out not to need is dropped.
* The descriptor is written at the header decode. The stager then asks the
  context arbiter to write the next PC, PC + 1 + T + min(C, 8 − T), to
  ``ctx0``, unless the clause branches or ends, since that PC is never read.
  The warp becomes ``STAGED`` when its last body word is written and that
  write, if any, is done. A stager starts the next clause only after the
  previous clause's write has been granted.
* The stager request queue holds two requests.

Clause cache
------------

The cache holds 16 KB: 64 sets of four ways of one 64-byte line (four words).
For a PC, the word in the line is ``PC[1:0]``, the set is ``PC[7:2]`` and the
tag is ``PC[27:8]``.

=================  =============================================================
Store              Organisation
=================  =============================================================
tags               four 64x28 macros, one per way, row = set, tag in [19:0]
data               four 256x128 macros, data macro k holds word k of every line,
                   row = {set, way}
valid              256 flops
replacement        pseudo-LRU, three flops per set
=================  =============================================================

A lookup takes one port cycle. In that cycle the four tag macros are read at
the set. In the next cycle the tags are compared and, on a hit, the four data
macros are read at row {set, way}, so the whole line arrives one cycle later
and is loaded into the requesting stager's line buffer. Lookups from the two
stagers are arbitrated round robin, and one lookup starts each cycle.

On a miss the stager requests the line and waits, then repeats the lookup
when the fill has completed. The fill rules are:

* The victim is the pseudo-LRU way of the set among ways with no fill in
  flight. Its valid bit is cleared when the fill is requested, and it is kept
  out of victim choice until its last beat is written. With four fills
  outstanding a new miss waits for the oldest one.
* Each miss is compared with the line addresses of the outstanding fills. A
  miss on a line already requested waits for that fill and requests nothing.
* Up to four fills are outstanding. Line address ``{CODE_BASE, PC[27:2]}`` is
  sent on the L2 request port. Fill beats return in request order, word 0
  first. Beat k writes data macro k at the victim row. The tag is written and
  the valid bit set with the last beat.
* A fill beat is written to its data macro two cycles after it is accepted,
  and no lookup starts in the cycle between. ``l2_fill_ready`` is therefore
  low in the cycle after each accepted beat, and the fill port takes at most
  one beat every two cycles.
* A write to ``CODE_BASE`` or to ``INVALIDATE`` makes an invalidation pending
  from the cycle after the write. While it is pending no lookup starts. A
  lookup already comparing may still miss, and its line is requested. Every
  valid bit is cleared once no fill is outstanding and no lookup is
  comparing, and the invalidation then ends (``STATUS`` bit 12 falls).

Select
------

One warp is granted a cycle. Each pipe has its own pick with rotating
priority among its ready warps, which is made only while the pipe has room in
its issue queue. A pick's search starts at the warp after the last one granted
on that pipe. When both pipes have a pick, the grant goes to the pipe that was
not granted last, so a run of short clauses on one pipe cannot delay a woken
warp of the other. The grant clears the winner's ready flop in the same
cycle, sets the slot named by the clause (if any), moves the warp to its next
state, and pushes the clause (warp, staging slot) into its pipe's issue queue.

Issue
-----

Each pipe has an issue queue of two granted clauses and an output stage of a
port register and a two-entry skid buffer. The head clause's words are read
from the staging file one a cycle, back to back, and the clause after it
follows without a gap. A read is made only when the skid buffer and the reads
in flight leave room for its word. When the queue is empty the first read of a
granted clause is made in the grant cycle, so the staging macro takes the
address at the grant edge. The slot is freed after its last read.

Each word goes out with its clause's warp, PC and constant base, with
``first`` on the first body word, ``last`` on the last, and ``constant`` on the
C constant words. The pipe port transfers when valid and ready are both high
at a rising edge of ``clk``.

Wakeup latency
--------------

Latency counts from the edge at which the unit samples a return to the edge
at which the pipe samples the first word of the woken clause. With the clause
staged and its pipe idle:

=====  ===========================================================================
Edge   Action
=====  ===========================================================================
0      the return is sampled into the return register
1      the pending bit clears and the ready flop sets
2      the warp is granted and the staging macro takes the read address
3      the word is loaded into the port register
4      the pipe samples the word
=====  ===========================================================================

Each warp granted ahead of the woken one adds one edge. Since the grants
alternate when both pipes have a pick, the first clause woken for an idle pipe
is granted by edge 3 and reaches the pipe by edge 5, however many warps of the
other pipe are ready. The bound is six, with at most two warps granted ahead.

Under load the woken clause waits behind its pipe's current work. That wait
is bounded in clauses of the pipe, not in cycles, because a cache miss or a
pipe that holds ready low stretches every clause. The bound holds for a warp
that has no slot pending from the return on. A warp with another slot
pending may be held in ``FETCH`` by the eager staging rule until that slot's
return arrives. Between the return and the woken clause's first word, a
clause of another warp of the same pipe can start only if it is one of the
following:

* a clause that holds a staging slot of the pipe, or has been picked for one,
  at the return. There are at most ``STAGE_SLOTS`` (16) of them.
* a clause picked for the pipe after the return and before the woken warp.
  The woken warp is eligible at every pick for its pipe, and the pipe's
  rotating priority reaches it after passing each other warp of the pipe at
  most once, so there is at most one such clause for each other warp.
* a clause granted while the woken clause is ready. The select's rotating
  priority of the pipe grants each other warp at most once before the woken
  one.

A clause picked after the woken warp is staged after it, because each stager
takes its requests in order, so it can start first only by the last rule.
With N warps bound to the pipe during the wait, at most 16 + 2(N − 1)
clauses of other warps start ahead of the woken clause. This is 70 for the 28
warps of a pipe in the benchmark workload. For a warp whose branch result is
accepted after the return, the count starts at the branch result.

Branch results
--------------

Each pipe's branch port has a one-entry holding register. A branch result for
a warp in ``BRANCH_WAIT`` writes the PC to ``ctx0`` and moves the warp to
``FETCH``. A branch result for a warp in any other state is ignored and
counted as stray.

Configuration and counters
--------------------------

The registers are in the ``clk`` domain and are reached over the register
ring. Addresses are word addresses.

=======  ==================  ====  ==========  =====================================================================================
Address  Name                Type  Reset       Meaning
=======  ==================  ====  ==========  =====================================================================================
0x00     ``ID``              RO    0x015C1A55  block identity
0x01     ``WARP_LIMIT``      RW    64          warps are allocated only below this; [6:0], a written value above 64 reads back as 64
0x02     ``CODE_BASE``       RW    0           code window, address bits [47:32]; a write invalidates the cache
0x03     ``INVALIDATE``      WO    ―           a write invalidates the cache
0x04     ``STATUS``          RO    ―           [6:0] resident warps, [10:8] fills outstanding, [12] invalidation pending
0x05     ``COUNT_CLEAR``     WO    ―           a write clears every counter
0x10     ``CLAUSES``         RO    0           clauses granted
0x11     ``TUPLES``          RO    0           tuple words sent on the pipe ports
0x12     ``CONSTANTS``       RO    0           constant words sent on the pipe ports
0x13     ``LOOKUPS``         RO    0           cache lookups started
0x14     ``MISSES``          RO    0           lookups that missed
0x15     ``STRAY_RETURNS``   RO    0           returns for a slot that was not pending
0x16     ``STRAY_BRANCHES``  RO    0           branch results for a warp not waiting for one
0x17     ``LAUNCHES``        RO    0           launches written to a warp
0x18     ``RETIRES``         RO    0           warps retired
0x19     ``CYCLES``          RO    0           clk cycles since reset or clear
0x1A     ``PIPE0_STALLS``    RO    0           clk cycles in which ``pipe0_valid`` is high and ``pipe0_ready`` low (release 1.1)
0x1B     ``PIPE1_STALLS``    RO    0           the same for pipe 1 (release 1.1)
=======  ==================  ====  ==========  =====================================================================================

Counters are 32 bits and wrap. Events are registered once before they are
counted, so a counter lags its event by one cycle. The stall counters give
the performance monitor each pipe's back-pressure. A cycle counts when the
pipe's port offers a word and the pipe holds it off, so a word that waits n
cycles for ``ready`` adds n, and a transfer cycle adds nothing. A read of an unmapped or
write-only address returns 0 with the error bit set, and a write to an
unmapped or read-only address is ignored with the error bit set. The answer
to a write carries data 0. A ``WARP_LIMIT`` of 0 stops all allocation.

Register ring
-------------

The ring is a daisy chain of ten nodes on ``ring_clk``, one packet at a
time. A packet has valid, write, done, error, a 4-bit hop count, an 8-bit
register address and 32 bits of data.

* A packet that arrives with done set is forwarded unchanged in the next
  cycle.
* A packet that arrives with done clear and a hop count above zero is
  forwarded in the next cycle with the hop count one lower.
* A packet that arrives with done clear and a hop count of zero is served
  here. The node holds it, hands the access to the ``clk`` domain, and
  forwards it with done set once the answer has returned: read data in the
  data field, the error bit as the register map gives it, and every other
  field unchanged. While it holds a packet the node sends nothing.

The access crosses by a four-phase handshake of levels. The ring side loads
the held packet and raises a request level at the second ``ring_clk`` edge
after the edge that takes the packet from ``ring_in``. The main side sees the
request through a two-flop synchronizer, makes the access at the third ``clk``
edge after the request rises, loads
the answer (data and error) into a held register, and raises an acknowledge
level, which returns through another two-flop synchronizer. The ring side
then forwards the answered packet and lowers the request, and the main side
lowers the acknowledge when it sees the request low. Packet and answer cross
as held data, qualified by the handshake. The acknowledge always follows the
synchronized request, in reset too, so the main side never waits on the ring
side's state.

A packet that arrives while the node holds another is dropped. This cannot
happen on a ring that carries one packet at a time. Each node adds two ring
cycles of delay, because the ring is registered on entry and on exit.

Resets
------

Each reset pin is synchronized into its own clock domain by a two-flop
synchronizer, and every flop of that domain resets synchronously from its
output. Each pin must be held low for at least four cycles of its clock, with
the clock running.

A main reset alone (``rst_n``) clears the warp table, the cache valid bits and
fill state, the staging slots and queues, the port registers and the
counters, and returns the configuration registers to their reset values. It
is the reset of the shader core's whole main clock domain, so the L2, the
pipes and the return sources reset with the unit, and nothing is in flight on
those ports when it ends. While it is asserted every ready output is low,
returns are dropped, and the main side answers each ring access with error
set and data 0. An answer already on offer when the reset starts is kept, so
an access that completed just before the reset returns its real answer.

A ring reset alone (``ring_rst_n``) clears the ring node and drops a held
packet. The main domain runs on with its configuration. The request falls
with the reset, so an access that the main side has already seen completes
there once and is neither lost nor repeated, and one that it has not seen is
never made. The ring master gets no answer for a packet cut off this way and
must time it out.

Clocks and modes
----------------

=============  =====================  ==================================
Clock          Period                 Use
=============  =====================  ==================================
``clk``        1.111 ns (``func``),   everything but the ring node
               10 ns (``shift``)
``ring_clk``   10 ns                  ring node, asynchronous to ``clk``
=============  =====================  ==================================

In mode ``shift`` ``scan_en`` is 1, both clocks run at 100 MHz, and every
clock gate is open through its test enable, which is tied to ``scan_en``.
Clock gates are ICG cells behind the wrapper ``isu_clock_gate``: one for each
warp entry, one for each staging slot descriptor, and one each for the line
buffers, the output skid registers and the counters.

Scan flops replace every flop after synthesis, in eight chains: chains 0 to
6 on ``clk`` and chain 7 on ``ring_clk``. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. No chain mixes clocks or ends on a synchronizer's first
stage. In the RTL ``scan_out`` is tied low. The spare flops that the layout
adds for metal-only changes hold nothing and are in no chain.

Release 1.1
-----------

Release 1.1 adds ``PIPE0_STALLS`` and ``PIPE1_STALLS`` at 0x1A and 0x1B
(Configuration and counters). In release 1.0 a read of either address
returned 0 with the error bit set, as for any unmapped address. Every other
address, port and timing stays as in release 1.0, and 0x1C to 0xFF remain
unmapped.

The change is made as an ECO on release 1.0's layout, so the counters sit
beside the others behind the counter clock gate, and each stall event opens
that gate as the other events do. Each stall event is ``pipeN_valid`` and
not ``pipeN_ready``, taken at the port. Its size, counted from the RTL before
the change was built:

==========================================  =====  ==========================================
Part                                        Flops  Gates
==========================================  =====  ==========================================
Stall event registers                       2      2 (valid and not ready)
Counters, 32 bits each, clear and wrap      64     about 180, as a release 1.0 counter
Clear and reset decode for the counters     0      about 10
Read of 0x1A and 0x1B on the answer         0      about 73 (8 of decode, 2 a data bit, 1 error)
Counter clock gate enable                   0      2
Total                                       66     about 267, so about 330 cells
==========================================  =====  ==========================================

Hold buffers on the new paths come on top.
