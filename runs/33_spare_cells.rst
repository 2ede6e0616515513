Spare cells in the base
=======================

The base now carries spare cells for a later metal-only change. The mix is
sized from the clipped-snapshot patch of release 1.2 (db930dd) and from where
that release's patched layout placed its cells. ``scripts/spare_mix.py``
reads that patch and layout and writes ``flow/spare_mix.tcl``; the placement
stage reads the table (``flow/spares.tcl``).

The patch
---------

The 1.2 patch maps to 132 gates and 22 flip-flops. Its gates by function
and drive, with SLVT cells counted at their LVT twins:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Cell
     - Count
   * - INVx1
     - 38
     - AO32x1
     - 29
   * - AND2x2
     - 11
     - AO21x1
     - 10
   * - NOR2x1
     - 9
     - OA332x1
     - 8
   * - NAND2x1
     - 5
     - OA211x2, AND3x1
     - 4 each
   * - OA21x2
     - 2
     - XOR2x2, OR3x1, OR2x6, OR2x4, OR2x2, OAI22x1, OA331x1, INVx4, AOI21x1,
       AO332x1, AO221x1, AND2x6
     - 1 each

Its registers by clock branch: 12 on ungated ``core_clk`` leaves, 1 behind
the capture's input gate (``u_capture.u_input_gate.u_icg``), 4 on ungated
``ring_clk`` leaves and 5 behind the ring register gate
(``u_ring_stop.u_regs.u_gate.u_icg``).

Sites
-----

A first base anchored the three sites by unit name: beside the clip flags'
ports and the capture's slot marks, beside the accumulator's period
registers, and on the ring stop's registers. The first stepping on it read
-338 ps (stepping record): the cones of the patch want to stand 40 to 50 um
from those anchors, and a cone whose functions were split between two
sites ran across the die twice. The sites are now seeded by name and moved
by k-means onto the places where the 1.2 patched layout put the cells:

.. list-table::
   :header-rows: 1

   * - Site
     - Place (um)
     - Patch gates there
     - Patch registers there
     - What it serves
   * - ``capture``
     - 159.8, 55.2
     - 19
     - none
     - the slot marks' enables, between the capture and the clip flags
   * - ``clip_count``
     - 180.5, 89.7
     - 39
     - 10 on ``core_clk``, 1 behind the capture's input gate
     - the clip count, its threshold compare and the configuration
       receiver's threshold
   * - ``ring_stop``
     - 213.9, 113.2
     - 74
     - 2 on ``core_clk``, 4 on ``ring_clk``, 5 behind the ring register gate
     - the threshold and sticky registers, the period and reject flags of
       the status transfer, next to the accumulator's period registers

The plan names the clip count's site "beside the snapshot port". The
patch's clip count logic was placed 90 um north of the port, where its
loads in the ring stop and the capture's slot marks pull it, and the site
follows the patch. The period counter and write enables of the plan are the
accumulator's period registers and the ring stop's register write decode,
which stand 10 um apart, so the ``ring_stop`` site serves both.

Each site holds twice its own patch gates by function and drive, one of
every other gate of the patch, two each of BUFx2, BUFx4, HB1xp67, HB2xp67
and TIEHIx1, and twice its registers on their branches. Over the rest of
the core a module stands every 30 um where rows are (37 modules): INVx1,
INVx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, AO32x1, XOR2x2,
BUFx2, BUFx4, HB1xp67, HB2xp67 and one scan flip-flop on ``core_clk``. At
that pitch every placed cell has a module within about 20 um, so a later
fix adds a short wire, a few picoseconds at the slow corner, and the
modules cost 555 cells.

Insertion
---------

The spares are created after the first global placement, fixed at their
sites while the timing-driven placement runs, and legalized with the rest.
Every spare is LVT. Gate inputs are tied low through TIELOx1 cells, one for
six spares, and outputs are left open; gates, ties and their nets are
dont_touch, so the repair steps leave them as they are. The spare
flip-flops are SDFHx1, the design's scan flip-flop, with D tied, scan enable
on ``scan_en`` and the clock on their branch's net before the tree is built.
The scan stitch then chains them with the other registers of their clock,
and the tree builder and the base's hold repair treat them as any other
register. The two ``snap_clip`` inputs get BUFx4 port buffers whose outputs
are left open.

Result
------

Base laid out on the current flow (build of commit 188f9de), spares from
``make spare-map`` (``doc/spare_map.csv``, ``doc/spare_map.svg``):

.. list-table::
   :header-rows: 1

   * - Spares
     - capture
     - clip_count
     - ring_stop
     - scatter
     - all
   * - Gates (tie-high cells among them)
     - 64 (2)
     - 96 (2)
     - 166 (2)
     - 518
     - 844 (6)
   * - Flip-flops
     - 0
     - 22
     - 22
     - 37
     - 81
   * - Tie-low cells
     -
     -
     -
     -
     - 166

Flip-flops by branch: 61 on ``core_clk`` (24 at sites, 37 in the scatter),
2 behind the capture's input gate, 8 on ``ring_clk`` and 10 behind the ring
register gate, twice the patch's count on each. All 81 are in chains (17
chains of 403 to 845 flops, ``make check``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Spare-cell base
   * - Cells in the routed DEF (taps and fill aside)
     - 83,773
     - 83,542: 82,451 logic and 1,091 spares
   * - Cells in the placed DEF
     - 76,274
     - 76,348: 75,257 logic and 1,091 spares
   * - SLVT share, placed DEF
     - 15.2%
     - 14.7% (logic alone 14.9%)
   * - SLVT share, routed DEF
     - 20.9%
     - 22.4% (logic alone 22.7%)
   * - Utilization, placed and routed
     - 64.9%, 66.9%
     - 64.8%, 66.9%

The logic alone, 82,451 routed cells, is within 0.6% of the specification's
estimate of about 82,000. The spares take 1.3% of the cells and about
100 um2 of area, so utilization moved by less than 0.1 point.

The SLVT share is decided by the repair after the tree. On a first layout of
the spare-cell base, with the spares anchored by unit name, the global-route
repair missed its margin, rebuilt 3,475 cones and left 87,623 cells at
24.2% SLVT. The base with the sites above met the margin at the global
route, added 1,467 cells there and ended at 22.4%, under the 23% aim. The
two layouts differ only in where 400 spares stand, so the share moves by
about two points between neighbouring layouts, as it did in release 1.2.
