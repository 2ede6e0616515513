# Kinkajou-OPM

Kinkajou-OPM is a dual-polarization in-band OSNR monitor for one optical
carrier of a coherent DSP. It takes 256-sample snapshots of both
polarizations from the DSP's data path, windows them, transforms each with a
streaming 256-point FFT, forms the 2x2 spectral matrix of every bin, averages
it over 2^k snapshots, and splits each bin's power into signal and noise from
the matrix's eigenvalues. Per-bin results leave on a 128-bit result port, and
the in-band sums and OSNR ratio are read over the chip's register ring. The
block, `kinkajou`, is one flat level in ASAP7 in two speed grades, 1.4 GHz
and 1.6 GHz at the slow corner (SS, 0.63 V, 100 C), with 23 SRAM macros and
two FFT lanes a polarization.

It comes in two revisions with the same outline, pins, macros, power grid and
clock tree: the base, and the clipped-snapshot revision, a functional ECO on
the base's routed database that rejects snapshots with too many clipped beats
(integration notes, Registers of the two revisions).

![Routed layout](runs/kinkajou_routed.png)

## Status

Release 1.2 adds a 1.6 GHz grade for a 204.8 GS/s ADC: the same 128
samples a cycle with `core_clk` at 625 ps. One layout of each revision
serves both grades, and each revision's GDS is signed off under the
1.4 GHz limits (`signoff/kinkajou.toml`, `signoff/kinkajou_eco.toml`) and
under the 1.6 GHz limits (`signoff/kinkajou_1600.toml`,
`signoff/kinkajou_eco_1600.toml`). The RTL is release 1.1's. The layout
is now built against the 1.6 GHz functional constraints
(`constraints/func_1600.sdc`), the placement keeps each cell's threshold
voltage until the clock tree is built, and the flow's timer agrees with
sign-off within measured repair margins. Restructured arithmetic and
control RTL was tried and measured, and none of it was kept: each change
lost at block level or took the clipped-snapshot patch over its cell
budget (timer agreement, restructuring and grade closure records).

Release 1.2 is commit db930dd. `make signoff SIGNOFF_ARGS=--record` from an
empty build folder on a clean checkout of that commit exited 0 in 114 minutes, with SIGNOFF PASS in all four configurations (`kinkajou` and `kinkajou_1600` 28 checks passed each, `kinkajou_eco` and `kinkajou_eco_1600` 29 each), and every one of the project's own checks passed (release
1.2 run record). The recorded figures are in `runs/signoff.csv`, written
by that run, and the figures below come from it unless a row says
otherwise. Later commits change only documents, run records, the recorded
figures that the run wrote, the CI script and the benches: the top bench
has a transfers run on a stretched ring clock, listed as an extra bench in
all four configurations, and every unit bench exits non-zero on a failure
and runs in CI (bench phase record). The RTL and the layout scripts are
release 1.2's.

Release 1.1 is commit 57a9737 and release 1.0 is commit 7d5587b. Both were
signed off by `make signoff` on clean checkouts of their commits (release
1.1 and release run records), and both stay buildable from them, since
every input of a build is committed. Releases are named by their commits,
which every clone holds.

The outline is frozen at 235.818 x 157.14 um (core 231.498 x 152.82 um),
with the pins and macro places of release 1.0. The power grid and the
clock tree plan are release 1.1's, with the memories clocked about 50 ps
ahead of the registers.

## Targets and results

Timing paths that touch a memory rest on the memories' typical-only views
and are estimates, and so are the memories' share of power and IR drop.
"Sign-off" means the installed `signoff` command; its checks are not
repeated by the project. Power is sign-off's at the TT corner, with the
activity of the workload's gate-level simulation at the grade's period.
Each revision has one layout; a figure that does not depend on the period
is given once.

| Target | Specification | Base, 1.4 GHz | Base, 1.6 GHz | Clipped-snapshot, 1.4 GHz | Clipped-snapshot, 1.6 GHz | Release 1.1 (base, clipped), 1.4 GHz | Source |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 21 ps uncertainty | 714 ps: at least +20 ps; 625 ps: at least 0, aim +10 ps | +108.7 ps (TT +185.7, FF +224.4) | +19.7 ps (TT +136.7, FF +175.4) | +108.7 ps (TT +188.9, FF +226.2) | +19.7 ps (TT +139.9, FF +177.2) | +33.9, +37.2 ps | sign-off slack |
| Hold at every corner, 8 ps uncertainty | positive | +9.2 ps FF, +14.1 TT, +20.6 SS | same | +1.5 ps FF, +8.1 TT, +18.4 SS | same | +9.3, +6.6 ps FF | sign-off slack |
| Power at the workload | 1.4 GHz at most 240 mW (goal); 1.6 GHz at most 250 mW | 218.0 mW | 237.1 mW | 213.7 mW | 232.0 mW | 215.4, 211.3 mW | sign-off power, goals |
| Scan shift at 100 MHz | slack >= 0 | setup +544.4 ps, hold +9.2 ps | same | setup +292.2 ps, hold +1.5 ps | same | +524.1, +202.0 ps | sign-off slack, mode `shift` |
| Ring clock | 8 ns, asynchronous to the core | timed, crossings pass | same | same | same | same | sign-off slack, crossings |
| Throughput | at most 128 cycles a snapshot | 128 | 128 | 128 | 128 | 128, 128 | sign-off bench, goals |
| Size | about 82,000 placed cells | 83,773 placed, 71,037 synthesized | same layout | 83,899 placed, 69,490 synthesized | same layout | 79,024, 79,150 placed | sign-off size, placement |
| ECO size | at most 200 cells added, 1,000 moved | | | 165 added, 16 moved (39 removed, 88 resized) | same layout | 176 added, 21 moved | `make eco`, sign-off goals |
| SLVT share | at most 25% on the placed and routed DEF; aim 23% routed | 15.2% placed, 20.9% routed | same layout | 21.0% routed | same layout | 19.7%, 19.8% | `make check`, `make eco-check` |
| Outline and pins | 3:2, long edge south, fixed at freeze | 235.818 x 157.14 um, 648 pins south in order, 177 north | same | unchanged, macros as in the base | same | same | `make check`, sign-off frozen |
| Utilization | 62% | 64.9% placed, 66.9% routed | same | 67.0% routed | same | 62.9%, 65.4% | `make check`, sign-off placement |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, supply pins on M9 | same | same | same | same | sign-off routing |
| Port budgets, port-register skew | 320/285 ps at 1.4 GHz, 280/250 ps at 1.6 GHz; skew at most 5% of the period | in the SDC as given; skew 17.6 ps (limit 35.7) | skew 17.6 ps (limit 31.3) | 17.5 ps | same | 26.0 ps | sign-off sdc, clocks |
| Static IR drop | at most 2.5% a rail | 1.22% VDD (8.5 mV), 1.15% VSS | 1.35% VDD (9.4 mV), 1.27% VSS | 1.19% VDD (8.3 mV), 1.12% VSS | 1.32% VDD (9.2 mV), 1.24% VSS | 1.22%, 1.19% VDD | sign-off ir |
| Router violations | none | 0 | 0 | 0 | 0 | 0 | sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | 0 markers outside the stock rules; LVS passes | same | same | same | same | sign-off drc, lvs |
| Scan | full scan | 13,841 flops in 17 chains, all shift | same | 13,863 flops in 17 chains | same | same | `make scan-sim`, `make eco-scan-sim` |
| Equivalence | netlist equal to RTL | routed netlist equal to RTL (scan_en = 0) | same | equal to the patched RTL | same | same | `make equivalence`, `make eco-equivalence`, sign-off equiv |
| Coverage | lines 99.4%, branches 99.1% (clipped 99.6%) | lines 99.4%, branches 99.1% | same | lines 99.4%, branches 99.6% | same | same | sign-off coverage |
| Mutants | 27 of 30 at both periods; control 80% (clipped 85%) | 27 of 30 (90.0%), control 80% | 27 of 30 (90.0%), control 80%; 26 of 30 by the design's own bench alone | 27 of 30 (90.0%), control 85%; 26 of 30 by the design's own bench alone | 27 of 30 (90.0%), control 85%; 26 of 30 by the design's own bench alone | 90.0% with the bench of 3d96772 | sign-off mutants with the transfers run, bench phase record |
| Memory clock gates | each gate opens only on its memory's enabled cycles | 41 gates, pulses as scheduled | same | same gates | same | same | `make gate-count` |
| Bench and free latencies | the bench passes a legal re-pipelining | four legal copies pass at 0.714 and 0.625 ns, both faulty copies fail | same | bench patch passes its runs | same | same | `make latency-probe` |

## Closed and open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with both grades' clocks, port budgets, timing budgets by path type,
  latency in ns, power, current and drop, and the views of each grade;
- RTL of every unit and the self-checking testbench with its bit-exact
  reference model, and the clipped-snapshot revision as patches to both;
- synthesis, floorplan, power grid, scan, placement, clock tree, routing
  with a hold fix on the routed database, GDS and hand-off views of both
  revisions, built against the 1.6 GHz constraints, each stage a script
  with a checkpoint;
- the flow's timer in agreement with sign-off, with the remaining gap in
  named, measured repair margins, and threshold voltages chosen after the
  clock tree (timer agreement and grade closure records);
- restructured arithmetic and control RTL for 625 ps, each change measured
  and none kept (restructuring records);
- the clipped-snapshot change as a scripted ECO on the routed base, proven
  equal to the patched RTL, with its cell budget measured on every
  candidate base;
- the whole sign-off of both revisions under both grades, and the
  project's own checks (`make check`, the grid analysis, equivalence, scan
  shift, four-state run, clipped-snapshot bench, gate count, eco-check,
  eco-equivalence, eco-scan-sim);
- delivered constraints of `func`, `func_1600` and `shift`, with a view
  check that times all three at both corners and fails on an unconstrained
  endpoint not listed with a reason;
- the power at both periods, broken down as in release 1.1's records;
- a testbench that takes every latency the interface leaves free from the
  run, and the latency probe on re-pipelined and faulty copies of the RTL;
- CI in a clean checkout with an empty HOME, now with the 1.6 GHz bench,
  mutants and timing.

Open:

Nothing is listed in `signoff/pending`. These limits of what was checked
remain:

- the clipped-snapshot revision's hold at the fast corner is +1.5 ps,
  on the scan stitch out of a flop that its patch added (release 1.1:
  +6.6 ps). It is positive as the target asks, but leaves little for a
  chip-level flat analysis, which can read hold inside a block a few ps
  worse;
- at 0.625 ns mutant 20 (the shortened configuration handshake) is caught
  only by the transfers run, which sweeps CONFIG writes across a period
  start on a stretched ring clock. That run is an extra bench, because the
  design's bench already has the twelve runs that sign-off allows, and
  sign-off does not count an extra bench at a release, where the bench
  alone reads 26 of 30 (bench phase record). Survivor
  21 keeps the FFT's busy flag one cycle longer, which at the ports is the
  same as a legal design with a slower FFT and a faster spectral stage;
  the FFT unit bench catches it. Survivor 5 (a square root comparison bit)
  and 31 (an inverted gated write clock, which the gate count bench
  catches) keep their written reasons (function checks and testbench
  latency records);
- the flush run lets a flush outlast the FFT by up to nine cycles;
- the latency probe's copies were simulated only, and not synthesized;
- each candidate base was laid out once, and the SLVT share moved from
  16% to 26% between neighbouring RTL versions, so the restructuring
  records cannot rank changes finer than that spread;
- the flow's timer still reads output ports about 36 ps worse than
  sign-off, a difference in the port budgets' reference that no flow
  command changes; the repair margins cover register paths only;
- DRC runs the kit's deck on 77 of the die's 384 windows, drawn by seed;
  the markers in the 14 rules that stock blocks break too are not judged;
- ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cells'
  pins, and no device is extracted;
- the memories have typical timing views only, so every path through a
  memory is an estimate, and their power is what their views and the
  specification state;
- sign-off's equivalence compares with `scan_en` held at 0 and leaves the
  scan outputs out; the scan shift simulation covers the chains;
- the gate count benches run at the unit level on the base RTL;
- the views' fast-corner hold reads about 1 ps better than sign-off's.

The run records in `runs/` give the figures, causes and fixes of every run
that decided something, and the runs table there lists them.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the flow at full
size through detailed routing and the hold fix, and beside it the sign-off
command's lock, design, bench, coverage and mutant checks under the
1.4 GHz configuration, its lock, design, bench and mutant checks under the
1.6 GHz configuration, the four-state simulation, the clipped-snapshot
bench, the memory clock gate count, the unit benches and the latency
probe. Once the flow has ended it runs the early sign-off on the placed
design, the sign-off routing check, the sign-off layout and timing checks on the routed design
(placement, macros, grid, antenna, slack, electrical, constrained),
equivalence of the routed netlist with the RTL, the scan shift simulation,
the floorplan and scan check on the placed and the routed DEF, and the
floorplan grid analysis, and after them the slack, electrical and
constrained checks under the 1.6 GHz configuration. A step fails CI unless
its miss is listed in `signoff/pending`.

`make signoff` is the release run: it rebuilds the base to GDS with its
views, runs the whole sign-off under both grades' configurations and the
project's own checks on it, then builds the clipped-snapshot layout on the
base's routed database with its views and runs that revision's whole
sign-off under both grades and its own checks. The four sign-off runs go
one after another (`SIGNOFF_SIDE_BY_SIDE=1` runs a revision's two grades
side by side, which the machine's memory did not hold in a trial), and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It fails if any step
fails.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, each from the checkpoint before it, into `build/kinkajou/`; `route` ends with the hold fix on extracted wires |
| `make grid` | static drop of the floorplan's power grid under the current estimate; fails above 17.5 mV a rail |
| `make reroute` | incremental reroute of the routed database: the nets in `REROUTE_NETS`, the nets at markers and those that the edit script in `REROUTE_EDITS` touches |
| `make views`, `eco-views` | GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and standalone SDC of each mode, with their checks, in `build/kinkajou/views/` and `build/kinkajou_eco/views/` |
| `make signoff` | both revisions from the sources with their whole sign-off under both grades and own checks |
| `make check` | outline, utilization, pin sides and order, macro orientation and keep-outs, taps, SLVT share, scan chains, on the placed and the routed DEF |
| `make scan-sim`, `xprop-sim`, `equivalence` | scan shift through every chain, four-state run after reset, netlist against RTL |
| `make unit-benches` | the unit benches of the accumulators, capture, eigen unit, FFT and ring stop; fails if one fails |
| `make gate-count` | pulses at every memory clock pin in the four memory units' benches against the schedule (memory clock gate count record in `runs/`) |
| `make latency-probe` | the top-level bench on the legal and faulty RTL copies of `tests/cases/` at 0.714 and 0.625 ns; fails if a legal copy fails or a faulty one passes |
| `make path-classes` | setup paths of a routed database under the 1.6 GHz constraints, grouped by class and unit (1.6 GHz timing record) |
| `make timer-agreement` | the flow's timing view of a routed database against sign-off's listing, endpoint by endpoint (timer agreement record) |
| `make eco-rtl`, `eco-bench` | the clipped-snapshot revision as a patched copy, and its bench |
| `make eco`, `eco-check`, `eco-equivalence`, `eco-scan-sim` | the clipped-snapshot layout on the routed base, and its floorplan, equivalence and scan checks |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files. The flow runs at a fixed four threads, so that its results
repeat exactly.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. Everything that names those four tools is in
`tools/`. OpenROAD draws the layout picture, KLayout merges the GDS and
OpenSTA reads the delivered constraints back. Verilator runs the testbench
under sign-off. The flow reads the ASAP7 platform of the installed OpenROAD
flow scripts in place.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `models/` holds simulation models of the kit macros and the clock gate |
| `tb/` | the top-level testbench and its bit-exact reference model |
| `tests/` | unit testbenches, the scan and four-state benches, and the RTL copies of the latency probe (`tests/cases/`) |
| `constraints/` | SDC for the `func` mode of each grade (`func.sdc`, `func_1600.sdc`) and for `shift`; the flow closes against `func_1600.sdc` |
| `flow/` | the layout scripts, one a stage, and their settings |
| `scripts/` | the floorplan check, the ECO patch, the IR map, CI and other helpers |
| `tools/` | tool-specific make rules, the synthesis script and the equivalence job |
| `signoff/` | the sign-off configurations of both revisions at both grades, the locked limits of both grades and the list of open items |
| `eco/` | the clipped-snapshot revision as patches to the RTL and the bench, and its design descriptions for both grades |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded figures, the layout and IR pictures |
