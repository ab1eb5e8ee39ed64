Second pass
===========

The whole sign-off was first run on the routed design of the first pass
(commit 3bed8a6, netlist from before b4ff93c), to give every check a first
figure. Its findings, those of the directed tests for the second review of
the plan (Humanes-ISU design review, R20 to R23), and a trial of the new
stages on the old database led to the changes below. The design was then
taken through the flow again from synthesis on 8 threads, as run ``isu``: RTL
of 36478e0, the route stage of 6bb1d3c and the ECO of 3be9e2b. The outline
that 741b7f9 fixes in the settings is the one this run derived.

Whole sign-off of the first pass
--------------------------------

``signoff run signoff/isu.toml`` took 34 minutes. Of the 29 checks that
applied, 23 passed and six failed::

  FAIL  electrical   slew/func/SS: 11 pins over; worst _056504_/A3 0.3733 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.022603 ns, ... to u_backend.u_warp_table.g_entry[26].u_clock_gate.u_icg/ENA
                     hold/func/FF: -0.005051 ns, ... to u_frontend.u_staging.u_pipe0_lo.u_macro/wdata_in[58]
  FAIL  exceptions   reasons: 2 of 10 exceptions have no reason ... constraints/isu.sdc:98, ... :100
  FAIL  ir           drop/VDD: 4.2944 % (at most 3), 30.1 mV at u_backend.u_context.u_ctx1.u_macro
                     drop/VSS: 4.4517 % (at most 3), 31.2 mV at u_backend.u_context.u_ctx2.u_macro
  FAIL  rtl          registers: 6 of 11175 registers' next states differ from the RTL: u_backend.u_issue0.pipe_constant, ...
  ERROR record       runs/signoff.csv has no row for isu

LVS, DRC, routing, gate-level simulation, equivalence, crossings, clocks and
the port budgets passed. The ``rtl`` miss is the netlist's age: it predates
the pipe-flag change of b4ff93c.

Causes and fixes
----------------

IR drop. The instance powers in the solver's script showed 89 mW in all, 71
of it in the SRAMs: 3.16 mW for each 64x28 macro, 6.5 mW for each 128x64 and
5.7 mW for each 256x128. The kit's SRAM views carry the generator's internal
power, and sign-off adds the specification's estimates (0.6, 1.5 and 3.0 mW)
to it. The same solver, run by hand on the same database with each SRAM at
its estimate alone, read 1.35% on VDD and 2.45% on VSS. The worst VSS node was
then the clock root buffer, not a macro. Sign-off now reads copies of the SRAM
views with the internal power and leakage removed (``scripts/sram_views.py``),
and every timing arc is kept.

Exceptions. Two commented exceptions that stood back to back were read as one
comment for two. Each exception now has its own comment and a blank line.

Slew and timing. repair_design now runs after the tree and at global route.
Setup repair also runs at global route. At global route of an intermediate
run (RTL 4ad0ee2) hold repair stopped at -14.2 ps on the staging write-data
pins, after 74 buffers (RSZ-0064). Those pins need about 110 ps of data delay
at the fast corner behind a word select that fills the slow cycle. Hold is
now repaired first with setup violations allowed, and setup after it without
buffer removal. In the flow's own mode ``scan_en`` now leaves at the clock
edge, because its setup belongs to the shift mode and its misses came ahead
of every real path.

ECO. An ECO stage was tried on the old routed database. The first version
inserted 898 hold buffers and rerouted only the touched nets, but the detailed
router started over on the whole design, with 856,385 violations half way
through its first pass, and was stopped. The stage now only swaps threshold
voltages, which keeps every outline and pin. On the old database it took
setup from -22.6 ps to +5.1 ps with 10 swaps, on OpenRCX parasitics and with
no rerouting.

RTL. The select now gives each pipe its own pick, with the grant
alternating (4ad0ee2, R22), and the ring outputs are gated by the
synchronized ring reset (36478e0, R23).

Run ``isu``
-----------

Synthesis gave 59,000 cells, 53,533 of them logic cells (buffers and ties
aside), 11,560 registers, 97 clock gates and 7,641 um2 of cells. The floorplan
derived a core of 189.92 by 157.95 um and a die of 192.08 by 160.11 um at
50.0%.

Clock tree (``scripts/clock_report.tcl`` on the final database, extracted)::

  clock     pins       corner  count      min     mean      max     skew  from mean
  clk       registers  fast    11417    169.6    217.7    251.4     81.8       48.1
  clk       registers  slow    11417    278.9    358.4    402.7    123.8       79.6
  clk       sram       fast       19    219.8    224.3    231.4     11.6       13.7
  clk       sram       slow       19    371.8    375.7    380.9      9.1       22.5
  ring_clk  registers  slow      143     67.9     69.5     71.4      3.6        1.9

The SRAM clock pins arrive within 23 ps of the registers' mean at the slow
corner. Register skew grew from 87 ps in the first pass to 124 ps. It was not
traced to a cause in this pass.

Global route had no overflow at 21.0% use (M2 34.6%, M3 31.4%, M4 23.5%, M5
8.8%, M6 22.5%, M7 0.4%). Before repair, setup was -39.5 ps (slow) and hold
-1.8 ps (fast). Hold repair inserted 1,291 buffers and reached +15.0 ps. The
setup repair after it resized 313 cells and inserted 61 buffers, and after
legalization and the incremental route setup read -2.1 ps. Detailed routing
took 70 minutes on 8 threads, and its passes went 29,058, 6,008, 4,957, 326,
49, 1 and 0 violations.

The ECO read -6.2 ps of setup and +1.4 ps of hold on OpenRCX parasitics of the
routed design, and swapped five cells to SLVT. In this run it first made the
swaps in the session that found them, and the incremental global route there
dropped the wires of 15 nets. Sign-off's ``parasitics`` check failed on them
(15 of 68,826 loaded nets without parasitics), and its ``slack`` then passed
on wrong data. Those nets were found with no wire in the database. The swaps
were then made again by ``scripts/apply_swaps.py`` on the routed database,
which left every signal net wired, and the final stage was rerun.

Final design, own STA on OpenRCX parasitics in the flow's mode: setup +5.7 ps
(slow), hold +1.4 ps (fast), no slew or capacitance violator. 8,751 hold
buffers. Design area 17,185 um2 with the macros (57.3% of the core), and
87,255 fill cells.

Whole sign-off of run ``isu``, by the commands of ``make signoff`` (run by
hand, because the stage stamps of this build predate 741b7f9)::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  figures: ... setup_slack_ns=0.005663 hold_slack_ns=0.001352 power_mw=41.533 ...
  SIGNOFF PASS isu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop was 1.90% on VDD and 1.62% on VSS at 41.5 mW. DRC ran on 68 of the
die's 340 windows, and 33,841 markers in 15 rules that stock blocks also break
were not judged. LVS traced the GDS's metal to the cell pins with the SRAMs as
their LEF pins, since ASAP7 has no LVS deck. The own checks beside it passed:
utilization 57.3%, outline 1.200 to 1, keep-out, pins, macros, seven routing
layers, SLVT 6.9% of 67,965 instances, 8 chains holding all 11,560 scan flops,
track share 14.4% (M6) and 14.2% (M7), no shape above M7, the scan shift of
all 8 chains through the final netlist, and the four-state reset check (7
groups). The bench was being edited while this run compiled it, so bench and
gate-level simulation were run again on the committed bench of eaaa71f: 16 of
16 and 24 of 24 items passed.

The bench run of ``make test`` at eaaa71f gave 1777 tuples per 1000 cycles, a
wakeup of 5 cycles, 99.5% of lines and 99.5% of branches, and 29 of 30 and 19
of 20 mutants. Mutant 13 (a stuck index bit in pipe 0's pick) survived at
36478e0 and is caught by the grant-order check that eaaa71f added to the
wakeup run. Mutants 28 and 105 survive for the reasons given in the run
record Bench, coverage and mutants (a default arm that no state reaches, and a
test that the branch unit has already made).

Not done in this pass: the register skew of 124 ps was not traced, the
hand-off views were written (``make views``) but not read back by a top, and
the flat drop of a chip was not estimated.
