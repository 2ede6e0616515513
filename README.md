# Kinkajou-OPM

Kinkajou-OPM is a dual-polarization in-band OSNR monitor for one optical
carrier of a coherent DSP. It takes 256-sample snapshots of both
polarizations from the DSP's data path, windows them, transforms each with a
streaming 256-point FFT, forms the 2x2 spectral matrix of every bin, averages
it over 2^k snapshots, and splits each bin's power into signal and noise from
the matrix's eigenvalues. Per-bin results leave on a 128-bit result port, and
the in-band sums and OSNR ratio are read over the chip's register ring. The
block, `kinkajou`, is one flat level in ASAP7 at 1.4 GHz at the slow corner
(SS, 0.63 V, 100 C), with 23 SRAM macros and two FFT lanes a polarization.

![Routed layout](runs/kinkajou_routed.png)

## Targets and results

Figures are from commit d29ab53 (RTL frozen at a87bfbe), the flow run on
the frozen outline and the sign-off run on it, except where a run is named.
"Sign-off" means the installed `signoff` command.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | 714 ps, slack >= 0 | +23.3 ps at SS (func), +213.7 ps at FF | sign-off slack, 36 of 36 items pass |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.3 ps at FF, +18.4 ps at SS | sign-off slack |
| Ring clock | 8 ns, asynchronous | timed in the same runs | sign-off |
| Throughput | at most 128 cycles a snapshot | 128 | bench workload run (sign-off bench) |
| Size | about 82,000 placed cells | 80,654 placed, 64,911 synthesized | flow, sign-off size |
| SLVT share | at most 25% of cells | 18.6% | flow after routing |
| Outline | 3:2, long edge south, fixed at freeze | 235.818 x 157.14 um (1.5007) | `make check` |
| Utilization | 62% | 62.6% placed | `make check` |
| Pins | south in DSP order, ring/clocks/resets/scan north, none east or west | 648 south in order, 177 north | `make check` |
| Routing layers | M1-M7 signals, M8-M9 power | signals within M1-M7, supply pins on M9 | `make check`, flow |
| Port budgets | 320 ps snapshot, 285 ps result, 4.0 ns ring | in the SDC as given | sign-off sdc |
| Port-register skew | within 30 ps of the mean | 12.0 ps (SS), 4.3 ps (FF) | flow clock report |
| Static IR drop | at most 2.5% a rail | 182.6% (VDD) and 204.4% (VSS): the grid is broken over the accumulator row | sign-off ir, runs/09_signoff.rst |
| Router violations | none | 0 with detailed routing on M2 to M7 (2 on M1 corners at d29ab53) | flow, sign-off routing, router markers record |
| DRC and LVS | no error beyond a stock block's | LVS passes; DRC fails on 53 grid markers (the V0 marker is gone with routing on M2 to M7) | sign-off |
| Scan | full scan, 16 + 1 chains | 13,841 flops in 17 chains, shift passes | `make check`, `make scan-sim` |
| Equivalence | netlist equal to RTL | equivalent (scan_en = 0) | `make equivalence`, sign-off equiv |
| Clipped-snapshot change | at most 200 cells added | +22 registers; layout change not built | runs/04_eco_draft.rst |

## Status

The design is **not signed off**. RTL is frozen at commit a87bfbe, and the
outline at 235.818 x 157.14 um (core 231.498 x 152.82 um). The layout is
routed to GDS at full size on the frozen outline with no negative setup or
hold slack in either mode at any corner.

Closed:

- specification, interface, design review and integration notes in `doc/`;
- RTL of every unit and the self-checking testbench with its reference model:
  sign-off's design, bench, coverage (99.4% of lines, 99.1% of branches),
  mutant and rtl checks pass, and the workload sustains 128 cycles a snapshot;
- synthesis (LANES = 2), floorplan, power grid, scan, placement, clock tree,
  routing, GDS and hand-off views, each a script with a checkpoint;
- sign-off's size, placement, structure, lvs, grid, equiv, crossings,
  electrical, parasitics, slack, corners, clocks, sdc, constrained,
  exceptions, gatesim, mutants and goals checks;
- the project's own floorplan and scan check, scan shift simulation through
  all 17 chains, four-state simulation after reset, and equivalence of the
  routed netlist with the RTL.

Open, each listed in `signoff/pending`:

- static IR drop far over 2.5% on both rails: the power grid over the
  accumulator row is broken and the rest of the grid is too weak;
- DRC: the M6 straps are too wide and the M5-to-M8 via stacks lack M7
  enclosure (both part of the grid rework);
- the run figures are not recorded in `runs/signoff.csv` yet;
- the clipped-snapshot revision: its RTL and bench patches exist and its bench
  passes on the patched copy, but its layout change, equivalence proof and
  sign-off are not built.

The whole sign-off run ends in SIGNOFF FAIL with 24 checks passed and
routing, power (a misnamed workload, passed when run again), ir, drc and
record failed (runs/09_signoff.rst).

The run records in `runs/` give the figures, causes and fixes.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow at full
size through detailed routing, the early sign-off run on the placed design,
the sign-off layout and timing checks on the routed design, the floorplan and
scan check, equivalence of the routed netlist with the RTL, the scan shift
simulation, the four-state simulation and the clipped-snapshot bench. A step
fails CI unless its miss is listed in `signoff/pending`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, each from the checkpoint before it, into `build/kinkajou/` |
| `make reroute` | incremental reroute of the routed database: the nets in `REROUTE_NETS`, the nets at markers and those that the edit script in `REROUTE_EDITS` touches |
| `make views`, `eco-views` | GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and standalone SDC of each mode, with their checks, in `build/kinkajou/views/` and `build/kinkajou_eco/views/` |
| `make signoff` | rebuilds to GDS and runs the whole sign-off, then the project's own checks |
| `make check` | outline, utilization, pin sides and order, macro orientation and keep-outs, taps, SLVT share, scan chains |
| `make scan-sim`, `xprop-sim`, `equivalence` | scan shift through every chain, four-state run after reset, netlist against RTL |
| `make eco-rtl`, `eco-bench` | the clipped-snapshot revision as a patched copy, and its bench |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. Everything that names those four tools is in
`tools/`. OpenROAD draws the layout picture and KLayout merges the GDS.
Verilator runs the testbench under sign-off. The flow reads the ASAP7
platform of the installed OpenROAD flow scripts in place.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `models/` holds simulation models of the kit macros and the clock gate |
| `tb/` | the top-level testbench and its bit-exact reference model |
| `tests/` | unit testbenches, the scan and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts, one a stage, and their settings |
| `tools/` | tool-specific make rules, the synthesis script and the equivalence job |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `eco/` | the clipped-snapshot revision as patches to the RTL and the bench |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the layout picture |
