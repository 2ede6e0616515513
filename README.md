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
clock tree: the base, and the clipped-snapshot revision, which rejects
snapshots with too many clipped beats (integration notes, Registers of the
two revisions). The base carries 1,091 spare cells, and the clipped-snapshot
revision is built on the base's routed database as a metal-only stepping:
the same cells in the same places, fill included, with only wires and vias
changed (integration notes, Spare cells and metal-only changes).

![Routed layout](runs/kinkajou_routed.png)

## Status

Release 1.3 puts spare cells into the base and delivers the clipped-snapshot
revision as a metal-only change on them, so that the change can be made
after the base's masks with new metal and via masks alone. The RTL of both
revisions, the outline, pins, macro places, power grid, clock tree plan and
both grades are release 1.2's. The spares are sized from the clipped-snapshot
patch itself and placed where its cones stand, with a scatter over the rest
of the core (spare cell record). The stepping maps the patch onto free
spares, gives the used spare flip-flops the patched registers' names, and
routes only the touched nets (stepping record). The all-layer change of
release 1.2 (`make eco`) still builds on the new base, under configurations
of its own, as the fallback. The top bench's config run goes on to a
transfers test across phases of the two clocks, and every unit bench now
fails with a non-zero exit and runs in CI (bench phase record).

Release 1.3 is commit cc970e2. `make signoff SIGNOFF_ARGS=--record` from
an empty build folder on a clean checkout of cc970e2 ran 154 minutes and
exited 0: SIGNOFF PASS in all four configurations (`kinkajou` and
`kinkajou_1600` 28 checks passed each, `kinkajou_eco` and
`kinkajou_eco_1600` 29 each), and every own check passed (release 1.3 run
record). The figures below come from its sign-off reports unless a row
says otherwise. Commits after cc970e2 change only documents and run
records.

The same release run of 3cb4b6e had passed in the same way before two
changes: the transfers test became the second part of the bench's config
run, so that a release counts it in the base (bench phase record), and the
all-layer change and the stepping came to share their procedures in
`flow/change.tcl`. Neither changes a layout. The routed DEFs and netlists
of both revisions are byte-identical in the two runs, and in the earlier
release run of 6a1482a, which had stopped in the project's scan chain
tracer; every sign-off figure is the same, and both runs wrote
`runs/signoff.csv` back unchanged.

Release 1.2 is commit db930dd, release 1.1 is commit 57a9737 and release
1.0 is commit 7d5587b. Each was signed off by `make signoff` on a clean
checkout of its commit (release run records), and each stays buildable
from it, since every input of a build is committed. Releases are named by
their commits, which every clone holds.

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
is given once. Release 1.2's figures are in brackets, base first.

| Target | Specification | Base, 1.4 GHz | Base, 1.6 GHz | Clipped-snapshot, 1.4 GHz | Clipped-snapshot, 1.6 GHz | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 21 ps uncertainty | 714 ps: at least +20 ps; 625 ps: at least 0, aim +10 ps | +106.9 ps (TT +195.4, FF +230.5) [+108.7] | +17.9 ps (TT +146.4, FF +181.5) [+19.7] | +106.9 ps (TT +196.5, FF +230.4) [+108.7] | +17.9 ps (TT +147.5, FF +181.4) [+19.7] | sign-off slack |
| Hold at FF, 8 ps uncertainty | at least +5 ps | +9.2 ps [+9.2] | same | +9.2 ps [+1.5] | same | sign-off slack |
| Hold at SS and TT | positive | +13.6 ps TT, +16.5 ps SS [+14.1, +20.6] | same | +13.6 ps TT, +16.4 ps SS [+8.1, +18.4] | same | sign-off slack |
| Power at the workload | 1.4 GHz at most 240 mW (goal); 1.6 GHz at most 250 mW | 218.2 mW [218.0] | 237.4 mW [237.1] | 213.9 mW [213.7] | 232.3 mW [232.0] | sign-off power, goals |
| Scan shift at 100 MHz | slack >= 0 | setup +545.5 ps, hold +9.2 ps [+544.4] | same | setup +244.0 ps, hold +9.2 ps [+292.2] | same | sign-off slack, mode `shift` |
| Ring clock | 8 ns, asynchronous to the core | timed, crossings pass | same | same | same | sign-off slack, crossings |
| Throughput | at most 128 cycles a snapshot | 128 | 128 | 128 | 128 | sign-off bench, goals |
| Size | about 82,000 placed cells of logic, spares counted apart | 83,542 in the routed DEF: 82,451 logic and 1,091 spares; 71,037 synthesized [83,773 and 71,037] | same layout | 83,542: 22 spare flip-flops renamed, 153 spares used; 69,490 synthesized [83,899 and 69,490] | same layout | sign-off size, placement; spare cell record |
| The change | metal-only: 0 cells moved, resized or removed beyond the renamed spares; `frozen` passes with `base_layers` | | | 22 added and 22 removed (renamed spare flip-flops), 0 moved, 0 resized; 39 base gates left unused in place; 409 nets rerouted [all-layer: 165 added, 16 moved] | same layout | `make stepping`, sign-off frozen and goals |
| SLVT share | at most 25% on the placed and routed DEF; aim 23% routed | 14.7% placed, 22.4% routed [15.2%, 20.9%] | same layout | 22.4% routed [21.0%] | same layout | `make check`, `make eco-check` |
| Outline and pins | 3:2, long edge south, fixed at freeze | 235.818 x 157.14 um, 648 pins south in order, 177 north | same | unchanged, macros as in the base | same | `make check`, sign-off frozen |
| Utilization | 62% | 64.8% placed, 66.9% routed [64.9%, 66.9%] | same | 66.9% routed [67.0%] | same | `make check`, sign-off placement |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, supply pins on M9 | same | same; V7 to M9 unchanged from the base | same | sign-off routing, frozen |
| Port budgets, port-register skew | 320/285 ps at 1.4 GHz, 280/250 ps at 1.6 GHz; skew at most 5% of the period | in the SDC as given; skew 18.5 ps (limit 35.7) [17.6] | skew 18.5 ps (limit 31.3) | 18.4 ps [17.5] | same | sign-off sdc, clocks |
| Static IR drop | at most 2.5% a rail | 1.22% VDD (8.5 mV), 1.15% VSS [1.22%] | 1.35% VDD (9.4 mV), 1.27% VSS [1.35%] | 1.19% VDD (8.3 mV), 1.12% VSS [1.19%] | 1.32% VDD (9.2 mV), 1.24% VSS [1.32%] | sign-off ir |
| Router violations | none | 0 | 0 | 0 | 0 | sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | 0 markers outside the stock rules; LVS passes | same | same | same | sign-off drc, lvs |
| Scan | full scan | 13,922 flip-flops in 17 chains, 81 of them spares, all shift | same | the same chains | same | `make scan-sim`, `make eco-scan-sim` |
| Equivalence | netlist equal to RTL | routed netlist equal to RTL (scan_en = 0) | same | equal to the patched RTL | same | `make equivalence`, `make eco-equivalence`, sign-off equiv |
| Coverage | lines 99.4%, branches 99.1% (clipped 99.6%) | lines 99.4%, branches 99.1% | same | lines 99.4%, branches 99.6% | same | sign-off coverage |
| Mutants | 27 of 30 at both periods; control 80% (clipped 85%) | 27 of 30 (90.0%), control 80% [27] | 27 of 30 (90.0%), control 80% [26] | 27 of 30 (90.0%), control 85% [27] | 27 of 30 (90.0%), control 85% [26] | sign-off mutants, the transfers test in the config run |
| Memory clock gates | each gate opens only on its memory's enabled cycles | 41 gates, pulses as scheduled | same | same gates | same | `make gate-count` |
| Bench and free latencies | the bench passes a legal re-pipelining | four legal copies pass at 0.714 and 0.625 ns, both faulty copies fail | same | bench patch passes its runs | same | `make latency-probe` |

## Closed and open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with both grades' clocks, port budgets, timing budgets by path type,
  latency in ns, power, current and drop, the views of each grade and the
  spare cells with the procedure of a metal-only change;
- RTL of every unit and the self-checking testbench with its bit-exact
  reference model, and the clipped-snapshot revision as patches to both;
- synthesis, floorplan, power grid, scan, placement with spare cells,
  clock tree, routing with a hold fix on the routed database, GDS and
  hand-off views of both revisions, built against the 1.6 GHz constraints,
  each stage a script with a checkpoint;
- the spare mix sized from the clipped-snapshot patch and placed on its
  cones, spare flip-flops clocked and chained in the base, port buffers on
  the clip flags, and a generated spare-cell map (`doc/spare_map.csv`,
  `doc/spare_map.svg`);
- the clipped-snapshot change as a metal-only stepping on the routed base,
  proven equal to the patched RTL, with `frozen` passing on `base_layers`,
  and the all-layer change kept as the fallback under its own
  configurations, built and timed in CI;
- the flow's timer in agreement with sign-off, with the remaining gap in
  named, measured repair margins, and threshold voltages chosen after the
  clock tree (timer agreement and grade closure records);
- the whole sign-off of both revisions under both grades, and the
  project's own checks (`make check`, the grid analysis, equivalence, scan
  shift, four-state run, clipped-snapshot bench, gate count, eco-check,
  eco-equivalence, eco-scan-sim);
- delivered constraints of `func`, `func_1600` and `shift`, with a view
  check that times all three at both corners and fails on an unconstrained
  endpoint not listed with a reason;
- a testbench that takes every latency the interface leaves free from the
  run, transfers across phases of the two clocks in the config run, unit
  benches that fail on a wrong result, and the latency probe on
  re-pipelined and faulty copies of the RTL;
- CI in a clean checkout with an empty HOME, with the unit benches, both
  grades' function checks, and the build, routing check and timing of both
  clipped-snapshot layouts.

Open:

Nothing is listed in `signoff/pending`. These limits of what was checked
remain:

- mutant 20 (the shortened configuration handshake) is caught by the
  config run, one of the base bench's twelve runs, so a `--release` run
  counts it in the base. The clipped-snapshot revision runs the base bench
  as an extra bench, which a `--release` run does not count, and its own
  bench alone reads 26 of 30 at both periods (bench phase record). In
  3cb4b6e the transfers test was still an extra bench, so a `--release`
  run of that commit reads 26 of 30 at 0.625 ns in the base too. At 0.625 ns two of the nine sweep trials catch mutant 20,
  and no other seed of the config run was tried; the gate-level check of
  the clipped revision runs only its own four runs, so the config run was
  not simulated on the stepping's netlists.
  Survivor 21 keeps the FFT's busy flag one cycle longer, which at the
  ports is the same as a legal design with a slower FFT and a faster
  spectral stage; the FFT unit bench catches it.
  Survivor 5 (a square root comparison bit) and 31 or 32 (an inverted
  gated write clock, which the gate count bench catches) keep their written
  reasons (function checks and testbench latency records);
- the transfers part checks the order and content of the status words but
  no time bound, which the interface does not give for the base; the
  clipped bench's rejection transfers still run at one phase of the clocks;
- the clip count's spare site stands where the patch's cones stood in
  release 1.2's layout, 90 um north of the snapshot port that the plan
  names, and `u_capture.beat_clip` took a spare 48 um from its ideal place,
  since its branch has two spare flip-flops, both on that site;
- the spare mix covers the clipped-snapshot patch and common gates; a later
  change that needs a function outside it, or more registers on a gated
  branch than the spares there, cannot be made in metal alone;
- the stepping's setup search judges slack at the global route, which read
  the worst patched path 22 ps worse than the extracted wires;
- the SLVT share moved by two points between two neighbouring layouts of
  the spare-cell base (22.4% and 24.2%), as it did between candidates in
  release 1.2; the aim of 23% is met by the delivered base only;
- the flush run lets a flush outlast the FFT by up to nine cycles;
- the latency probe's copies were simulated only, and not synthesized;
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
- the views' fast-corner hold reads about 1 ps better than sign-off's;
- CI leaves the `constrained` check to the whole sign-off to stay nearer
  its time aim.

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
design, the sign-off routing check, the sign-off layout and timing checks
on the routed design (placement, macros, grid, antenna, slack,
electrical), equivalence of the routed netlist with the RTL, the scan
shift simulation, the floorplan and scan check on the placed and the
routed DEF, and the floorplan grid analysis. It then builds the stepping
and runs the slack and electrical checks under the 1.6 GHz configuration
on the base, and on the stepping the frozen, slack, electrical and routing
checks under the 1.6 GHz configuration, `make eco-check` and `make
eco-equivalence`; last it builds the all-layer change and runs its frozen,
slack and routing checks under its own 1.6 GHz configuration. The cell-count
goals need the power figure of a whole run, so CI reads the counts from
the frozen check and leaves the goals to the whole sign-off. A step fails CI
unless its miss is listed in `signoff/pending`.

`make signoff` is the release run: it rebuilds the base to GDS with its
views, runs the whole sign-off under both grades' configurations and the
project's own checks on it, then builds the stepping on the base's routed
database with its views and runs that revision's whole sign-off under both
grades and its own checks. The four sign-off runs go one after another
(`SIGNOFF_SIDE_BY_SIDE=1` runs a revision's two grades side by side, which
the machine's memory did not hold in a trial), and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It fails if any step
fails. The all-layer change is not part of it; it is signed off in full
only if it becomes the delivered revision.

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
| `make stepping`, `eco-check`, `eco-equivalence`, `eco-scan-sim` | the clipped-snapshot revision as a metal-only change on the base's spares, in `build/kinkajou_eco/`, and its floorplan, equivalence and scan checks; `eco-check` also holds the spares exempt from `frozen` to those that the stepping renamed |
| `make eco` | the clipped-snapshot revision as an all-layer change on the routed base, in `build/kinkajou_eco_cells/` (configurations `kinkajou_eco_cells` and `kinkajou_eco_cells_1600`) |
| `make spare-map` | the spare-cell map of the base, `doc/spare_map.csv` and `doc/spare_map.svg` |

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
| `scripts/` | the floorplan check, the ECO patch, the spare mix and map, the IR map, CI and other utilities |
| `tools/` | tool-specific make rules, the synthesis script and the equivalence job |
| `signoff/` | the sign-off configurations of both revisions at both grades, with the all-layer change's pair, the locked limits of both grades and the list of open items |
| `eco/` | the clipped-snapshot revision as patches to the RTL and the bench, and its design descriptions for both grades |
| `doc/` | specification, interface, design review, integration notes and the spare-cell map |
| `runs/` | the table of runs, a record of each run that decided something, the recorded figures, the layout and IR pictures |
