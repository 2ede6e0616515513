Router markers on M1 and the incremental reroute
================================================

The frozen-outline layout (commit d29ab53) kept two router markers and
one DRC marker, all in the standard-cell area and all on M1. The route
stage had the detailed router use M1 as a routing layer, while global
routing ran on M2 to M7.

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_072924_
           bbox = (177.6420, 128.9540) - (177.6590, 128.9610) on Layer M1
   violation type: Corner Spacing
           srcs: net:_070172_
           bbox = (206.1540, 97.6340) - (206.1710, 97.6410) on Layer M1
   fail rule/V0.M1.AUX.3: 1 ... at (83.60, 112.72)

Causes
------

Both corner-spacing markers sit on pin B2 of an AOI221x1 (one LVT, one
SLVT), each placed flipped (MX). B2 is a vertical M1 bar with an
18 nm horizontal stub running 77 nm to the west at the middle of the
row, and a short stub at the bar's top. A row is 270 nm, or 7.5 M2
pitches, so in every other row the M2 tracks fall halfway between the
stub's centre and the next track. The router put the access via on the
stub's west end at the M2 track 18 nm off its centre. The via's M1 pad
(18 x 22 nm) then stuck out 20 nm beyond the stub, and its corner came
within 17 x 7 nm of the corner of the pin's own upper stub, under the
18 nm corner spacing of M1. Both shapes belong to the same net, and the
rule counts them all the same.

The V0 marker sits on pin B of an OR2x2 (_082218_, flipped), net
_025182_. The router used the pin as a jog between two M2 tracks: it
came down on one track, ran 54 nm of vertical M1 across the east end of
the pin's horizontal stub and went up again on the next track. The cell's
V0 at that end was then covered by a cross of M1. The deck wants every
V0 flush with its M1 on two opposite sides, and the cross left it flush
on none.

All three come from router metal on M1 outside the cells' pin shapes.
On the base layout that metal was common, so the markers were the few
places where it happened to break a rule:

.. list-table::
   :header-rows: 1

   * - Router metal on M1
     - Base (bottom layer M1)
     - M1 with vias kept in pins
     - Bottom layer M2
   * - M1 wire segments
     - 17,938
     - 1,389
     - 0
   * - V1 vias whose M1 pad leaves the pin shape
     - 36,584 of 236,719
     - 2,569 of 234,641
     - 0 of 243,766

Fix
---

Detailed routing now runs on the global route's layers, M2 to M7. The
router reaches the pins with V1 vias that lie inside the pin shapes and
lays no M1 wire, as the kit's M1 is meant to be used. Neither class can
form then, wherever placement puts these cells. Keeping vias inside M1
pins alone, with M1 still a routing layer, left M1 metal outside pins at
2,569 places. Added to the M2 bottom layer, that option changed nothing
(the same DEF), so it is left out.

A second placement, drawn with another seed of global placement in a
trial run, routed with no violation and again no M1 metal outside pins
(0 of 240,720 vias). With M1 as the bottom layer that placement also
routed without router violations, but with 35,209 M1 wire segments and
35,867 V1 pads outside pin shapes, where the V0 rule, which the router
does not check, can still fail.

The flow was run from placement on the frozen floorplan (placement and
clock tree came out identical to the base) with only this change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (d29ab53)
     - Bottom layer M2
   * - Router violations
     - 2
     - 0
   * - Markers of the router's own checker
     - 2
     - 0
   * - Detailed route time, 4 threads
     - 480 s
     - 97 s
   * - Wire length, vias
     - 485,611 um, 721,777
     - 486,575 um, 734,843
   * - Setup at the slow corner (flow)
     - +14.3 ps
     - +14.8 ps
   * - Hold, both corners (flow)
     - +6.7 ps
     - +4.0 ps
   * - Global route overflow
     - 30 edges
     - 30 edges
   * - Setup at SS, func (sign-off)
     - +23.3 ps
     - +20.8 ps
   * - Hold at FF (sign-off)
     - +7.3 ps
     - +4.9 ps

Sign-off's routing, slack and DRC checks on the new layout:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 808 s
         fail pending/*: nothing fails under the pending row kinkajou:routing:*: remove the row
   PASS  slack        36 of 36 items passed, 1496 s
   FAIL  drc          3 of 6 items passed, 3390 s
         fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row kinkajou:drc:rule/V0.M1.AUX.3: remove the row
         fail rule/M6.W.2: 34 of 'Max. vertical width of M6 : 640nm' ...
         fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Both pending rows for the markers are removed. The deck ran on 77 of the
die's 384 windows, one of which holds the old V0 marker's place. The
M6.W.2 and V7.M7.EN.1 markers belong to the power grid and stay listed.
Hold at the fast corner lost 2.4 ps with the new wiring and still
passes.

Incremental reroute
-------------------

The repair stage of the route repair record is replaced by a reroute
stage (``flow/reroute.tcl``, ``make reroute``). It reads the routed
database and reroutes the nets named in ``REROUTE_NETS``, the nets at
markers of the checker, and every net whose pins an edit script
(``REROUTE_EDITS``) changed or moved. Its steps are: remove the fillers,
start the incremental global route, the edits, legalize with every
unchanged cell locked, destroy the wires of the nets above, end the
incremental global route, detailed route on the route stage's layers,
fill, connect the supplies. It fails and writes nothing if the router's
report (which holds the opens) or the checker shows anything.

On a copy of the base, the wires of eight nets were destroyed and
rerouted: the three marker nets, a clock leaf net with 19 pins, two
nets into accumulator macro pins, a 4-pin and a 2-pin net. The stage
found the two markers, rerouted the eight nets in 52 s, and left no
violation, no open and no M1 metal outside pins on those nets. Slack
stayed at +14.3 ps setup and +6.7 ps hold. On the new layout, an edit
script that put two buffers into nets and resized one inverter to
INVx3 gave six nets to reroute, and the stage closed with no violation
or open in 47 s.

The steps were tried one at a time on the same copies:

.. list-table::
   :header-rows: 1

   * - Change to the recipe
     - Eight nets rerouted
     - Two buffers and a resize
   * - None
     - clean, 15 s
     - clean, 40 s
   * - Detailed route with M1 as the bottom layer
     - 255 spacing faults found on M4 at the accumulator macros' pins,
       a restart on the whole die, 7 opens
     - 253 faults on M4, a restart, 5 opens
   * - No incremental global route
     - clean
     - clean after 7 router passes
   * - No legalization
     - clean
     - overlapping and off-site cells, 42 router violations, placement
       check fails
   * - Fillers kept
     - clean
     - legalization finds no site for the buffers and stops

The bottom routing layer decides the reroute. With M1, the router on a
loaded layout counts some 250 M4 spacing faults at the accumulator
macros' pin edges (faults that its check of the finished route does not
report), restarts on the whole die and leaves the destroyed nets open at
their pins. This is the failure of the route repair record, reproduced
on both the base and the new layout. With M2 it finds none. Removing the fillers and legalizing matter as
soon as cells are added or resized, and the incremental global route
gives new nets their guides, so the router needs one pass. With every
unchanged cell locked, one buffer was placed 9.9 um from its net since
no nearer site was free, so an ECO must check its timing after the
route.

The stage's check was seen to fail: with the route layers set to M1-M7
on the copy of the base, the router reported 7 opens that the checker
did not see, and the stage stopped without writing.

Not checked
-----------

On the new layout sign-off's placement, macros, grid, electrical and
constrained checks passed (antenna has no rules in this kit). LVS was
not run on it.
The reroute stage's results were judged by the router's report, its checker and the
layout tool's wiring check, not by sign-off. A removed cell is covered
only through the nets that lose its pins, and no edit script with
removed cells was tried.
