Humanes-ISU floorplan and clocking
==================================

The unit is one flat block on ASAP7 with signals and supply routed on M1 to
M7. Data flows from west to east: L2 fills and launches enter on the west edge,
pass through the clause cache and the staging files, and leave as tuple
streams on the east edge. The warp table, wakeup and select sit in the south
next to the return ports, and the ring node with the registers and counters
fills a strip along the north edge. Positions and areas are those of the
design at 56 warps on the outline fixed at RTL freeze. Timing, power and drop
figures are budgets and estimates, and a figure measured in a run names that
run.

Die
---

Utilization is standard-cell plus macro area over core area, 50% at an
outline of 1.2 wide to 1 tall. The macro area comes from the LEF sizes:

=========================  ==============  =====  ==========
Master                     Size (um)       Count  Area (um2)
=========================  ==============  =====  ==========
``fakeram_256x128``        16.72 x 84.0    4      5,617.9
``fakeregfile_128x64``     8.36 x 33.6     4      1,123.6
``fakeram7_64x28``         14.63 x 6.0     7      614.5
total                                      15     7,356.0
=========================  ==============  =====  ==========

The plan's first estimate of cell area was 6,500 um2, with room for the hold
buffers at the SRAM inputs: about 1,100 switching inputs with up to five
0.058 um2 buffers each, about 320 um2 (Humanes-ISU design review, R13). The
first synthesis at 56 warps gave 7,584 um2 of cells (run record First
placement at 56 warps), and the synthesis of the RTL at freeze gave 7,641 um2
(run record Second pass), so the core needs (7,641 + 7,356) / 0.5 = 29,994 um2.

With a margin of 1.08 um (four rows) on each side, the core is 189.918 by
157.95 um, which is 3,517 sites of 0.054 um by 585 rows of 0.27 um (29,998 um2,
50.0%). The die is 192.078 by 160.110 um, which is 1.2 to 1. The keep-out
covers x 172.078 to 190.998 and y 140.110 to 159.030 of the core, 18.92 by
18.92 um or 358 um2. From RTL freeze on, ``CORE_WIDTH`` and ``CORE_HEIGHT`` in
the flow settings fix this outline in place of the derivation. The first pass
used a die of 191.75 by 159.84 um.

After routing, the cells and macros of run ``clean-3`` took 56.0% of the
core, within the 62% to which the repair steps are held.

Macros
------

The four cache data macros stand as two facing pairs, words 0 and 1 west and
words 2 and 3 east, each pair with its M4 pins in a 16 um channel that holds
its half of the line buffers. The four tag macros stand above the data macros,
with their pins in the same two channels, next to the data macros' address
pins at the top edge. The four staging macros stand east of the cache as two
facing pairs with a 10 um channel, pipe 0 north and pipe 1 south. The context
macros face a 12 um fetch channel above the pipe 0 staging pair. Macros keep
R0 (pins west) or MY (pins east), so that the pin edge of each macro faces a
channel. Macros are 3 um apart where their backs meet, and rows keep 1.5 um
from the macros. The lower-left corners below are those at which the floorplan
stage places the macros on the fixed outline.

.. list-table::
   :header-rows: 1
   :widths: 34 20 8 20 18

   * - Instance
     - Master
     - Orient
     - Lower left (um)
     - Pins face
   * - ``u_frontend/u_cache/u_data0``
     - ``fakeram_256x128``
     - MY
     - 19.06, 49.97
     - cache channel A
   * - ``u_frontend/u_cache/u_data1``
     - ``fakeram_256x128``
     - R0
     - 51.79, 49.97
     - cache channel A
   * - ``u_frontend/u_cache/u_data2``
     - ``fakeram_256x128``
     - MY
     - 71.50, 49.97
     - cache channel B
   * - ``u_frontend/u_cache/u_data3``
     - ``fakeram_256x128``
     - R0
     - 104.22, 49.97
     - cache channel B
   * - ``u_frontend/u_cache/u_tag0``
     - ``fakeram7_64x28``
     - MY
     - 21.17, 137.18
     - cache channel A
   * - ``u_frontend/u_cache/u_tag1``
     - ``fakeram7_64x28``
     - R0
     - 51.79, 137.18
     - cache channel A
   * - ``u_frontend/u_cache/u_tag2``
     - ``fakeram7_64x28``
     - MY
     - 73.60, 137.18
     - cache channel B
   * - ``u_frontend/u_cache/u_tag3``
     - ``fakeram7_64x28``
     - R0
     - 104.22, 137.18
     - cache channel B
   * - ``u_frontend/u_staging/u_pipe0_lo``
     - ``fakeregfile_128x64``
     - MY
     - 123.98, 93.98
     - pipe 0 channel
   * - ``u_frontend/u_staging/u_pipe0_hi``
     - ``fakeregfile_128x64``
     - R0
     - 142.34, 93.98
     - pipe 0 channel
   * - ``u_frontend/u_staging/u_pipe1_lo``
     - ``fakeregfile_128x64``
     - MY
     - 123.98, 49.97
     - pipe 1 channel
   * - ``u_frontend/u_staging/u_pipe1_hi``
     - ``fakeregfile_128x64``
     - R0
     - 142.34, 49.97
     - pipe 1 channel
   * - ``u_backend/u_context/u_ctx0``
     - ``fakeram7_64x28``
     - MY
     - 129.33, 137.18
     - fetch channel
   * - ``u_backend/u_context/u_ctx1``
     - ``fakeram7_64x28``
     - R0
     - 155.95, 137.18
     - fetch channel
   * - ``u_backend/u_context/u_ctx2``
     - ``fakeram7_64x28``
     - R0
     - 155.95, 130.42
     - fetch channel

The west band between the core edge and the cache is 18 um wide and holds the
L2, launch and retire registers. The east band from the staging macros to the
core edge is about 40 um wide and holds the issue queues, the output stages and
the branch holding registers. The south band below the macros is about 49 um
tall and holds the warp table, wakeup and select, and the north strip above the
64x28 macros is 16 um tall.

The cache channels are sized by the line buffers. Each stager has three of
them, and a channel holds the two words of its pair from all six, 1,536
flops. As scan flops of 0.36 um2 they take 560 um2, and with the word selects
about 680 um2 (estimate). Rows keep 1.5 um from the macros on both sides, so a
16 um channel has 13 um of rows over the 93 um from the foot of the data
macros to the top of the tags, 1,212 um2, and is filled to 56% against the
placement density of 62% (Humanes-ISU design review, R18).

Over a macro only M5 to M7 are free, and M6 is the one horizontal layer among
them, so a west-to-east bus that crosses a macro uses M6. The fill bus and
the line-buffer buses crossing the middle pair of data macros come to about
400 nets. The 84 um height of the pair has 1,312 M6 tracks, the grid takes
about 180 of them, and the nets need 35% of the remaining 1,130
(Humanes-ISU design review, R14).

Pins
----

Pins on the west and east edges alternate between M4 and M6, and pins on the
north and south edges use M5. Port registers lie within 15 um of their
pins.

=====  =========  ====================================  ===================
Edge   Layers     Ports                                 Span (um)
=====  =========  ====================================  ===================
west   M4, M6     ``launch_*``, ``retire_*``            y 135.21 to 158.21
west   M4, M6     ``l2_req_*``                          y 126.21 to 134.21
west   M4, M6     ``l2_fill_*``                         y 89.21 to 125.21
south  M5         ``clk``, ``rst_n``, ``return_*``      x 70 to 110
east   M4, M6     ``pipe0_*``                           y 94.21 to 137.21
east   M4, M6     ``branch0_*``, ``branch1_*``          y 72.21 to 92.21
east   M4, M6     ``pipe1_*``                           y 26.21 to 70.21
north  M5         ``ring_clk``, ``ring_rst_n``,         x 60 to 130
                  ``ring_in_*``, ``ring_out_*``
north  M5         ``scan_en``, ``scan_in``,             x 135 to 155
                  ``scan_out``
=====  =========  ====================================  ===================

The spans were laid out on the planned die of 184.68 by 153.90 um. The pin
script keeps the distance of the west and east spans to the north edge, where
the macros hang, so on the fixed die they lie 160.11 less 153.90 = 6.21 um
higher than the figures written in the script. The south and north spans are
as written.

The fill data pins line up with the write-data pins of the data macros, so the
fill bus runs straight east on M6. The east pins stay below the keep-out, which
leaves 140.11 um of the east edge for 494 pins, and the north pins end at
x 155, west of it. The pin script stops with an error if an east or north span
reaches into the keep-out.

The pin placer orders the pins within their spans by the placement of the
logic, so for release 2.0's logic it chose other places for 807 of the 925
signal pins (run ``r20-1``). The chip has integrated the pins of releases 1.0
and 1.1, so after the pin script the place stage puts every signal pin back on
its released rectangle (``flow/released_pins.tcl``, generated by
``scripts/released_pins.py`` from the digest of release 1.1's abstract,
``tests/cases/release_1_1_abstract.json``).

Keep-out
--------

The process monitor's keep-out is the 20 um square at the north-east corner of
the die (x 172.078 to 192.078, y 140.110 to 160.110). It holds no cells and no
shape on M1 to M4, and the block keeps its own M5 out of it as well. The rows
and the M1 and M2 rails end at its west edge, and the M5 straps end at its
south edge. The M7 straps run through it. The two M6 pairs that enter it from
the west end at the last M7 strap of their net inside it, at x 181.8 (VDD) and
183.2 (VSS), and the only vias in the square join M6 to M7.

Power grid
----------

=====  ===================  ==========  ==================  ==========  =====
Layer  Use                  Width (um)  Pitch per net (um)  Tracks per  Share
                                                            strap
=====  ===================  ==========  ==================  ==========  =====
M1     cell rails           0.018       0.54                ―           ―
M2     rails over M1        0.018       0.54                ―           ―
M5     straps, vertical     0.12        5.4                 5 or 6      9.8%
M6     straps, horizontal   0.544       10.24               11          14.3%
M7     straps, vertical     0.544       10.0                11 or 12    14.2%
=====  ===================  ==========  ==================  ==========  =====

The M5 straps run over the cells and over the macros, where they meet the
macros' M4 supply stripes. M2 connects to M5 by stacked vias at each crossing
of a rail with a strap of its net. The VDD and VSS straps of a layer stand in
pairs. The grid script places each strap by its centre, the VDD straps at
x = 1.38 + 5.4k um on M5, y = 2.08 + 10.24k um on M6 and x = 1.8 + 10k um on
M7, with each VSS strap 0.192 um (M5) or 1.4 um (M6, M7) further on. The
straps are therefore not centred on the routing tracks.

The share is counted in blocked tracks. The technology LEF and the platform's
track setup give a pitch of 0.048 um on M5 and 0.064 um on M6 and M7, a
minimum wire of 0.024 um on M5 and 0.032 um on M6 and M7, and a spacing of
0.072 um to any wire wider than the minimum. A track is blocked when its wire
would lie closer than that spacing to the strap, that is when its centre is
closer than w/2 + 0.072 um + half a minimum wire to the strap's centre. How
many tracks that is depends on where the centre falls between two tracks:

* M5, w = 0.12 um: closer than 0.144 um. The tracks lie at
  x = 0.012 + 0.048n um, so the straps of one pair fall midway between two
  tracks and block 6 each, and those of the next pair fall on a track and block
  5 each. A pair every 5.4 um takes 11 tracks on average,
  11 x 0.048 / 5.4 = 9.8%.
* M6, w = 0.544 um: closer than 0.360 um. The tracks lie at
  y = 0.016 + 0.064n um, and every strap blocks 11 of them, 22 a pair. A pair
  every 10.24 um (160 tracks) takes 13.8%, and the 16 pairs over the core take
  352 of its 2,468 tracks, 14.3%, against the limit of 20%.
* M7, w = 0.544 um: closer than 0.360 um. The tracks lie at
  x = 0.016 + 0.064n um. Every strap blocks 11 of them, except the VSS straps
  at x = 33.2, 73.2, 113.2 and 153.2 um, which fall midway between two tracks
  and block 12. The 19 pairs over the core take 422 of its 2,968 tracks, 14.2%,
  against the limit of 30%.

The power grid stage and the own track-share check count a keep-away of
0.72 um a strap against the span of the die, and the stage stops the flow
above the limit. In run ``clean-3`` the check read 14.4% on M6 and 14.2% on
M7.

The supply is fed on the M7 straps at points of a 30 um lattice. The VDD
straps stand at x = 1.8 + 10k um and the VSS straps at x = 3.2 + 10k um
(k = 0 to 18), so every third strap of each net lies on the lattice. The feed
points are at x = 1.8 + 30i (VDD) or 3.2 + 30i (VSS) and y = 5 + 30j, with
i = 0 to 6 and j = 0 to 5, 42 points a net. The points at (181.8, 155) and
(183.2, 155) lie inside the keep-out, on the M7 straps that run through it.

The drop is judged at the typical corner against 3% of each rail, 21 mV at
0.70 V. The grid was sized before layout for 96 mA a rail, from the SRAM power
estimates and an estimate of 45 mW of logic power. A resistor model of the
straps, with the layer resistances of the platform's RC setup and the 42 feed
points, gave about 5.5 mV in the M5 to M7 mesh under uniform load and about
1.5 mV from M5 to the cell rails, which left about two thirds of the limit for
hot spots around the macros (estimate).

Power and drop were taken by sign-off on the final netlist of run ``clean-8``
(release 2.1) with extracted parasitics, in mode ``func`` at the typical
corner (TT, 0.70 V, 25 C), with the activity of the testbench's workload run.
Each SRAM counts at the specification's estimate, so the total, the currents
and the drops are estimates. The split is sign-off's own, by group.

===========================================  ==================================
Item, run ``clean-8``                        Figure
===========================================  ==================================
clock network                                6.62 mW (estimate)
registers                                    7.17 mW (estimate)
combinational logic                          4.98 mW (estimate)
SRAMs (the specification's estimates,        22.88 mW (estimate)
4 x 3.0, 4 x 1.5 and 7 x 0.6 mW = 22.2 mW,
and the power at their pins)
total power                                  41.65 mW (estimate)
current per rail at 0.70 V                   59.5 mA (estimate)
mean current per feed point                  1.42 mA (estimate)
static drop, VDD                             1.73%, 12.1 mV (estimate)
static drop, VSS                             1.32%, 9.2 mV (estimate)
===========================================  ==================================

The kit's SRAM Liberty views carry placeholder internal power from their
generator, 2.6 mW for a 64x28 macro at 900 MHz and 5 mW for a 128x64, and
sign-off adds the specification's estimate to whatever a view states. Sign-off
therefore reads copies of the views with the internal power and leakage
removed (``scripts/sram_views.py``), so that each SRAM counts at its estimate
alone. Every timing arc is kept. With the kit's views the routed design of
the first pass read 4.3% (VDD) and 4.5% (VSS) of drop at the north macros, of
which the SRAMs drew 71 of 89 mW. With the estimates alone the same grid read
1.35% and 2.45% in the same solver (run record Second pass).

Clocks
------

``clk`` enters at the south edge, next to the warp table. One tree is built
over all ``clk`` registers, with each clock gate placed beside the register
group that it drives (a warp entry, a staging slot descriptor, a line buffer,
an output skid buffer or the counters). The port registers on the west, south
and east edges are balanced to within 30 ps of their mean arrival, because the
port budgets count from that mean. Clock-pin slew is held to 60 ps at the
typical corner.

The 19 SRAM clock pins (``clk`` of the eight cache and three context macros,
``rclk`` and ``wclk`` of the four staging macros) are taken off the clock net
before clock tree synthesis, so that no separate macro tree is built. After the
tree is built each pin gets its own copy of the register-tree buffer that
drives the nearest register group, placed beside that buffer on the same input
net, so that the pin's load does not slow the registers. The macro clock then
arrives with the registers' clock, and the derated macro hold of 55 ps plus
8 ps of uncertainty against 29 to 36 ps of flop clock-to-output needs at most
about 34 ps of added delay an input (estimate). In run ``clean-3`` the 19 pins
arrived within 15.4 ps of the registers' mean at the slow corner.

``ring_clk`` enters at the north edge and has a small tree over the ring node
in the north strip. The crossing's request and acknowledge pass through
two-flop synchronizers, and the packet and answer cross as held data, bounded
by one ``clk`` period of skew.

Timing budget
-------------

The period is 1111 ps. Setup uncertainty takes 35 ps and the 5% late derate
about 50 ps of a path that fills the cycle. Local skew and the early derate on
the capture clock's unshared tree are budgeted at 95 ps. That leaves about
930 ps for clock-to-output, logic, wire and setup. The SRAM models exist at the
typical corner only and carry a 10% derate, which gives 240 ps from clock to
output and 55 ps of setup, so the budgets that touch a macro are
estimates. A port's budget is the period less its external delay and the
uncertainty, and the short path behind it carries the derate.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Path
     - Budget (ps)
     - Expected (ps)
     - Content
   * - register to register
     - 930
     -
     -
   * - SRAM output to register
     - 690 (estimate)
     -
     - after 240 ps from clock to output
   * - register to SRAM input
     - 875 (estimate)
     -
     - before 55 ps of setup
   * - select loop
     - 930
     - about 500
     - ready flops, queue-room mask, 56-way pick, grant, ready clear
   * - wakeup edge 1, return register to pending and ready
     - 930
     - about 400
     - decode to 384 clear strobes a port, clear, ready test
   * - wakeup edge 2, grant to staging read address
     - 875 (estimate)
     - about 700
     - pick, staging slot select, word address, wire to the staging macros
   * - wakeup edge 3, staging output to pipe port register
     - 690 (estimate)
     - about 300
     - skid select and about 40 um of wire
   * - wakeup edge 4, pipe port register to pin
     - 631
     -
     - 445 ps outside
   * - tag output to data macro address
     - 635 (estimate)
     - about 350
     - four 20-bit compares, hit, row {set, way}
   * - west inputs
     - 466
     -
     - 610 ps outside
   * - west outputs
     - 516
     -
     - 560 ps outside
   * - south inputs
     - 626
     -
     - 450 ps outside
   * - east inputs
     - 576
     -
     - 500 ps outside, pipe ready reaches the enables of about 630 port and
       skid flops
   * - east outputs
     - 631
     -
     - 445 ps outside
   * - ring ports
     - 5000
     -
     - 5000 ps outside on a 10 ns clock

The expected figures are the plan's estimates. The worst sign-off slack of run
``clean-3`` over both modes and corners was +7.2 ps for setup and +1.5 ps for
hold, the latter on a write-data pin of the pipe 1 staging macros, an estimate
because the SRAM models are typical-only. All inputs have a minimum external delay of 0 ps, so at the fast
corner each of the 385 input bits other than clocks and resets needs a few
hold buffers to cover the port registers' spread around the mean arrival.

Throughput budget
-----------------

The budget is counted in 128-bit words, because a constant word takes a port
cycle like a tuple. Each pipe port and each staging write and read port moves
one word a cycle, so a mix bounds the rate at 2 E[T] / E[T + C] tuples a cycle.
For the benchmark mix (T from 4 to 8 with mean 6, C of 0 or 1 with mean 0.5)
that is 2 x 6 / 6.5 = 1.85, or 18.5 tuples per 10 cycles against the target of
16.

A clause of n body words occupies n + 1 consecutive words from a header at an
evenly distributed offset in its 4-word line, so it touches (n + 4) / 4 lines
on average. In the benchmark mix n is at least 4, so the stager's look-ahead
to the following line is always used, and a clause costs (6.5 + 4) / 4 = 2.63
lookups. A clause with fewer body words still costs two lookups.

=====================  ==========  ===============  ======================
Resource               Capacity    Use per clause   Load at 16 per 10
                       per cycle                    cycles
=====================  ==========  ===============  ======================
each pipe port         1 word      6.5 words        0.87
each staging write     1 word      6.5 words        0.87
each staging read      1 word      6.5 words        0.87
cache lookup port      1 lookup    2.63 lookups     0.70
select                 1 grant     1 grant          0.27
``ctx0``               1 access    2 accesses       0.53
``ctx1``, ``ctx2``     1 access    1 access         0.27
=====================  ==========  ===============  ======================

The loads assume 0.27 clauses a cycle (1.6 tuples at 6 a clause), split evenly
between the pipes. Launches and retires add to the context loads. Each fill
beat takes one lookup cycle, so the 0.30 lookup cycles left over carry fills
for a miss rate of up to about 10% of lookups.

Scan
----

Scan flops replace all flops at the floorplan, in eight chains. Chains 0 to 6
run on ``clk`` and hold equal shares of its flops, within one flop of each
other. Chain 7 holds the ring node's 143 flops on ``ring_clk``. The
constraints time ``scan_in[7]`` and ``scan_out[7]`` on ``ring_clk`` and bound
every path between the two clocks by one ``clk`` period without a hold check,
so a chain that mixed the clocks would need a lockup latch and would break
that bound at its ports. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` at
the north edge. In mode ``shift`` both clocks run at 100 MHz with ``scan_en``
at 1 and the clock gates open.

Until the clock tree is built, each flop's SI takes its own D net. The chains
are stitched once the tree is built and balanced, ahead of any timing repair.
Each clock's flops are put in the order of a walk of its tree from the clock
port: at each net of the tree the walk goes on to the nearest of its loads,
a flop or the centre of the flops under a buffer or clock gate, so the flops
of one leaf follow each other, and the leaves under one driver and the
subtrees under one clock gate do too. A leaf's flops follow a short path from
where the walk enters it. The sequence is cut into the chains in walk order.

A scan link between two flops of one leaf shares the whole clock path, and
one between two leaves under one clock gate shares it down to that gate,
with the leaves balanced to a few ps. A link between two clock gates
diverges near the root, and the 5% early and late derates on the two
uncommon paths outweigh a flop's clock-to-output. On release 1.0's clock
tree, with the chains in placement order, 4,849 of 6,349 links between clock
gates had under 5 ps of hold; with the chains in walk order 37 of 1,031 links
between leaves or gates had (``scripts/scan_links.tcl``).

Each chain starts on a flop of the free clock tree, because the scan input's
minimum delay counts from the mean arrival of the free registers and a gated
flop's clock arrives up to 70 ps later. A chain whose first flop in walk order
is gated starts instead on the free flop nearest to that one, taken out of
its place in the walk, and the rest is cut so that the chains stay equal. No
chain ends on a synchronizer's first stage: the last flop that is not one
moves to the end. The chain ports lie at x 135 to 155 um on the north edge,
far from most chain ends. The first and last hops of a chain carry only shift
data at 10 ns, so the port register rule of 15 um does not apply to them.

Hold repair treats the scan inputs apart. The functional endpoints are
repaired to 10 ps after the tree and 15 ps at global route, while the SI pins
carry a hold false path, and the SI pins are then repaired to 5 ps. With the
chains in walk order on release 1.0's tree, 37 of the 1,031 links between
leaves had under 5 ps of hold at the tree stage, 104 under 10 ps and 438
under 15 ps, while release 1.0, with every endpoint repaired to 10 and 15 ps,
gave 2,047 of its 3,711 links between leaves of one gate a hold buffer.
Whatever hold a scan link has lost by sign-off is mended after routing by a
slower launching register.

Spare cells
-----------

Spare cells allow a later change in metal alone. A group is placed after
global placement on each point of a 17 um lattice that starts half a pitch
inside the core's south-west corner, where it fits in the two rows nearest
the point, shifted by up to 3.2 um along them, without touching a macro with
its halo, the keep-out or a well tap. Lattice points over macros and in the
keep-out get no group. Each group holds the same cells, all LVT:

=========  =====  =================================================
Cell       Count  Use
=========  =====  =================================================
INVx2      2      inversion, small buffering
NAND2x1    2      any two-input function
NOR2x1     2      any two-input function
AOI22x1    1      and-or with inversion
OAI22x1    1      or-and with inversion
XOR2x1     1      parity, compare, invert under control
BUFx2      1      buffering, delay
SDFHx1     1      register, scan flop with QN only
TIELOx1    1      ties every input of the group low
=========  =====  =================================================

The cells are placed FIRM, so legalization, repair and the clock tree
leave them where they are, and the gates, the tie cell and its net are
dont_touch. Every input is on the group's tie net, every output is open.
The spare flop is on the clock tree. Its CLK joins the ``clk`` net at
placement, so the tree builder clusters it with the registers nearest to it
and balances its leaf like theirs, and a metal-only change can use it as it
stands. Its D, SI and SE are tied low and it is in no scan chain, since it
holds nothing. The tree builder stops at a dont_touch flop, so the spare
flops are not held that way. Twelve spare flops lie far from any register and
got leaves of their own, which drew about 0.05 mW (run ``r20-1``). Joining
them instead to the nearest free leaf after the tree was built left wires of
up to 67 um on those leaves and 64 ps of slew at a spare flop's clock pin,
over the 60 ps limit (run ``clean-6``).
The lattice has 99 points, and 52 of them hold a group (``spare_0`` to
``spare_51``). The table gives each group's number at its lattice point,
x and y in um from the die's origin (run ``clean-6``); a dash marks a point
over a macro with its halo, or in the keep-out. The group's cells stand in the
two rows nearest the point, from the point eastward.

=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
y        x 9.6  26.6   43.6   60.6   77.6   94.6   111.6  128.6  145.6  162.6  179.6
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
145.6    42     43     44     45     46     47     48     49     50     51     ―
128.6    ―      ―      ―      ―      ―      ―      ―      ―      ―      ―      41
111.6    ―      ―      ―      ―      ―      ―      ―      ―      ―      39     40
94.6     ―      ―      ―      ―      ―      ―      ―      ―      ―      37     38
77.6     ―      ―      ―      ―      ―      ―      ―      ―      ―      35     36
60.6     ―      ―      ―      ―      ―      ―      ―      ―      ―      33     34
43.6     22     23     24     25     26     27     28     29     30     31     32
26.6     11     12     13     14     15     16     17     18     19     20     21
9.6      0      1      2      3      4      5      6      7      8      9      10
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The macro columns cover the middle band from y 60 to 130 um west of x 150,
and the channels between them are narrower than a group's reach, so the
stager and cache logic in those channels lies up to about 50 um from the
nearest group. ``build/isu/spare_cells.txt`` lists every spare cell with its
group, lattice point and place, and ``scripts/check_spares.py`` holds the
final database to it.

Implementation flow
-------------------

Synthesis runs in OpenROAD-flow-scripts at the slow corner. The project's own
stages follow, each saving a database:

==========  ==============================================================
Stage       Work
==========  ==============================================================
floorplan   outline, macros, pins, keep-out, taps, scan flop swap
pdn         grid as above, track share of the M6 and M7 straps
place       pins back to their released places, global placement, spare
            cells, repair, detailed placement
cts         SRAM clock pins off the net, tree on M5 wires, a leaf buffer
            copy for each SRAM clock pin, balancing, chains stitched in
            tree order, design and setup repair, hold repair at 10 ps
            and at 5 ps on the scan inputs
route       global route, design repair with a 20% slew margin, setup
            repair at 15 ps, hold repair at 15 ps and at 5 ps on the scan
            inputs, setup repair at 10 ps that keeps the hold buffers,
            fill, detailed route
eco         OpenRCX extraction, setup, hold and slew repair by swaps of
            threshold voltage at one size, clock buffers included for hold
            misses that no data cell can mend, power recovery (every cell
            off the clock network with over 150 ps of setup one threshold
            voltage slower), then a launching register
            one threshold voltage slower for each endpoint still under
            2 ps of hold, all made on the routed database by
            ``scripts/apply_swaps.py``
final       database, netlist, SPEF, clock report, GDS and stack check
views       abstract LEF, a timing model a corner, netlist, SPEF, SDC, GDS
==========  ==============================================================

The ECO stage changes no outline and no pin, so the routing stands as it is.
The swaps are found in an OpenROAD session but made on the routed database by
a script, because the global router in that session drops the wires of every
net on a swapped cell. Hold buffers are placed in the route stage, because a
detailed route after a buffered ECO runs over the whole design again (over an
hour at this size). Each
timing model is written in a session of its own with only its corner loaded,
and with the port drivers left out, so that the clock port's driver is not
counted into every arc.
