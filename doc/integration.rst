Humanes-ISU integration notes
=============================

Each of the ten shader cores holds one instance of ``isu``, a hard block of
192.08 by 160.11 um on ASAP7 that uses M1 to M7 and has no shape above M7. Its
edges face the neighbours in the order of the data flow: the L2 and the warp
launcher on the west, the result return sources on the south, the two
execution pipes on the east, and the register ring and the scan ports on the
north. The behaviour at the ports is given in the Humanes-ISU interface.

Measured figures come from run ``clean-3``, a rebuild of every stage from a
clean checkout that passed every sign-off check, whose record is the run record
Third clean rebuild. Figures that rest on the typical-only SRAM timing views or
on the specification's SRAM power estimates are marked as estimates.

Outline and keep-out
--------------------

The outline was fixed at RTL freeze. The flow settings set the core to
189.918 by 157.95 um, which is 3,517 placement sites of 0.054 um by 585 rows
of 0.27 um, and a margin of 1.08 um (four rows) surrounds it on every side.
Coordinates are in um from the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Area
     - Lower left
     - Upper right
     - Size (um)
   * - die
     - 0, 0
     - 192.078, 160.110
     - 192.078 x 160.110 (30,753.6 um2)
   * - core
     - 1.080, 1.080
     - 190.998, 159.030
     - 189.918 x 157.950 (29,997.5 um2)
   * - keep-out
     - 172.078, 140.110
     - 192.078, 160.110
     - 20 x 20
   * - keep-out inside the core
     - 172.078, 140.110
     - 190.998, 159.030
     - 18.92 x 18.92 (358 um2)

The keep-out holds the chip's process monitor. It is the 20 um square at the
north-east corner of the die, so it spans the last 20 um of the die in x and
in y. The block has no cell and no shape on M1 to M4 in it, and it keeps its
own M5 out as well, so the rows, the M1 and M2 rails and the M5 straps end at
its west and south edges. The M6 and M7 straps and the vias between them cross
the square, and no via goes below M6 there. The monitor is reached on M1 to M4
across the north or east edge of the die. The east-edge pins end below the
keep-out and the north-edge pins end west of it.

The abstract LEF leaves the keep-out open on M1 to M4. It is written with
``write_abstract_lef -bloat_occupied_layers``, which covers each layer that
holds a shape with one obstruction over the block, and the 20 um square is then
cut out of the obstructions on M1 to M4. M5 to M7 stay obstructed over the
whole outline, and the M6 and M7 straps that cross the keep-out remain in the
block.

Pins
----

Pin sides and layers follow the flow settings. Each group of pins is held to
the span given below, no pin is closer than 2 um to a corner, and pins stand at
least 0.144 um apart. The exact pin shapes are those of the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Edge
     - Layers
     - Ports
     - Span (um)
   * - west
     - M4, M6
     - ``launch_*``, ``retire_*``
     - y 135.21 to 158.21
   * - west
     - M4, M6
     - ``l2_req_*``
     - y 126.21 to 134.21
   * - west
     - M4, M6
     - ``l2_fill_*``
     - y 89.21 to 125.21
   * - south
     - M5
     - ``clk``, ``rst_n``, ``return_*``
     - x 70 to 110
   * - east
     - M4, M6
     - ``pipe0_*``
     - y 94.21 to 137.21
   * - east
     - M4, M6
     - ``branch0_*``, ``branch1_*``
     - y 72.21 to 92.21
   * - east
     - M4, M6
     - ``pipe1_*``
     - y 26.21 to 70.21
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - x 60 to 130
   * - north
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x 135 to 155

Clocks
------

``clk`` enters at the south edge and ``ring_clk`` at the north edge. The
block's own tree for ``clk`` drives every register, with each clock gate beside
the group that it drives, and the 19 SRAM clock pins hang on that tree. The
chip's tree drives the pin alone. The insertion delay below is the arrival at
the register clock pins after the edge at the block's clock pin, midway
between the early and the late arrival under the 5% derate. It was taken by
the clock report on the final database of run ``clean-3`` with extracted
parasitics, with the 4x buffer of the constraints driving each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 10 10 10 10 14

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
     - Largest offset from mean (ps)
   * - ``clk``
     - slow (SS, 0.63 V, 100 C)
     - 11,472
     - 339.4
     - 370.4
     - 407.2
     - 67.8
     - 36.8
   * - ``clk``
     - fast (FF, 0.77 V, 0 C)
     - 11,472
     - 203.1
     - 222.4
     - 247.9
     - 44.8
     - 25.5
   * - ``ring_clk``
     - slow (SS, 0.63 V, 100 C)
     - 143
     - 67.0
     - 68.6
     - 70.3
     - 3.3
     - 1.7
   * - ``ring_clk``
     - fast (FF, 0.77 V, 0 C)
     - 143
     - 39.1
     - 41.0
     - 42.7
     - 3.6
     - 1.8

The 19 SRAM clock pins arrive between 355.0 and 383.0 ps (slow) and between
209.6 and 227.7 ps (fast).

The port budgets count from the registers' mean arrival, which the table
gives at each corner. A budget therefore holds at the top level when a
neighbour's register sees the clock edge at the same time as the mean of the
block's registers, so the chip's tree must bring ``clk`` to the block's pin
earlier than to the neighbours' registers by the mean insertion delay. The port registers are balanced around
that mean, and sign-off's clock check on them passed in run ``clean-3``. The
1,671 port registers of ``clk`` lie within 20.3 ps (slow) and 24.6 ps (fast) of
the mean, against the specification's 55.6 ps, and the 97 of ``ring_clk``
within 1.8 ps.

Port budgets
------------

A budget is the maximum external delay in ps, which the chip's logic beyond
the pin may take, counted from the mean register arrival of the port's clock.
Every minimum external delay is 0 ps, and every port is registered inside
the block.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 19 19

   * - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``l2_*``, ``launch_*``, ``retire_*``
     - west
     - ``clk``
     - 610
     - 560
   * - ``return_*``
     - south
     - ``clk``
     - 450
     - ―
   * - ``pipe0_*``, ``pipe1_*``, ``branch0_*``, ``branch1_*``
     - east
     - ``clk``
     - 500
     - 445
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 5000
     - 5000
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - north
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - north
     - ``ring_clk``
     - 4000
     - 4000
   * - ``rst_n``
     - south
     - ``clk``
     - asynchronous
     - ―
   * - ``ring_rst_n``
     - north
     - ``ring_clk``
     - asynchronous
     - ―

The scan budget on ``clk`` is 444 ps in mode ``func`` and 4000 ps in mode
``shift``. In mode ``func`` ``scan_en`` is held at 0, and in mode ``shift``
the functional ports keep their functional budgets. A reset pin has no timing
to its clock. Inside the block it reaches only the first stage of its
two-flop synchronizer, within 500 ps.

The block was timed with every input, the clock pins included, driven by a 4x
buffer (``BUFx4_ASAP7_75t_R``) and every output loaded with 5 fF, which is
about 20 um of wire and two gate pins. A neighbour that drives a pin more
weakly or loads it more heavily is outside what was timed.

The return ports have no ready, so a return source never waits. A pipe may
hold its ready low for as long as it needs, and the unit holds its word. The
six-cycle wakeup bound holds while the woken clause's pipe is idle, and under
load the clause waits behind that pipe's work.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Domain
     - Clears
   * - ``rst_n``
     - ``clk``
     - the warp table, the cache valid bits and fill state, the staging slots
       and queues, the port registers and the counters, and returns the
       configuration registers to their reset values
   * - ``ring_rst_n``
     - ``ring_clk``
     - the ring node and any packet held in it, while the main domain runs on
       with its configuration

``rst_n`` is the reset of the shader core's whole main clock domain. The L2
port, the pipes, the launcher and the return sources must be reset with the
unit, so that nothing is in flight on those ports when the reset ends
(Humanes-ISU design review, R6). The resets follow this order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Rule
   * - every reset
     - The pin is held low for at least four cycles of its clock, with the
       clock running.
   * - power-on
     - Both pins are held low together, and ``rst_n`` is released no earlier
       than four ``ring_clk`` cycles after ``ring_rst_n`` is first low, so the
       main domain leaves reset with the ring crossing in a known state
       (Humanes-ISU design review, R15).
   * - main reset alone
     - Ring accesses to the main domain are answered with error set until the
       reset ends. ``WARP_LIMIT`` and ``CODE_BASE`` return to their reset
       values, and the ring's master writes them again afterwards.
   * - ring reset alone
     - A packet inside the node is dropped and gets no answer. The master
       times it out and resends it.

The cycle at which each domain enters and leaves reset is given in the
Humanes-ISU interface (Clocks and resets).

Register ring
-------------

The ten nodes form one daisy chain that starts and ends at the ring's master.
A node is addressed by hop count, so the ten instances are identical and need
no strap. To reach the node k places after the master (k = 0 to 9), the master
sends a hop count of k, and a packet that comes back with done clear addressed
no node.

The ring carries one packet at a time, so the master sends a packet only after
the previous one has come back (Humanes-ISU design review, R11). A node holds a
served packet for a few ring cycles while its main domain answers, and drops
any packet that arrives in that time. A node forwards in two ring cycles and
serves in at most eight, so a packet comes back within 26 ring cycles of
entering the first node, and the master's time-out must be longer than that.
Error is set on an unmapped address, a read of a write-only register, a write
of a read-only register, and any access while the node's main domain is in
reset. A resent write is safe, because each write in the register map has the
same effect when it is repeated.

Code window
-----------

``CODE_BASE`` is written only while no warp is resident (``STATUS`` bits
[6:0] read 0). The write invalidates the clause cache once the outstanding
fills are written, and launches may continue meanwhile, because their lookups
wait for the invalidation. If the register is written with warps resident,
staged clauses keep their old words, later clauses come from the new window at
the same PCs, and a clause being staged across the write can hold words of
both windows.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``ring_clk``
     - Clock gates
   * - ``func``
     - 0
     - 1.111 ns (900 MHz)
     - 10 ns
     - follow their enables
   * - ``shift``
     - 1
     - 10 ns (100 MHz)
     - 10 ns
     - open through their test enable

``scan_en`` stays constant within a mode. The block is timed in both modes.
A capture cycle at 100 MHz is covered by the ``func`` timing, because setup is
easier at the slower clock and hold does not depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Chains
     - Clock
     - Pins
     - Length (flops)
   * - 0 to 6
     - ``clk``
     - ``scan_in[k]`` to ``scan_out[k]``, north edge
     - release 2.0: 1,649 (chains 0 and 1), 1,648 (chains 2 to 6)
   * - 7
     - ``ring_clk``
     - ``scan_in[7]`` to ``scan_out[7]``, north edge
     - 143

No chain mixes clocks, so none needs a lockup latch. The eight chains of run
``clean-7`` (release 2.0) hold all 11,681 scan flops, the spare flops aside,
and a pattern shifted through every one of them in the simulation of the
final netlist. The chains exist in
the netlist view only, and the RTL ties ``scan_out`` low.

Power
-----

VDD and VSS are the block's M7 straps, which are its supply pins in the
abstract LEF. The VDD straps stand at x = 1.8 + 10k um and the VSS straps at
x = 3.2 + 10k um (k = 0 to 18), 0.544 um wide, and run the height of the core.
The block is analysed with its supply fed at points of a 30 um lattice on
those straps.

.. list-table::
   :header-rows: 1
   :widths: 10 10 32 32 16

   * - Net
     - Layer
     - x (um)
     - y (um)
     - Points
   * - VDD
     - M7
     - 1.8 + 30i, i = 0 to 6
     - 5 + 30j, j = 0 to 5
     - 42
   * - VSS
     - M7
     - 3.2 + 30i, i = 0 to 6
     - 5 + 30j, j = 0 to 5
     - 42

The points at (181.8, 155) and (183.2, 155) lie inside the keep-out, on the
M7 straps that cross it. The stack has no layer above M7, and a chip grid that
reaches the straps only at the block's north and south edges is not the case
that the block was analysed for.

Power was taken by sign-off on the final netlist of run ``clean-8`` (release
2.1) with extracted parasitics, in mode ``func`` at the typical corner (TT,
0.70 V, 25 C). The activity comes from the testbench's workload run
(``+test=workload``), which keeps 56 warps active on the benchmark mix
(Humanes-ISU floorplan and clocking, Throughput budget) with ``clk`` at
900 MHz. The window over which it was averaged is the whole run, 31.9 us. The
SRAM views carry no power, so each macro counts at the specification's
estimate, and every figure below is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item, run ``clean-8``
     - Figure
   * - power, workload run
     - 41.65 mW (estimate)
   * - of which the SRAMs, sign-off's macro group (the specification's
       estimates add up to 22.2 mW)
     - 22.88 mW (estimate)
   * - of which the logic: clock network, registers, combinational
     - 6.62, 7.17 and 4.98 mW (estimate)
   * - current per rail at 0.70 V
     - 59.5 mA (estimate)
   * - mean current per feed point
     - 1.42 mA (estimate)
   * - static drop, VDD
     - 1.73%, 12.1 mV (estimate)
   * - static drop, VSS
     - 1.32%, 9.2 mV (estimate)
   * - block's limit per rail, the specification's
     - 3%, 21 mV

The specification's limit of 3% per rail applies to the block from its feed
points. The drop of the chip's grid up to the points adds to the block's, so
the share left to the chip's grid is the chip's own limit less 3%, a limit
that the block's documents do not give. The share is set by the
block's limit rather than by its measured drop, which moves with each run.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/isu/views``. Every view comes from the same routed database and its
SPEF.

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 36

   * - File
     - Corner
     - Mode
     - Content
   * - ``isu.lef``
     - none
     - none
     - outline, signal pins with their layers, VDD and VSS pins on the 19 M7
       straps of each net, obstructions over M1 to M7 with the keep-out open
       on M1 to M4
   * - ``isu_slow.lib``, ``isu_slow_early.lib``
     - slow (SS, 0.63 V, 100 C)
     - ``func``
     - port timing to and from ``clk`` and ``ring_clk``, late and early
   * - ``isu_fast.lib``, ``isu_fast_early.lib``
     - fast (FF, 0.77 V, 0 C)
     - ``func``
     - as above
   * - ``isu_CORNER_arrival.tcl``
     - slow, fast
     - ``func``
     - the clock arrival at the reference register of each clock, from the
       block's clock pin, early and late
   * - ``isu_CORNER_transitions.tcl``
     - slow, fast
     - ``func``
     - the input transition at which each input was characterized
   * - ``isu_func.sdc``, ``isu_shift.sdc``
     - any
     - as named
     - the block's constraints, with the reference registers named
   * - ``isu.v``
     - none
     - all
     - scan-inserted gate-level Verilog of the routed block, hold buffers
       included
   * - ``isu.spef``
     - OpenRCX, read at both corners
     - none
     - parasitics of the routed block
   * - ``isu.gds``
     - none
     - none
     - the layout on M1 to M7, with the SRAMs as empty cells
   * - ``make_platform.py``
     - none
     - none
     - the script that derives the seven-layer platform from the kit

Each timing model is written in a session of its own with only its corner
loaded, because with several corners loaded the fast model took the slow
clock-to-output. The block's tree is propagated, the clocks have no source
latency and the ports have no driver, so that the clock port's driver is not
counted into every arc. In place of the drivers, each input is set to the
transition that its 4x buffer gives in the flat block's own timing, since the
model's checks are single values taken at one transition. The 5% derates are
moved into the arcs, so the chip must not derate the model again. The
clock-to-output tables are moved so that at the 5 fF load they give each
output's arrival in the flat block. The late library carries the longest
clock-to-output for maximum delays and the early library the shortest for
minimum delays.

The port budgets count from the arrival in ``isu_CORNER_arrival.tcl`` after
the edge at the block's clock pin. A top level that instantiates the block
from the abstract and the models therefore sets each budget with
``-reference_pin`` on the instance's clock pin, with the arrival added (late
with maximum delays, early with minimum ones).

The models were read back so, under a small top level
(``tests/cases/isu_top.v`` and ``isu_top.sdc``) that drives every input, the
clocks included, with the 4x buffer, loads every output with 5 fF and derates
its own cells by 5%. It was timed in OpenROAD at each corner and compared with
the flat block's own timing on its SPEF, port group by port group, for the
worst setup and hold slack. A model slack more than 10 ps better than the
flat block's, or more than 20 ps worse, fails ``make views``, since a model
that reads better hides a miss from the chip.

On the final database of run ``clean-3`` the differences, model less flat
block, over the nine port groups were:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - slow
     - -7.5 to +0.8
     - -0.6 to +5.7
     - -0.3 to +0.7
     - 0.0 to +1.1
   * - fast
     - -1.6 to +3.5
     - -0.1 to +3.8
     - -3.9 to 0.0
     - -2.3 to 0.0

The worst optimism is +5.7 ps (hold of the retire inputs, slow) and +3.8 ps at
the fast corner, where hold binds, on the same inputs. The worst pessimism is
the setup of the retire inputs at the slow corner, -7.5 ps.

The model sees each input's wire inside the block as a lumped pin
capacitance (19.6 fF on ``clk`` in the slow model), while in the flat block
the buffer drives the wire's resistance too, and the clock pin's transition
then differs between the two. The chip should keep the optimism above as margin.

No model is written for mode ``shift``. Shift timing is the block's own
sign-off in that mode, with ``isu_shift.sdc``, and at the chip the scan ports
are held to the budgets above at the 10 ns shift clock. The SRAM timing views
exist at the typical corner only and are used at both corners with a 10%
derate. The models' arcs run between the pins and the port registers, where
no macro sits, but the block's internal slack touches the macros and is an
estimate.

The SDC in the repository (``constraints/isu.sdc``) picks its mode from the
environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``), and with none
set it gives the flow's own mode, in which ``scan_en`` is left free. It
sources the sign-off command's helper ``/opt/signoff/sdc.tcl`` to pick the
reference registers, so it can be read only where that command is installed.
``isu_func.sdc`` and ``isu_shift.sdc`` name the registers and need no helper.

Release 1.1
-----------

Release 1.1 adds the pipe stall counters (Humanes-ISU specification,
Release 1.1) as an ECO on release 1.0's final database, run ``clean-4``
(run record Functional ECO 1). Its views are written by ``make views`` into
``build/eco1/views`` with the same names as release 1.0's.

* Ports, pin shapes, pin order, outline, keep-out, macros, grid and clock
  pins are those of release 1.0, and no cell of release 1.0 moved. Sign-off's
  frozen check compares them with release 1.0's final database.
* ``pipe0_ready`` and ``pipe1_ready`` each gain one gate load behind their
  port buffers, so the load at the pins is unchanged. The port budgets stand,
  and the port registers' clock arrivals are given below.
* Register reads of 0x1A and 0x1B answer the counts with the error bit clear
  (release 1.0: data 0, error set). A chip's register software that probed
  those addresses as unmapped must change. 0x1C stays unmapped.
* Chains 0 and 1 hold 1,670 and 1,672 flops, chains 5 and 6 1,640 and 1,639,
  and the others as in release 1.0, so a full shift takes 1,672 cycles.

The figures below are from run ``clean-5``, which built both releases from
one fresh clone (Functional ECO 1 run record), and from ``make views`` on
its build.

* Clock arrivals that the port budgets count from (``isu_<corner>_arrival.tcl``),
  early and late, release 1.0 against release 1.1:

  ========  ======  =============  =============
  Clock     Corner  Release 1.0    Release 1.1
  ========  ======  =============  =============
  clk       slow    320.7, 368.3   319.9, 367.0
  clk       fast    198.0, 226.6   197.2, 225.6
  ring_clk  slow    56.5, 68.0     56.7, 68.2
  ring_clk  fast    34.7, 41.2     34.9, 41.3
  ========  ======  =============  =============

  Every arrival moved by under 1.4 ps, so the budgets of the constraints
  stand.
* The ECO routes every net of the block again, so every arc of the timing
  model moved a little. The flat block's slack at its ports against the
  budgets (``build/<release>/readback/flat_<corner>.txt``) changed by more
  than 8 ps at these groups, all still positive:

  ======  ======  =====  ======  ==================
  Group   Port    Check  Corner  Release 1.0 to 1.1
  ======  ======  =====  ======  ==================
  pipe1   input   hold   fast    30.0 to 9.6 ps
  pipe1   input   hold   slow    73.0 to 20.9 ps
  l2      input   setup  slow    64.0 to 39.3 ps
  launch  input   setup  slow    66.7 to 48.7 ps
  launch  input   setup  fast    257.2 to 245.9 ps
  launch  input   hold   slow    32.8 to 20.6 ps
  retire  input   hold   slow    50.6 to 42.1 ps
  pipe0   input   hold   slow    72.8 to 64.7 ps
  scan    input   hold   fast    7.8 to 17.9 ps
  branch  output  setup  slow    39.5 to 63.3 ps
  ======  ======  =====  ======  ==================

  The pipe 1 input hold fell most because ``pipe1_ready`` now also feeds the
  stall event register, through six gates beside its port buffer; pipe 0's
  event cone has eleven. A chip that met hold at ``pipe1_ready`` against
  release 1.0's model with less than 21 ps to spare at the fast corner must
  time it again with release 1.1's.
* Release 1.1's models read back within +9.2 and -4.2 ps (slow) and +1.9 and
  -3.7 ps (fast) of the flat block, within the bounds of +10 and -20 ps;
  release 1.0's read back within +5.7 and -7.5 ps and +3.8 and -3.9 ps in the
  same run.
* Power on the workload run, mode ``func``, typical corner: 42.28 mW for both
  releases (42.28 mW and 42.28 mW, leakage 0.104 and 0.105 mW), since the
  counters run only behind the counter clock gate and the workload run makes
  no stalls. Static IR drop: 1.49% on VDD and 1.40% on VSS, against 1.48% and
  1.37%.
* The abstract LEF of release 1.1 is byte for byte release 1.0's (``cmp`` of
  the two ``isu.lef`` in run ``clean-5``), and sign-off's frozen check found
  no change of ports, pins, pin order or outline.

Release 2.0
-----------

Release 2.0 is release 1.1's function rebuilt from the RTL by the flow, with
the scan chains stitched in the order of the clock tree, spare cells for
metal-only changes, hold repair that treats the scan inputs apart, and power
recovery by threshold voltage (Humanes-ISU floorplan and clocking, Scan and
Spare cells). Its figures come from run ``clean-7``, a fresh clone built by
``make -j2 signoff`` (run record Release 2.0), and its views are written by
``make views`` into ``build/isu/views`` under the same names as before.

* Ports, pin shapes, pin order, outline, keep-out and macro places are those
  of releases 1.0 and 1.1. The place stage puts each signal pin back on its
  released rectangle, and ``scripts/compare_abstract.py`` compares the
  abstract and the macro places with the digest of release 1.1's abstract
  (``tests/cases/release_1_1_abstract.json``) in ``make signoff``. The
  abstract LEF of run ``clean-7`` is byte for byte release 1.1's (``cmp`` of
  the two ``isu.lef``), and the 925 signal pins, the 15 macros, the die and
  the core match the digest.
* Every cell was placed and every net routed anew, so the chip takes the new
  netlist, SPEF and timing models of the whole block. The clock arrivals that
  the port budgets count from (``isu_<corner>_arrival.tcl``), early and late,
  in ps:

  ========  ======  =============  =============
  Clock     Corner  Release 1.1    Release 2.0
  ========  ======  =============  =============
  clk       slow    319.9, 367.0   319.4, 375.0
  clk       fast    197.2, 225.6   197.9, 229.7
  ring_clk  slow    56.7, 68.2     70.6, 82.6
  ring_clk  fast    34.9, 41.3     43.1, 50.1
  ========  ======  =============  =============

  The ``ring_clk`` arrivals moved 8 to 14 ps later, so a chip that fixed the
  ring ports' budgets from release 1.1's arrivals takes the new file.
* The flat block's slack at its ports against the budgets
  (``build/isu/readback/flat_<corner>.txt``) stays positive everywhere. These
  groups fell under 30 ps or by more than 40 ps:

  ======  ======  =====  ======  ====================
  Group   Port    Check  Corner  Release 1.1 to 2.0
  ======  ======  =====  ======  ====================
  scan    input   hold   fast    17.9 to 2.4 ps
  scan    input   hold   slow    49.8 to 12.8 ps
  pipe0   input   hold   fast    26.7 to 16.6 ps
  pipe1   input   setup  slow    53.9 to 25.4 ps
  branch  input   setup  slow    125.9 to 68.1 ps
  retire  input   setup  slow    248.4 to 182.5 ps
  pipe0   output  setup  slow    188.6 to 135.5 ps
  scan    output  setup  slow    368.3 to 250.0 ps
  ======  ======  =====  ======  ====================

  Each chain now starts on a free flop far from its scan input, which leaves
  the scan inputs with 2.4 ps of hold at the fast corner. A chip that drives
  ``scan_in`` with less than release 1.1's hold margin must time it again.
  Release 2.0's models read back within +10.6 and -1.4 ps (slow) and +2.6 and
  -2.7 ps (fast) of the flat block. The +10.6 ps at the launch inputs' hold is
  over the bound of +10 ps, so a chip keeps 11 ps of hold margin there against
  the model or times the block flat.
* Power on the workload run, mode ``func``, typical corner, with
  sign-off's split, in mW (estimates):

  ======================  ===========  ===========
  Item                    Release 1.1  Release 2.0
  ======================  ===========  ===========
  clock network           6.914        6.675
  registers               7.344        7.149
  combinational logic     5.132        5.071
  SRAMs                   22.893       22.882
  leakage, in the above   0.105        0.053
  total                   42.284       41.778
  ======================  ===========  ===========

  The 16,183 cells that the ECO stage moved to a slower threshold voltage
  and about 1,800 fewer hold and delay cells make the difference. Static IR drop is 1.27%
  on VDD and 1.22% on VSS (release 1.1: 1.49% and 1.40%).
* Chains 0 and 1 hold 1,649 flops, chains 2 to 6 1,648 and chain 7 143, so a
  full shift takes 1,649 cycles (release 1.1: 1,672). The chains are in a
  new order, so test patterns for release 1.1 do not apply; the chain file
  ``build/isu/scan_chains.txt`` gives each chain's flops in shift order.

Spare cells
~~~~~~~~~~~

The block holds 52 groups of spare cells on a 17 um lattice, each
with two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, a
BUFx2, an SDFHx1 and the TIELOx1 that ties their inputs low. Their places are
given in Humanes-ISU floorplan and clocking, Spare cells. Every spare output
is open. A metal-only change to the block uses them as follows:

* The base layers stay as they are. Only the wires and vias change, from M1
  up, so a spare input is freed by cutting its wire to the group's tie net
  and joined to the new driver, and its output is wired to the loads that
  the change gives it. A group offers two inverters, four two-input gates,
  two complex gates, a parity gate, a buffer and a register within 3 um of
  each other. The groups stand 17 um apart in the south, the north strip and
  the east, and the logic in the channels between the macro columns lies up
  to about 50 um from one.
* The spare flop is on a leaf of the clock tree among its neighbouring
  registers, so its clock arrives with theirs. Its D, SI and SE are
  tied low and it is in no scan chain: a change that uses it joins D to its
  new logic, and SE to ``scan_en`` and SI to a chain neighbour if it is to
  be scanned.
* The block's own flow makes such a change on the final database with
  ``global_route -start_incremental``, the new connections, the removal of the
  touched nets' wires and ``detailed_route``, and sign-off's frozen check with
  ``keep = ["base_layers"]`` shows that no cell moved and no base layer
  changed. The block's timing model, SPEF and abstract are written again
  after the change.

Release 2.1
-----------

Release 2.1 changes one behaviour at the ports: ``pipeN_first``,
``pipeN_last`` and ``pipeN_constant`` are 0 in every cycle in which
``pipeN_valid`` is low, in reset and out of it, since each flag is gated by
the synchronized reset as valid is. In release 2.0 they kept the port
register's word in the cycle sampled at edge a + 2 of a main reset, after
valid had fallen. A pipe that reads the flags only with valid sees no change.
The block was built anew by release 2.0's flow (run ``clean-8``, run record
Release 2.1), so the chip takes the new netlist, SPEF, timing models and
chain file of the whole block; the abstract keeps every pin, the outline,
the keep-out and the macro places (``scripts/compare_abstract.py`` against
release 1.1's digest).

* Clock arrivals that the port budgets count from
  (``isu_<corner>_arrival.tcl``), early and late, in ps:

  ========  ======  =============  =============
  Clock     Corner  Release 2.0    Release 2.1
  ========  ======  =============  =============
  clk       slow    319.4, 375.0   307.4, 359.6
  clk       fast    197.9, 229.7   191.2, 223.3
  ring_clk  slow    70.6, 82.6     56.1, 67.5
  ring_clk  fast    43.1, 50.1     34.5, 41.0
  ========  ======  =============  =============

* The flat block's slack at its ports against the budgets stays positive
  everywhere. The smallest are pipe 1 input setup at the slow corner,
  13.6 ps, and scan input hold, 6.3 ps (slow) and 7.3 ps (fast).
* The models read back within +8.1 and -2.7 ps (slow) and +2.6 and -2.5 ps
  (fast) of the flat block; the largest is the launch inputs' hold.
* Hold at sign-off has 6.2 ps of margin at the fast corner; power is
  41.65 mW (estimate), split under Power.
* The chains keep their lengths (1,649, 1,648 and 143 flops) but are in a new
  order, so patterns for release 2.0 do not apply.


* Hold at sign-off has 1.5 ps of margin at the fast corner in release 1.0
  and 2.5 ps in release 1.1, each on a write-data pin of the pipe 1 staging
  macros.
* The views were read back under the small top level only, with the budgets
  of the constraints. No chip netlist, chip tree or chip SPEF was used, and
  flat timing of a chip with the block's netlist and SPEF was not run.
* The drop of a chip's grid was not estimated, nor a feed along the straps
  from the block's edges.
* Power was taken only in mode ``func`` at the typical corner. Power in mode
  ``shift``, at the slow and fast corners, and the dynamic drop were not run.
* The clock report gives no typical corner.
* DRC ran on 68 of the die's 340 windows, and LVS traced the metal to the cell
  pins with the SRAMs as their LEF pins, because ASAP7 has no LVS deck.
