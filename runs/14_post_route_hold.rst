Hold margin after routing
=========================

The whole sign-off of the base on the new grid (power grid record, layout
of commit ea524d8) passes with +4.7 ps of hold at the fast corner in
``func``, against the +7.3 ps of the frozen-outline run before the grid
rework. A block's hold inside a chip-level flat analysis can read a few
picoseconds worse than the block alone, so the margin is worth keeping.
The make signoff run of commit b14395e rebuilt the same layout from an
empty build folder: SIGNOFF PASS, 29 checks passed, with figures equal to
those of runs/signoff.csv (the same 80,454 cells, +35.9 ps setup at SS,
+4.7 ps hold at FF).

Cause
-----

The route stage repairs hold once, on global-route estimates, with a
5 ps margin. The worst ends after detailed routing are of two kinds
(sign-off ``func`` at FF, base of b14395e):

.. code-block:: text

   0.004721  u_ring_stop.u_node.word[53]$_DFF_P_/D   from ring_in_data[53]
   0.004838  u_ring_stop.u_node.word[48]$_DFF_P_/D   from ring_in_data[48]
   0.006919  u_eigen_osnr.u_difference_square.square[21]$_DFF_P_/SI
             from u_eigen_osnr.u_difference_square.square[22]$_DFF_P_/QN
   0.006967  u_spectral.prod_sxy_im[30]$_DFF_P_/SI   from u_accumulator.read_phase[6]$_DFF_P_/QN

Ring input ports straight into the ring node's word register, and scan
stitches from one flop's QN to the next one's SI with no cell between, on
two leaves of one gated branch whose arrivals differ by about 25 ps. These
paths are too short for the estimate to be right to a few picoseconds:
12 ends lay under 8 ps and 78 under 10 ps out of 30,204 hold ends.

Trials
------

Each trial rebuilt the route stage from the same clock-tree database and
was judged by sign-off's slack check (``--only slack``) at all three
corners in both modes. Setup at SS stayed within 0.5 ps of the base in
every trial.

.. list-table::
   :header-rows: 1

   * - Route stage
     - Hold buffers of the route repair
     - Placed cells
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - hold margin 5 ps (base)
     - 1,024
     - 80,454
     - +35.9
     - +4.7
   * - hold margin 10 ps
     - 1,497
     - 80,927
     - +35.5
     - +5.2
   * - hold margin 15 ps
     - not counted
     - 83,592
     - +35.4
     - +6.8
   * - hold margin 20 ps
     - not counted
     - 89,322
     - +35.5
     - +12.7
   * - margin 5 ps, then the fix on extracted wires (adopted)
     - 1,024 + 51
     - 80,505
     - +35.9
     - +8.9

A wider margin on estimates buys little: the repair pads thousands of
paths that the estimate misjudges in the safe direction, and the few
short ones that it misjudges in the other direction stay short. The
sign-off run of the 10 ps trial was stopped after its timing reports were
written, when its build folder was reused; the figures come from those
reports.

Fix
---

The route stage now ends in two more steps on the routed database, each
with its checkpoint. The first extracts the routed wires, with the cut
resistances that sign-off gives the vias, reads the extraction back for
each corner, and lists every register input whose hold slack lies under
10 ps and whose setup slack at the slow corner leaves at least 40 ps for a
buffer. The second puts a BUFx2 before each listed input, legalizes it
with every other cell locked, destroys the wires of the nets it changed
and routes them incrementally on M2 to M7, and fails if the router or the
checker leaves any violation or open. A first listing, which read the
extraction once with both corners loaded, put 190 inputs under 0 ps and
1,011 under 10 ps, far from sign-off's figures; read back for each corner
it found the 51 that sign-off also puts lowest.

.. code-block:: text

   hold pins: slow corner, worst setup 31.01 ps, worst hold 16.10 ps
   hold pins: fast corner, worst setup 224.58 ps, worst hold 6.86 ps
   hold pins: 51 register inputs under 10 ps listed, 0 left for want of setup room
   hold edits: 51 hold buffers inserted
   reroute: 0 violations in reroute_drc.rpt
   reroute: 0 violations in reroute_after.rpt

The flow's own view reads the ring port paths about 2 ps better than
sign-off does, so the margin of 10 ps lands at +8.9 ps there. Sign-off on
the fixed layout (``--only slack,parasitics,electrical`` and
``--only routing``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.714 setup_slack_ns=0.035924 hold_slack_ns=0.008877
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=4.9735e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (b14395e)
     - After (fix)
   * - Setup, func SS / TT / FF (ps)
     - +35.9 / +181.0 / +224.3
     - +35.9 / +181.2 / +224.3
   * - Hold, func SS / TT / FF (ps)
     - +15.9 / +10.2 / +4.7
     - +15.9 / +13.0 / +8.9
   * - Setup, shift SS / TT / FF (ps)
     - +525.9 / +581.7 / +613.1
     - +525.9 / +581.7 / +613.1
   * - Hold, shift SS / TT / FF (ps)
     - +15.9 / +10.2 / +4.7
     - +15.9 / +13.0 / +8.9
   * - Placed cells
     - 80,454
     - 80,505
   * - Router violations
     - 0
     - 0

The worst hold ends after the fix are ``u_ring_stop.u_node.word[13]/D``
from ``ring_in_data[13]`` (+8.9 ps) and ``u_ring_stop.u_node.ring_out_data[59]/SI``
from ``scan_in[16]`` (+9.5 ps). The whole sign-off of the fixed base, and
the clipped-snapshot change on it, are in the runs table.
