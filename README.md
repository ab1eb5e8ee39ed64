# Humanes-ISU

Humanes-ISU is the clause issue unit of a mobile GPU shader core. It holds 56
resident warps with six dependency slots each, fetches each warp's next clause
through a 16 KB four-way clause cache into a staging file, and streams staged
clauses of up to eight 128-bit tuples to two execution pipes once their
results have returned. The block is one flat level, `isu`, on ASAP7 with the
metal stack cut to M1..M7, clocked at 900 MHz, with about 59,000 cells at synthesis and 15
SRAM macros.

![Final layout of run clean-1, cells coloured by unit, the keep-out in red](runs/final.png)

The block is not signed off. Its first rebuild from a clean checkout, run
`clean-1` at 9b48df5, passed every sign-off check but `slack`: hold missed by
4.3 ps at the fast corner on 17 write-data pins of the pipe 1 staging macros,
and the four-state reset check did not compile. The second, run `clean-2` at
9c6e76f (ECO at 79c71fb), confirmed both fixes, but failed on setup (-17.4 ps,
from the ECO itself), on hold at one scan input (-12.8 ps at the slow corner),
on slew (24 pins 8 ps over) and on gate-level simulation of the final netlist
from one random start. `signoff/pending` lists each miss with its figure and
cause, and `runs/clean-2.rst` the fixes to try next. No release has been made.
Sign-off's DRC ran on 68 of the
die's 340 windows and does not judge the 15 rules that stock blocks also
break, and its LVS traced the metal to the cell pins with the SRAMs as their
LEF pins, since ASAP7 has no LVS deck. Timing at the SRAMs, power and IR drop
rest on typical-only SRAM views and the specification's SRAM power estimates,
so they are estimates. The table gives the targets of the specification
against the measured figures, with the commit and run behind each. The run
records are in `runs/`, and `runs/signoff.csv` holds sign-off's figures.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, benchmark mix | at least 1600 tuples per 1000 cycles | 1746 | fdc879a, `make test` (runs/clean-1.rst) |
| Wakeup to first tuple | at most 6 cycles | 5 (four returns at one edge included) | fdc879a, `make test` (runs/clean-1.rst) |
| Loaded wakeup, clauses ahead of a woken warp | the specification's bound, 70 | 27 | fdc879a, `make test` (runs/clean-1.rst) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16; 99.5% and 99.5%; 29 of 30 and 19 of 20 | fdc879a, `make test` (runs/clean-1.rst) |
| Setup and hold, sign-off, both modes, every corner | 0 ps | setup +6.6 ps, hold -4.3 ps (17 endpoints); SIGNOFF FAIL on `slack` alone | 9b48df5, run clean-1, runs/signoff.csv |
| Setup and hold, sign-off, second rebuild | 0 ps | setup -17.4 ps (7 endpoints), hold -12.8 ps (1 endpoint); SIGNOFF FAIL on `slack`, `electrical`, `gatesim` | 9c6e76f and 79c71fb, run clean-2 (runs/clean-2.rst) |
| Outline | 1.2 : 1, fixed at RTL freeze | 192.08 x 160.11 um | 9b48df5, run clean-1 |
| Utilization | 50% at floorplan | 50.0% at floorplan, 55.6% final | 9b48df5, run clean-1 |
| SLVT share of instances | at most 25% | 8.3% final | 9b48df5, run clean-1 |
| Logic cells | 100,000 ceiling (planned 50,000) | 53,988 at synthesis | 9b48df5, run clean-1 |
| Register skew, slow and fast | none set; traced in runs/clean-1.rst | 52.6 ps and 40.5 ps (123.8 and 81.8 in run `isu`) | 9b48df5, run clean-1 |
| Hold buffers | none set | 3,027 (8,751 in run `isu`) | 9b48df5, run clean-1 |
| Scan shift, eight chains | every chain returns the pattern | 8 of 8 on the final netlist | 9b48df5, run clean-1 |
| Four-state reset check | no control output unknown after reset | did not compile in run clean-1; 7 of 7 groups in run clean-2 | 9b48df5, run clean-1; 9c6e76f, run clean-2 |
| Static IR drop per rail | at most 3% | 1.34% (VDD), 1.42% (VSS), at 42.0 mW | 9b48df5, run clean-1, runs/signoff.csv |
| M7 and M6 straps | at most 30% and 20% of tracks | 14.2% and 14.4% | 9b48df5, run clean-1 |
| Keep-out, 20 um north-east | no cells, no M1..M4 | no cell, pin or M1..M4 shape | 9b48df5, run clean-1 |
| Stack | no shape above M7 | none above M7 | 9b48df5, run clean-1 |
| DRC and LVS | as a stock block | pass (DRC on 68 of 340 windows; LVS traced to cell pins) | 9b48df5, run clean-1, runs/signoff.csv |

The last run that passed the whole sign-off is run `isu` at 3be9e2b (setup
+5.7 ps, hold +1.4 ps), built from stages whose inputs changed during that
pass. Its record is `runs/route-2.rst`.

## Closed and open

Closed, each with its run record:

* The loaded wakeup tail: a rotating pointer per pipe in the fetch, a bound of
  16 + 2(N - 1) clauses ahead of a woken warp that the workload run checks,
  and the model's matching measure (runs/clean-1.rst).
* The register skew, traced to the tree's clustering and the unbalanced gated
  branches and cut from 123.8 to 52.6 ps (slow), and the hold buffers, cut
  from 8,751 to 3,027 with scan chains stitched a clock gate at a time.
* A rebuild of every stage from a clean checkout by `make signoff`.
* Hand-off views built from the routed database and read back under a top
  level, within +5.6 and -17.7 ps of the flat block (runs/clean-1.rst).

Open:

* Sign-off: setup, hold at one scan input, slew and a gate-level start of
  run clean-2 (`signoff/pending`, runs/clean-2.rst).
* No release has been made.
* Weaknesses found and not removed: the third woken pipe 0 warp of four
  simultaneous returns takes 7 cycles; the bench's beat-gap sweep depends on
  the launch-to-lookup delay; "at most once" is checked as "no later effect";
  the scan chains cost 2.5 times the hop length of chains ordered by placement
  alone; the flow's STA leaves registers behind clock gates untimed in mode
  `shift`, where only sign-off times them.

What the figures rest on: DRC on 68 of the die's 340 windows, LVS traced to
the cell pins with the SRAMs as their LEF pins, typical-only SRAM timing views
used at both corners with a 10% derate, and the specification's SRAM power
estimates.

## Building

The flow needs the installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file.

| Command | Result |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff` |
| `make model` | the clause-level performance model |
| `make platform` | the seven-layer platform derived from the kit, in `build/platform/asap7_m7` |
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make pdn`, `make place` | the project's own stages through detailed placement, each saving a database in `build/isu` |
| `make check` | the floorplan, Vt and scan targets on the placed database |
| `make scan` | a pattern shifted through every scan chain of the placed netlist |
| `make reset_check` | the four-state reset simulation of the RTL in Icarus |
| `make cts`, `make route` | the clock tree and routing stages, with repair at global route |
| `make eco` | setup, hold and slew repair by threshold-voltage swaps of one size, clock buffers included, made on the routed database from its extracted parasitics |
| `make final` | the final database, netlist and SPEF, the GDS and its stack check |
| `make views` | the hand-off views in `build/isu/views`: abstract LEF with the keep-out open on M1..M4, late and early Liberty timing models for the slow and the fast corner, the clock arrivals the port budgets count from, netlist, SPEF, SDC of each mode, GDS and the stack script; the abstract is checked against the routed database, and the models are read back under a top level (`tests/cases/isu_top.v`) and compared with the flat block's own timing |
| `make endpoints` | the ten worst setup (slow) and hold (fast) endpoints of the final design in modes `func` and `shift`, and the hold buffers by the class of pin they delay |
| `make signoff` | the whole sign-off of the final design with the endpoint reports, then the project's own checks on it: outline, utilization, keep-out, pins, macros, layers, Vt mix and chains, M6 and M7 track share, stack, cell count, scan shift through every chain of the final netlist, and the four-state reset check |

The seven-layer platform is derived from the installed kit, not copied:
`make platform`, or `FLOW_HOME=... python3 scripts/make_platform.py --out DIR`
(the view `make_platform.py` in `build/isu/views`), gives the same platform to
the chip team.

Sign-off reads the SRAM timing views from `build/views/sram` (`make sram_views`),
copies of the kit's views without their placeholder power, so that each SRAM
counts at the specification's power estimate.

## Documents

The reference documents are in `doc/`, in reStructuredText: Humanes-ISU
specification (function and microarchitecture), Humanes-ISU interface (every
port and its protocol), Humanes-ISU floorplan and clocking (floorplan, power
grid, clock plan and budgets), the integration notes, the design review table
and the performance model.
