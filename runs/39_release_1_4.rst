Release 1.4 layout
==================

Release 1.4 lays the base out again with the capture fix (committed
snapshots read in place from the write bank, mid-snapshot pause record) and
the north pin groups (north pin groups record), and builds the metal-only
stepping on it with the change route that fails on router violations
(change route record). Every run below is at the flow's four threads, so it
repeats exactly; the figures are the flow's own unless a row names
sign-off.

SLVT share
----------

The first base with both changes ended at 25.3% SLVT in the routed DEF,
against the specification's 25% (aim 23%). Two layouts that each took one
change alone told them apart: the capture RTL of release 1.3 with the new
pins gave 21.7%, the new capture RTL with the old pins 25.5%. The capture
change is a few registers, but synthesis mapped the whole netlist anew
(69,838 cells against 71,060, with 439 more SLVT full adders), and the tree
stage's repair, which sizes every cell at once when it may swap threshold
voltages, swapped 17,559 cells, mostly on paths that met.

The tree stage now repairs setup without threshold swaps first, and a
second pass that changes few cells at a time swaps only what still misses
the margin, with the slack beyond the margin given back to area and power.
Setting that last option alone gave 24.8%; the few-cell pass alone left the
tree's worst path at -45.8 ps and the routed base at -1.2 ps.

.. list-table:: Base at 625 ps, new capture RTL and pins
   :header-rows: 1

   * - Tree stage repair
     - SLVT, routed
     - Cells, routed
     - Setup, flow
     - Sign-off setup / hold at 625 ps
   * - all cells at once (release 1.3)
     - 25.3%
     - 84,449
     - +9.3 ps
     - +14.1 / +8.6 ps
   * - slack given back only
     - 24.8%
     - 84,338
     - +7.9 ps
     - not run
   * - sizes and buffers, then few-cell swaps, slack given back
     - 13.2%
     - 86,968
     - +5.8 ps
     - +10.4 / +9.5 ps, power 237.5 mW

Spare mix and the stepping
--------------------------

The patch of the new RTL needs AND4, OA33, AO331, AO22 and BUF gates, which
the mix of the release 1.2 patch lacked, so the first stepping stopped with
no free spare for an AND4x1. The mix is generated again from the new patch
and its all-layer layout. The stepping then mapped the patch, but its worst
patched input, ``u_capture.slot_mark[*]``, missed setup at 625 ps. The path
runs from ``u_capture.beat_clip``, on the capture's gated input branch and
so launched later than the slot marks' clock, through the clip count's
increment and its compare with the threshold, about eight spare gates of
drive x1, and a NOR2x1 that drives all eight slot marks with a slew near
190 ps.

.. list-table:: Stepping attempts, worst setup at 625 ps on extracted wires
   :header-rows: 1

   * - Attempt
     - Base
     - Spare mix
     - Worst setup
   * - 1
     - no placement region: slot marks at 94, 70 um, 80 um west of the clip
       flags' pins
     - from the all-layer layout on that base, each site twice its own
       cells and one of every other, registers at the site nearest their
       all-layer place
     - -65.5 ps
   * - 2
     - capture's write side in the Y channel beside the port (slot marks at
       about 144, 62 um)
     - as attempt 1, from the all-layer layout on this base, which put the
       clip count registers and the compare at the ring stop
     - -142.4 ps
   * - 3
     - as attempt 2
     - registers at their unit's site
     - -137.6 ps
   * - 4
     - as attempt 2
     - every site with at least the whole patch's count of each cell
     - -138.5 ps
   * - 5
     - as attempt 2
     - the core side's threshold register with the clip count
     - -138.5 ps
   * - 6
     - as attempt 2
     - as attempt 5; the setup search also moves the worst path's gates
       together
     - -63.3 ps (sign-off -51.5 ps)
   * - 7 (delivered)
     - as attempt 2
     - as attempt 5; the setup search also puts free spare buffers before
       far loads and watches the base paths that the patch loads
     - -1.8 ps (sign-off +8.7 ps, a base path)

The setup search moved one gate of the worst path at a time to a nearer
spare and kept a move only if the worst patched input gained. From attempt
2 on the compare's four gates (OA211, AO221, OA331, AO332) stood at the
ring stop site, where the all-layer layout had built them beside the
threshold registers, and no single move shortened the chain; the stepping
put the threshold registers at the ring stop in every attempt, on the spare
nearest their ideal place. Attempt 1 kept the best result, but its base
had the write side 80 um from the port and its mix came from a layout that
later changes replaced.

In attempt 6 the search first tries to move the worst path's whole chain of
patch gates to the free spares of their functions nearest the path's ends,
and keeps the move if the worst patched input gains. A chain of eight
gates moved together (-289.8 to -196.5 ps at the global route), and 16
single moves, the largest that of the AO332 to the capture site (-194.4 to
-114.1 ps), then took the path to -95.0 ps at the global route, -63.3 ps on
the flow's extracted wires and -51.5 ps in sign-off. The path still
started at ``u_capture.beat_clip``, on one of the two spare flip-flops of
the gated input branch at the clip count site, about 60 um from the
capture site, whose clock reaches it 44 ps after the slot marks' clock; its
two slowest gates were an AO332x1 driving 14 fF and the NOR2x1 that drives
the eight slot marks (108 and 78 ps).

The AO332x1 drove, besides the NOR2 4 um away, a gate at the ring stop
96 um away, and ``u_capture.beat_clip`` drove three gates at the capture
site. A layout session that put a spare BUFx4 before the AO332's far load
and a spare BUFx2 beside the register before its three far loads, on the
same wires estimated from placement, took the slot marks from -129.4 to
-17.6 ps. Attempt 7 makes that a step of the setup search: for each net on
the worst watched path that a used spare drives or that the patch touched,
the nearest free spare buffer of each drive beside the driver takes the
loads more than 10 um away, and the best trial is kept if the worst
watched input gains at the global route. Its first run met the slot marks,
and the flow's extracted wires then read -20.6 ps on a base path,
``u_capture.write_count[1]`` to ``u_capture.read_pair[1]``, which
sign-off had read at -3.1 ps under the slot marks in attempt 6: the patch
hangs four spare gates 15 to 21 um away on each of two nets of that path,
and the search watched only the patched register inputs. It now also
watches the data inputs that the base drivers of the touched nets feed
(853 inputs with the 61 patched). Four spare buffers were kept, on the
AO332's output, the register's output and the two base nets; the worst
watched input went from -293.1 to +0.9 ps at the global route, -1.8 ps on
the flow's extracted wires, the base's own figure there. Sign-off's
frozen, slack, electrical and routing checks under ``kinkajou_eco_1600``
then passed: setup +8.7 ps and hold +8.4 ps at 625 ps, both on base paths,
and the pending row of the miss was removed. ``make eco-check``,
``eco-equivalence`` and ``eco-scan-sim`` passed on it. The delivered base
is that of attempts 2 to 7.

Not tried, and no longer needed: spares of higher drive for the slot
marks' fan-out, and a clip compare registered one beat ahead in the patch.

All-layer change on the delivered base
--------------------------------------

CI built the all-layer change on the delivered base for the first time
(commit 483e280), and sign-off's slack on it under
``kinkajou_eco_cells_1600`` failed hold at FF in both modes by 0.44 ps, on
the scan stitch from the new register ``u_capture.clip_count[1]`` into the
base register ``u_spectral.g_lane[1].xi_yr[23]``. The change gave its hold
margin of 10 ps only to the new registers' own inputs, and the global
route read this stitch at +11.0 ps, where the routed wires gave -0.3 ps.

The change now holds every register input that it feeds to the margin
before routing (974 inputs, three buffers), and after its route the base
flow's routed hold fix runs on it: the inputs under 10 ps on extracted
wires get a buffer each and an incremental reroute (seven inputs, seven
buffers, no router violation). The flow then read a worst hold of +10.0 ps
at FF and setup of +4.5 ps at SS, and sign-off's frozen, slack and routing
under ``kinkajou_eco_cells_1600`` passed: setup +8.7 ps, hold +8.4 ps, the
base's own worst paths. The stepping's hold repair likewise takes the scan
inputs on the nets that the patch touches; none is under the margin, and
the stepping's DEF is unchanged, byte for byte.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 54f14f9 in the working
tree, whose build folder held the base and stepping of the same commit. It
signed off the base under both grades, ran the base's own checks, rebuilt
the stepping and its views, and was stopped for time before its two
clipped-snapshot runs. Those two ran beside it with ``signoff run
... --record`` on a copy of the same commit and build; the stepping DEFs of
the two folders are byte-identical. ``runs/signoff.csv`` holds the four
runs' rows.

.. code-block:: text

   SIGNOFF PASS kinkajou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  slack        35 of 36 items passed, 1261 s
           fail setup/func/SS: -0.051478 ns (at least 0), u_capture.beat_clip$_DFF_P_/QN to
           u_capture.slot_mark[7]$_DFFE_PP_/D; 9 of 30153 endpoints miss, by 0.3592 ns in all [open: ...]
   SIGNOFF OPEN kinkajou_eco_1600 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (release 1.3 in brackets)
   :header-rows: 1

   * - Figure
     - Base, 714 ps
     - Base, 625 ps
     - Stepping, 714 ps
     - Stepping, 625 ps
   * - Setup, SS
     - +95.1 [+106.9]
     - +8.7 [+17.9]
     - +37.5 [+106.9]
     - -51.5 [+17.9]
   * - Hold, FF
     - +8.4 [+9.2]
     - +8.4
     - +8.4 [+9.2]
     - +8.4
   * - Power
     - 218.8 mW [218.2]
     - 237.9 mW [237.4]
     - 214.7 mW [213.9]
     - 233.2 mW [232.3]
   * - IR drop, VDD
     - 1.22%
     - 1.35%
     - 1.19%
     - 1.32%
   * - Mutants, control
     - 27 of 30, 85%
     - 27 of 30, 85%
     - 27 of 30, 90%
     - 27 of 30, 90%

The base meets every limit at both grades and misses the 625 ps aim of
+10 ps by 1.3 ps. The stepping meets setup at 714 ps with 37.5 ps and
misses it at 625 ps, as listed. That stepping was attempt 6; the release run
(release 1.4 run record) signed off the delivered stepping of attempt 7
in all four configurations.
