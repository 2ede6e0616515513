Release 1.1 run
===============

``make signoff`` ran on a clean clone of commit 57a9737 with an empty build
folder (build/ a link to an empty cache folder). It rebuilt the base from
the RTL to GDS with its views, ran the whole sign-off and the project's own
checks on it, then built the clipped-snapshot layout on the base's routed
database with its views and ran that revision's whole sign-off and own
checks. The run took 65 minutes on 15 cores and exited 0. Release 1.1 is
that commit.

.. code-block:: text

   SIGNOFF PASS kinkajou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kinkajou_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, in the order the run made them:

.. code-block:: text

   make check            0 failed (placed DEF), 0 failed (routed DEF)
   make grid             VDD worst drop 8.3 mV (1.19%, limit 17.5 mV): pass
                         VSS worst drop 9.7 mV (1.39%, limit 17.5 mV): pass
   make equivalence      the proof passes: netlist equal to the RTL (exit 0)
   make scan-sim         scan shift: all 17 chains passed
   make xprop-sim        four-state run to 5981234 ps: 16 snapshots, 128 result beats,
                         1 frames, 0 of 9068 samples unknown
   make eco-bench        BENCH PASS in thresholds, stuck, sticky and base
   make gate-count       gate count: all 4 units PASS
   make eco-check        PASS macros as in the base: 23 macros, 0 moved, turned, swapped
                         or missing; 0 failed
   make eco-equivalence  the proof passes: netlist equal to the patched RTL (exit 0)
   make eco-scan-sim     scan shift: all 17 chains passed

The grid analysis still loads the memories with their power before the
gates, so it bounds the gated design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Clipped-snapshot 1.1
     - Base 1.0
     - Clipped-snapshot 1.0
   * - Power at the workload
     - 215.4 mW
     - 211.3 mW
     - 286.5 mW
     - 285.0 mW
   * - Setup, worst (SS, func)
     - +33.9 ps
     - +37.2 ps
     - +35.9 ps
     - +35.9 ps
   * - Hold, worst (FF)
     - +9.3 ps
     - +6.6 ps
     - +8.9 ps
     - +8.8 ps
   * - Shift setup, worst (SS)
     - +524.1 ps
     - +202.0 ps
     - +525.9 ps
     - +265.4 ps
   * - Placed cells, cell area
     - 79,024, 11,777 um2
     - 79,150, 11,796 um2
     - 80,505, 11,905 um2
     - 80,653, 11,924 um2
   * - Cells added and moved by the change
     -
     - 176 and 21
     -
     - 179 and 11
   * - IR drop, worst rail
     - 1.22% (VDD)
     - 1.19% (VDD)
     - 1.32% (VDD)
     - 1.32% (VDD)
   * - DRC markers outside the stock rules (stock markers)
     - 0 (89,954)
     - 0 (90,129)
     - 0 (89,171)
     - 0 (89,361)
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Every figure equals the one recorded in runs/signoff.csv by the runs with
``--record`` on the same layouts, so the record check passed in both. Both
power figures are under the goal of 240 mW in the revisions' sign-off
configurations. The DRC deck ran on 77 of the die's 384 windows, as in
every run. The shift setup of the clipped-snapshot revision fell from +265.4 to
+202.0 ps, still far clear of the 10 ns shift period's needs.

Views against sign-off
----------------------

The view check now fails on any unconstrained endpoint outside its list,
which holds the four reset synchronizers' first stages in ``func``. Its
worst slacks beside sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Base, views
     - Base, sign-off
     - Clipped, views
     - Clipped, sign-off
   * - func, slow, setup
     - +28.9
     - +33.9
     - +31.3
     - +37.2
   * - func, fast, hold
     - +10.0
     - +9.3
     - +8.0
     - +6.6
   * - shift, slow, setup
     - +523.4
     - +524.1
     - +188.4
     - +202.0
   * - shift, fast, hold
     - +10.0
     - +9.3
     - +8.0
     - +6.6

The views read setup 5 to 6 ps more pessimistic than sign-off in ``func``
and hold 0.7 to 1.4 ps more optimistic at the fast corner, as in release
1.0. Chip-level hold closed on the views should keep that much in hand.

CI
--

``.ci/run`` on a clean clone of 577a7d9, with an empty HOME, passed all 12
steps in 29 minutes, the memory clock gate count among them. The one commit
after it up to the release changes documents, run records and a comment in
the flow settings.

Release 1.0 rebuilt
-------------------

``make signoff`` also ran on a clean checkout of release 1.0's commit
7d5587b with an empty build folder, after the release 1.1 run. The base
came out as release 1.0 did, with SIGNOFF PASS (29 checks) and the figures
of its own runs/signoff.csv, which the record check compared:

.. code-block:: text

   figures: ... power_mw=286.52 ... setup_slack_ns=0.035924 hold_slack_ns=0.008877 ...
   SIGNOFF PASS kinkajou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clipped-snapshot revision also ended with SIGNOFF PASS (30 checks), and
every own check of both revisions passed; the run exited 0 after 78 minutes.
Release 1.0 therefore still builds from its commit.
