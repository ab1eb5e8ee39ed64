Functional ECO 1: pipe stall counters (runs eco1-dev, clean-4 and clean-5)
==========================================================================

Release 1.1 adds ``PIPE0_STALLS`` and ``PIPE1_STALLS`` (Humanes-ISU
specification, Release 1.1) as an ECO on release 1.0's final database. The
stage was developed on run ``clean-3``'s build (run ``eco1-dev``), run in run
``clean-4``, a fresh clone with an empty build folder that rebuilt release
1.0 and stopped in the ECO's route, and then in run ``clean-5``, a fresh clone
at c2988ad with an empty build folder on a new machine, whose route and
repair are described below.

Patch
-----

Synthesis of the patched RTL gave 60,007 cells against release 1.0's 59,505,
54,442 logic cells against 54,085, and 11,681 registers against 11,615. Every
register of release 1.0 kept its name. ``scripts/eco1_patch.py`` found the 66
new registers and 238 gates in their cones, whose inputs are 14 registers of
release 1.0 (the held packet, the request synchronizer, acknowledge, the reset
register and the two pipe ports' output registers) and the two ``pipeN_ready``
port buffers. The stage's report in run ``clean-5`` (7d00350)::

  eco1: 107 endpoints under 10 ps of hold, 103 of them with over 80 ps of setup
  eco1: 64 new counters on 4 leaves of their own, on clknet_1_1__leaf_u_config.counter_clk beside clkbuf_leaf_10_u_config.counter_clk
  eco1: 389 cells, 238 gates in the new registers' cones, 85 on the answer, the clock gate and scan enable
  eco1: 103 delay cells for hold
  eco1: u_config.event_pipe0_stall$_SDFF_PP0_ and 11 gates of its cone at input286
  eco1: u_config.event_pipe1_stall$_SDFF_PP0_ and 6 gates of its cone at input287
  eco1: new cells legalized, largest move 12.2 um
  eco1: 614 of 88274 fill and decap cells gave way
  eco1: 1052 fill and decap cells in the sites left free

The 85 further cells are the read of 0x1A and 0x1B on the 33 answer registers
(8 of decode, a buffer on each of the two selects, an OAI22 and an OR2 a data
bit, an AND3 on the error bit), the two gates on the counter gate's enable,
the four clock leaf buffers and the four scan enable buffers of the counters.
The estimate was about 330 cells, so the 389 are 18% over it; with the 103
delay cells for hold that the route of every net needs, 492 cells, within the
goal of twice the estimate (660).

Cost
----

Run ``clean-5``: a fresh clone with an empty build folder, release 1.0 rebuilt
at c2988ad and the ECO's stages at 7d00350, on a machine of 15 cores. Sign-off
of both configurations gave SIGNOFF PASS (``make signoff``), and
``runs/signoff.csv`` holds sign-off's figures of both.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Cells added, removed            ―               492, 0
Cells resized (Vt swaps)        ―               52
Start cells moved               ―               0
Nets whose route changed        ―               41,435
Placed cells                    63,728          64,220
Cell area                       9,287.5 um2     9,349.1 um2
Utilization of the core         56.0%           56.2%
Wire length                     474,653 um      480,582 um
Power, workload, typical        42.28 mW        42.28 mW
Static IR drop, VDD             1.48%           1.49%
Register skew, slow and fast    67.8, 44.8 ps   70.3, 49.5 ps
Hold buffers of the route       3,262           3,262, and 103 delay cells
Sign-off DRC count              0               0
==============================  ==============  ==============

Utilization is the cell area with the macros over the core area (sign-off's
figure). The register skew is the spread of clock arrival over all registers
of ``clk`` (final stage's clock report). Skew at the new flops
(``build/eco1/reports/eco1_clock.rpt``): the 64 counters arrive within 6.5 ps
(slow) and 6.4 ps (fast) of the mean of the registers on the leaves beside
their own four leaves, and the two event registers within 0.8 ps of the
registers on their leaves.

Setup and hold before and after, sign-off's worst slack per mode, corner and
check (``scripts/compare_slack.py`` on the two sign-off reports)::

  =====  ======  ============  ===========  ==========  ===========
  Mode   Corner  Check         Before (ps)  After (ps)  Change (ps)
  =====  ======  ============  ===========  ==========  ===========
  func   FF      setup         +243.7       +237.2      -6.5
  func   FF      hold          +1.5         +2.5        +1.0
  func   FF      output_setup  +235.4       +230.1      -5.4
  func   FF      output_hold   +36.3        +37.1       +0.8
  func   SS      setup         +7.2         +12.6       +5.4
  func   SS      hold          +22.6        +20.5       -2.1
  func   SS      output_setup  +31.5        +36.4       +4.9
  func   SS      output_hold   +80.9        +88.2       +7.3
  func   TT      setup         +187.2       +174.5      -12.7
  func   TT      hold          +14.4        +14.2       -0.2
  func   TT      output_setup  +160.2       +161.2      +1.0
  func   TT      output_hold   +52.1        +55.3       +3.2
  shift  FF      setup         +469.2       +469.2      +0.0
  shift  FF      hold          +1.5         +2.5        +1.0
  shift  FF      output_setup  +4761.7      +4767.0     +5.3
  shift  FF      output_hold   +36.3        +37.1       +0.8
  shift  SS      setup         +401.1       +347.7      -53.4
  shift  SS      hold          +22.6        +20.5       -2.1
  shift  SS      output_setup  +4608.8      +4611.3     +2.5
  shift  SS      output_hold   +80.9        +88.2       +7.3
  shift  TT      setup         +459.2       +459.3      +0.2
  shift  TT      hold          +14.4        +14.2       -0.2
  shift  TT      output_setup  +4711.2      +4715.3     +4.1
  shift  TT      output_hold   +52.1        +55.3       +3.2
  =====  ======  ============  ===========  ==========  ===========

After the ECO the worst setup is +12.6 ps (func, slow), on a staging
write-data pin, and the worst hold +2.5 ps (func, fast), on another. The
largest loss is setup in mode ``shift`` at the slow corner, 401.1 to 347.7 ps,
which has 3.4 ns of room in that mode.

Run time of each step, at 12 threads for the route and 8 for the others:

=======================================  ========
Step                                     Minutes
=======================================  ========
synthesis of the patched RTL             2.6
netlist patch and hold analysis          1.1
placement, fill, clock, scan             1.0
global route of the whole design         0.3
detailed route, every net                28.9
release 1.0's swap repair (``eco.tcl``)  2.3
hold swaps (``eco1_hold.tcl``)           1.5
final stage and GDS                      1.9
clock report at the new flops            1.5
sign-off with the own checks             16
=======================================  ========

Release run. ``signoff run signoff/isu_eco1.toml --release`` on the same
build, at 914b969 (this record's sign-off figures committed to
``runs/signoff.csv``), gave SIGNOFF PASS: 30 checks passed, the record among
them with its 30 figures compared, and antenna, rebuilt, levels and faults
not applicable.

What failed on the way
----------------------

Every trial below ran on run ``clean-3``'s final database, which is equal to
run ``clean-4``'s.

Fill. ``filler_placement`` after the legalization placed 87,984 fill cells over
the 87,737 that had gone back under their own names. The ECO now fills only
the sites that the 515 removed cells left free, with plain fill, since a
decap cell carries M1 beside the pins around it.

Anchoring. The first placement put the counters and their cones at the pipe
port buffers too, because the search for a register's cone went on through
the event register into its cone. It now stops at every register.

Scan enable. The new flops first took the scan enable net of their nearest
neighbour, which made ten leaves of the scan enable tree, of 30 to 85 pins,
touched nets. A buffer of their own on the port's net replaced them.

Detailed route. The database holds release 1.0's route guides for 64,542 of
its 64,576 nets, and the detailed router routes every net that has guides.

* With every guide in place, the router redid the whole die. Pin access took
  9 minutes 43 seconds at 6 threads, and after 13 minutes of the first
  iteration it stopped on a net that the ECO had not touched, as the delay
  cell step of run ``clean-3`` had on the same pin::

    [ERROR DRT-1231] Pin u_frontend.u_staging.g_pipe\[0\].g_slot\[8\].warp_q\[2\]$_DFF_P_/SE does not have access point

* With only the 445 touched nets' guides kept, the router stopped on the same
  pin after 24 minutes. The ECO then routed that net as well and started
  again, and the router reached 1,334 violations in the first iteration,
  1,188 after the fourth and the same after the 64th, and left nets open. 386
  of the violations were on touched nets, against wires of nets that it could
  not move, and the rest were on clock nets against the rails in places that
  the ECO had not reached, which the router flags only while those nets are
  fixed. A standalone ``pin_access`` on the same database found an access
  point for every pin, so the missing one comes from the router's own state.
* The nets whose guides come within 3 um of a touched net's new guides, 10,404
  of them, are now routed again on their release 1.0 guides, and the other
  54,073 keep their wires without guides. A stop at DRT-1231 adds the net of
  the pin to the touched nets and starts the route again, up to four times.

Run clean-4, first pass. With the nets beside the touched ones, 445 touched
and 10,404 beside them, the router reached no DRT-1231, and its count fell
from 14,744 after the first pass to 2,145, 1,604, 866, 822 and 813, and stayed
there: each pass took five to seven minutes at 12 threads. Of the 813 left
after the sixth pass, 605 were clock nets against the rails and 186 more
involved clock nets, all held fixed, in places that the ECO did not reach,
such as the warp table's gated clocks at y = 16 to 33 um; 9 were on touched
nets. The route was then capped at six passes (about 810 violations, 9 on
touched nets, after 52 minutes). The router then reported nets left
unrouted, and the stage stopped before it wrote its database. A net whose
wires the global router takes while it routes the touched nets now keeps its
guides, the nets left without wires are listed instead of stopping the stage,
and sign-off's routing check judges opens and shorts.

Run clean-5. The clone at c2988ad rebuilt release 1.0 at 8 threads in 89
minutes to the GDS, and its sign-off gave SIGNOFF PASS with every own check
passing and ``runs/signoff.csv`` unchanged (setup +7.2 ps, hold +1.5 ps, as in
run ``clean-3``). The ECO then failed three times before the route that
stands:

* The route of the touched nets and their neighbours, as left by run
  ``clean-4``, ended its six passes with 810 violations in 33 minutes, and
  the stage then stopped on an error of its own report (a loop variable that
  overwrote the block) before it wrote its database. 15 of the violations
  were on touched nets or new cells, among them 14 shorts, three of them
  where release 1.0 wires of nets that the ECO kept crossed the pins of new
  counter flops (``u_config.pipe1_stalls[5]``, ``[10]`` and
  ``u_config.pipe0_stalls[8]``).
* A test on the placed database showed why those nets were kept: the
  incremental global route (``-start_incremental``, ``-end_incremental``)
  gave the touched nets no guides, since the global router holds no routes
  of its own on a database read from disk, so the neighbours had been chosen
  from release 1.0's guides of the old touched nets only. A global route of
  the whole design gave the new nets their guides (``eco1_net_51``: 0 before,
  19 after) in 17 seconds.
* With that global route, 22,874 nets came within 3 um of the touched nets'
  guides. After 17 minutes the detailed router stopped at DRT-1231 on
  ``u_frontend.u_staging.g_pipe[1].g_slot[4].const_base_q[3]`` pin SI, whose
  access points the kept wires around it blocked, and a second attempt in
  the same session met the same state, since a second global route there gave
  no new guides. The run was stopped.
* The ECO then routed every signal and clock net again from the new global
  route's guides (``ECO1_ROUTE=whole``), as release 1.0's route stage did:
  0 violations after nine passes in 30 minutes. Release 1.0's swap repair on
  it left -966 ps of setup and -5.8 ps of hold, 4 misses: the two counter
  selects, each a NAND2x1 on 33 pins, had 760 ps of slew at their loads (limit
  320 ps), and the new route moved hold on the staging write-data pins, whose
  margin was 1.5 ps, by up to 7 ps. A BUFx4f now drives each select, and a
  delay cell (HB1xp67) stands in front of each endpoint with under 10 ps of
  hold in release 1.0's extracted timing and over 80 ps of setup, 103 of
  them, placed at the endpoint's pin before the route.
* Sign-off of that database (the first sign-off of an ECO database) failed
  14 checks and found three more faults of the stage. The scan enable buffer
  and its net had one name, ``eco1_scan_enable``, which a netlist cannot
  hold, so every check that reads the final netlist stopped (rtl, equiv,
  structure, crossings, power, ir, frozen, gatesim) and the net read as
  unextracted. The reselection of buffered nets followed the new buffers
  too, and 11 of them (the copies of the held address and of
  ``pipeN_ready``) took their own outputs as inputs: 11 loops, and the
  stall event registers' inputs unconstrained. And the 64 counters, hung on
  their neighbours' leaves of the counter tree, gave 123 ps of clock slew at
  the typical corner (limit 60 ps) and 4 hold misses of up to -5.8 ps from
  the event registers to the counters. The net is now
  ``eco1_scan_enable_net``, only release 1.0's buffers are followed, and the
  counters get four leaf buffers of their own, copies of the leaf buffer
  nearest to the answer registers on its parent net, 16 counters each.
* The database of e5a96bf passed every sign-off check but ``electrical``:
  the one scan enable buffer, at the ``scan_en`` port, drove the 66 new SE
  pins over a long wire, 0.52 ns of slew at the slow corner (limit 0.32 ns).
  It also showed that the reselection of buffered nets had moved the four
  new clock leaf buffers from their parent net to the leaf beside them, so
  that the counters were clocked up to 45 ps (slow) after that leaf's
  registers. Each group of 16 counters now gets a scan enable buffer of its
  own, fed from a release 1.0 counter's scan enable net, the event registers
  join their neighbours' scan enable nets, and clock nets are left out of the
  reselection (abb1a37).
* That database (abb1a37) came out of release 1.0's swap repair with one hold
  miss, -0.16 ps at the fast corner on ``u_frontend.u_staging.u_pipe1_lo``
  ``wdata_in[47]``. Its release 1.0 slack was 7.7 ps, with 67.8 ps of setup,
  under the 80 ps that the delay cells ask for, and every data cell on its
  path was already at the slowest threshold voltage. ``flow/eco1_hold.tcl``
  now swaps the launching register of each endpoint under 2 ps of hold one
  threshold voltage slower where its outputs keep 30 ps of setup, on the
  routed database: ``high_q[175]`` of ``u_frontend.u_stager1.g_buffer[1]``
  from LVT to RVT took that pin to +7.0 ps and the worst hold to +2.5 ps in
  the flow's own timing (7d00350).
