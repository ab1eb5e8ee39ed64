Release 2.1: pipe flags gated by the reset (run clean-8)
========================================================

Release 2.1 changes one line group of ``isu_issue``: ``first``, ``last`` and
``constant`` of each pipe port are gated by the synchronized reset, as the
port's valid is, so that they are 0 in every cycle in which valid is low
(Humanes-ISU interface, Clocks and resets). Before the change, valid fell in
the cycle sampled at edge a + 2 of a main reset while the flags still held the
port register's word, which the synchronous reset clears only at that edge.
The change and the testbench's wider check are the patches
``eco/2.1/rtl.patch`` and ``eco/2.1/tb.patch``, which ``make source`` applies
to copies of release 2.0's ``rtl/`` and ``tb/`` in ``build/src``. The block
was then built anew by release 2.0's flow, unchanged, in run ``clean-8``.

Bench before and after the change
---------------------------------

The testbench now checks the three flags of each pipe port in every cycle in
which its valid is low, in reset and out of it, in place of a check in reset
that began one edge late; the ``main_reset`` run starts its reset while pipe 0
holds a word with a flag set (ready held low until such a word waits).

``signoff run signoff/isu.toml --only lock,design,bench`` on the copies with
only the testbench patch applied (release 2.0's ``isu_issue.sv``)::

  FAIL  bench        14 of 16 items passed, 83 s
        fail run/test=stall: BENCH FAIL, after: error: cycle 8997: pipe 0 flags first 1 last 0 constant 0 with valid low in reset, not 0
        fail run/test=main_reset: BENCH FAIL, after: error: cycle 1756: pipe 0 flags first 0 last 1 constant 0 with valid low in reset, not 0

In the ``main_reset`` run ``rst_n`` was sampled low first at edge 1754, so the
fault is at edge a + 2. With both patches (``make bench``, then ``make test``
in the main checkout at ee37c2c)::

  PASS  bench        16 of 16 items passed, 72 s
  PASS  coverage     3 of 3 items passed, 72 s
  PASS  mutants      2 of 2 items passed, 176 s

The other 14 runs and every bench figure (throughput 1749 tuples per 1000
cycles, wakeup 5 cycles, 26 clauses ahead) are the same before and after.

Run clean-8
-----------

A fresh clone of ee37c2c with an empty build folder, ``make -j2 signoff``
with 12 threads, one pass from the patched copies to sign-off in about 62
minutes, without a stop or a restart. Synthesis gave 59,764 cells (54,321
logic cells; release 2.0: 60,007 and 54,442). Global route: no overflow,
568.1 mm of estimated wire.

Chains, stitched after the tree (``5_cts`` log)::

  scan: chain 0 on clk, 1649 flops on 208 leaves, 4161 um of hops
  scan: chain 7 on ring_clk, 143 flops on 16 leaves, 193 um of hops
  scan: 36169 um of hops in all

The tree stage's hold repair inserted 108 + 32 + 1 + 1 buffers, global route
61 + 8. The ECO stage, on the extracted routed design::

  eco: routed design, worst setup -3.6 ps, worst hold 0.7 ps
  eco: setup round 2, 2 endpoints under 5.0 ps, 5 swaps, worst setup 10.4 ps, worst hold 0.7 ps
  eco: power, 15553 of 15647 cells with over 150 ps of setup one threshold voltage slower, worst setup 10.5 ps, worst hold 6.2 ps
  eco: after the repair, worst setup 10.5 ps, worst hold 6.2 ps
  hold swap: 0 registers swapped, worst setup 10.5 ps, worst hold 6.2 ps

Detailed route ended with 0 violations. Sign-off (``build/signoff/isu``):
SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record (the record was written). Slack by corner, ps:

=====  ======  ======  ======
Check  SS      TT      FF
=====  ======  ======  ======
setup  +10.5   +154.7  +204.3
hold   +6.3    +8.9    +6.2
=====  ======  ======  ======

Mode ``shift`` has the same hold and setup of +338.7 ps (SS). Power on the
workload run, typical corner: 41.65 mW (clock network 6.62, registers 7.17,
combinational 4.98, SRAMs 22.88, leakage 0.06 within these); cell area
9,117.0 um2; static IR drop 1.73% on VDD (12.1 mV at a clock load cell at
139.7, 85.1 um) and 1.32% on VSS.

Own checks in the same target: all met but the hop length (2.00 times,
pending). Hold cells by class: 41 scan shift, 26 SRAM, 968 functional, 1,035
distinct. Spare cells: 52 groups, 572 cells without the tie cells, 0.94% of
61,102 logic cells. Abstract against release 1.1's digest: size, 927 pins,
13 obstruction layers, die, core and 15 macros as in the reference. Register
skew 47.2 ps (slow) and 29.3 ps (fast).

``make views`` on the same build then read the models back (``readback/compare_<corner>.txt``)::

  worst difference +8.06 ps (launch input hold), bounds +10 and -20 ps   (slow)
  worst difference +2.59 ps (launch input hold), bounds +10 and -20 ps   (fast)

The release run, ``signoff run signoff/isu.toml --release --out
build/signoff/release`` on the same build at 482e8e2 (the commit of
``runs/signoff.csv``)::

  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: the ECO on release 2.0's final database with the spare cells; a new
run from the patched copies was taken instead, so release 2.1 is a new layout
on the released pins and macro places, and a chip takes its netlist, SPEF and
timing models whole.
