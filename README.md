# Humanes-ISU

Humanes-ISU is the clause issue unit of a mobile GPU shader core. It holds 56
resident warps with six dependency slots each, fetches each warp's next clause
through a 16 KB four-way clause cache into a staging file, and streams staged
clauses of up to eight 128-bit tuples to two execution pipes once their
results have returned. The block is one flat level, `isu`, on ASAP7 with the
metal stack cut to M1..M7, clocked at 900 MHz, with about 60,000 cells at
synthesis and 15 SRAM macros. Release 1.1 added two read-only counters of each
pipe's back-pressure on the register ring, as an ECO on release 1.0's layout.
Release 2.0 rebuilt release 1.1's function from the RTL, with the scan
chains stitched in the order of the clock tree, spare cells for metal-only
changes and power recovery by threshold voltage. Release 2.1 gates the pipe
ports' `first`, `last` and `constant` flags by the reset as their valid is, so
that they are 0 in every cycle in which valid is low, in reset and out of it;
it is release 2.0's RTL and testbench (`rtl/`, `tb/`) with the patches in
`eco/2.1`, which make applies to copies in `build/src`, built by a new run of
the same flow with the pins, outline, keep-out, macros and grid of releases
1.0 to 2.0.

![Final layout of release 2.1 (run clean-8), cells coloured by unit, spare cell groups in yellow, the keep-out in red](runs/final.png)

Release 2.1 passed sign-off. Run `clean-8`, a fresh clone at ee37c2c with an
empty build folder, built the block from synthesis to sign-off in one pass of
`make -j2 signoff` (SIGNOFF PASS, 28 checks passed); every own check passed
but the chains' hop length, which stands as an open target in
`signoff/own_pending`. `make views` on that build then read the models back
within their bounds, and `signoff run signoff/isu.toml --release` on it at
482e8e2 gave SIGNOFF PASS with 29 checks passed and the record compared on
30 of 30 figures (runs/release-2.1.rst). Releases 1.0, 1.1 and 2.0 stay
signed off at their commits. Sign-off's DRC ran on 68 of the die's 340
windows and does not judge the 16 rules that stock blocks also break, and its
LVS traced the metal to the cell pins with the SRAMs as their LEF pins, since
ASAP7 has no LVS deck. Timing at the SRAMs, power and IR drop rest on
typical-only SRAM views and the specification's SRAM power estimates, so they
are estimates. The table gives the targets against the figures of release
2.0 (run clean-7) and release 2.1 (commit ee37c2c, run clean-8);
`runs/signoff.csv` holds sign-off's record of run `clean-8`.

| Target | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Throughput, benchmark mix | at least 1600 tuples per 1000 cycles | 1749 | 1749 | runs/signoff.csv |
| Wakeup to first tuple | at most 6 cycles | 5 | 5 | runs/signoff.csv |
| Loaded wakeup, clauses ahead of a woken warp | the specification's bound, 70 | 26 | 26 | runs/signoff.csv |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16; 99.5% and 99.5%; 29 of 30 and 19 of 20 | 16 of 16; 99.5% and 99.5%; 29 of 30 and 19 of 20 | sign-off |
| Setup and hold, sign-off, both modes, every corner | 0 ps | setup +11.2 ps, hold +2.4 ps | setup +10.5 ps (slow), hold +6.2 ps (fast) | runs/signoff.csv; per corner in runs/release-2.1.rst |
| Gate-level simulation, synthesized and final netlist | every run passes from four starts | 24 of 24 | 24 of 24 | sign-off |
| Ports, pin shapes and order, outline, keep-out, macros | those of releases 1.0 and 1.1 | abstract LEF byte for byte release 1.1's | 925 signal pins, 15 macros, die, core and obstructions as in release 1.1's digest | `scripts/compare_abstract.py` |
| Hold cells on scan shift paths | at most 546 | 57 | 41 | `scripts/check_hold_cells.py` |
| Hold cells, all | at most 1,720 | 1,541 (1,431 functional, 57 scan, 53 SRAM) | 1,035 (968 functional, 41 scan, 26 SRAM) | `scripts/check_hold_cells.py` |
| Scan hop length | at most 1.3 times the placement order | 2.00 (36.2 against 18.1 mm) | 2.00 (36.2 against 18.1 mm), open | `scripts/check_scan_order.py` |
| Chain lengths | within one flop | 1,648 and 1,649 on `clk`; 143 on `ring_clk` | 1,648 and 1,649 on `clk`; 143 on `ring_clk` | `scripts/check_scan_order.py` |
| Power, workload, typical | at most 42.28 mW | 41.78 mW (estimate) | 41.65 mW (estimate) | sign-off goal `power_mw` |
| Cell area, spare cells included | at most 9,349 um2 | 9,210.2 um2 | 9,117.0 um2 | sign-off goal `cell_area_um2` |
| Spare cells | about 1% of the logic cells, on a lattice | 572 in 52 groups on a 17 um lattice, 0.93% | 572 in 52 groups on a 17 um lattice, 0.94% | `scripts/check_spares.py` |
| Utilization | 50% at floorplan | 55.7% | 55.4% | own checks |
| SLVT share of instances | at most 25% | 4.8% of 62,742 | 5.7% of 62,014 | own checks |
| Logic cells | 100,000 ceiling (planned 50,000) | 54,442 at synthesis, 55,332 final | 54,321 at synthesis, 55,274 final | own checks |
| Register skew, slow and fast | none set | 51.1 ps and 42.1 ps | 47.2 ps and 29.3 ps | final clock report |
| Scan shift, eight chains | every chain returns the pattern | 8 of 8 on the final netlist | 8 of 8 on the final netlist | own checks |
| Four-state reset check | no control output unknown after reset | 7 of 7 groups | 7 of 7 groups | own checks |
| Static IR drop | at most 3% per rail | 1.27% (VDD), 1.22% (VSS) | 1.73% (VDD), 1.32% (VSS), at 41.6 mW (estimate) | sign-off |
| M7 and M6 straps | at most 30% and 20% of tracks | 14.2% and 14.4% | 14.2% and 14.4% | own checks |
| Keep-out, 20 um north-east | no cells, no M1..M4 | no cell, pin or M1..M4 shape | no cell, pin or M1..M4 shape | own checks |
| Stack | no shape above M7 | none above M7 | none above M7 | own checks |
| DRC and LVS | as a stock block | pass | pass | sign-off |
| Views read back | model within +10 and -20 ps of the flat block | +10.6 and -1.4 ps (slow), +2.6 and -2.7 ps (fast), missed | +8.1 and -2.7 ps (slow), +2.6 and -2.5 ps (fast) | `make views` in run clean-8 |

## Releases

Each release is rebuilt from a fresh clone at its commit with an empty build
folder, by the command given.

| Release | Commit | Command | Verdict |
|---|---|---|---|
| 1.0 | 14c738e (stages at 38ba395) | `make signoff`, then `signoff run signoff/isu.toml --release` | SIGNOFF PASS, release run on run clean-3's build (runs/clean-3.rst); rebuilt in runs clean-4 and clean-5 with the same figures |
| 1.1 | 914b969 (stages at 7d00350) | `make signoff` (release 1.0, then the ECO in `build/eco1`), then `signoff run signoff/isu_eco1.toml --release` | SIGNOFF PASS in run clean-5 and its release run, 30 checks passed with the record compared (runs/eco1.rst) |
| 2.0 | e6a54b7 (stages at 812289a, ECO stage on at f1ef6f0) | `make -j2 signoff`, then `signoff run signoff/isu.toml --release` | SIGNOFF PASS in run clean-7, 28 checks passed; `signoff run signoff/isu.toml --release` on that build at e6a54b7 gave SIGNOFF PASS, 29 checks passed with the record compared (30 of 30 figures) (runs/release-2.0.rst) |
| 2.1 | 482e8e2 (stages at ee37c2c) | `make -j2 signoff`, `make views`, then `signoff run signoff/isu.toml --release` | SIGNOFF PASS in run clean-8, one pass from a fresh clone at ee37c2c, 28 checks passed; `make views` read back within its bounds; `signoff run signoff/isu.toml --release` on that build at 482e8e2 gave SIGNOFF PASS, 29 checks passed with the record compared (30 of 30 figures) (runs/release-2.1.rst) |

Release 1.1 was made as an ECO on release 1.0's final database; its patches
and scripts stay in `eco/1.1`, outside the build and CI, and run at 914b969
(`eco/1.1/README.rst`). Release 2.0 follows release 1.0's flow, with the
changes and their reasons in runs/release-2.0.rst. Release 2.1 is made by a
new run of release 2.0's flow on the patched copies (`eco/2.1/rtl.patch`,
`eco/2.1/tb.patch`, `eco/2.1/isu.json`); `make source` makes the copies, and
every target that reads the RTL or the testbench depends on them.

## Closed and open

Closed, each with its run record:

* Sign-off of releases 1.0 (run `clean-3`), 1.1 (run `clean-5`) and 2.0 (run
  `clean-7`), each from a clean checkout, with their release runs
  (runs/clean-3.rst, runs/eco1.rst, runs/release-2.0.rst).
* Release 2.1: the pipe flags are 0 in every cycle in which valid is low. With
  the testbench patch alone, on release 2.0's RTL, the runs `main_reset` and
  `stall` fail on the flags at the first edge of the reset; with both patches
  all 16 bench runs pass, and run `clean-8` signed off the new layout in one
  pass from a fresh clone, `make views` included (runs/release-2.1.rst).
* Scan chains stitched after the clock tree in the order of a walk of the
  tree: the seven `clk` chains within one flop of each other, 41 hold cells on
  scan shift paths against release 1.1's 2,184, every chain starting on a free
  flop and none ending on a synchronizer's first stage.
* Spare cells: 52 groups of 12 cells on a 17 um lattice, 0.94% of the logic
  cells, clocked spare flops, each input tied and each output open, unmoved
  since placement.
* Pins, outline, keep-out and macro places of releases 1.0 and 1.1, compared
  with the digest of release 1.1's abstract.

Open:

* The chains' hop length is 2.00 times that of the chains ordered by
  placement alone, against a target of 1.3 (`signoff/own_pending`). The
  clock-tree order keeps each clock gate's flops together, and placement
  interleaves the flops of different gates, so the links within one leaf take
  most of the length. Ordering each gate's flops by placement instead gave
  2.14 times, and the placement order leaves 4,849 of its 6,349 links
  between clock gates under 5 ps of hold (runs/release-2.0.rst).
* The logic in the channels between the macro columns lies up to about 50 um
  from a spare group, since no lattice point falls in those channels.
* Twelve spare flops lie far from any register and have leaves of their own
  (counted in run `r20-1`; not counted again in run `clean-8`).
* The timing model reads the launch inputs' hold 8.1 ps better than the flat
  block at the slow corner in run `clean-8`, against the bound of +10 ps; the
  same group read +10.6 ps in run `clean-7` and +9.2 ps in release 1.1, so
  this group stays within about 2 ps of the bound from one layout to the
  next, and the cause has not been isolated.
* Weaknesses of the tests: the workload run has no back-pressure, so its stall
  counts are 0 (the stall and random runs make real stalls); across the ring
  the bench knows the clear's edge and a read during a stall only as a range;
  the third woken pipe 0 warp of four simultaneous returns takes 7 cycles;
  the bench's beat-gap sweep depends on the launch-to-lookup delay; "at most
  once" is checked as "no later effect"; the flow's STA leaves registers
  behind clock gates untimed in mode `shift`, where only sign-off times them;
  the RTL bench runs from a start of zeros only, so power-on behaviour is
  exercised by the gate-level runs alone; until release 2.1 the bench checked
  the pipe flags only from the third edge of a reset, which let the flag fault
  through releases 1.0 to 2.0.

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
| `make source` | the patched copies of the RTL and testbench in `build/src`: `rtl/` and `tb/` with the patches of `eco/2.1` |
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff` |
| `make model` | the clause-level performance model |
| `make platform` | the seven-layer platform derived from the kit, in `build/platform/asap7_m7` |
| `make synth` | synthesis at the slow corner |
| `make floorplan`, `make pdn`, `make place` | the project's own stages through detailed placement, each saving a database in `build/isu` |
| `make check` | the floorplan, Vt and scan targets on the placed database: scan flops in place of every flop, each on `scan_en` |
| `make scan` | a pattern shifted through every scan chain of the netlist with its clock tree, where the chains are stitched |
| `make reset_check` | the four-state reset simulation of the RTL in Icarus |
| `make cts`, `make route` | the clock tree with the scan chains stitched in its order, and routing, with repair at global route |
| `make eco` | setup, hold and slew repair by threshold-voltage swaps of one size, clock buffers included, power recovery by a slower threshold voltage where setup is to spare, then a slower launching register where hold is still short, all made on the routed database from its extracted parasitics |
| `make final` | the final database, netlist and SPEF, the GDS and its stack check |
| `make views` | the hand-off views in `build/isu/views`: abstract LEF with the keep-out open on M1..M4, late and early Liberty timing models for the slow and the fast corner, the clock arrivals the port budgets count from, netlist, SPEF, SDC of each mode, GDS and the stack script; the abstract is checked against the routed database, and the models are read back under a top level (`tests/cases/isu_top.v`) and compared with the flat block's own timing |
| `make endpoints` | the ten worst setup (slow) and hold (fast) endpoints of the final design in modes `func` and `shift`, and the hold buffers by the class of pin they delay |
| `make signoff` | the views (without their read-back), then the whole sign-off of the final design beside the project's own checks on it: outline, utilization, keep-out, pins, macros, layers, Vt mix and chains, M6 and M7 track share, stack, cell count, scan shift through every chain of the final netlist, the four-state reset check of the RTL, chain balance, starts, ends and hop length, hold cells by class, spare cells, and the abstract and macro places against release 1.1's (`tests/cases/release_1_1_abstract.json`); a release target listed in `signoff/own_pending` with its figure and cause is reported and does not fail the target |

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
