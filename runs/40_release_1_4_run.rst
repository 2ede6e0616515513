Release 1.4 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
d2d45a8 with an empty build folder. It rebuilt the base with its spare
cells from the RTL to GDS with its views, ran the whole sign-off under
``signoff/kinkajou.toml`` and ``signoff/kinkajou_1600.toml`` and the
project's own checks, then built the metal-only stepping on the base's
routed database with its views, ran that revision's whole sign-off under
``signoff/kinkajou_eco.toml`` and ``signoff/kinkajou_eco_1600.toml`` and its
own checks. The four sign-off runs went one after another at eight jobs.
The run started at 17:06 and ended at 19:37, after 151 minutes on 15
cores, and exited 0.

.. code-block:: text

   SIGNOFF PASS kinkajou: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_1600: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco_1600: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: kinkajou exit 0
   signoff: kinkajou_1600 exit 0
   signoff: kinkajou_eco exit 0
   signoff: kinkajou_eco_1600 exit 0

The clone stood in a folder beside which sign-off finds no locked copy of
the limits, so each run's ``lock`` check reads "there is no ../shared/lock,
so nothing was compared" and counts as not applicable, where release 1.3's
run passed it. ``signoff lock`` in the working tree at the same commit
printed ``0 of 2 locked files are missing or changed`` and ``LOCK PASS``.
No other check was left out.

The own checks:

.. code-block:: text

   make check            0 failed (placed DEF: SLVT 15.5%), 0 failed (routed DEF: SLVT 14.2%)
   make grid             VDD worst drop 8.3 mV (1.19%), VSS 9.7 mV (1.39%), limit 17.5 mV: pass
   make equivalence      EQUIVALENT (exit 0), scan_en held at 0
   make scan-sim         scan shift: all 17 chains passed
   make xprop-sim        pass
   make eco-bench        BENCH PASS in all five runs
   make gate-count       gate count: all 4 units PASS
   make eco-check        0 failed (1,288 spares all LVT); the 22 exempt spare flip-flops of 81
                         are those renamed, in both configurations
   make eco-equivalence  EQUIVALENT (exit 0): netlist equal to the patched RTL
   make eco-scan-sim     scan shift: all 17 chains passed

The base's routed DEF and netlist are identical, byte for byte, to those
of the development build of commit 54f14f9, whose sign-off the release 1.4
layout record gives, and the base's figures of this run equal that
build's. The stepping's routed DEF is identical to that of the development
build on which sign-off's frozen, slack, electrical and routing checks
ran (release 1.4 layout record), made by the same stepping script but for
the wording of two of its report lines. ``runs/signoff.csv`` is
the file that the run wrote; against the file of 54f14f9 only the
clipped-snapshot rows changed.

.. list-table:: Sign-off figures of this run (release 1.3 in brackets)
   :header-rows: 1

   * - Figure
     - Base, 714 ps
     - Base, 625 ps
     - Stepping, 714 ps
     - Stepping, 625 ps
   * - Setup, worst (SS, func)
     - +95.1 ps [+106.9]
     - +8.7 ps [+17.9]
     - +95.6 ps [+106.9]
     - +8.7 ps [+17.9]
   * - Hold, FF / TT / SS
     - +8.4 / +14.9 / +25.6 ps [+9.2 / +13.6 / +16.5]
     - same
     - +8.4 / +15.0 / +25.7 ps [+9.2 / +13.6 / +16.4]
     - same
   * - Shift, setup / hold
     - +541.8 / +8.4 ps [+545.5 / +9.2]
     - same
     - +289.8 / +8.4 ps [+244.0 / +9.2]
     - same
   * - Power at the workload
     - 218.8 mW [218.2]
     - 237.9 mW [237.4]
     - 214.7 mW [213.9]
     - 233.2 mW [232.3]
   * - IR drop, VDD
     - 1.22% (8.6 mV)
     - 1.35% (9.5 mV)
     - 1.19% (8.4 mV)
     - 1.32% (9.3 mV)
   * - Port-register skew, core_clk (SS)
     - 28.3 ps [18.5]
     - 28.3 ps
     - 28.2 ps [18.4]
     - 28.2 ps
   * - Cells in the routed DEF, synthesized
     - 86,568 (1,310 spares), 69,815 [83,542, 71,037]
     - same
     - 86,568, 70,356 [83,542, 69,490]
     - same
   * - Change against the base
     -
     -
     - 22 added, 22 removed (renamed spare flip-flops), 0 moved, 0
       resized; 404 nets changed; 154 spares used, 4 of them setup
       buffers and 1 a hold buffer
     - same
   * - Mutants, control
     - 27 of 30, 85%
     - 27 of 30, 85%
     - 27 of 30, 90%
     - 27 of 30, 90%

All four configurations are signed off, and ``signoff/pending`` is empty.
The stepping's worst setup and hold paths at both grades are the base's
own; its worst patched path no longer binds.
