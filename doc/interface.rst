Humanes-ISU interface
=====================

The clause issue unit ``isu`` is one flat block with a main clock domain on
``clk`` and a register ring node on ``ring_clk``. Each input is captured by a
register near its pin and each output leaves from a register, so no output
depends combinationally on an input. The behaviour behind the ports is given in
the Humanes-ISU specification.

The budgets in the tables are the specification's maximum external delays in
ps, counted from the mean clock arrival at the port registers. All ports have
a minimum external delay of 0 ps.

Handshake
---------

The launch, retire, L2 request, L2 fill, pipe and branch ports transfer by
valid and ready. The same rules hold on each of them.

* A transfer takes place at a rising edge of ``clk`` at which valid and ready
  are both high.
* Once valid is raised, valid and the data stay unchanged until the transfer.
  The unit keeps this rule on the ports that it drives and relies on it on the
  others.
* Ready may be high while valid is low, and it may fall without a transfer.
  The unit's ready outputs do not depend on the valid of their port.
* While the logic behind a port is in reset, its ready output is low.
* The data carry no meaning while valid is low, except in reset (Clocks and
  resets).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 10 12 44

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     -
     - main clock, 1.111 ns in mode ``func`` and 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk``
     - asynchronous
     - reset of the shader core's main clock domain, active low
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     -
     - ring clock, 10 ns in both modes, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ``ring_clk``
     - asynchronous
     - reset of the ring node, active low

Each reset pin is synchronized into its domain by two flops. A pin must stay
low for at least four cycles of its clock, with the clock running. Let edge a
be the first rising edge of the domain's clock that samples the pin low, and
edge b the first that samples it high again. The domain is in reset in the
cycles from edge a + 1 to edge b + 1, so no transfer is made and no return is
taken at edges a + 2 to b + 1. Valid outputs are low from edge a + 2 until the
reset has ended. Over the same cycles a ring reset holds every ``ring_out``
field at 0. ``first``, ``last`` and ``constant`` of both pipe ports are 0
whenever the port's valid is low, in reset and out of it. The other data outputs are undefined in reset. A
transfer or return taken at edge a or a + 1 is taken, and the reset then
clears its effect. A transfer offered in the cycle after edge b + 1 is held
until the port is ready. What each reset alone clears is given in Humanes-ISU
specification, Resets.

At power-on both pins are held low together, and ``rst_n`` is released no
earlier than four ``ring_clk`` cycles after ``ring_rst_n`` is first low. The
main domain then leaves reset with the ring crossing in a known state
(Humanes-ISU design review, R15).

Warp launch and retire
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 10 40

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``launch_valid``
     - in
     - 1
     - west
     - ``clk``
     - in 610
     - a warp is offered
   * - ``launch_ready``
     - out
     - 1
     - west
     - ``clk``
     - out 560
     - the holding register is empty
   * - ``launch_pc``
     - in
     - 28
     - west
     - ``clk``
     - in 610
     - PC of the warp's first clause
   * - ``launch_const_base``
     - in
     - 44
     - west
     - ``clk``
     - in 610
     - constant base, address bits [47:4]
   * - ``launch_tag``
     - in
     - 12
     - west
     - ``clk``
     - in 610
     - tag returned when the warp retires
   * - ``retire_valid``
     - out
     - 1
     - west
     - ``clk``
     - out 560
     - a drained warp is offered
   * - ``retire_ready``
     - in
     - 1
     - west
     - ``clk``
     - in 610
     - the shader core takes the tag
   * - ``retire_tag``
     - out
     - 12
     - west
     - ``clk``
     - out 560
     - the warp's launch tag

A launch is taken into a holding register, and ``launch_ready`` is low while
that register is full. From there the warp is written to the lowest free warp
below ``WARP_LIMIT`` and bound to a pipe (Humanes-ISU specification, Launch
and retire).

``retire_valid`` offers the tag of a drained warp, which stays resident until
the transfer. Of several drained warps the lowest is offered first. An offered
tag stays on the port until it is taken, even if a lower warp drains in the
meantime.

L2 request and fill
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 10 40

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - west
     - ``clk``
     - out 560
     - a line is requested
   * - ``l2_req_ready``
     - in
     - 1
     - west
     - ``clk``
     - in 610
     - the L2 takes the request
   * - ``l2_req_addr``
     - out
     - 42
     - west
     - ``clk``
     - out 560
     - line address, byte-address bits [47:6]
   * - ``l2_fill_valid``
     - in
     - 1
     - west
     - ``clk``
     - in 610
     - a fill beat is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - west
     - ``clk``
     - out 560
     - the unit takes the beat
   * - ``l2_fill_data``
     - in
     - 128
     - west
     - ``clk``
     - in 610
     - one 128-bit word of the line

A request asks for one 64-byte line of code. Its address is
{``CODE_BASE``, PC[27:2]}, with ``CODE_BASE`` as it stands when the request is
raised. A line is outstanding from the miss that takes it until its last beat
is written, so a request still waiting for ``l2_req_ready`` counts. At most
four lines are outstanding, and a line is not requested again while it is
outstanding.

The L2 returns each line as four beats, word 0 (PC[1:0] = 0) first, and
returns the lines in the order of their request transfers. All four beats of a
line come before any beat of the next, and the L2 may pause between beats.
``l2_fill_ready`` is high only while an accepted request has beats still to
come. It may also be low in some of those cycles, and the L2 then holds its
beat until it is taken.

Pipe tuple streams
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 8 8 10 32

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``pipe0_valid``, ``pipe1_valid``
     - out
     - 1
     - east
     - ``clk``
     - out 445
     - a word is offered
   * - ``pipe0_ready``, ``pipe1_ready``
     - in
     - 1
     - east
     - ``clk``
     - in 500
     - the pipe takes the word
   * - ``pipe0_data``, ``pipe1_data``
     - out
     - 128
     - east
     - ``clk``
     - out 445
     - tuple or constant word
   * - ``pipe0_first``, ``pipe1_first``
     - out
     - 1
     - east
     - ``clk``
     - out 445
     - first word of a clause
   * - ``pipe0_last``, ``pipe1_last``
     - out
     - 1
     - east
     - ``clk``
     - out 445
     - last word of a clause
   * - ``pipe0_constant``, ``pipe1_constant``
     - out
     - 1
     - east
     - ``clk``
     - out 445
     - the word is an embedded constant
   * - ``pipe0_warp``, ``pipe1_warp``
     - out
     - 6
     - east
     - ``clk``
     - out 445
     - warp of the clause
   * - ``pipe0_pc``, ``pipe1_pc``
     - out
     - 28
     - east
     - ``clk``
     - out 445
     - PC of the clause
   * - ``pipe0_const_base``, ``pipe1_const_base``
     - out
     - 44
     - east
     - ``clk``
     - out 445
     - constant base of the warp

Each granted clause is sent on the pipe to which its warp was bound at launch,
as its T tuple words followed by its C constant words. The header word is not
sent. The words of one clause are contiguous in the stream, and the clauses of
one warp follow in program order. Each word of a clause carries these fields:

================  ===========================================================
Field             Value
================  ===========================================================
``first``         1 on the first word only
``last``          1 on the last word only, the last constant word if C > 0
``constant``      1 on the C constant words
``warp``          the warp number
``pc``            the clause's PC, which is the address of its header word
``const_base``    the warp's constant base, address bits [47:4]
================  ===========================================================

A clause of one word has ``first`` and ``last`` both set.

Branch results
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 8 8 10 32

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``branch0_valid``, ``branch1_valid``
     - in
     - 1
     - east
     - ``clk``
     - in 500
     - a branch result is offered
   * - ``branch0_ready``, ``branch1_ready``
     - out
     - 1
     - east
     - ``clk``
     - out 445
     - the holding register is empty
   * - ``branch0_warp``, ``branch1_warp``
     - in
     - 6
     - east
     - ``clk``
     - in 500
     - warp of the branching clause
   * - ``branch0_pc``, ``branch1_pc``
     - in
     - 28
     - east
     - ``clk``
     - in 500
     - PC of the warp's next clause

Each port takes one result into a holding register. The held result is judged
in each cycle against the warp's state. For a warp in ``BRANCH_WAIT`` it
leaves when its write of ``ctx0`` is granted, port 0 ahead of port 1, and the
warp returns to fetch. For a warp in any other state it leaves at once and is
counted in ``STRAY_BRANCHES``. The port on which a result arrives is not
checked against the pipe to which the warp is bound.

Result returns
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 6 6 8 8 10 26

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``return_ls_valid``, ``return_tex_valid``, ``return_var_valid``,
       ``return_attr_valid``
     - in
     - 1
     - south
     - ``clk``
     - in 450
     - a result has returned
   * - ``return_ls_warp``, ``return_tex_warp``, ``return_var_warp``,
       ``return_attr_warp``
     - in
     - 6
     - south
     - ``clk``
     - in 450
     - warp waiting for it
   * - ``return_ls_slot``, ``return_tex_slot``, ``return_var_slot``,
       ``return_attr_slot``
     - in
     - 3
     - south
     - ``clk``
     - in 450
     - slot that it clears

The return ports have no ready. A return is taken at each rising edge of
``clk`` at which its valid is high, outside reset, and it clears its slot at
the next edge (Humanes-ISU specification, Dependency slots). A return for a
warp that is not resident finds no pending slot and is counted as stray.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 8 10 10 30

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - 1
     - north
     - ``ring_clk``
     - 5000
     - a packet is present
   * - ``ring_in_write``, ``ring_out_write``
     - in, out
     - 1
     - north
     - ``ring_clk``
     - 5000
     - write access, read if 0
   * - ``ring_in_done``, ``ring_out_done``
     - in, out
     - 1
     - north
     - ``ring_clk``
     - 5000
     - the packet has been served
   * - ``ring_in_error``, ``ring_out_error``
     - in, out
     - 1
     - north
     - ``ring_clk``
     - 5000
     - the access failed
   * - ``ring_in_hop``, ``ring_out_hop``
     - in, out
     - 4
     - north
     - ``ring_clk``
     - 5000
     - hops left to the serving node
   * - ``ring_in_addr``, ``ring_out_addr``
     - in, out
     - 8
     - north
     - ``ring_clk``
     - 5000
     - register word address
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 32
     - north
     - ``ring_clk``
     - 5000
     - write data, or read data when served

A packet arrives when ``ring_in_valid`` is high at a rising edge of
``ring_clk``. Outside a ring reset, the other ``ring_out`` fields carry no
meaning while ``ring_out_valid`` is low. The node registers a packet at its
input and at its output, so a forwarded packet appears on ``ring_out`` two
``ring_clk`` cycles after it was on ``ring_in``. The node k hops downstream of
the ring's master serves the packets sent with a hop count of k.

=============================  ==============================================
Packet on arrival              Outcome
=============================  ==============================================
done set                       forwarded unchanged
done clear, hop count above 0  forwarded with the hop count one lower
done clear, hop count 0        served, and sent with done set no later than
                               eight ``ring_clk`` cycles after it was on
                               ``ring_in``
=============================  ==============================================

A served packet leaves carrying the answer's data and error bit, which the
register map gives (Humanes-ISU specification, Configuration and counters),
and with the other fields unchanged. While the node holds a served packet it
sends nothing.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 18 10 34

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - north
     - ``clk``, ``ring_clk``
     - in 40%
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in[6:0]``
     - in
     - 7
     - north
     - ``clk``
     - in 40%
     - input of chain k
   * - ``scan_in[7]``
     - in
     - 1
     - north
     - ``ring_clk``
     - in 4000
     - input of chain 7
   * - ``scan_out[6:0]``
     - out
     - 7
     - north
     - ``clk``
     - out 40%
     - output of chain k
   * - ``scan_out[7]``
     - out
     - 1
     - north
     - ``ring_clk``
     - out 4000
     - output of chain 7

The specification sets no scan budget, so the constraints give these ports 40%
of their clock's period (444 ps on ``clk`` in mode ``func``, 4000 ps in mode
``shift``). In mode ``shift`` both clocks run at 10 ns, the clock gates are
open, and chain k moves one flop at each rising edge of its clock from
``scan_in[k]`` to ``scan_out[k]``.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A return clears a slot at the edge at which a grant sets it
     - The slot is pending after the edge. The return counts as stray if the
       slot was not pending before the cycle, which the compiler rule makes
       the usual case.
   * - Two or more return ports name one slot in one cycle
     - A pending slot is cleared once and none of the returns is stray. If
       the slot was not pending, each of them counts as stray.
   * - A branch result for a warp that is not in ``BRANCH_WAIT``
     - It is taken, dropped and counted in ``STRAY_BRANCHES``.
   * - Both branch ports hold a result for one waiting warp
     - Port 0's result is written and moves the warp to fetch. Port 1's is
       then judged against the new state and counted as stray.
   * - A fill beat and a lookup
     - No lookup starts in the cycle after a beat is accepted, so a waiting
       lookup starts one cycle later.
   * - Two misses to one line, from one stager or both
     - One request is sent. The later miss waits for that fill and repeats its
       lookup when the line is written.
   * - A miss in a set whose four ways are all being filled
     - The miss waits until a fill of that set completes.
   * - A write to ``CODE_BASE`` or ``INVALIDATE`` with lines outstanding
     - No lookup starts, so no new miss is taken. Lines missed before the
       write are still requested and filled, and a request already waiting
       for ``l2_req_ready`` keeps its address. All valid bits are cleared in
       the cycle after the last outstanding line is written, and ``STATUS``
       bit 12 is set until then.
   * - A second such write while an invalidation is pending
     - Both are served by the one invalidation. ``CODE_BASE`` holds the value
       last written.
   * - A write to ``CODE_BASE`` with warps resident
     - Clauses already staged keep their words. Later clauses come from the
       new window at the same PCs, and a clause being staged across the write
       can hold words of both windows.
   * - A launch with no free warp below ``WARP_LIMIT``
     - It is taken into the holding register if that is empty and waits there.
       ``launch_ready`` stays low until a warp retires or the limit is raised.
   * - ``WARP_LIMIT`` written below the number of resident warps
     - Resident warps run on and retire. No warp at or above the new limit is
       allocated.
   * - A write to ``COUNT_CLEAR`` while events are counted
     - All counters restart from 0 at the write. Whether an event within one
       cycle of the write is counted is free.
   * - A ring access to the main domain while it is in reset
     - The packet is served with error set and data 0. A write has no effect.
   * - A main reset that starts during a ring access
     - An access made at edge a + 1 or earlier is answered normally, and the
       reset then clears its effect. A later one is answered with error set
       and data 0.
   * - A ring reset during an access
     - The held packet is dropped and nothing is forwarded. The main domain
       makes the access once if the request had crossed before the reset, and
       not at all otherwise. The master resends the packet after the reset,
       and an access in the first cycle after the reset is served normally.
   * - A packet that arrives while the node holds a served packet
     - It is lost.
