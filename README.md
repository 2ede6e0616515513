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
two revisions). The base carries 1,310 spare cells, and the clipped-snapshot
revision is built on the base's routed database as a metal-only stepping:
the same cells in the same places, fill included, with only wires and vias
changed (integration notes, Spare cells and metal-only changes).

![Routed layout](runs/kinkajou_routed.png)

## Status

Release 1.4 is commit d2d45a8. It mends one function fault and three
faults of the layout scripts and checks of release 1.3, and lays the base
out again:

- capture reads a committed snapshot in place from the write bank while
  the next one is partly sent, so a period's frame and status no longer
  wait for a source that pauses in mid-snapshot (specification, Capture, Bank swap;
  design review R34). The top bench's malformed run goes on to 15 pause
  trials, the clipped bench has a pause run, and the capture unit bench
  checks that no capture macro is read and written in one cycle
  (mid-snapshot pause record);
- the north pins stand in three groups, the scan ports west, the clocks
  and resets centred, the ring port east at a 0.384 um pitch, and `make
  check` holds the edge to that order (north pin groups record);
- the change route of the stepping and of the all-layer change fails on
  any router violation, checker marker or unrouted net and writes nothing,
  and CI runs sign-off's routing check on both clipped-snapshot layouts.
  The stepping's frozen exceptions name exactly the 22 spares that it
  renames, and `make eco-check` holds them to its report (change route
  record);
- on the new base the tree stage's repair sizes and buffers first and
  swaps threshold voltages only on paths that still miss, capture's write
  side is placed beside the snapshot port, and the spare mix is generated
  from the new patch. The stepping's setup search moves a path's patch
  gates together, puts free spare buffers before far loads, and watches
  the base paths that the patch loads; the all-layer change holds every
  register input that it feeds to the hold margin and runs the base's
  routed hold fix after its route (release 1.4 layout record).

`make signoff SIGNOFF_ARGS=--record` ran on a clean clone of d2d45a8 with
an empty build folder: SIGNOFF PASS for `kinkajou` and `kinkajou_1600`
(27 checks passed each), `kinkajou_eco` (28 passed) and `kinkajou_eco_1600`
(28 passed), and every own check passed (release 1.4 run record). The
clone stood where sign-off finds no locked copy of the limits, so its
`lock` check was not applicable; `signoff lock` in the working tree at
the same commit passed (0 of 2 locked files missing or changed). The
figures below come from this run's reports unless a row says otherwise.
Commits after d2d45a8 change only documents and run records.

Release 1.3 is commit cc970e2, release 1.2 is commit db930dd, release 1.1
is commit 57a9737 and release 1.0 is commit 7d5587b. Each was signed off
by `make signoff` on a clean checkout of its commit (release run records),
and each stays buildable from it, since every input of a build is
committed. Releases are named by their commits, which every clone holds.
No script or patch of an ECO or metal change fell out of use with the new
layout: the routed hold fix, the stepping and the all-layer change all run
on it.

The outline is frozen at 235.818 x 157.14 um (core 231.498 x 152.82 um),
with the macro places of release 1.0 and the north pins of release 1.4.
The power grid and the clock tree plan are release 1.1's, with the
memories clocked about 50 ps ahead of the registers.

## Targets and results

Timing paths that touch a memory rest on the memories' typical-only views
and are estimates, and so are the memories' share of power and IR drop.
"Sign-off" means the installed `signoff` command; its checks are not
repeated by the project. Power is sign-off's at the TT corner, with the
activity of the workload's gate-level simulation at the grade's period.
Each revision has one layout; a figure that does not depend on the period
is given once. Release 1.3's figures are in brackets.

| Target | Specification | Base, 1.4 GHz | Base, 1.6 GHz | Clipped-snapshot, 1.4 GHz | Clipped-snapshot, 1.6 GHz | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 21 ps uncertainty | 714 ps: at least +20 ps; 625 ps: at least 0, aim +10 ps | +95.1 ps (TT +176.6, FF +218.1) [+106.9] | +8.7 ps, aim missed by 1.3 ps (TT +127.6, FF +169.1) [+17.9] | +95.6 ps (TT +175.6, FF +218.1) [+106.9] | +8.7 ps, aim missed by 1.3 ps, a base path (TT +126.6, FF +169.1) [+17.9] | sign-off slack |
| Hold at FF, 8 ps uncertainty | at least +5 ps | +8.4 ps [+9.2] | same | +8.4 ps [+9.2] | same | sign-off slack |
| Hold at SS and TT | positive | +14.9 ps TT, +25.6 ps SS [+13.6, +16.5] | same | +15.0 ps TT, +25.7 ps SS [+13.6, +16.4] | same | sign-off slack |
| Power at the workload | 1.4 GHz at most 240 mW (goal); 1.6 GHz at most 250 mW | 218.8 mW [218.2] | 237.9 mW [237.4] | 214.7 mW [213.9] | 233.2 mW [232.3] | sign-off power, goals |
| Scan shift at 100 MHz | slack >= 0 | setup +541.8 ps, hold +8.4 ps [+545.5] | same | setup +289.8 ps, hold +8.4 ps [+244.0] | same | sign-off slack, mode `shift` |
| Ring clock | 8 ns, asynchronous to the core | timed, crossings pass | same | same | same | sign-off slack, crossings |
| Throughput | at most 128 cycles a snapshot | 128 | 128 | 128 | 128 | sign-off bench, goals |
| Size | about 82,000 placed cells of logic, spares counted apart | 86,568 in the routed DEF: 85,258 logic and 1,310 spares; 69,815 synthesized [83,542 and 71,037] | same layout | 86,568: 22 spare flip-flops renamed, 154 spares used; 70,356 synthesized [69,490] | same layout | sign-off size, placement; release 1.4 layout record |
| The change | metal-only: 0 cells moved, resized or removed beyond the renamed spares; `frozen` passes with `base_layers` | | | 22 added and 22 removed (renamed spare flip-flops), 0 moved, 0 resized; 28 base gates left unused in place; 404 nets changed [409] | same layout | `make stepping`, sign-off frozen and goals |
| SLVT share | at most 25% on the placed and routed DEF; aim 23% routed | 15.5% placed, 14.2% routed [14.7%, 22.4%] | same layout | 14.2% routed [22.4%] | same layout | `make check`, `make eco-check` |
| Outline and pins | 3:2, long edge south, fixed at freeze; north pins in three groups | 235.818 x 157.14 um, 648 pins south in order, 177 north in three groups | same | unchanged, macros as in the base | same | `make check`, sign-off frozen |
| Utilization | 62% | 64.7% placed, 67.5% routed [64.8%, 66.9%] | same | 67.5% routed [66.9%] | same | `make check`, sign-off placement |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, supply pins on M9 | same | same; V7 to M9 unchanged from the base | same | sign-off routing, frozen |
| Port budgets, port-register skew | 320/285 ps at 1.4 GHz, 280/250 ps at 1.6 GHz; skew at most 5% of the period | in the SDC as given; skew 28.3 ps (limit 35.7) [18.5] | skew 28.3 ps (limit 31.3) | 28.2 ps [18.4] | same | sign-off sdc, clocks |
| Static IR drop | at most 2.5% a rail | 1.22% VDD (8.6 mV) [1.22%] | 1.35% VDD (9.5 mV) [1.35%] | 1.19% VDD (8.4 mV) [1.19%] | 1.32% VDD (9.3 mV) [1.32%] | sign-off ir |
| Router violations | none | 0 | 0 | 0 | 0 | sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | 0 markers outside the stock rules; LVS passes | same | same | same | sign-off drc, lvs |
| Scan | full scan | 13,927 flip-flops in 17 chains, 81 of them spares, all shift | same | the same chains | same | `make scan-sim`, `make eco-scan-sim` |
| Equivalence | netlist equal to RTL | routed netlist equal to RTL (scan_en = 0) | same | equal to the patched RTL | same | `make equivalence`, `make eco-equivalence`, sign-off equiv |
| Coverage | lines 99.4%, branches 99.1% (clipped 99.6%) | lines 99.4%, branches 99.1% | same | lines 99.4%, branches 99.6% | same | sign-off coverage |
| Mutants | 27 of 30 at both periods; control 80% (clipped 85%) | 27 of 30 (90.0%), control 85% [27] | 27 of 30 (90.0%), control 85% [27] | 27 of 30 (90.0%), control 90% [27] | 27 of 30 (90.0%), control 90% [27] | sign-off mutants |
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
  proven equal to the patched RTL, with `frozen` passing on `base_layers`
  and exceptions held to the spares that it renames, a change route that
  fails on any router violation, and the all-layer change kept as the
  fallback under its own configurations, with the base's routed hold fix,
  built, routed and timed in CI;
- the flow's timer in agreement with sign-off, with the remaining gap in
  named, measured repair margins, and threshold voltages chosen after the
  clock tree (timer agreement and grade closure records);
- the whole sign-off of the base and of the stepping under both grades,
  and the project's own checks (`make check`, the grid analysis, equivalence, scan
  shift, four-state run, clipped-snapshot bench, gate count, eco-check,
  eco-equivalence, eco-scan-sim);
- delivered constraints of `func`, `func_1600` and `shift`, with a view
  check that times all three at both corners and fails on an unconstrained
  endpoint not listed with a reason;
- a testbench that takes every latency the interface leaves free from the
  run, transfers across phases of the two clocks in the config run, a
  source that pauses in mid-snapshot in the malformed run, unit benches
  that fail on a wrong result, and the latency probe on re-pipelined and
  faulty copies of the RTL;
- north pins in three groups in the documented order, checked on the
  placed and routed DEF;
- CI in a clean checkout with an empty HOME, with the unit benches, both
  grades' function checks, and the build, routing check and timing of both
  clipped-snapshot layouts.

Open:

`signoff/pending` is empty: no miss is listed.

These limits of what was checked remain:

- the release run's `lock` check was not applicable where its clone
  stood; `signoff lock` passed in the working tree at the same commit
  (Status);
- the all-layer change on the delivered base passed only sign-off's
  frozen, slack and routing checks under `kinkajou_eco_cells_1600`, as CI
  runs them (release 1.4 layout record), not its whole sign-off;
- mutant 20 (the shortened configuration handshake) is caught by the
  config run, one of the base bench's twelve runs, so a `--release` run
  counts it in the base. The clipped-snapshot revision runs the base bench
  as an extra bench, which a `--release` run does not count, and its own
  bench alone read 26 of 30 at both periods with the four runs it had in
  release 1.3 (bench phase record); with its pause run it was not counted
  alone. At 0.625 ns two of the
  nine sweep trials catch mutant 20, and no other seed of the config run
  was tried; the gate-level check of the clipped revision runs only its
  own five runs, so the config run was not simulated on the stepping's
  netlists.
  Survivor 21 keeps the FFT's busy flag one cycle longer, which at the
  ports is the same as a legal design with a slower FFT and a faster
  spectral stage; the FFT unit bench catches it.
  Survivor 5 (a square root comparison bit) and 31 or 32 (an inverted
  gated write clock, which the gate count bench catches) keep their written
  reasons (function checks and testbench latency records);
- the transfers part checks the order and content of the status words but
  no time bound, which the interface does not give for the base; the
  clipped bench's rejection transfers still run at one phase of the clocks;
- `u_capture.beat_clip` takes one of the two spare flip-flops of its
  gated branch on the clip count site, about 60 um from the capture site
  where the rest of its cone stands, and a spare buffer beside it drives
  its three loads there;
- the spare mix covers the clipped-snapshot patch and common gates; a later
  change that needs a function outside it, or more registers on a gated
  branch than the spares there, cannot be made in metal alone;
- the stepping's setup search judges slack at the global route, which read
  the worst watched input at +0.9 ps where the flow's extracted wires gave
  -1.8 ps and sign-off +8.7 ps, and watches only the base paths through
  nets that the patch touched;
- the SLVT share follows the synthesized netlist, which a small RTL change
  maps anew: the tree stage's former repair gave 21.7% and 25.3% on two
  RTL versions of this release, and the present one gives 14.2%;
- two sentences of the interface are looser than the block: a frame
  "takes at least 256 cycles", while its beat 127 can come 254 cycles
  after beat 0, and a rejection-only status "is sent at every rejection",
  while rejections during a transfer in flight share one transfer;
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
