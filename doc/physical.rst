Humanes-ISU floorplan and clocking
==================================

The unit is one flat block on ASAP7 with signals and supply routed on M1 to
M7. Data flows from west to east: L2 fills and launches enter on the west edge,
pass through the clause cache and the staging files, and leave as tuple
streams on the east edge. The warp table, wakeup and select sit in the south
next to the return ports, and the ring node with the registers and counters
fills a strip along the north edge. Positions and areas are those of the first
placement at 56 warps. Timing, power and drop figures are budgets and
estimates until the runs named beside them.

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

With a margin of 1.08 um (four rows) on each side, the core is 189.92 by
157.95 um (29,998 um2, 50.0%), and the die is 192.08 by 160.11 um, which is
1.2 to 1. The keep-out takes 379 um2 of the core. This outline is fixed from
RTL freeze on: ``CORE_WIDTH`` and ``CORE_HEIGHT`` in the flow settings replace
the derivation. The first pass used 191.75 by 159.84 um.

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
from the macros.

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
     - 19.06, 49.68
     - cache channel A
   * - ``u_frontend/u_cache/u_data1``
     - ``fakeram_256x128``
     - R0
     - 51.79, 49.68
     - cache channel A
   * - ``u_frontend/u_cache/u_data2``
     - ``fakeram_256x128``
     - MY
     - 71.50, 49.68
     - cache channel B
   * - ``u_frontend/u_cache/u_data3``
     - ``fakeram_256x128``
     - R0
     - 104.22, 49.68
     - cache channel B
   * - ``u_frontend/u_cache/u_tag0``
     - ``fakeram7_64x28``
     - MY
     - 21.17, 136.90
     - cache channel A
   * - ``u_frontend/u_cache/u_tag1``
     - ``fakeram7_64x28``
     - R0
     - 51.79, 136.90
     - cache channel A
   * - ``u_frontend/u_cache/u_tag2``
     - ``fakeram7_64x28``
     - MY
     - 73.60, 136.90
     - cache channel B
   * - ``u_frontend/u_cache/u_tag3``
     - ``fakeram7_64x28``
     - R0
     - 104.22, 136.90
     - cache channel B
   * - ``u_frontend/u_staging/u_pipe0_lo``
     - ``fakeregfile_128x64``
     - MY
     - 123.98, 93.70
     - pipe 0 channel
   * - ``u_frontend/u_staging/u_pipe0_hi``
     - ``fakeregfile_128x64``
     - R0
     - 142.34, 93.70
     - pipe 0 channel
   * - ``u_frontend/u_staging/u_pipe1_lo``
     - ``fakeregfile_128x64``
     - MY
     - 123.98, 49.68
     - pipe 1 channel
   * - ``u_frontend/u_staging/u_pipe1_hi``
     - ``fakeregfile_128x64``
     - R0
     - 142.34, 49.68
     - pipe 1 channel
   * - ``u_backend/u_context/u_ctx0``
     - ``fakeram7_64x28``
     - MY
     - 129.01, 136.90
     - fetch channel
   * - ``u_backend/u_context/u_ctx1``
     - ``fakeram7_64x28``
     - R0
     - 155.63, 136.90
     - fetch channel
   * - ``u_backend/u_context/u_ctx2``
     - ``fakeram7_64x28``
     - R0
     - 155.63, 130.18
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
west   M4, M6     ``launch_*``, ``retire_*``            y 129 to 152
west   M4, M6     ``l2_req_*``                          y 120 to 128
west   M4, M6     ``l2_fill_*``                         y 83 to 119
south  M5         ``clk``, ``rst_n``, ``return_*``      x 70 to 110
east   M4, M6     ``pipe0_*``                           y 88 to 131
east   M4, M6     ``branch0_*``, ``branch1_*``          y 66 to 86
east   M4, M6     ``pipe1_*``                           y 20 to 64
north  M5         ``ring_clk``, ``ring_rst_n``,         x 60 to 130
                  ``ring_in_*``, ``ring_out_*``
north  M5         ``scan_en``, ``scan_in``,             x 135 to 155
                  ``scan_out``
=====  =========  ====================================  ===================

The fill data pins line up with the write-data pins of the data macros, so the
fill bus runs straight east on M6. The east pins stay below the keep-out, which
leaves 133.9 um of the east edge for 494 pins.

Keep-out
--------

The process monitor's keep-out is the 20 um square at the north-east corner of
the die (x 164.68 to 184.68, y 133.90 to 153.90). It holds no cells and no
shape on M1 to M4. The rows and the M1 and M2 rails end at its west and south
edges and the M5 straps stop there, while the M6 and M7 straps cross it
without any via below M5.

Power grid
----------

=====  ===================  ==========  ==================  ==========  =====
Layer  Use                  Width (um)  Pitch per net (um)  Tracks per  Share
                                                            strap
=====  ===================  ==========  ==================  ==========  =====
M1     cell rails           0.018       0.54                ―           ―
M2     rails over M1        0.018       0.54                ―           ―
M5     straps, vertical     0.12        5.4                 5           8.9%
M6     straps, horizontal   0.544       10.24               11          13.9%
M7     straps, vertical     0.544       10.0                11          14.7%
=====  ===================  ==========  ==================  ==========  =====

The M5 straps run over the cells and over the macros, where they meet the
macros' M4 supply stripes. M2 connects to M5 by stacked vias at each crossing
of a rail with a strap of its net. The VDD and VSS straps of a layer stand in
pairs, and each strap is centred on a routing track.

The share is counted in blocked tracks. The technology LEF and the platform's
track setup give a pitch of 0.048 um on M5 and 0.064 um on M6 and M7, a
minimum wire of 0.024 um on M5 and 0.032 um on M6 and M7, and a spacing of
0.072 um to any wire wider than the minimum. A track is blocked when its wire
would lie closer than that spacing to the strap, that is when its centre is
closer than w/2 + 0.072 um + half a minimum wire to the strap's centre:

* M5, w = 0.12 um: closer than 0.144 um, 5 tracks a strap and 10 a pair, so a
  pair every 5.4 um takes 10 x 0.048 / 5.4 = 8.9%.
* M6, w = 0.544 um: closer than 0.360 um, 11 tracks a strap and 22 a pair. A pair
  every 10.24 um (160 tracks) takes 13.8%, and the 15 pairs over the core take
  330 of 2,371 tracks, 13.9%, against the limit of 20%.
* M7, w = 0.544 um: 22 tracks a pair. A pair every 10 um takes 14.1%, and the
  19 pairs over the core take 418 of 2,852 tracks, 14.7%, against the limit of
  30%.

The supply is fed on the M7 straps at points of a 30 um lattice. The VDD
straps stand at x = 1.8 + 10k um and the VSS straps at x = 3.2 + 10k um
(k = 0 to 18), so every third strap of each net lies on the lattice. The feed
points are at x = 1.8 + 30i (VDD) or 3.2 + 30i (VSS) and y = 5 + 30j, with
i = 0 to 6 and j = 0 to 5, 42 points a net.

The drop is judged at the typical corner against 3% of each rail. The figures
below are estimates: the SRAM power is the specification's estimate and the
logic power stands until the first power run.

====================================================  ===============
Item                                                  Figure
====================================================  ===============
supply at the typical corner                          0.70 V
limit per rail, 3%                                    21 mV
SRAM power, 4 x 3.0 + 4 x 1.5 + 7 x 0.6 mW             22.2 mW
logic power                                           45 mW
current per rail at 67.2 mW                           96 mA
mean current per feed point                           2.3 mA
drop in the M5 to M7 mesh, uniform load               about 5.5 mV
drop from M5 to the cell rails                        about 1.5 mV
====================================================  ===============

The mesh figure comes from a resistor model of the straps, with the layer
resistances of the platform's RC setup and the 42 feed points. It leaves about
two thirds of the limit for hot spots around the macros.

The kit's SRAM Liberty views carry placeholder internal power from their
generator, 2.6 mW for a 64x28 macro at 900 MHz and 5 mW for a 128x64, and
sign-off adds the specification's estimate to whatever a view states. Sign-off
therefore reads copies of the views with the internal power and leakage
removed (``scripts/sram_views.py``), so that each SRAM counts at its estimate
alone. Every timing arc is kept. With the kit's views the first routed design
read 4.3% (VDD) and 4.5% (VSS) of drop at the north macros, of which the
SRAMs drew 71 of 89 mW. With the estimates alone the same grid read 1.35% and
2.45% in the same solver (run record Second pass).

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
tree is built each pin is hung on the register-tree buffer that drives the
nearest register group. The macro clock then arrives with the registers'
clock, and the derated macro hold of 55 ps plus 8 ps of uncertainty against
29 to 36 ps of flop clock-to-output needs at most about 34 ps of added delay
an input (estimate).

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

The expected figures are estimates until the first timing run. All inputs have
a minimum external delay of 0 ps, so at the fast corner each of the roughly
380 input bits needs a few hold buffers to cover the port registers' spread
around the mean arrival.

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

Scan flops replace all flops after synthesis, in eight chains. Chains 0 to 6
run on ``clk`` and are balanced to equal length, and chain 7 holds the ring
node's flops on ``ring_clk``, so no chain mixes clocks and none needs a lockup
latch. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` at the north edge,
and the chains are reordered by placement after global placement. In mode
``shift`` both clocks run at 100 MHz with ``scan_en`` at 1 and the clock
gates open. Shift hold is repaired in the flow, where ``scan_en`` is left free,
and checked at sign-off in mode ``shift`` (Humanes-ISU design review, R12).

Implementation flow
-------------------

Synthesis runs in OpenROAD-flow-scripts at the slow corner. The project's own
stages follow, each saving a database:

==========  ==============================================================
Stage       Work
==========  ==============================================================
floorplan   outline, macros, pins, keep-out, taps, scan flop swap
pdn         grid as above, track share of the M6 and M7 straps
place       global placement, chain stitching by location, detailed
            placement
cts         SRAM clock pins off the net, tree on M5 wires, pins hung on the
            register tree, design and setup repair, hold repair at 10 ps
route       global route, design and setup repair at 15 ps, hold repair at
            15 ps, fill, detailed route
eco         OpenRCX extraction, setup repair by threshold-voltage swaps only
final       database, netlist, SPEF, clock report, GDS and stack check
views       abstract LEF, a timing model a corner, netlist, SPEF, SDC, GDS
==========  ==============================================================

The ECO stage changes no outline and no pin, so the routing stands as it is.
Hold buffers are placed in the route stage, because a detailed route after a
buffered ECO started over on the whole design. Each timing model is written in
a session of its own with only its corner loaded, and with the port drivers
left out, so that the clock port's driver is not counted into every arc.
