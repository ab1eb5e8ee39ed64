# Humanes-ISU

Humanes-ISU is the clause issue unit of a mobile GPU shader core. It holds 56
resident warps with six dependency slots each, fetches each warp's next clause
through a 16 KB four-way clause cache into a staging file, and streams staged
clauses of up to eight 128-bit tuples to two execution pipes once their
results have returned. The block is one flat level, `isu`, on ASAP7 with the
metal stack cut to M1..M7, clocked at 900 MHz, with about 60,000 cells at
synthesis and 15 SRAM macros. Release 1.1 added two read-only counters of each
pipe's back-pressure on the register ring, as an ECO on release 1.0's layout.
Release 2.0 rebuilds release 1.1's function from the RTL, with the scan
chains stitched in the order of the clock tree, spare cells for metal-only
changes and power recovery by threshold voltage, and keeps the pins, outline,
keep-out, macros and grid of releases 1.0 and 1.1.

![Final layout of release 2.0 (run clean-6), cells coloured by unit, spare cell groups in yellow, the keep-out in red](runs/final.png)

TBD-STATUS

| Target | Limit | Release 1.1 | Release 2.0 | Source |
|---|---|---|---|---|
TBD-TABLE

## Releases

Each release is rebuilt from a fresh clone at its commit with an empty build
folder, by the command given.

| Release | Commit | Command | Verdict |
|---|---|---|---|
| 1.0 | 14c738e (stages at 38ba395) | `make signoff`, then `signoff run signoff/isu.toml --release` | SIGNOFF PASS, release run on run clean-3's build (runs/clean-3.rst); rebuilt in runs clean-4 and clean-5 with the same figures |
| 1.1 | 914b969 (stages at 7d00350) | `make signoff` (release 1.0, then the ECO in `build/eco1`), then `signoff run signoff/isu_eco1.toml --release` | SIGNOFF PASS in run clean-5 and its release run, 30 checks passed with the record compared (runs/eco1.rst) |
TBD-RELEASE20

Release 1.1 was made as an ECO on release 1.0's final database, with its RTL
and testbench changes as patches; at release 2.0 those changes are part of
`rtl/` and `tb/`, and the ECO's stage and configuration are no longer on
this branch. Release 2.0 follows release 1.0's flow, with the changes and
their reasons in runs/release-2.0.rst.

## Closed and open

Closed, each with its run record:

* Sign-off of release 1.0 (run `clean-3`) and of release 1.1 (run `clean-5`),
  each from a clean checkout, with their release runs (runs/clean-3.rst,
  runs/eco1.rst).
* Release 2.0's scan chains, stitched after the clock tree in the order of a
  walk of the tree: the seven `clk` chains within one flop of each other,
  TBD-HOLDSCAN hold cells on scan shift paths against 2,184, every chain
  starting on a free flop and none ending on a synchronizer's first stage
  (runs/release-2.0.rst).
* Release 2.0's spare cells: 52 groups of 12 cells on a 17 um lattice,
  0.93% of the logic cells, clocked spare flops, each input tied and each
  output open, unmoved since placement.
* Release 2.0 keeps the pins, outline, keep-out and macro places of releases
  1.0 and 1.1, compared with the digest of release 1.1's abstract.

Open:

* The chains' hop length is TBD-HOP times that of the chains ordered by
  placement alone, against a target of 1.3 (`signoff/own_pending`). The
  clock-tree order keeps each clock gate's flops together, and placement
  interleaves the flops of different gates, so the links within one leaf take
  most of the length. Ordering each gate's flops by placement instead gave
  2.14 times, and the placement order leaves 4,849 of its 6,349 links
  between clock gates under 5 ps of hold (runs/release-2.0.rst).
* The logic in the channels between the macro columns lies up to about 50 um
  from a spare group, since no lattice point falls in those channels.
* Twelve spare flops lie far from any register and have leaves of their own.
* Weaknesses of the tests: the workload run has no back-pressure, so its stall
  counts are 0 (the stall and random runs make real stalls); across the ring
  the bench knows the clear's edge and a read during a stall only as a range;
  the third woken pipe 0 warp of four simultaneous returns takes 7 cycles;
  the bench's beat-gap sweep depends on the launch-to-lookup delay; "at most
  once" is checked as "no later effect"; the flow's STA leaves registers
  behind clock gates untimed in mode `shift`, where only sign-off times them;
  the RTL bench runs from a start of zeros only, so power-on behaviour is
  exercised by the gate-level runs alone.
* TBD-HOLDMARGIN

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
