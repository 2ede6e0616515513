Release 1.3 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
6a1482a with an empty build folder. It rebuilt the base with its spare cells
from the RTL to GDS with its views, ran the whole sign-off under
``signoff/kinkajou.toml`` and ``signoff/kinkajou_1600.toml`` and the
project's own checks, then built the metal-only stepping on the base's
routed database with its views, ran that revision's whole sign-off under
``signoff/kinkajou_eco.toml`` and ``signoff/kinkajou_eco_1600.toml`` and its
own checks. The four sign-off runs went one after another at eight jobs.
The run started at 16:35 and ended at 19:05, after 150 minutes on 15 cores,
and exited 2.

.. code-block:: text

   SIGNOFF PASS kinkajou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks:

.. code-block:: text

   make check            0 failed (placed DEF: SLVT 14.7%), 0 failed (routed DEF: SLVT 22.4%)
   make grid             pass
   make equivalence      EQUIVALENT (exit 0), scan_en held at 0
   make scan-sim         scan shift: all 17 chains passed
   make xprop-sim        pass
   make eco-bench        BENCH PASS in all four runs
   make gate-count       gate count: all 4 units PASS
   make eco-check        0 failed: macros as in the base, 610 inputs each on one buffer,
                         1,069 spares all LVT
   make eco-equivalence  EQUIVALENT (exit 0): netlist equal to the patched RTL
   make eco-scan-sim     FAILED: KeyError 'Y' in scripts/scan_chains.py

The scan chain tracer follows a stitch through buffers and inverters. The
stepping keeps 39 base gates that the patch no longer uses in place with
their outputs open (review row M5), and one of them, an inverter, still
reads a scan stitch net. The tracer took its output pin for granted and
stopped before any simulation. Commit e36617a makes it pass over a buffer
or inverter with an open output and changes nothing else. In the same
clone, updated to e36617a, ``make eco-scan-sim`` on this run's build then
traced 17 chains (844 and 845 flops, 403 in the ring chain) and passed:
``scan shift: all 17 chains passed``.

The base's routed DEF and netlist and the stepping's routed DEF are
identical, byte for byte, to those of the development build of the same
flow (build of 188f9de), so the spare cell and stepping records and the
spare-cell map hold for this run. ``runs/signoff.csv`` is the file that
the run wrote.

.. list-table:: Sign-off figures of this run and of release 1.2
   :header-rows: 1

   * - Figure
     - Base, 714 ps
     - Base, 625 ps
     - Stepping, 714 ps
     - Stepping, 625 ps
     - Release 1.2 (base, clipped), 714 and 625 ps
   * - Setup, worst (SS, func)
     - +106.9 ps
     - +17.9 ps
     - +106.9 ps
     - +17.9 ps
     - +108.7 and +19.7 ps in both
   * - Hold, FF / TT / SS
     - +9.2 / +13.6 / +16.5 ps
     - same
     - +9.2 / +13.6 / +16.4 ps
     - same
     - +9.2, +1.5 ps at FF
   * - Shift, setup / hold
     - +545.5 / +9.2 ps
     - same
     - +244.0 / +9.2 ps
     - same
     - +544.4, +292.2 ps setup
   * - Power at the workload
     - 218.2 mW
     - 237.4 mW
     - 213.9 mW
     - 232.3 mW
     - 218.0, 213.7 mW; 237.1, 232.0 mW
   * - IR drop, VDD / VSS
     - 1.22% / 1.15%
     - 1.35% / 1.27%
     - 1.19% / 1.12%
     - 1.32% / 1.24%
     - 1.22% and 1.19% VDD at 714 ps
   * - Port-register skew, core_clk (SS)
     - 18.5 ps
     - 18.5 ps
     - 18.4 ps
     - 18.4 ps
     - 17.6, 17.5 ps
   * - Cells in the routed DEF, synthesized
     - 83,542 (1,091 spares), 71,037
     - same
     - 83,542, 69,490
     - same
     - 83,773, 83,899; 71,037, 69,490
   * - frozen
     - not applicable
     - not applicable
     - base_layers, pins, pin_order, outline, clock_tree, V7 to M9: 0 changes
     - same
     - pins, pin_order, outline, clock_tree
   * - cells added / removed / moved / resized
     -
     -
     - 22 / 22 / 0 / 0 (renamed spare flip-flops)
     - same
     - 165 / 39 / 16 / 88 (all-layer)
   * - Mutants, control
     - 27 of 30, 80%
     - 27 of 30, 80%
     - 27 of 30, 85%
     - 27 of 30, 85%
     - 27 and 26 of 30 in both
   * - Lines, branches
     - 99.4%, 99.1%
     - same
     - 99.4%, 99.6%
     - same
     - the same

CI on a clean clone of 11539ed with an empty HOME ran 1,557 s and passed
21 of its 22 steps, the stepping's build and timing and the all-layer
change's among them. ``make eco-check`` failed without checking anything:
it and ``make eco-equivalence`` ran side by side, and both makes rewrote the
base checksum through one temporary file, which one of them moved away
before the other could. Commit 3cb4b6e gives each make a file of its own;
on the same CI build the two then ran side by side again and passed (0
failed; EQUIVALENT).

The release run of 3cb4b6e
--------------------------

Commit 3cb4b6e holds the tracer's fix and the checksum rule's own
temporary file, and nothing else has changed since 6a1482a but documents.
``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of it with an
empty build folder from 21:01 to 23:34, 153 minutes, and exited 0.

.. code-block:: text

   SIGNOFF PASS kinkajou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks all passed, ``make eco-scan-sim`` with them:

.. code-block:: text

   make check            0 failed (placed DEF), 0 failed (routed DEF: SLVT 18734 of 83542 cells, 22.4%)
   make grid             VDD 8.3 mV (1.19%), VSS 9.7 mV (1.39%), limit 17.5 mV: pass
   make equivalence      EQUIVALENT (exit 0), scan_en held at 0
   make scan-sim         scan shift: all 17 chains passed
   make xprop-sim        pass
   make eco-bench        BENCH PASS in all four runs
   make gate-count       gate count: all 4 units PASS
   make eco-check        0 failed: macros as in the base, 610 inputs each on one buffer,
                         1,069 spares all LVT, 13,922 flops in 17 chains
   make eco-equivalence  EQUIVALENT (exit 0): netlist equal to the patched RTL
   make eco-scan-sim     scan shift: all 17 chains passed

Every figure of the table above came out the same, and the run wrote
``runs/signoff.csv`` back unchanged. The base's routed DEF and netlist and
the stepping's routed DEF, netlist and report are byte-identical to those
of the run of 6a1482a.

The release run of cc970e2
--------------------------

Commit cc970e2 moves the transfers test into the bench's config run and
drops it from the configurations' extra benches (bench phase record), and
puts the procedures that the all-layer change and the stepping shared as
copies into ``flow/change.tcl``. ``make signoff SIGNOFF_ARGS=--record`` ran
on a clean clone of it with an empty build folder from 23:41 to
02:15, 154 minutes, and exited 0. Release 1.3 is this commit.

.. code-block:: text

   SIGNOFF PASS kinkajou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, with the same lines as in the run of 3cb4b6e. The
base's routed DEF and netlist and the stepping's routed DEF, netlist and
report are byte-identical to those of that run, and every sign-off figure
is the same; ``runs/signoff.csv`` was written back unchanged. Mutant 20
was caught by ``test=config,seed=11`` in all four configurations, and the
base's gate-level check, with the longer config run, took 2,070 s at
0.714 ns and 2,283 s at 0.625 ns at eight jobs.
