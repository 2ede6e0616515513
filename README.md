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

Release 1.1 is the power recovery of both revisions. Each memory clock pin
now has its own clock gate, opened only in the cycles in which the memory
reads or writes, and the clock tree keeps the memories' lead over the
registers. At the workload the base draws 215.4 mW (286.5 mW in 1.0) and the
clipped-snapshot revision 211.3 mW (285.0 mW), under the goal of 240 mW
that both sign-off configurations hold.

Release 1.1 is commit 57a9737. `make signoff` from an empty build folder on
a clean checkout of that commit ended with SIGNOFF PASS for the base
(`kinkajou`, 29 checks passed) and for the clipped-snapshot revision
(`kinkajou_eco`, 30 passed), and every one of the project's own checks
passed (release 1.1 run record in `runs/`). The figures below come from that
run unless a row says otherwise.

Commit 3d96772 prepares the 1.6 GHz grade (625 ps core period) and changes
no RTL, no layout script and no constraint of the 1.4 GHz grade, so the
layout of release 1.1 stands. The testbench changed, because release 1.1's
bench timed its flush and configuration runs against the 1.1 pipeline
latency, which the interface leaves free, and would have failed a
re-pipelined design that meets the interface. The flush run now finds the
end of the flush and the start of an immediate snapshot in the run and
checks exactly that no grid slot goes idle across the flush. The
configuration run finds the window of write times in which a period takes
the first of two writes and checks that the period takes it there. The
figures that integration relies on are now bounds in the interface, each
with its derivation, and the bench checks them: a frame comes at most 2,048
core cycles after its period's last snapshot, and a stored configuration
reaches the core, or REJECT is set, within 16 ring cycles. A latency probe
(`make latency-probe`) runs the bench at 0.714 and 0.625 ns on four legal
re-pipelined copies of the RTL and on two faulty ones: release 1.1's bench
fails two of the legal copies, and the new bench passes all four and fails
both faults (testbench latency and latency probe records).

`make signoff` from an empty build folder on a clean checkout of 3d96772
ended with SIGNOFF PASS for both revisions (29 and 30 checks) and every own
check passed, with the layouts and figures of release 1.1. Only the mutant
share moved, to 90.0% in each revision (record of the sign-off with the
latency-free testbench). Later commits change only documents, run records and CI.

The 1.6 GHz grade is open and not yet built. Timed against the grade's
constraints (`constraints/func_1600.sdc`, `signoff/kinkajou_1600.toml`),
release 1.1's base layout misses 625 ps by 55.1 ps at SS on 1,244
endpoints (total -33.57 ns), all in logic-bound arithmetic, with hold and
`shift` unchanged (1.6 GHz timing record).

Release 1.0 is commit 7d5587b, whose `make signoff` ended with SIGNOFF PASS
for both revisions (release run record). Rebuilt from a clean checkout of
that commit after release 1.1, it passed again with the same figures
(release 1.1 run record). Releases are named by their
commits, which every clone holds.

The outline is frozen at 235.818 x 157.14 um (core 231.498 x 152.82 um), with
the pins and macro places of release 1.0. The clipped-snapshot revision is a
patch of the routed base database with 176 cells added and 21 moved.

## Targets and results

Timing paths that touch a memory rest on the memories' typical-only views
and are estimates, and so are the memories' share of power and IR drop.
"Sign-off" means the installed `signoff` command; its checks are not
repeated by the project. Power is sign-off's at the TT corner, with the
activity of the workload's gate-level simulation.

| Target | Specification | Base 1.1 | Clipped-snapshot 1.1 | Release 1.0 (base, clipped) | Source |
|---|---|---|---|---|---|
| Power at the workload | at most 240 mW (release 1.1 goal) | 215.4 mW | 211.3 mW | 286.5, 285.0 mW | sign-off power, goals |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | 714 ps, slack >= 0, kept at >= +20 ps | +33.9 ps (TT +197.2, FF +236.9) | +37.2 ps (TT +196.9, FF +236.9) | +35.9, +35.9 ps | sign-off slack |
| Hold at every corner, 8 ps uncertainty | slack >= 0 | +9.3 ps FF, +15.4 TT, +25.5 SS | +6.6 ps FF, +15.4 TT, +25.6 SS | +8.9, +8.8 ps FF | sign-off slack |
| Scan shift at 100 MHz | slack >= 0 | setup +524.1 ps, hold +9.3 ps | setup +202.0 ps, hold +6.6 ps | setup +525.9, +265.4 ps | sign-off slack, mode `shift` |
| Ring clock | 8 ns, asynchronous to the core | timed, crossings pass | same | same | sign-off slack, crossings |
| Throughput | at most 128 cycles a snapshot | 128 | 128 | 128, 128 | sign-off bench, goals |
| Size | about 82,000 placed cells | 79,024 placed, 66,512 synthesized | 79,150 placed, 66,227 synthesized | 80,505, 80,653 placed | sign-off size, placement |
| ECO size | at most 200 cells added, 1,000 moved | | 176 added, 21 moved (50 removed, 134 resized) | 179 added, 11 moved | sign-off goals, `make eco` |
| SLVT share | at most 25% of cells | 19.7% | 19.8% | 18.5%, 18.8% | `make check` |
| Outline and pins | 3:2, long edge south, fixed at freeze | 235.818 x 157.14 um, 648 pins south in order, 177 north | unchanged, macros as in the base | same | `make check`, sign-off frozen and goals |
| Utilization | 62% | 62.9% placed, 65.4% routed | 65.5% routed | 62.7% placed, 65.8% routed | `make check` |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, supply pins on M9 | same | same | sign-off routing, `make check` |
| Port budgets | 320 ps snapshot, 285 ps result, 4.0 ns ring | in the SDC as given; port-register skew 26.0 ps (limit 35.7) | same | skew 13.3 ps | sign-off sdc, clocks |
| Static IR drop | at most 2.5% a rail | 1.22% VDD (8.5 mV), 1.15% VSS | 1.19% VDD (8.3 mV), 1.12% VSS | 1.32%, 1.24% (base) | sign-off ir |
| Router violations | none | 0 | 0 | 0 | sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | 0 markers outside the 14 stock rules; LVS passes | same | same | sign-off drc, lvs |
| Scan | full scan | 13,841 flops in 17 chains | 13,863 flops in 17 chains | same | `make check`, `make scan-sim`, `make eco-scan-sim` |
| Equivalence | netlist equal to RTL | routed netlist equal to RTL (scan_en = 0) | equal to the patched RTL | same | `make equivalence`, `make eco-equivalence`, sign-off equiv |
| Coverage and mutants | at least as in 1.0 and 1.1 | lines 99.4%, branches 99.1%, mutants 93.3% (control 80%); with the bench of 3d96772 the same but mutants 90.0% (not met) | lines 99.4%, branches 99.6%, mutants 93.3% (control 85%); with the bench of 3d96772 mutants 90.0% (not met) | the same figures as 1.1 | sign-off coverage, mutants |
| Memory clock gates | each gate opens only on its memory's enabled cycles | 41 gates, pulses equal to the schedule in the four memory units' benches | same gates | no gates | `make gate-count` |
| Bench and free latencies | the bench passes a legal re-pipelining | bench of 3d96772: four legal copies pass at 0.714 and 0.625 ns, both faulty copies fail (release 1.1 bench: two legal copies fail) | bench patch passes its runs at both periods | | `make latency-probe` |
| 1.6 GHz grade, core_clk 625 ps (analysis only) | setup slack >= 0 at SS | -55.1 ps, 1,244 endpoints, -33.57 ns; hold +9.3 ps FF | -51.8 ps, 1,244 endpoints | | sign-off timing with `signoff/kinkajou_1600.toml` |

## Closed and open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with the clocking of the gated memories and the power and clock arrivals
  of release 1.1;
- RTL of every unit and the self-checking testbench with its bit-exact
  reference model, and the clipped-snapshot revision as patches to both;
- the power breakdown of release 1.0 and of release 1.1 at the workload, and
  memory clock gating with the clock tree plan that keeps the memory lead;
- synthesis (LANES = 2), floorplan, power grid, scan, placement, clock tree,
  routing with a hold fix on the routed database, GDS and hand-off views of
  both revisions, each stage a script with a checkpoint;
- delivered shift constraints that time every register in a standard timer,
  with a view check that fails on an unconstrained endpoint not listed with
  a reason;
- the clipped-snapshot change as a scripted ECO on the routed base, proven
  equal to the patched RTL;
- the whole sign-off of both revisions, and the project's own floorplan and
  scan check, scan shift simulation through all 17 chains, four-state
  simulation after reset, floorplan grid analysis, memory clock gate count
  and equivalence proofs;
- a testbench that takes every latency the interface leaves free from the
  run, the interface's bounds on frame, configuration and REJECT latency,
  and the latency probe on re-pipelined and faulty copies of the RTL;
- the 1.6 GHz grade's functional constraints and sign-off configuration,
  and the timing record of release 1.1's layouts at 625 ps with the failing
  paths by class and unit;
- CI in a clean checkout with an empty HOME (13 steps, the latency probe
  among them, 31 minutes on e21a1b9).

Open:

The 1.6 GHz grade is not built. Release 1.1's layout misses its 625 ps by
55.1 ps (1.6 GHz timing record). A trial that synthesized and laid out the
same RTL against 625 ps passed sign-off timing at +22.3 ps with the SLVT
share at 24.6% of the 25% allowed, but its constraints were swapped in at
run time and it is not a committed build. The clipped-snapshot revision has
no 1.6 GHz configuration yet, and neither grade's 1.6 GHz run is in CI or
`make signoff`.

Nothing is listed in `signoff/pending`. These limits of what was checked
remain:

- with the bench of 3d96772, 27 of 30 drawn mutants are caught in each
  revision (90.0%, release 1.1: 93.3%), short of the figure of 1.1 and
  above sign-off's bar of 26. The new survivor keeps the FFT's busy flag
  one cycle longer, which at the ports only delays a snapshot that waits
  for a flush by one cycle, as a legal design with a slower FFT and a
  faster spectral stage would. The FFT unit bench catches it, but sign-off
  counts only benches of the top, and a top bench that reads internal nets
  cannot be built by its mutant check (testbench latency record);
- the flush run lets a flush outlast the FFT by up to nine cycles, the
  stages between the FFT and the eigen pass; the mutant that shortens the
  configuration handshake is caught only at 0.714 ns, by where its
  narrowed write window falls against the ring edges;
- the latency probe's copies were simulated only, and not synthesized;
- DRC runs the kit's deck on 77 of the die's 384 windows, drawn by seed;
  89,954 markers (90,129 in the clipped-snapshot revision) lie in 14 rules
  that stock blocks break too and are not judged;
- ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cells'
  pins, and no device is extracted;
- the memories have typical timing views only, so every path through a
  memory is an estimate, and their power is what their views and the
  specification state;
- sign-off's equivalence compares with `scan_en` held at 0 and leaves the
  scan outputs out; the scan shift simulation covers the chains;
- seven mutants survive in the base and six in the clipped-snapshot
  revision with the bench of 3d96772 (six and five with release 1.1's),
  each with a written reason (function checks, clipped-snapshot change and
  testbench latency records). The one in the memory clock gates, an inverted write clock of
  the FFT's 64-sample delay, shows only in timing, and the gate count bench
  fails on it;
- the gate count benches run at the unit level on the base RTL; the
  clipped-snapshot change leaves the memory units and their gates as they
  are, and no count runs at the top level or on a netlist;
- the views' fast-corner hold reads about 1 ps better than sign-off's
  (release 1.1 run record).

The run records in `runs/` give the figures, causes and fixes of every run
that decided something, and the runs table there lists them.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 31 minutes on 15
cores). It runs the flow at full size through detailed routing and the hold
fix, and beside it the sign-off command's lock, design, bench, coverage and
mutant checks, the four-state simulation, the clipped-snapshot bench, the
memory clock gate count and the latency probe.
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
| `make latency-probe` | the top-level bench on the legal and faulty RTL copies of `tests/cases/` at 0.714 and 0.625 ns; fails if a legal copy fails or a faulty one passes |
| `make path-classes` | setup paths of a routed database under the 1.6 GHz constraints, grouped by class and unit (1.6 GHz timing record) |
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
| `constraints/` | SDC for the `func` and `shift` modes, and `func` of the 1.6 GHz grade |
| `flow/` | the layout scripts, one a stage, and their settings |
| `scripts/` | the floorplan check, the ECO patch, the IR map, CI and other helpers |
| `tools/` | tool-specific make rules, the synthesis script and the equivalence job |
| `signoff/` | the sign-off configurations of both revisions and of the 1.6 GHz base, the locked limits of both grades and the list of open items |
| `eco/` | the clipped-snapshot revision as patches to the RTL and the bench, and its design description |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded figures, the layout and IR pictures |
