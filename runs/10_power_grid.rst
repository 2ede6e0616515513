Power grid rework
=================

The first whole sign-off (runs/09_signoff.rst) measured 182.6% of static
drop on VDD and 204.4% on VSS. This record covers the cause, the new grid
and the runs that judged it.

Cause
-----

The old grid had M1 and M2 rails, M5 and M6 straps at 10.8 um, and an M8
and M9 mesh at 30 um. M6 and M8 both run east to west, so the mesh could
land only on the core grid's M5 straps, through stacked V5 to V7 vias. The
routed base held five M8 straps a rail and 50 such stacks on VDD. Over the
accumulator row the core grid's M5 straps give way to the memory grid's,
which joined only M4 and M6, so no stack landed there. The twelve
accumulator memories (183 mA a rail of the 408 mA total) reached M9 through
M6 straps running to the channels, down the channel M5 straps and into the
M8 strap near y = 96 um. The sign-off voltage file showed the whole band
above y = 120 um at negative voltages. The stacks also made the M6 pads
taller than the deck's 640 nm (M6.W.2) and left V7 without M7 enclosure
(V7.M7.EN.1).

New grid
--------

The specification's Power grid section derives the new grid from the
current and the 17.5 mV budget. Every layer from M5 to M9 carries straps,
in alternating directions, so that no via passes a layer without a strap of
its own. Over each memory, M5 straps at 2.16 um cross its M4 supply
stripes and M6 straps at 2.16 um cross those, and the core grid's M7 straps
land on them. The flow now analyses the grid after the floorplan with a
current estimate (``make grid``) and fails above 17.5 mV.

Two faults of the grid generator were met. With a halo, the grids of the two
stacked ``fakeregfile_32x46`` memories of each FFT overlap, and their facing
supply stripes got no vias, so the memory grids have none. Where a core M7
strap crosses a memory grid's edge, both grids put M6 to M7 vias on the same
crossing, and the router counted 112 V6 cut-spacing faults on the first
layout. The flow removes the copies that lie inside another via.

Runs
----

The first layout on the new grid (M5 straps at 5.4 um, layout A, judged by
``--only power,ir,drc,routing,lvs,grid``) passed the grid, LVS, routing and
power checks, and the two grid DRC classes were gone. The drop was 10.1 mV
(1.44%) on VDD and 24.8 mV (3.54%) on VSS.

.. code-block:: text

   fail drop/VSS: 3.5369 % (at most 2.5), 24.8 mV at memory_clock6186 (54.27, 124.2)

The worst points were clock buffers (``BUFx12f``, about 48 uW each) at the
west end of rows that start beside a memory, 3.8 um from the nearest VSS
strap, so their current ran along the 18 nm rails. The flow's own analysis
with each instance's power from that run gave 3.75% on VSS with M5 straps at
5.4 um and 1.15% at 2.7 um, so the M5 pitch was halved.

Layout A also showed that the route stage's setup repair took the SLVT
share to 25.8% of the cells, over the specification's quarter. That repair
now swaps no threshold voltages, and the floorplan check reads the routed
layout as well.

Tracks
------

Routing resources before any routing, from the global router, on the old
and the new grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Old grid
     - New grid
     - Change
   * - M2
     - 820,308
     - 819,620
     - 0%
   * - M3
     - 1,208,554
     - 1,144,460
     - -5.3%
   * - M4
     - 911,373
     - 863,449
     - -5.3%
   * - M5
     - 1,200,031
     - 1,018,364
     - -15.1%
   * - M6
     - 925,685
     - 777,882
     - -16.0%
   * - M7
     - 1,009,098
     - 844,642
     - -16.3%

M3 and M4 lose the pads of the denser rail-to-M5 via stacks. Global routing
still closed with 32 edges over the adjusted capacity and no edge short of
tracks.

Whole sign-off on the new grid
------------------------------

The layout of commit ea524d8 (new grid with M5 straps at 2.7 um, route
stage without threshold swaps, detailed routing on M2 to M7) went through
the whole sign-off in both modes, with six threads and ``--record``, in 71
minutes.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3165 s
   PASS  routing      6 of 6 items passed, 3394 s
   PASS  drc          3 of 3 items passed, 3946 s
         note: the deck ran on 77 of the die's 384 windows; --seed draws others
         note: 89171 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  slack        36 of 36 items passed, 1278 s
   PASS  mutants      2 of 2 items passed, 4112 s
   figures: ... power_mw=286.51 period_ns=0.714 setup_slack_ns=0.035924 hold_slack_ns=0.004721 ...
   SIGNOFF PASS kinkajou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR check's worst points are the ``fakeregfile_32x46`` delay memories,
as the floorplan analysis predicted (8.3 mV on VDD and 9.7 mV on VSS
there). ``runs/ir_vss_frozen_outline.png`` and ``runs/ir_vss_new_grid.png``
are drawn by ``scripts/ir_map.py`` from the IR check's VSS voltage files of
the two runs, red at 17.5 mV and at 5 mV.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Frozen outline, d29ab53
     - New grid, ea524d8
   * - Static drop, VDD
     - 182.6% (1,278 mV)
     - 1.32% (9.2 mV)
   * - Static drop, VSS
     - 204.4% (1,431 mV)
     - 1.24% (8.7 mV)
   * - Power
     - 285.6 mW
     - 286.5 mW
   * - DRC, M6.W.2
     - 33
     - 0
   * - DRC, V7.M7.EN.1
     - 19
     - 0
   * - DRC, V0.M1.AUX.3
     - 1
     - 0
   * - Markers in rules that stock blocks break too (not judged)
     - 28,037 in 16 rules
     - 89,171 in 15 rules
   * - Router markers
     - 2
     - 0
   * - Global route overflow
     - 30 edges
     - 32 edges
   * - Cells after routing
     - 80,654
     - 80,454
   * - SLVT share after routing
     - 18.6%
     - 18.5%

.. list-table:: Worst slack, ps (TNS is 0 everywhere)
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +23.3
     - +35.9
     - +18.4
     - +15.9
   * - func TT
     - +169.4
     - +181.0
     - +12.7
     - +10.2
   * - func FF
     - +213.7
     - +224.3
     - +7.3
     - +4.7
   * - shift SS
     - +523.0
     - +525.9
     - +18.4
     - +15.9
   * - shift TT
     - +580.2
     - +581.7
     - +12.7
     - +10.2
   * - shift FF
     - +612.1
     - +613.1
     - +7.3
     - +4.7

Setup gained 12.6 ps from the route stage's 20 ps setup margin. Hold at the
fast corner lost 2.6 ps, on scan shift paths (a register's QN into the
next register's SI), which are timed in both modes. Detailed routing on M2
to M7 alone gave +4.9 ps on the old grid (router markers record), so the
loss comes with the route over M2, whose wires to the pins are shorter. The
route stage aims 5 ps of hold margin on the global route. This is a loss of
margin against the earlier layout, not a failure. Raising the route stage's
hold margin goes with the next rebuild of the base.

The stock-class marker count rose with the denser M5 straps and via
stacks. These rules are not judged, since stock blocks break them too.
Which of the 384 windows the deck ran on is drawn by sign-off; the other
307 windows were not checked in this run.
