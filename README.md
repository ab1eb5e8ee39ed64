# Humanes-ISU

Humanes-ISU is the clause issue unit of a mobile GPU shader core. It holds 56
resident warps with six dependency slots each, fetches each warp's next clause
through a 16 KB four-way clause cache into a staging file, and streams staged
clauses of up to eight 128-bit tuples to two execution pipes once their
results have returned. The block is one flat level, `isu`, on ASAP7 with the
metal stack cut to M1..M7, clocked at 900 MHz, with about 59,000 cells at synthesis and 15
SRAM macros. Release 1.1 adds two read-only counters of each pipe's
back-pressure on the register ring, made as an ECO on release 1.0's layout.

![Final layout of run clean-3, cells coloured by unit, the keep-out in red](runs/final.png)

The block is signed off. Run `clean-3`, a rebuild from a clean checkout
(stages to routing at 970ff62, the ECO and later at 38ba395), passed every
check of sign-off, and the release run on its build at 14c738e gave SIGNOFF
PASS (`runs/clean-3.rst`). Release 1.0 is commit 14c738e (Releases
below). The two rebuilds before it missed hold on staging write
data (`clean-1`), and setup, hold at a scan input, slew and a gate-level start
(`clean-2`); their records give the causes and the fixes. Sign-off's DRC ran
on 68 of the die's 340 windows and does not judge the 16 rules that stock
blocks also break, and its LVS traced the metal to the cell pins with the
SRAMs as their LEF pins, since ASAP7 has no LVS deck. Timing at the SRAMs,
power and IR drop rest on typical-only SRAM views and the specification's
SRAM power estimates, so they are estimates. The table gives the targets of
the specification against the measured figures, with the commit and run behind
each. The run records are in `runs/`, and `runs/signoff.csv` holds sign-off's
figures of run `clean-3`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, benchmark mix | at least 1600 tuples per 1000 cycles | 1749 | 38ba395, run clean-3, runs/signoff.csv |
| Wakeup to first tuple | at most 6 cycles | 5 (four returns at one edge included) | 38ba395, run clean-3, runs/signoff.csv |
| Loaded wakeup, clauses ahead of a woken warp | the specification's bound, 70 | 26 | 38ba395, run clean-3, runs/signoff.csv |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16; 99.5% and 99.5%; 29 of 30 and 19 of 20 | fdc879a, `make test` (runs/clean-1.rst); bench and mutants passed again in run clean-3 |
| Setup and hold, sign-off, both modes, every corner | 0 ps | setup +7.2 ps, hold +1.5 ps | 38ba395, run clean-3, runs/signoff.csv |
| Gate-level simulation, synthesized and final netlist | every run passes from four starts | 24 of 24 | 38ba395, run clean-3 |
| Outline | 1.2 : 1, fixed at RTL freeze | 192.08 x 160.11 um | 38ba395, run clean-3 |
| Utilization | 50% at floorplan | 56.0% final, on a core sized for 50% | 38ba395, run clean-3 |
| SLVT share of instances | at most 25% | 7.8% of 63,728 | 38ba395, run clean-3 |
| Logic cells | 100,000 ceiling (planned 50,000) | 54,085 at synthesis, 54,479 final | 38ba395, run clean-3 |
| Register skew, slow and fast | none set; traced in runs/clean-1.rst | 67.8 ps and 44.8 ps (123.8 and 81.8 in run `isu`) | 38ba395, run clean-3 |
| Hold buffers | none set | 3,262 (8,751 in run `isu`) | 38ba395, run clean-3 |
| Scan shift, eight chains | every chain returns the pattern | 8 of 8 on the final netlist | 38ba395, run clean-3 |
| Four-state reset check | no control output unknown after reset | 7 of 7 groups | 38ba395, run clean-3 |
| Static IR drop per rail | at most 3% | 1.48% (VDD), 1.37% (VSS), at 42.3 mW (estimate) | 38ba395, run clean-3, runs/signoff.csv |
| M7 and M6 straps | at most 30% and 20% of tracks | 14.2% and 14.4% | 38ba395, run clean-3 |
| Keep-out, 20 um north-east | no cells, no M1..M4 | no cell, pin or M1..M4 shape | 38ba395, run clean-3 |
| Stack | no shape above M7 | none above M7 | 38ba395, run clean-3 |
| DRC and LVS | as a stock block | pass (DRC on 68 of 340 windows; LVS traced to cell pins) | 38ba395, run clean-3 |
| Views read back | model within +10 and -20 ps of the flat block | +5.7 and -7.5 ps (slow), +3.8 and -3.9 ps (fast) | 38ba395, run clean-3, `make views` |

## Releases

| Release | Commit | Configuration | Verdict |
|---|---|---|---|
| 1.0 | 14c738e | `signoff/isu.toml`, `design.json`, build `build/isu` | SIGNOFF PASS, release run on run clean-3's build (runs/clean-3.rst); rebuilt from a fresh clone in run clean-4 with the same figures and SIGNOFF PASS |
| 1.1 | not yet released | `signoff/isu_eco1.toml`, `eco/isu_eco1.json`, build `build/eco1` | not signed off: in run clean-5 the ECO database of e5a96bf passed every sign-off check but `electrical` (0.52 ns of slew at the new counters' scan enable pins, limit 0.32 ns), and the stage with its fix (abb1a37) was running at this commit (runs/eco1.rst); bench, coverage and mutants of the patched design pass (`make eco1_test`) |

Release 1.1 keeps release 1.0's RTL, testbench, constraints and stage
scripts as they are. Its RTL and testbench changes are the patches in `eco/`,
which `make` applies to copies in `build/eco1/src`, and its layout is made by
`flow/eco1.tcl` on release 1.0's final database (runs/eco1.rst).

## Closed and open

Closed, each with its run record:

* Sign-off of the whole block by a rebuild from a clean checkout, run
  `clean-3` (runs/clean-3.rst), after three attempts on the misses of runs
  `clean-1` and `clean-2`: a fetch mux, hold and setup repair by swaps of one
  size on the routed database, clock-buffer swaps where no data cell is left,
  chains that start on an ungated flop, a wider slew margin at global route,
  and the testbench's L2 model started in reset.
* The loaded wakeup tail: a rotating pointer per pipe in the fetch, a bound of
  16 + 2(N - 1) clauses ahead of a woken warp that the workload run checks,
  and the model's matching measure (runs/clean-1.rst).
* The register skew, traced to the tree's clustering and the unbalanced gated
  branches and cut from 123.8 to 52.6 ps (slow) in run `clean-1`, and the hold
  buffers, cut from 8,751 to 3,027 with scan chains stitched a clock gate at a
  time. In run `clean-3` the extracted skew read 67.8 ps, with 3,262 hold
  buffers.
* Hand-off views built from the final database of run `clean-3` and read back
  under a top level, within +5.7 and -7.5 ps of the flat block.

Open:

* Release 1.1 is not signed off. Its bench, coverage and mutants pass on
  the patched RTL (all 12 runs, 99.5% of lines and branches, 29 of 30 and 19
  of 20 mutants, `make eco1_test` in run clean-5). The ECO's database of
  e5a96bf in run `clean-5` failed sign-off only in `electrical`, on the slew
  at the new counters' scan enable pins; its fix was running at this commit.
  The ECO routes every net again (41,314 nets changed their route), since the
  route of only the touched nets and their neighbours did not complete
  (runs/eco1.rst).
* Weaknesses of release 1.1's tests: the workload run has no back-pressure, so
  its stall counts are 0 and check only that the counters stay at zero (the
  stall and random runs make real stalls); across the ring the bench knows the
  clear's edge and a read during a stall only as a range; chains 0 and 1 are
  32 flops longer than the others.
* Weaknesses found and not removed: the third woken pipe 0 warp of four
  simultaneous returns takes 7 cycles; the bench's beat-gap sweep depends on
  the launch-to-lookup delay; "at most once" is checked as "no later effect";
  the scan chains cost 2.5 times the hop length of chains ordered by placement
  alone; the flow's STA leaves registers behind clock gates untimed in mode
  `shift`, where only sign-off times them; the RTL bench runs from a start of
  zeros only, so power-on behaviour is exercised by the gate-level runs alone.
* Hold at sign-off has 1.5 ps of margin, on a staging write-data pin whose
  path has no cell left to slow, and the ECO session has no way to add delay
  cells short of a new detailed route of the whole design.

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
| `make eco1_test` | the same for release 1.1, on the patched copies of the RTL and testbench |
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
| `make eco1`, `make eco1_final` | release 1.1: synthesis of the patched RTL, the ECO on release 1.0's final database, release 1.0's swap repair on it, then its final database and GDS in `build/eco1` |
| `make views` | the hand-off views in `build/isu/views` and, for release 1.1, `build/eco1/views`: abstract LEF with the keep-out open on M1..M4, late and early Liberty timing models for the slow and the fast corner, the clock arrivals the port budgets count from, netlist, SPEF, SDC of each mode, GDS and the stack script; the abstract is checked against the routed database, and the models are read back under a top level (`tests/cases/isu_top.v`) and compared with the flat block's own timing |
| `make endpoints` | the ten worst setup (slow) and hold (fast) endpoints of the final design in modes `func` and `shift`, and the hold buffers by the class of pin they delay |
| `make signoff` | for release 1.0 and then release 1.1, the whole sign-off of the final design, then the project's own checks on it: outline, utilization, keep-out, pins, macros, layers, Vt mix and chains, M6 and M7 track share, stack, cell count, scan shift through every chain of the final netlist, and the four-state reset check of its RTL; it fails if either release fails |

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
