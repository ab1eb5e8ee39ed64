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

Release 1.0 is signed off. Run `clean-3`, a rebuild from a clean checkout
(stages to routing at 970ff62, the ECO and later at 38ba395), passed every
check of sign-off, and the release run on its build at 14c738e gave SIGNOFF
PASS (`runs/clean-3.rst`). The two rebuilds before it missed hold on staging
write data (`clean-1`), and setup, hold at a scan input, slew and a gate-level
start (`clean-2`); their records give the causes and the fixes. Release 1.1
is signed off too: in run `clean-5`, a fresh clone with an empty build
folder, `make signoff` rebuilt release 1.0 (SIGNOFF PASS, figures equal to
run `clean-3`'s) and made the ECO on it (SIGNOFF PASS), and the release run of
`signoff/isu_eco1.toml` on that build is given under Releases
(`runs/eco1.rst`). Sign-off's DRC ran on 68 of the die's 340 windows and does
not judge the 16 rules that stock blocks also break, and its LVS traced the
metal to the cell pins with the SRAMs as their LEF pins, since ASAP7 has no
LVS deck. Timing at the SRAMs, power and IR drop rest on typical-only SRAM
views and the specification's SRAM power estimates, so they are estimates.
The table gives the targets of the specification against the measured
figures of each release, with the commit and run behind them: release 1.0 at
38ba395 in run clean-3 (equal in runs clean-4 and clean-5), release 1.1 at
7d00350 in run clean-5. The run records are in `runs/`, and
`runs/signoff.csv` holds sign-off's figures of runs `clean-3` (`isu`) and
`clean-5` (`isu_eco1`).

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Throughput, benchmark mix | at least 1600 tuples per 1000 cycles | 1749 | 1749 | runs/signoff.csv |
| Wakeup to first tuple | at most 6 cycles | 5 (four returns at one edge included) | 5 | runs/signoff.csv |
| Loaded wakeup, clauses ahead of a woken warp | the specification's bound, 70 | 26 | 26 | runs/signoff.csv |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16; 99.5% and 99.5%; 29 of 30 and 19 of 20 | 16 of 16, the stall counters' run among them; 99.5% and 99.5%; 29 of 30 and 19 of 20 | sign-off of each run; release 1.0 also `make test` at fdc879a (runs/clean-1.rst) |
| Setup and hold, sign-off, both modes, every corner | 0 ps | setup +7.2 ps, hold +1.5 ps | setup +12.6 ps, hold +2.5 ps | runs/signoff.csv; per corner in runs/eco1.rst |
| Gate-level simulation, synthesized and final netlist | every run passes from four starts | 24 of 24 | 24 of 24 | sign-off |
| Outline | 1.2 : 1, fixed at RTL freeze | 192.08 x 160.11 um | 192.08 x 160.11 um (frozen) | sign-off |
| Utilization | 50% at floorplan | 56.0% final, on a core sized for 50% | 56.2% | sign-off |
| SLVT share of instances | at most 25% | 7.8% of 63,728 | 7.9% of 64,220 | `make signoff`, own checks |
| Logic cells | 100,000 ceiling (planned 50,000) | 54,085 at synthesis, 54,479 final | 54,442 at synthesis, 54,820 final | own checks |
| Register skew, slow and fast | none set; traced in runs/clean-1.rst | 67.8 ps and 44.8 ps (123.8 and 81.8 in run `isu`) | 70.3 ps and 49.5 ps; new flops within 6.5 ps of their neighbours | final clock report; `build/eco1/reports/eco1_clock.rpt` |
| Hold buffers | none set | 3,262 (8,751 in run `isu`) | 3,262 and 103 delay cells of the ECO | final clock report |
| Scan shift, eight chains | every chain returns the pattern | 8 of 8 on the final netlist | 8 of 8 on the final netlist | own checks |
| Four-state reset check | no control output unknown after reset | 7 of 7 groups | 7 of 7 groups, patched RTL | own checks |
| Static IR drop per rail | at most 3% | 1.48% (VDD), 1.37% (VSS), at 42.3 mW (estimate) | 1.49% (VDD), 1.40% (VSS), at 42.3 mW (estimate) | sign-off, runs/signoff.csv |
| M7 and M6 straps | at most 30% and 20% of tracks | 14.2% and 14.4% | 14.2% and 14.4% | own checks |
| Keep-out, 20 um north-east | no cells, no M1..M4 | no cell, pin or M1..M4 shape | no cell, pin or M1..M4 shape | own checks |
| Stack | no shape above M7 | none above M7 | none above M7 | own checks |
| DRC and LVS | as a stock block | pass (DRC on 68 of 340 windows; LVS traced to cell pins) | pass, as for release 1.0 | sign-off |
| Views read back | model within +10 and -20 ps of the flat block | +5.7 and -7.5 ps (slow), +3.8 and -3.9 ps (fast) | +9.2 and -4.2 ps (slow), +1.9 and -3.7 ps (fast) | `make views` in run clean-5 |
| ECO: start cells moved, cells added, nets rerouted | 0; at most 660 (twice the estimate); recorded | ― | 0; 492; 41,435 | sign-off's frozen check, goals |

## Releases

| Release | Commit | Configuration | Verdict |
|---|---|---|---|
| 1.0 | 14c738e | `signoff/isu.toml`, `design.json`, build `build/isu` | SIGNOFF PASS, release run on run clean-3's build (runs/clean-3.rst); rebuilt from fresh clones in runs clean-4 and clean-5 with the same figures and SIGNOFF PASS |
| 1.1 | 914b969 (stages at 7d00350) | `signoff/isu_eco1.toml`, `eco/isu_eco1.json`, build `build/eco1` | SIGNOFF PASS: in run clean-5 (a fresh clone with an empty build folder) `make signoff` passed for releases 1.0 and 1.1 with every own check, and `signoff run signoff/isu_eco1.toml --release` on that build at 914b969 gave SIGNOFF PASS, 30 checks passed with the record compared (runs/eco1.rst) |

Release 1.1 keeps release 1.0's RTL, testbench, constraints and stage
scripts as they are. Its RTL and testbench changes are the patches in `eco/`,
which `make` applies to copies in `build/eco1/src`, and its layout is made by
`flow/eco1.tcl` on release 1.0's final database, then release 1.0's swap
repair and `flow/eco1_hold.tcl` (runs/eco1.rst). The ECO keeps every cell,
pin and port of release 1.0 where it stands, but its route is not
incremental: it routes every net again, and 41,435 nets changed their route.
The route of only the touched nets and the nets within 3 um of them stopped
at a pin whose access points kept wires blocked (DRT-1231), and a second try
in the same session would have met the same state (runs/eco1.rst).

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
* Release 1.1, the pipe stall counters at 0x1A and 0x1B, as an ECO on
  release 1.0's final database: in run `clean-5`, a fresh clone with an
  empty build folder, `make signoff` gave SIGNOFF PASS for both releases
  with every own check passing, and the release run is under Releases. 492
  cells added (limit 660), none of release 1.0 moved, setup +12.6 ps and
  hold +2.5 ps (runs/eco1.rst). Its views read back within +9.2 and -4.2 ps
  of the flat block, and the integration notes give what changed at the
  ports, in the timing model and in power.

Open:

* Release 1.1's route is not incremental: the ECO routes every net of the
  block again (41,435 nets changed their route), so a chip that has
  integrated release 1.0 takes a new SPEF and timing model for the whole
  block, not only near the counters. The incremental route
  (`ECO1_ROUTE=incremental` in `flow/eco1.tcl`) stays in the stage as it
  stopped.
* Release 1.1 needs 103 delay cells for hold on staging write-data and other
  endpoints that had under 10 ps in release 1.0, and one launching register
  swapped to a slower threshold voltage, because the new route moved hold by
  up to 8 ps.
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
* Hold at sign-off has 1.5 ps of margin in release 1.0 and 2.5 ps in
  release 1.1, each on a staging write-data pin of pipe 1.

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
| `make check` | the floorplan, Vt and scan targets on the placed database: scan flops in place of every flop, each on `scan_en` |
| `make scan` | a pattern shifted through every scan chain of the netlist with its clock tree, where the chains are stitched |
| `make reset_check` | the four-state reset simulation of the RTL in Icarus |
| `make cts`, `make route` | the clock tree with the scan chains stitched in its order, and routing, with repair at global route |
| `make eco` | setup, hold and slew repair by threshold-voltage swaps of one size, clock buffers included, then a slower launching register where hold is still short, all made on the routed database from its extracted parasitics |
| `make final` | the final database, netlist and SPEF, the GDS and its stack check |
| `make views` | the hand-off views in `build/isu/views`: abstract LEF with the keep-out open on M1..M4, late and early Liberty timing models for the slow and the fast corner, the clock arrivals the port budgets count from, netlist, SPEF, SDC of each mode, GDS and the stack script; the abstract is checked against the routed database, and the models are read back under a top level (`tests/cases/isu_top.v`) and compared with the flat block's own timing |
| `make endpoints` | the ten worst setup (slow) and hold (fast) endpoints of the final design in modes `func` and `shift`, and the hold buffers by the class of pin they delay |
| `make signoff` | the views, then the whole sign-off of the final design beside the project's own checks on it: outline, utilization, keep-out, pins, macros, layers, Vt mix and chains, M6 and M7 track share, stack, cell count, scan shift through every chain of the final netlist, the four-state reset check of the RTL, chain balance, starts, ends and hop length, hold cells by class, spare cells, and the abstract and macro places against release 1.1's (`tests/cases/release_1_1_abstract.json`); a release target listed in `signoff/own_pending` with its figure and cause is reported and does not fail the target |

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
