Metal-only stepping of the clipped-snapshot revision
=====================================================

``make stepping`` builds the clipped-snapshot revision on the spare-cell
base's routed database (``flow/stepping.tcl``). The patch comes from the
same resynthesis and patch tool as release 1.2's all-layer change, with the
spares left out of the base netlist and port nets never reused. On the
current base it asks for 153 cells (22 registers), 656 pin connections and
39 base gates left unused.

Each attempt below ran the whole stage: mapping, wiring, hold check,
incremental global and detailed routing of the touched nets. Slack is the
worst functional slack at 625 ps on extracted wires, from the flow's own
timing session (``stepping_slack.txt``) unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Base
     - Mapping
     - Setup, SS
     - Hold, FF
     - Routing
   * - 1
     - spares anchored by unit name
     - the cell with the most placed neighbours first, to the spare of its
       function with the least wire to them
     - -343 (global-route estimate in the stage)
     - +6.7
     - 0 violations
   * - 2
     - the same
     - ideal places solved from the patch's nets, registers first, then
       the scarcest functions, then passes that move a cell while the wire
       shrinks
     - -338.1 (sign-off: -339.6 ps, 8 endpoints)
     - +6.7
     - 0 violations
   * - 3
     - sites moved onto the patch's cones (spare cell record)
     - as attempt 2
     - -6.1
     - +9.7
     - 0 violations
   * - 4
     - the same
     - as attempt 2, then a setup search on the worst patched paths
     - +5.1 (sign-off: +17.9 ps, the base's own worst path)
     - +9.9 (sign-off +9.2 ps)
     - 0 violations, 335 nets rerouted

Attempts 1 and 2: the path that failed ran from ``u_capture.beat_clip`` on
the capture site, to an OR3x1 and an OA331x1 on the accumulator site 80 um
away (the capture site had none), and back to ``u_capture.slot_mark[*]``:
1,194 ps of arrival against 856 ps required. The clip count registers had
taken spares 40 to 66 um from their ideal places. The fix was in the base:
sites where the cones stand, each with one of every cell of the patch.

Attempt 3: the worst path, -6.1 ps, ran from ``u_capture.input_valid``
through a base NOR2x1 whose net now reached an AO332x1 spare on the clip
count site and came back to the capture site's NOR2x1 and AO21x1 before
``u_capture.slot_mark[3]``. The AO332x1 had its ideal place between the
two sites and the wire of its other inputs pulled it north.

Attempt 4 adds a search after the mapping: for the four worst patched
register inputs, each patch gate on the path tries the three free spares
of its function nearest the midpoint of its driver and load on the path;
a move stays if it gains more than 1 ps there and loses nothing on the
worst patched input, and is taken back otherwise. It made 3 moves in 68
trials (51 s), the AO332x1 among them, and took the worst patched input
from -28.6 to +18.4 ps at the global route. No register input needed a
hold spare.

.. list-table:: Attempt 4, sign-off ``--only slack,frozen`` under ``signoff/kinkajou_eco_1600.toml``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +17.9 / +147.5 / +181.4 ps
   * - Hold, func, SS / TT / FF
     - +16.4 / +13.6 / +9.2 ps
   * - cells_added, cells_removed
     - 22, 22 (the renamed spare flip-flops)
   * - cells_moved, cells_resized
     - 0, 0
   * - nets_rerouted
     - 409
   * - frozen
     - base_layers, pins, pin_order, outline, clock_tree: 0 changes;
       V7, M8, V8, M9: 0 changes

The 22 registers took spares 0 to 48 um from their ideal places
(``u_capture.beat_clip`` the farthest: it has two spares on its branch,
both on the clip count site). The stepping's report
(``build/kinkajou_eco/eco_report.txt``) lists each mapping.

The all-layer change on the same base (``make eco``) added 161 cells,
removed 39, resized 33 and moved 14, with the flow's slack +5.2 ps setup
and +6.0 ps hold after it.

The whole sign-off of the stepping at both grades is in the release 1.3
run record: SIGNOFF PASS in ``kinkajou_eco`` and ``kinkajou_eco_1600``,
with the cell goals at 22 added, 22 removed, 0 moved and 0 resized.
