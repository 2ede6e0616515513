North pin groups
================

Release 1.3 packed the 138 ring pins at 0.96 um from 101.18 um, while the
clocks and resets were placed from 115.98 um and the scan group ran from
80.46 to 113.10 um. After the snap to the M5 track grid the ring port ran in
among ``scan_out[4]`` to ``scan_out[16]`` and between ``core_clk``,
``core_rst_n``, ``ring_clk`` and ``ring_rst_n``, with pins of different
groups 0.38 to 0.58 um apart. The floorplan check tested only that the
north set was complete, so it passed.

The north edge now holds the scan group west, the clocks and resets centred
on the core and the ring port at the east end at 0.384 um, over the ring
node. The specification derives the pitch and the 4.8 um gap between
groups. The floorplan check now holds the north edge to that order, that
gap and the centre of the clock group. On the release 1.3 layout, rebuilt
from cc970e2's flow with the same netlist, it fails:

.. code-block:: text

   FAIL north pin order: place 22 from the west holds ring_node_id[0], expected scan_out[4]
   FAIL north pin groups: 36 runs of groups west to east (scan, ring, scan, ring, scan, ring, ...) where 3 are due; 35 neighbours of different groups under 4.8 um apart, least 0.384 um (ring_in_data[0], scan_out[13])
   FAIL north clock centre: clocks and resets centred at 117.420 um, core middle 117.909 um
   3 failed

On the new layout, placed and routed, ``make check`` passes both DEFs:

.. code-block:: text

   PASS north pin order: scan, clocks and resets, ring, each group in order
   PASS north pin groups: scan 79.020 to 111.660, clock 116.460 to 119.340, ring 180.684 to 233.292 um; gaps 4.80, 61.34 um
   PASS north clock centre: clocks and resets centred at 117.900 um, core middle 117.909 um
   0 failed

Both layouts were built from the same synthesized netlist on four threads.
The rebuilt release 1.3 layout equals the released one in cells (83,542)
and SLVT share (22.4%). Placement took 34 s and the flow to the routed,
hold-fixed DEF under four minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 pins
     - Grouped pins
   * - Least gap between north pins of different groups
     - 0.384 um
     - 4.80 um
   * - Placed HPWL, legalized
     - 434,756 um
     - 432,809 um
   * - Placed setup, flow (slow)
     - +13.8 ps
     - +15.6 ps
   * - Ring pins to their port buffers, mean and worst
     - 13.4 and 38.0 um
     - 14.2 and 27.2 um
   * - Ring node cells in x, 5% to 95%
     - 180 to 229 um
     - 209 to 230 um
   * - core_clk latency after the tree, slow
     - 266.1 to 279.3 ps, depth 6 to 8
     - 289.1 to 300.9 ps, depth 7 to 9
   * - ring_clk latency after the tree, slow
     - 210.7 to 213.6 ps
     - 211.3 to 212.6 ps
   * - Global route overflow (M6)
     - 78 (71)
     - 100 (91)
   * - Routed wire length
     - 499,696 um
     - 496,712 um
   * - Router violations
     - 0
     - 0
   * - Setup and hold after the hold fix, flow
     - +14.2 and +10.0 ps
     - +10.6 and +10.0 ps
   * - Cells, area, SLVT
     - 83,542, 12,304 um2, 22.4%
     - 84,197, 12,379 um2, 21.7%
   * - Sign-off at 625 ps, setup and hold (slack, electrical, clocks)
     - +17.9 and +9.2 ps (release 1.3 run)
     - +13.1 and +9.5 ps, all three checks pass

The core clock pin moved by 0.48 um, so its deeper tree comes from the
different placement, which grew one more level of buffers. The ring node
now sits under the ring pins. No global-route overflow lies in the north
band east of 170 um in either layout, and the tightest area of the new
one is at (62.7, 141.4) um in the west of the accumulator row. The
clock pin ``ring_clk`` stands in the middle with the core clock, 100 um
from the ring node's registers. Its tree is as fast as before.

The metal-only stepping built on the new base (``make stepping
eco-check``) placed 22 flip-flops on spares, with no cell added, moved or
resized, and read a flow slack of +6.2 ps setup (slow) and +10.0 ps hold
(fast). Its floorplan check passes, and sign-off at 625 ps passes frozen,
slack and electrical on it (+13.1 ps setup, +9.5 ps hold).

The spare-cell map (``make spare-map``) was written again from the new
base. The sign-off figures in ``runs/signoff.csv`` stay those of release
1.3 until a release run renews them with ``--record``. The whole
sign-off, the equivalence, scan and gate-level checks and the 714 ps grade
were not run on the new layout.
