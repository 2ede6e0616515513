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

It comes in two revisions with the same outline, pins, macros, power grid and
clock tree: the base, and the clipped-snapshot revision, a functional ECO on
the base's routed database that rejects snapshots with too many clipped beats
(integration notes, Registers of the two revisions).

![Routed layout](runs/kinkajou_routed.png)

## Status

Both revisions are signed off. `make signoff` from an empty build folder on
commit 7d5587b ended with SIGNOFF PASS for the base (`kinkajou`, 29 checks
passed) and for the clipped-snapshot revision (`kinkajou_eco`, 30 passed),
and every one of the project's own checks passed (release run record in `runs/`).
Release 1.0 is tagged `v1.0` on that commit. An earlier run on fa806df,
without the macro comparison in `make eco-check`, gave the same figures.
Later commits change documents and run records, and the delivered shift
constraints and their check (shift views run record). Release 1.0's views
hold the earlier `shift.sdc`.

The RTL is frozen at commit a87bfbe, and the outline at 235.818 x 157.14 um
(core 231.498 x 152.82 um). The clipped-snapshot revision is a patch of the
routed base database with 179 cells added and 11 moved.

## Targets and results

Figures come from that `make signoff` run, except where a run is named.
Timing paths that touch a memory rest on the memories' typical-only views
and are estimates, and so are the memories' share of power and IR drop.
"Sign-off" means the installed `signoff` command; its checks are not
repeated by the project.

| Target | Specification | Base | Clipped-snapshot revision | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | 714 ps, slack >= 0 | +35.9 ps (func SS), +181.2 TT, +224.3 FF | +35.9 ps SS, +180.7 TT, +225.4 FF | sign-off slack, 36 of 36 items |
| Hold at every corner, 8 ps uncertainty | slack >= 0 | +8.9 ps (FF), +13.0 TT, +15.9 SS | +8.8 ps (FF), +13.0 TT, +16.0 SS | sign-off slack |
| Scan shift at 100 MHz | slack >= 0 | setup +525.9 ps (SS), hold +8.9 ps (FF) | setup +265.4 ps (SS), hold +8.8 ps (FF) | sign-off slack, mode `shift` |
| Ring clock | 8 ns, asynchronous to the core | timed in the same runs, crossings pass | same | sign-off slack, crossings |
| Throughput | at most 128 cycles a snapshot | 128 | 128 | sign-off bench, goals |
| Size | about 82,000 placed cells | 80,505 placed, 65,534 synthesized | 80,653 placed, 66,017 synthesized | sign-off size, placement |
| ECO size | at most 200 cells added, 1,000 moved | | 179 added, 11 moved (31 removed, 223 resized) | sign-off goals, `make eco` |
| SLVT share | at most 25% of cells | 18.5% | 18.8% | `make check` |
| Outline | 3:2, long edge south, fixed at freeze | 235.818 x 157.14 um (1.5007) | unchanged | `make check`, sign-off frozen and goals |
| Utilization | 62% | 62.7% placed, 65.8% routed | 65.9% routed | `make check` |
| Pins | south in DSP order, ring, clocks, resets and scan north, none east or west | 648 south in order, 177 north | unchanged | `make check`, sign-off frozen |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7 (M1 only in cells), supply pins on M9 | same | sign-off routing, `make check` |
| Port budgets | 320 ps snapshot, 285 ps result, 4.0 ns ring | in the SDC as given; port-register skew 13.3 ps | same, 13.3 ps | sign-off sdc, constrained |
| Static IR drop | at most 2.5% a rail | 1.32% VDD (9.2 mV), 1.24% VSS (8.7 mV) at 286.5 mW | 1.32% VDD, 1.24% VSS at 285.0 mW | sign-off power and ir |
| Router violations | none | 0 | 0 | sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | DRC passes, 0 markers outside the 15 stock rules; LVS passes | same | sign-off drc, lvs |
| Scan | full scan | 13,841 flops in 17 chains, shift passes | 13,863 flops in 17 chains, shift passes | `make check`, `make scan-sim`, `make eco-scan-sim` |
| Equivalence | netlist equal to RTL | routed netlist equal to RTL (scan_en = 0) | routed netlist equal to the patched RTL | `make equivalence`, `make eco-equivalence`, sign-off equiv |
| Coverage and mutants | every mutant caught or given a written reason | lines 99.4%, branches 99.1%, mutants 93.3% (control 80.0%) | lines 99.4%, branches 99.6%, mutants 93.3% (control 85.0%) | sign-off coverage, mutants |

## Closed and open

Closed:

- specification, interface, design review and integration notes in `doc/`;
- RTL of every unit and the self-checking testbench with its bit-exact
  reference model, and the clipped-snapshot revision as patches to both;
- synthesis (LANES = 2), floorplan, power grid, scan, placement, clock tree,
  routing with a hold fix on the routed database, GDS and hand-off views of
  both revisions, each stage a script with a checkpoint;
- the clipped-snapshot change as a scripted ECO on the routed base, proven
  equal to the patched RTL;
- the whole sign-off of both revisions, and the project's own floorplan and
  scan check, scan shift simulation through all 17 chains, four-state
  simulation after reset, floorplan grid analysis and equivalence proofs;
- CI in a clean checkout with an empty HOME (11 steps, 26 minutes on fa806df).

Open:

Nothing is listed in `signoff/pending`. These limits of what was checked
remain, as the sign-off command reports them:

- DRC runs the kit's deck on 77 of the die's 384 windows, drawn by seed;
  89,171 markers (89,361 in the clipped-snapshot revision) lie in 15 rules
  that stock blocks break too and are not judged;
- ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cells'
  pins, and no device is extracted;
- the memories have typical timing views only, so every path through a
  memory is an estimate;
- sign-off's equivalence compares with `scan_en` held at 0 and leaves the
  scan outputs out; the scan shift simulation covers the chains. For the
  clipped-snapshot revision it reports 1,417 of 45,384 compare points as
  resting on random simulation; the project's own equivalence proof of that
  netlist is complete;
- five mutants survive in each revision with written reasons
  (the function checks record and the clipped-snapshot change record in
  `runs/`).

The run records in `runs/` give the figures, causes and fixes of every run
that decided something, and the runs table there lists them.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 26 minutes on 15
cores). It runs the flow at full size through detailed routing and the hold
fix, and beside it the sign-off command's lock, design, bench, coverage and
mutant checks, the four-state simulation, the clipped-snapshot bench and
the memory clock gate count.
Once the flow has ended it runs the early sign-off on the placed design, the
sign-off routing check, the sign-off layout and timing checks on the routed
design (placement, macros, grid, antenna, slack, electrical, constrained),
equivalence of the routed netlist with the RTL, the scan shift simulation,
the floorplan and scan check on the placed and the routed DEF, and the
floorplan grid analysis. A step fails CI unless its miss is listed in
`signoff/pending`.

`make signoff` is the release run: it rebuilds the base to GDS with its
views, runs the whole sign-off and the project's own checks on it, then
builds the clipped-snapshot layout on the base's routed database with its
views and runs that revision's whole sign-off and own checks. It fails if any
step fails.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, each from the checkpoint before it, into `build/kinkajou/`; `route` ends with the hold fix on extracted wires |
| `make grid` | static drop of the floorplan's power grid under the current estimate; fails above 17.5 mV a rail |
| `make reroute` | incremental reroute of the routed database: the nets in `REROUTE_NETS`, the nets at markers and those that the edit script in `REROUTE_EDITS` touches |
| `make views`, `eco-views` | GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and standalone SDC of each mode, with their checks, in `build/kinkajou/views/` and `build/kinkajou_eco/views/` |
| `make signoff` | both revisions from the sources with their whole sign-off and own checks |
| `make check` | outline, utilization, pin sides and order, macro orientation and keep-outs, taps, SLVT share, scan chains, on the placed and the routed DEF |
| `make scan-sim`, `xprop-sim`, `equivalence` | scan shift through every chain, four-state run after reset, netlist against RTL |
| `make gate-count` | pulses at every memory clock pin in the four memory units' benches against the schedule (memory clock gate count record in `runs/`) |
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
| `tests/` | unit testbenches, the scan and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts, one a stage, and their settings |
| `scripts/` | the floorplan check, the ECO patch, the IR map, CI and other helpers |
| `tools/` | tool-specific make rules, the synthesis script and the equivalence job |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the list of open items |
| `eco/` | the clipped-snapshot revision as patches to the RTL and the bench, and its design description |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded figures, the layout and IR pictures |
