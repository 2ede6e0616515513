Release run
===========

``make signoff`` ran on a clean clone of commit fa806df with an empty build
folder (build/ a link to an empty cache folder). It rebuilt the base from
the RTL to GDS with its views, ran the whole sign-off and the project's own
checks on it, then built the clipped-snapshot layout on the base's routed
database with its views and ran that revision's whole sign-off and own
checks. The run took 60 minutes on 15 cores, with CI running beside it for
26 of them. It exited 0.

.. code-block:: text

   SIGNOFF PASS kinkajou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kinkajou_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, in the order the run made them:

.. code-block:: text

   make check            0 failed (placed DEF), 0 failed (routed DEF)
   make grid             VDD worst drop 8.3 mV (1.19%, limit 17.5 mV): pass
                         VSS worst drop 9.7 mV (1.39%, limit 17.5 mV): pass
   make equivalence      Verdict: EQUIVALENT (exit 0)
   make scan-sim         scan shift: all 17 chains passed
   make xprop-sim        four-state run to 5981234 ps: 16 snapshots, 128 result beats,
                         1 frames, 0 of 9068 samples unknown
   make eco-bench        BENCH PASS in thresholds, stuck, sticky and base
   make eco-check        PASS scan chains: 16 core and 1 ring chain, 13863 of 13863 flops,
                         lengths 394 to 847; 0 failed
   make eco-equivalence  Verdict: EQUIVALENT (exit 0)
   make eco-scan-sim     scan shift: all 17 chains passed

The view checks of both revisions passed (LEF pins against the DEF, and
the standalone SDC read back in a fresh timing session at each corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Clipped-snapshot revision
   * - Setup, worst (SS, func)
     - +35.9 ps
     - +35.9 ps
   * - Hold, worst (FF)
     - +8.9 ps
     - +8.8 ps
   * - Placed cells, cell area
     - 80,505, 11,905 um2
     - 80,653, 11,924 um2
   * - Cells added and moved by the change
     -
     - 179 and 11
   * - Power at the workload
     - 286.5 mW
     - 285.0 mW
   * - IR drop, worst rail
     - 1.32% (VDD)
     - 1.32% (VDD)
   * - DRC markers outside the stock rules (stock markers)
     - 0 (89,171)
     - 0 (89,361)
   * - Router violations
     - 0
     - 0

Every figure equals the one recorded in runs/signoff.csv by the runs with
``--record`` on the same layouts, so the record check passed in both. The
DRC deck ran on 77 of the die's 384 windows, as in every run.

Views against sign-off
----------------------

The view check reads each mode's delivered SDC in a fresh timing session
with the views' netlist, the SPEF of one corner and the kit's Liberty. Its
worst slacks beside sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Base, views
     - Base, sign-off
     - Clipped-snapshot, views
     - Clipped-snapshot, sign-off
   * - func, setup at the slow corner
     - +31.5
     - +35.9
     - +31.5
     - +35.9
   * - func, hold at the slow corner
     - +16.2
     - +15.9
     - +16.2
     - +16.0
   * - func, hold at the fast corner
     - +10.0
     - +8.9
     - +9.4
     - +8.8
   * - shift, setup at the slow corner
     - +553.0
     - +525.9
     - +358.6
     - +265.4
   * - shift, hold at the fast corner
     - +10.2
     - +8.9
     - +10.2
     - +8.8

The views' extraction finds more wire capacitance, so their functional
setup is 4.4 ps the more pessimistic. Their fast-corner hold reads 0.6 to
1.4 ps better than sign-off's, and their shift setup 27 ps (base) and 93 ps
(clipped-snapshot revision) better. The shift difference lies on the paths
between the two clocks, which sign-off times with its own clock relations
for the mode; every figure is positive in both. A chip team that closes hold
on the views should keep about 2 ps of margin beyond them.

Macro places
------------

The floorplan check compares the clipped-snapshot layout's macros with the
base's (``--base``, added after this run in commit 7d5587b). On the release
build:

.. code-block:: text

   PASS macros as in the base: 23 macros of .../kinkajou/final.def, 0 moved, turned, swapped or missing []

On a copy of the revision's DEF with one accumulator macro moved by one
site it fails:

.. code-block:: text

   FAIL macros as in the base: 23 macros of .../kinkajou/final.def, 1 moved, turned, swapped or missing
        ['u_accumulator.g_set[0].g_lane[0].g_part[1].u_bank.u_macro']

Second run
----------

``make signoff`` ran again on a clean clone of commit 7d5587b, which adds
the macro comparison to ``make eco-check``. It exited 0 with the same
verdicts (29 and 30 checks passed) and the same figures, and eco-check
printed:

.. code-block:: text

   PASS macros as in the base: 23 macros of build/kinkajou/final.def, 0 moved, turned, swapped or missing []

Release 1.0 is commit 7d5587b. A tag does not travel with a clone, so the
release is named by its commit alone.

CI ran beside the first run on a clean clone of the same commit with an empty HOME:
11 passed, 0 failed, in 26 minutes 22 seconds.
