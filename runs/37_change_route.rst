Change route and its checks
===========================

Both clipped-snapshot layouts route only the nets that the change touches,
with the shared procedure in ``flow/change.tcl``: the metal-only stepping
(``make stepping``) and the all-layer change (``make eco``). The runs
below were made on a base rebuilt from this branch (``make final``, 0
router violations and 0 checker markers after the hold fix, flow slack
+14.2 ps setup at SS and +10.0 ps hold at FF).

Cause
-----

The route stopped as soon as a detailed route left 10 violations or
fewer, and after its third attempt returned whatever the count. The
stepping and the all-layer change then wrote the routed database, DEF
and netlist, and nothing reported the markers. CI ran frozen, slack and
electrical on the stepping and frozen and slack on the all-layer change,
so the routing of neither layout was judged before the whole sign-off.

To show the fault, the router was held to its first iteration and kept
from its exact solver, by a wrapper outside the repository that adds
those two options to every detailed route of the stage. Under the old
code the stepping routed three times, wrote its layout and exited 0:

.. code-block:: text

   stepping: route 1 leaves 155 violations
   stepping: route 2 leaves 155 violations
   stepping: route 3 leaves 155 violations
   stepping: cells added 22, removed 22, resized 0, moved 0
   stepping: nets rerouted 339

Sign-off's routing check under ``kinkajou_eco_1600`` failed on that DEF
with 196 markers in 12 rules, 156 of them end-of-line rules on M2 and 7
of them shorts, and found no open net:

.. code-block:: text

   FAIL  routing      4 of 17 items passed, 516 s
         fail rules/Lef58EolKeepOut/M2: 123 in .../violations.txt: _000121_ and eco_net_10 at 216.540 109.962 um, ...
         fail rules/Short/M2: 6 in .../violations.txt: _000198_ and _016981_ at 213.660 110.547 um, ...

Its report gives ``router_violations`` 196 and ``opens`` 0 of 90,398
signal nets.

Fix
---

The route now runs again until an attempt leaves no violation, and then
runs the router's checker over the whole die and counts the touched nets
that have pins to join but no wire. Any violation, marker or such net
fails the change before anything is written, as the incremental reroute
of the base already does. The settle count is gone from the settings.
The make rules of both changes delete their old database, DEF, netlist
and report before the layout runs, so that a failed change leaves none of
them behind.

The same held route on the new code:

.. code-block:: text

   stepping: route 3 leaves 155 violations
   stepping: routed, 155 violations, 155 checker markers, 0 touched nets without wire
   stepping: 155 violations, 155 checker markers and 0 open nets left, nothing written
   make: *** [tools/eco.mk:24: build/kinkajou_eco/final.def] Error 1

Make exited 2 and the build folder held no ``5_route.odb``, ``final.def``,
``final.v`` or ``eco_report.txt``. With every detailed route skipped and
its report left empty, the stepping stopped on the open nets alone:

.. code-block:: text

   stepping: routed, 0 violations, 0 checker markers, 337 touched nets without wire

CI now runs sign-off's routing check on both clipped layouts, the
stepping under ``kinkajou_eco_1600`` (key ``stepping_routing``) and the
all-layer change under ``kinkajou_eco_cells_1600`` (key
``all_layer_routing``), each beside that layout's timing run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Checker markers
     - Touched nets without wire
     - Nets rerouted
     - Exit, layout
     - Sign-off routing
   * - Stepping, held route, old code
     - 155, 155, 155
     - not run
     - not counted
     - 339
     - 0, written
     - fail, 196 markers
   * - Stepping, held route
     - 155, 155, 155
     - 155
     - 0
     - not reported
     - 2, nothing written
     - not run
   * - Stepping, route skipped
     - 0
     - 0
     - 337
     - not reported
     - 2, nothing written
     - not run
   * - Stepping
     - 0 (router iterations 69, 4, 1, 0)
     - 0
     - 0
     - 339
     - 0, written
     - pass, 6 of 6 items, 356 s
   * - All-layer change
     - 0 (router iterations 136, 10, 7, 3, 3, 0)
     - 0
     - 0
     - 418
     - 0, written
     - pass, 6 of 6 items, 367 s

The stepping's DEF and netlist are byte-identical under the old and the
new code, since its first route was clean, and so is its report: 22
added, 22 removed, 0 moved, 0 resized, flow slack +5.1 ps setup at SS and
+9.9 ps hold at FF. The all-layer change added 161 cells, removed 39,
resized 33 and moved 14, with flow slack +5.2 ps setup and +6.0 ps hold.

Frozen exceptions of the stepping
---------------------------------

Both stepping configurations exempted every spare flip-flop from
``frozen`` with the glob ``spare_*_flop_*``: 81 spares, of which the
stepping renames 22. The except lists now name those 22, taken from the
stepping's report, and ``make eco-check`` runs
``scripts/spare_exceptions.py``, which compares the base's spare
flip-flops that each configuration exempts with those that the report
shows renamed. On the old glob it failed in both configurations:

.. code-block:: text

   signoff/kinkajou_eco.toml: FAIL, 81 spare flip-flops exempt from frozen, 22 renamed;
     59 exempt but not renamed, 0 renamed but not exempt, first spare_clip_count_flop_161

With the names it passes in both, and sign-off's frozen check passes on
the stepping under ``kinkajou_eco`` and ``kinkajou_eco_1600``: 0 changes
in ``base_layers``, pins, pin order, outline, clock tree and V7 to M9, and
no listed name that matches no change.

Not checked
-----------

The whole of ``scripts/ci.sh`` was not run; its new steps ran one by one
as above. The all-layer change was not run under the old code, and its
first route was clean, so the old code would have stopped at the same
point. No whole sign-off was run. The routing check ran under the 1.6 GHz
configurations only, on layouts that both grades share.
