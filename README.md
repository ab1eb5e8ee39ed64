# Humanes-ISU

Humanes-ISU is the clause issue unit of a mobile GPU shader core. It holds 56
resident warps with six dependency slots each, fetches each warp's next clause
through a 16 KB four-way clause cache into a staging file, and streams staged
clauses of up to eight 128-bit tuples to two execution pipes once their
results have returned. The block is one flat level, `isu`, on ASAP7 with the
metal stack cut to M1..M7, clocked at 900 MHz, with about 58,000 cells and 15
SRAM macros.

![Placed layout, cells coloured by unit](runs/place.png)

The design is not signed off: it has been routed clean and streamed to a
GDS, but misses setup by 22.6 ps and hold by 5.1 ps on extracted parasitics,
and its whole sign-off run is still to come. The table gives the targets of the specification against the
latest measured figures, with the commit and run that made each one. The run
records are in `runs/`. The `signoff` command has judged lock, design, bench,
coverage, mutants and size, and, on the placed database, the early checks of
constraints and taps.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, benchmark mix | at least 1600 tuples per 1000 cycles | 1780 | 25ad025, runs/bench-1.rst |
| Wakeup to first tuple | at most 6 cycles | 5 | 25ad025, runs/bench-1.rst |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12; 99.5% and 99.5%; 29 of 30 and 19 of 20 | 25ad025, runs/bench-1.rst |
| Setup slack, SS, placed, ideal clocks | 0 ps at sign-off | +16.5 ps | 05d53ba, runs/place-1.rst |
| Setup and hold, routed, extracted, own STA | 0 ps at sign-off | setup -22.6 ps (slow), hold -5.1 ps (fast); sign-off timing not run | eb008a5, runs/cts-1.rst |
| Outline | 1.2 : 1 | 191.75 x 159.84 um | 05d53ba, runs/place-1.rst |
| Utilization | 50% at floorplan | 50.0% at floorplan, 53.2% placed | 05d53ba, runs/place-1.rst |
| SLVT share of instances | at most 25% | 8.3% placed | 05d53ba, runs/place-1.rst |
| Logic cells | 100,000 ceiling (planned 52,600) | 52,582 | d8ef694, runs/sizing.rst |
| Scan shift, eight chains | every chain returns the pattern | 8 of 8 | 05d53ba, runs/place-1.rst |
| Four-state reset check | no control output unknown after reset | 7 of 7 groups | b4ff93c, runs/bench-1.rst |
| Static IR drop per rail | at most 3% | not yet measured | |
| M7 and M6 straps | at most 30% and 20% of tracks | 14.3% and 14.4% | 05d53ba, runs/place-1.rst |
| Keep-out, 20 um north-east | no cells, no M1..M4 | none placed (no routing yet) | 05d53ba, runs/place-1.rst |
| Stack | no shape above M7 | none above M7 | eb008a5, runs/cts-1.rst |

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
| `make eco` | setup repair by threshold-voltage swaps on the routed database, on extracted parasitics |
| `make final` | the final database, netlist and SPEF, the GDS and its stack check |
| `make views` | the hand-off views in `build/isu/views`: abstract LEF, a Liberty timing model for the slow and the fast corner, netlist, SPEF, SDC and GDS |
| `make signoff` | the whole sign-off of the final design, then the project's own checks on it: outline, utilization, keep-out, pins, macros, layers, Vt mix and chains, M6 and M7 track share, stack, cell count, scan shift through every chain of the final netlist, and the four-state reset check |

Sign-off reads the SRAM timing views from `build/views/sram` (`make sram_views`),
copies of the kit's views without their placeholder power, so that each SRAM
counts at the specification's power estimate.

## Documents

The reference documents are in `doc/`, in reStructuredText: Humanes-ISU
specification (function and microarchitecture), Humanes-ISU interface (every
port and its protocol), Humanes-ISU floorplan and clocking (floorplan, power
grid, clock plan and budgets), the integration notes, the design review table
and the performance model.
