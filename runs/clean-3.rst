Third clean rebuild (run clean-3)
=================================

Run ``clean-3`` is the third attempt at the misses of run ``clean-2``. Each fix
below was tried on run ``clean-2``'s routed database or its gate-level runs
before the rebuild.

Fixes
-----

Gate-level start from seed1. The L2 model of the testbench, not the design,
was at fault. Its reset history started at "out of reset", while ``rst_n`` is
low from time zero. With seed1 the final netlist started with
``u_reset_sync.stage`` and ``u_reset_sync.reset`` at 0 and
``u_frontend.u_cache.request_valid_q`` at 1, so ``l2_req_valid`` was high at
the second edge, before the synchronizer's output had a value, and the model
scored a request for the random address on the port. The interface allows
exactly this: the domain is in reset from edge a + 1, and a transfer at edge a
or a + 1 is taken and then cleared by the reset. The three flops have no clock
gate or buffer between them and ``clk``, so neither a race nor a gated clock
was involved. Verilator seeds each variable's start value from the run's seed
and the variable's scope, and the flattened netlist names its flops afresh in
every run, so one seed gives each netlist another start. The RTL bench built
the same way failed 13 of 40 random starts in the same way. The model now
starts in reset (d7d28fa), and ``make bench`` passes.

Hold at ``scan_in[2]``. Each chain now starts on the ungated flop nearest its
scan input (de0b914), since a flop behind a clock gate takes its clock up to
70 ps after the reference register at the slow corner.

Delay cells in the ECO. A step that put the shortest hold buffer covering a
miss in place of fillers next to the endpoint, so that no other cell moved,
and routed again, was tried (95449f0). On run ``clean-2``'s database it chose
an HB1xp67 for ``scan_in[2]``, and a new extraction of the result read setup
+9.1 ps and hold +4.5 ps. The detailed route after it ran over the whole
design, though: pin access took 15 minutes, and the router went from 845
violations to none in 69 minutes at 4 threads. On run ``clean-3``'s database
(below) it stopped after 8 minutes at 8 threads on a pin that the ECO had not
touched::

  [ERROR DRT-1231] Pin u_frontend.u_staging.g_pipe\[0\].g_slot\[8\].warp_q\[2\]$_DFF_P_/SE does not have access point

The step was taken out again (38ba395), since it costs as much as the route
stage.

Setup after the ECO. The swap move of ``repair_timing`` resized a cell, which
the routed database cannot take. The ECO now makes its own swaps: every cell on
a path under 5 ps goes one threshold voltage faster, at the same size, where
the hold slack at its output is over 15 ps (970ff62, 80eae91). On run
``clean-2``'s routed database this took setup from -17.4 ps to +10.0 ps with
134 swaps in two rounds, and the hold swaps that follow left setup there.

Slew. The 24 pins over the fast corner's 320 ps limit all sit on one net
(``net10417``, 89 loads, BUFx10 LVT driver). A faster driver of the same size
brought them from 328 to 325 ps, so the margin of the slew repair at global
route goes from 10% to 20% (970ff62), and the ECO swaps drivers of nets within
10 ps of the limit. Hold swaps leave cells whose nets are within 30 ps of it.

Build
-----

``make route NUM_CORES=8`` ran on a fresh clone at 970ff62 with an empty build
folder, and ``make signoff NUM_CORES=8`` then went on from the ECO on the same
build at 38ba395. Between the two commits only the ECO's script, the Makefile's
ECO rule, the testbench and the documents changed, and the stage inputs are
compared by content, so every stage up to routing stood. The RTL is that of run
``clean-2``, and synthesis gave the same 59,505 cells (54,085 logic cells).

The scan stage stitched 8 chains (7 of 1,638 or 1,639 flops on ``clk``, 143
on ``ring_clk``), each starting on an ungated flop, with 48.2 mm of hops. At
the tree stage the register skew read 49.6 ps (slow) and 36.7 ps (fast), the
19 SRAM clock pins lay within 16.2 ps of the registers' mean, and the tree
stage left 1,384 hold buffers::

  clock     pins       corner  count      min     mean      max     skew  from mean
  clk       registers  fast    11472    227.7    241.6    264.4     36.7       22.8
  clk       registers  slow    11472    384.6    405.6    434.2     49.6       28.6
  clk       sram       slow       19    389.3    402.4    413.8     24.4       16.2

Global route had no overflow at 22.3% use. Setup read -36.3 ps on the global
routes, and hold -5.4 ps at the fast corner on SRAM write data. Hold repair
inserted 1,878 buffers, and the setup repairs around it left -4.4 ps on the
estimate (``u_backend.u_warp_table.g_entry[55].state[2]``). Detailed routing
took 78 minutes (violations 29,595, 6,000, 5,259, 319, 37, 2, 2 and 0).

ECO
---

The first ECO at 80eae91 read setup -14.6 ps and hold -6.0 ps on the routed
design's own extraction. The worst setup endpoints were the pipe 0 staging
read address (``u_pipe0_lo.u_macro/raddr_in[6]``) and an issue-queue flight
slot, and the worst hold ones the pipe 1 staging write data
(``u_pipe1_lo.u_macro/wdata_in[45]``, fast). One round of setup swaps (43
cells) reached +7.2 ps, and three rounds of hold swaps (125 cells) left
``wdata_in[1]`` at -2.4 ps, with every gate on its path already RVT::

  u_frontend.u_stager1.g_buffer[1].low_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     233.3   setup slack at the pin 314.8
  _070250_/Y (AND3x1_ASAP7_75t_R)                                               248.5
  _070251_/Y (AOI21x1_ASAP7_75t_R)                                              253.6
  _070255_/Y (AO21x1_ASAP7_75t_R)                                               265.0
  _070256_/Y (AO32x1_ASAP7_75t_R)                                               293.8
  u_frontend.u_staging.u_pipe1_lo.u_macro/wdata_in[1]                           296.6   required 249.1 + 50.0 hold = 299.1
  slack (fast corner)                                                            -2.4

The flop has no RVT twin in the loaded libraries, since the platform loads its
flops in LVT alone. The ECO at 38ba395 therefore swaps clock buffers where no
data cell is left. The SRAM's own leaf buffer and the balancing buffer ahead
of it went from LVT to SLVT, which brings the macro's write clock earlier and
took the pin to +1.5 ps, with setup still at +7.2 ps::

  eco: clock buffer clkbuf_sram_u_frontend_u_staging_u_pipe1_lo_u_macro_wclk10860 to BUFx8_ASAP7_75t_SL for u_frontend.u_staging.u_pipe1_lo.u_macro/wdata_in[1], hold -0.4 ps
  eco: clock buffer clkbal_leaf_1_26511297 to BUFx4_ASAP7_75t_SL for u_frontend.u_staging.u_pipe1_lo.u_macro/wdata_in[1], hold 1.5 ps
  eco: 123 cells swapped to another threshold voltage
  eco: after the repair, worst setup 7.2 ps, worst hold 1.5 ps
  eco: 0 hold misses left

The final database's clock report, with the swaps in::

  clock     pins       corner  count      min     mean      max     skew  from mean
  clk       registers  fast    11472    203.1    222.4    247.9     44.8       25.5
  clk       registers  slow    11472    339.4    370.4    407.2     67.8       36.8
  clk       sram       fast       19    209.6    219.3    227.7     18.0       12.7
  clk       sram       slow       19    355.0    369.4    383.0     28.0       15.4
  ring_clk  registers  fast      143     39.1     41.0     42.7      3.6        1.8
  ring_clk  registers  slow      143     67.0     68.6     70.3      3.3        1.7

Register skew on the extraction (67.8 ps slow) is wider than the tree stage's
estimate (49.6 ps) and than run ``clean-1``'s 52.6 ps. The final design holds
3,262 hold buffers.

Sign-off
--------

Every check passed. The run's verdict was SIGNOFF FAIL only because the four
rows that ``signoff/pending`` still held for the misses of run ``clean-2`` had
nothing left under them::

  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row isu:electrical:slew/*: remove the row
  FAIL  slack        36 of 38 items passed
        fail pending/setup/func/SS: nothing fails under the pending row isu:slack:setup/func/SS: remove the row
        fail pending/hold/*: nothing fails under the pending row isu:slack:hold/*: remove the row
  FAIL  gatesim      24 of 25 items passed
        fail pending/final/*: nothing fails under the pending row isu:gatesim:final/*: remove the row

Setup was +7.2 ps and hold +1.5 ps over both modes and every corner, the 24
gate-level runs of each netlist passed from all four starts, the static drop
was 1.48% on VDD and 1.37% on VSS at 42.3 mW (estimate), the cell area
9,287.5 um2 and the wire length 474,650 um. The own checks passed:
utilization 56.0%, outline, keep-out, pins, macros, layers, SLVT 7.8% of
63,728 instances, 8 chains holding all 11,615 scan flops, track share 14.4%
(M6) and 14.2% (M7), no shape above M7, 54,479 logic cells in the final
netlist, the scan shift of all 8 chains and the reset check (7 groups). The
pending list is removed, and ``runs/signoff.csv`` holds this run's figures.

``make views`` on the same build wrote the views and read them back: the
abstract matches the routed database, and the models lie within -7.5 ps
(retire input setup, slow) and +5.7 ps (retire input hold, slow) of the flat
block, against the bounds of -20 and +10 ps.

Ten worst endpoints
-------------------

From ``make endpoints`` on the final database with its SPEF, setup at the
slow corner and hold at the fast one. Mode ``func``, setup, clock ``clk``::

  u_backend.u_context.u_ctx0.u_macro/wd_in[19]                     7.22
  u_frontend.u_staging.u_pipe0_lo.u_macro/raddr_in[6]             11.09
  u_backend.u_issue0.flight_slot[3]$_DFF_P_/D                     12.62
  u_backend.u_warp_table.g_entry[30].state[1]$_DFF_P_/D           14.05
  u_frontend.u_staging.u_pipe1_hi.u_macro/raddr_in[3]             14.37
  u_frontend.u_staging.u_pipe0_hi.u_macro/raddr_in[6]             14.83
  u_backend.u_warp_table.g_entry[31].state[3]$_DFF_P_/D           16.90
  u_backend.u_context.u_ctx0.u_macro/wd_in[4]                     17.18
  u_backend.u_context.u_ctx0.u_macro/wd_in[20]                    17.66
  u_backend.u_warp_table.g_entry[30].state[3]$_DFF_P_/D           18.05

Mode ``func``, hold, clock ``clk``: the pipe 1 staging write data first, from
``u_pipe1_lo.u_macro/wdata_in[1]`` at +1.50 ps through nine more write-data
pins and ``u_backend.u_branch0.write_warp[3]`` at +4.95 to +5.41 ps. Clock
``ring_clk``: the ring node's scan links, +7.8 to +14.9 ps. Mode ``shift``:
setup on ``clk`` has 5.7 ns and more, and hold reads +2.80 ps at
``u_backend.u_branch0.write_warp[3]``.

The setup paths are those of runs ``clean-1`` and ``clean-2``: the context
write data and the staging read address behind the picks, and the warp
table's next state behind the decode of a warp number. The write-data pins are
limited by the macro's 50 ps hold against flops of 29 to 36 ps
clock-to-output, with the data gates already RVT. Next on them: a register
copy of the branch and issue warp numbers beside the warp table's halves, and
hold buffers at global route that count the macros' typical-only views with
more margin.

The endpoint report sorts 3,341 buffers by the class of pin that they delay:
1,121 functional (113.9 um2), 2,184 on scan shift (222.9 um2) and 36 on SRAM
data and address (3.7 um2). The clock report counts 3,262 hold buffers, by its
own rule.

Figures against run ``isu``
---------------------------

===================================  =========================  =========================
Figure                               Run ``isu`` (3be9e2b)      Run ``clean-3``
===================================  =========================  =========================
setup, sign-off                      +5.7 ps                    +7.2 ps
hold, sign-off                       +1.4 ps                    +1.5 ps
register skew, slow / fast           123.8 / 81.8 ps            67.8 / 44.8 ps
mean insertion, slow / fast          358.4 / 217.7 ps           370.4 / 222.4 ps
SRAM pins from the mean, slow        22.5 ps                    15.4 ps
hold buffers (clock report)          8,751                      3,262
utilization, final                   57.3%                      56.0%
cell area (sign-off)                 9,682 um2                  9,288 um2
SLVT share of instances              6.9% of 67,965             7.8% of 63,728
static drop, VDD / VSS               1.90% / 1.62% at 41.5 mW   1.48% / 1.37% at 42.3 mW
M6 / M7 track share                  14.4% / 14.2%              14.4% / 14.2%
wire length (sign-off)               448,284 um                 474,650 um
cells at synthesis                   59,000                     59,505
===================================  =========================  =========================

Release
-------

With the pending list removed and ``runs/signoff.csv`` holding the run's
figures (14c738e), ``signoff run signoff/isu.toml --release --out
build/signoff/release`` ran on the same build. It passed every check, the
record's comparison with ``runs/signoff.csv`` included (28 of 28 figures), with
setup +7.2 ps, hold +1.5 ps, 42.3 mW and 9,287.5 um2 of cells::

  PASS  slack        36 of 36 items passed, 271 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release is tagged ``v1.0`` on 14c738e.
