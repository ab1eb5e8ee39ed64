Humanes-ISU design review
=========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings R1 to R14 were fixed in the plan before
the RTL was written. R15 to R19 were found later, while the performance model
was run, the interface and floorplan were written and the bench was run. R20
to R23 come from a second review of the plan's cases and from the directed
tests written for them. R24 to R28 come from a review of the release 1.1
change (Humanes-ISU specification, Release 1.1) and its ECO plan, made
before the ECO was built. R29 to R40 come from a review of the release 2.0
plan (scan chains in clock-tree order, spare cells, hold repair), given only
the requirements, the specification, the floorplan and clocking document and
the plan, made before release 2.0 was built. Serious findings break
function or a target, and minor ones break a corner case or a flow step.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 48 warps on 4-tuple clauses that all hit, each body line was
       looked up again after the header, so a clause cost (n + 7)/4 = 2.75
       lookups and 0.4 clauses a cycle needed 1.1 lookups a cycle from a
       single-port cache.
     - Serious
     - The stager looks up the line that holds the header and decodes the
       header from its line buffer, so a clause costs (n + 4)/4 lookups, about 0.7 a cycle
       for the benchmark mix.
     - ``make model`` (cache-port occupancy), ``+test=workload``
   * - R2
     - Warp 7's clause n waited behind a stalled pipe 0 while its clause n + 1,
       with an empty wait mask, was staged on pipe 1 and reached its port
       first, reading registers that clause n had not yet written.
     - Serious
     - A warp is bound at launch to the pipe with fewer resident warps, and all
       its clauses are staged and issued there in order. The slot is set
       pending at the grant.
     - ``+test=stall``
   * - R3
     - A deferred clause read its context a second time when it was staged and
       a branching clause wrote ``ctx0`` twice, 1.2 accesses a cycle at the
       target rate. A late sequential write could also overwrite the branch
       target.
     - Serious
     - A fetch is one pass with one read of the three macros, one header
       lookup and one ``ctx0`` write, made by the stager for a clause without a
       branch and by the branch unit for one with a branch. Context in flops
       (4,600 flops) was not needed after that.
     - ``make model`` (context-port occupancy), ``+test=branch``
   * - R4
     - Line X in set 9, way 2, chosen as victim for line Y, still hit after
       beat 0 of Y was written and gave Y's word 0 with X's words 1 to 3. A
       second miss to Y before its tag was written filled Y into another way.
     - Serious
     - The victim's valid bit is cleared when the line is requested and the way
       is kept out of victim choice until its last beat. Each miss is compared
       with the outstanding lines and waits on a match.
     - ``+test=misses``
   * - R5
     - Clauses of T = 4, C = 1 cap both pipes at 16 tuples per 10
       cycles with no idle cycle, and T = 3, C = 2 caps them at 12, both inside
       the first stated mix.
     - Serious
     - The budget counts words. The benchmark mix is T from 4 to 8 (mean 6)
       and C of 0 or 1 (mean 0.5), a port bound of 18.5 tuples per 10 cycles.
     - ``make model``, ``+test=workload`` (port occupancy beside the
       throughput figure)
   * - R6
     - After a main reset alone, a fill accepted before the reset came back
       under a new miss's tag, and a branch result held across the reset
       restarted a freed warp.
     - Serious
     - ``rst_n`` resets the shader core's whole main clock domain, so the L2,
       the pipes and the return sources reset with the unit. A branch result
       for a warp that is not waiting is ignored and counted, and the fill
       port is not ready without a request outstanding.
     - ``+test=main_reset``
   * - R7
     - After an odd number of ring accesses both toggles were 1. A main reset
       alone cleared the answer toggle, and when it ended the main side saw a
       request and ran the last access again.
     - Serious
     - The main side's answer follows the synchronized request while the main
       domain is in reset, and an access in that time is answered with error
       set. R15 completes the fix.
     - ``+test=main_reset``, ``+test=ring_reset``
   * - R8
     - Two returns sampled at edge 0 for warps staged on two idle pipes were
       granted one after the other by the single select, and the second warp's
       first tuple was sampled at edge 7.
     - Serious
     - A lone wakeup takes four edges (clear and ready in one cycle, grant and
       staging read address in the next), so one competing grant still fits
       within six. The bound holds with the pipe idle, and the loaded latency
       is reported apart. One grant a cycle is kept, and R22 gives each pipe
       its own pick.
     - ``+test=wakeup``
   * - R9
     - Pipe 0 held ready low, its two-entry issue queue filled, and the next
       pipe-0 warp was still granted with no entry for it.
     - Minor
     - A warp can be picked only while its pipe's issue queue has room.
     - ``+test=stall``
   * - R10
     - After ``CODE_BASE`` was rewritten, a launch at the same PC hit lines of
       the old window, because the tag holds only PC bits.
     - Minor
     - A write to ``CODE_BASE`` or ``INVALIDATE`` clears all valid bits once
       the outstanding fills are written.
     - ``+test=ring``
   * - R11
     - A packet for a downstream node reached a node that held a served
       packet, and the ring had neither a stall nor an error field.
     - Minor
     - The ring carries one packet at a time, as an integration rule, and the
       packet has an error bit.
     - ``+test=ring``
   * - R12
     - With ``scan_en`` held at 1, OpenSTA passes no clock edge through an ICG,
       so the gated registers were untimed in shift and their hold was not
       repaired.
     - Minor
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes hold it by case analysis.
     - timing at sign-off in mode ``shift``
   * - R13
     - An LVT scan flop gives 29 to 36 ps against 55 ps of derated macro hold
       and 8 ps of uncertainty on about 1,100 switching SRAM inputs, and no
       area was set aside for the hold buffers.
     - Minor
     - The area estimate has room for up to five buffers an input, and the
       SRAM clock pins are moved onto the register tree after it is built.
     - hold at the fast corner after clock tree synthesis, with the buffer
       count in the run record
   * - R14
     - 768 nets crossed the middle pair of data macros on M6, 73% of the M6
       tracks that the grid left there.
     - Minor
     - The line buffer is split by word pair between the two channels, with
       the header decode and the final select in the second, which leaves
       about 400 nets.
     - global-route congestion over the cache in the first placement run
       record
   * - R15
     - During a ring reset the request toggle followed the answer toggle while
       the main side flipped its answer on each change, so a reset one
       ``ring_clk`` cycle after a request left a mismatch circling between the
       two. The main side repeated the access while the reset lasted, and the
       first access after it could take a stale answer.
     - Serious
     - The crossing uses a request level that returns to zero and is cleared
       by the ring reset, with an acknowledge that follows the synchronized
       request in all states, so a reset can end an access early but cannot
       start a second one. At power-on ``rst_n`` is released no earlier than
       four ``ring_clk`` cycles after ``ring_rst_n`` falls.
     - ``+test=ring_reset``
   * - R16
     - A write to ``CODE_BASE`` while a miss waited for ``l2_req_ready`` let
       the invalidation finish first if only accepted requests counted as
       outstanding, and the late fill left a valid line of the old window. If
       instead no request could be raised while the invalidation was pending,
       a miss not yet requested kept the invalidation waiting forever.
     - Serious
     - A line is outstanding from the miss that takes it until its last beat
       is written, and lines missed before the write are still requested while
       the invalidation is pending.
     - ``+test=ring``, with ``l2_req_ready`` held low across the write
   * - R17
     - With two line buffers a stager and a decode cycle ahead of the first
       body write, the model gave the benchmark mix 1487 tuples per 1000
       cycles. A clause of n body words took at least n + 1 copy cycles, and
       the lookup side waited for a free line buffer in 59% of cycles.
     - Serious
     - Each stager has three line buffers and decodes the header in the cycle
       of its first body write, which the model puts at 1813, 98% of the port
       bound.
     - ``make model``, ``+test=workload``
   * - R18
     - Three line buffers a stager put 1,536 flops (560 um2) into each 12 um
       cache channel, whose 9 um of rows over 93 um give 839 um2. That is 67%
       before the word selects and about 81% with them, against a placement
       density of 62%.
     - Minor
     - The cache channels are 16 um wide, which fills them to about 56%, and
       the staging and context macros move 8 um east.
     - cell density in the cache channels in the first placement run record
   * - R19
     - A main reset in mid-traffic with the pipes ready: the pipe, retire and
       L2 request valids and the launch and branch readies are flops that clear
       at the first edge after the synchronized reset rises, so each was still
       high at that edge and a transfer was made into a domain in reset.
     - Serious
     - Every valid and ready output is its register gated by the synchronized
       reset, so none is high at the second edge after ``rst_n`` is first
       sampled low or at any later edge of the reset.
     - ``+test=main_reset``
   * - R20
     - Line P of the old program was valid and one unrelated fill was
       outstanding. Software wrote ``CODE_BASE``, got its answer and launched a
       warp at P. The valid bits were to be cleared only once the fills had
       completed, and lookups went on meanwhile, so the warp hit the old line.
       With other warps missing, a fill could always be outstanding and the
       clear never came.
     - Serious
     - No lookup starts from the cycle after the write until every valid bit
       is cleared, so no new fill is allocated and the outstanding ones drain.
       A lookup already comparing may still request its line, which the clear
       then drops.
     - ``+test=ring`` (fills held in the L2, idle cache, and under misses)
   * - R21
     - The L2 paused before the last beat of line X. A lookup read the tags in
       the gap and missed. Compared with the outstanding lines a cycle late,
       the fill had already retired, so the stager waited for a completion
       that had passed, or X was requested again into a second way. A hit in
       the same cycle read data macro 3 while the beat wrote it.
     - Serious
     - Each beat is held a cycle before its write, and no lookup starts in
       that cycle. A miss is compared with the outstanding lines in the
       tag-compare cycle, and the stager takes a completion that comes in the
       cycle of its miss result.
     - ``+test=misses`` (gaps of 1 to 3 cycles before beats 1 to 3)
   * - R22
     - Both pipes idle, four returns at one edge for warps A, B and C on
       pipe 0 and D on pipe 1. The single rotating pick granted A, B, C and D
       at edges 2 to 5, and pipe 1 sampled D's first tuple at edge 7.
     - Serious
     - Each pipe has its own pick and pointer, and the grant alternates
       between the pipes when both have a pick. D is granted by edge 3 and
       reaches its pipe by edge 5. A third woken clause of one pipe still
       waits behind the two granted ahead of it.
     - ``+test=wakeup`` (four returns and two variants), ``make model``
   * - R23
     - A ring reset 4 ``ring_clk`` cycles after the node took a packet. The
       output register took the answer at the edge at which the synchronized
       reset rose, and the neighbour sampled the packet at the next edge,
       from a node in reset.
     - Minor
     - Every ``ring_out`` field is its register gated by the synchronized
       ring reset, as the main domain's valid outputs are (R19).
     - ``+test=ring_reset`` (ring reset, both resets and main reset cut into
       an access)
   * - R24
     - The ring test reads 0x1A as unmapped and reads every one-bit alias of
       a mapped address, 0x1B among them (0x19 with bit 1 flipped), expecting
       error 1. Release 1.1 answers both with the count and error 0, so the
       released bench fails on the patched RTL, and ``+test=stall_counters``
       was not yet in the bench.
     - Serious
     - The testbench change is a patch of its own in ``eco/``: 0x1A and 0x1B
       move to the mapped registers, 0x1C stays unmapped, and a directed run
       for the counters is added.
     - ``make eco1_test`` (``+test=ring``, ``+test=stall_counters``,
       ``+test=workload``), gate-level runs of the ECO configuration
   * - R25
     - The plan placed each new cell at the centroid of its pins. The stall
       event needs ``pipe1_ready`` behind its port buffer, which has 52.5 ps
       of setup slack at the slow corner in release 1.0, and the
       ``pipe1_valid`` driver, with 36.7 ps. A branch to the event registers
       beside the counters is about 190 um, about 33 fF, and with that load
       both nets fail setup by 51 and 85 ps.
     - Serious
     - Each new register whose cone reads a port, with its cone, is placed at
       that port's buffer, and the register, one size up, drives the long
       wire to the counters and the clock gate.
     - Extracted setup of the ECO database at both corners, sign-off
       ``slack`` and ``electrical`` of the ECO configuration
   * - R26
     - The scan shift check takes each chain's length from the chain file of
       the scan stage. With release 1.0's file it expects chain 0's pattern
       after 1,639 cycles, and after the ECO the pattern returns after 1,671.
       The reset check read ``rtl/`` only, and ``make signoff`` ran the
       release's configuration only.
     - Serious
     - The ECO writes its own chain file, and ``make signoff`` runs both
       configurations with the own checks on both final databases, the reset
       check on the patched RTL.
     - ``make signoff``
   * - R27
     - The 64 new counter flops on two chains leave chains 0 and 1 at 1,670
       and 1,672 flops against 1,639 and 1,640 on chains 2 to 6, so a shift
       takes 32 cycles (2%) longer than with equal chains.
     - Minor
     - None. Each chain's new counter flops go in one run inside its
       counter-gate stretch, since links between clock gates cost hold
       buffers; spreading 9 to 10 flops to each chain would add a gated stretch
       to five chains. The imbalance is stated in Humanes-ISU floorplan and
       clocking.
     - ``make signoff`` (scan shift of the ECO netlist)
   * - R28
     - The size estimate counted one gate a bit for the answer. The scan
       flops have only QN and the ``xp`` cells are not used, so the answer
       takes an OAI22 and an OR2 a bit, 64 cells; a counter in release 1.0
       costs about 90 cells, not 100.
     - Minor
     - The estimate is corrected in Humanes-ISU specification, Release 1.1
       (about 330 cells in all, unchanged).
     - ``cells_added`` goal of the ECO configuration
   * - R29
     - Release 1.1 ended with 2.5 ps of hold on an endpoint that the route
       stage had repaired to 15 ps, so 12.5 ps were lost between the flow's
       estimate and sign-off. A scan link repaired to 5 ps that lost as much
       would miss hold by 7.5 ps in mode ``shift``, and after routing it has
       no data cell to swap.
     - Serious
     - The 12.5 ps were lost at a staging write-data pin, whose macro has only
       a typical view under a 10% derate, not on a link between flops. The
       scan inputs stay at 5 ps, and the ECO stage ends with
       ``flow/hold_swap.tcl``, which makes the launching register of any
       endpoint still under 2 ps of hold one threshold voltage slower
       where its outputs keep 30 ps of setup.
     - Sign-off hold in mode ``shift`` at both corners; hold slack of the
       links by class at the tree stage (``5_cts_scan_links.rpt``). In run
       ``clean-7`` two scan inputs read -3.8 ps on the extracted routed
       design, the ECO stage's clock buffer swaps mended them, and sign-off
       read +2.4 ps at a scan input at the fast corner.
   * - R30
     - The walk's hop length on release 1.0's placement is 36.9 mm against
       17.7 mm for the placement order, 2.08 times, over the target of 1.3.
       The links within one leaf alone take about 30 mm, because placement
       interleaves the flops of different clock gates.
     - Serious
     - None within the chain order. Ordering each clock gate's flops by
       placement instead gave 37.9 mm, and the placement order leaves 4,849
       of its 6,349 links between clock gates under 5 ps of hold. The miss
       stands in ``signoff/own_pending`` with its figure.
     - ``scripts/check_scan_order.py`` in ``make signoff``
   * - R31
     - The 17 um lattice has 99 points, of which 31 lie in a macro, its
       halo or the keep-out, so 68 groups, 96 um2 of spare cells, would put
       the cell area over 9,349 um2.
     - Serious
     - None needed. A group is placed only where both of its rows are clear
       of the halos and taps within 3.2 um of the point, which leaves 52
       groups on this floorplan (73 um2). The area is a goal of sign-off;
       run ``clean-7`` read 9,210 um2.
     - ``scripts/check_spares.py``; goal ``cell_area_um2``
   * - R32
     - Spare cells have their inputs tied and their outputs open, against
       the statement that every cell serves the function.
     - Serious
     - The spare cells are asked for by release 2.0 so that a later change
       can be made in metal alone. They are named ``spare_*`` and are
       described in Humanes-ISU floorplan and clocking, Spare cells, and in
       the integration notes.
     - Sign-off ``structure`` and ``equiv`` with the spare cells in place
   * - R33
     - A chain whose first flop is gated starts on the nearest free flop,
       so the link from it to the gated flop carries the gate's late
       clock, about 70 ps, and the heads taken from one chain would leave it
       up to five flops shorter than the others.
     - Minor
     - The heads are taken out of the walk first, and the rest is cut so
       that every chain of ``clk`` has the same length within one flop.
       The head links are repaired like the other links between clock gates.
     - ``scripts/check_scan_order.py`` (balance and starts); links between
       gates in ``5_cts_scan_links.rpt``
   * - R34
     - The chain ends lie up to 300 um from the scan ports on the north edge,
       against the rule that port registers lie within 15 um of their pins.
     - Minor
     - The rule serves the functional ports. The scan ports shift at 10 ns
       with 40% of the period at the port, and the floorplan document says
       that the rule does not apply to them.
     - Sign-off timing in mode ``shift``
   * - R35
     - With the place, clock-tree and route stages changed in place, main can
       no longer rebuild release 1.0 as the start of the release 1.1 ECO.
     - Minor
     - Releases 1.0 and 1.1 are rebuilt at their own commits, which the
       README's Releases table gives with the command. Main no longer holds
       the ECO stage.
     - README, Releases
   * - R36
     - Moving the last flop one place up does not help if the two last flops
       are both first stages of synchronizers, as chain 7 could have.
     - Minor
     - None needed. The stitching moves the last flop that is not a first
       stage to the end, however many first stages come last.
     - ``scripts/check_scan_order.py`` (chain ends); sign-off ``crossings``
   * - R37
     - The spare flops are in no chain, while the specification puts every
       flop on a chain, so the CI chain check would count them as missing.
     - Minor
     - The floorplan document says that the spare flops are in no chain,
       and the chain checks leave out cells named ``spare_*``.
     - ``make check``; ``scripts/check_spares.py``
   * - R38
     - The plan's flop counts do not add up with the chain lengths of
       release 1.1.
     - Minor
     - The counts come from the database of each run: 11,681 scan flops,
       11,538 on ``clk`` in chains of 1,648 and 1,649, and 143 on
       ``ring_clk``.
     - ``scripts/check_scan_order.py``
   * - R39
     - A total of 1,720 hold cells leaves 1,174 for functional and SRAM hold,
       against 1,260 in release 1.1, with the functional margins unchanged.
     - Minor
     - None in the plan. The total is measured, with each class, on the final
       database.
     - ``scripts/check_hold_cells.py`` in ``make signoff``
   * - R40
     - The SRAM estimates add up to 22.2 mW (4 x 3.0, 4 x 1.5 and 7 x 0.6),
       while the floorplan document gives 23.2 mW.
     - Minor
     - The power figures of release 2.0 are taken from sign-off's report,
       split by group, and the documents give them with their run.
     - Sign-off ``power``
