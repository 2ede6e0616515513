Clipped-snapshot change on the routed base
==========================================

``make eco`` resynthesized the patched RTL with the base's synthesis
script and patched the signed-off base (layout of commit ea524d8) with
it. The patch script simulates both netlists on the same random register,
port and macro values and finds 416 register, macro and port inputs whose
function changed and 22 new registers. It keeps a base gate where all its
loads want one new function from a gate of the same kind, copies the rest
of the new cones from the resynthesized netlist, and proves every reused
net and every changed endpoint equal to the new netlist with a SAT solver
(1,235 proofs). The layout stage then gave the two ``snap_clip`` inputs,
which the base leaves unread, a port buffer each, placed the new cells
with every unchanged cell locked, hung the new flops on the nearest clock
leaf of their own branch, stitched them into the nearest chain of their
clock, repaired timing within the change and routed incrementally on M2
to M7.

.. code-block:: text

   eco: 416 endpoints change, 22 registers are new, 0 are gone
   eco: 438 changed or new endpoints proved equal, 1235 proofs in all
   eco: port buffer on snap_clip[0]
   eco: port buffer on snap_clip[1]
   eco: hold buffer before u_ring_stop.u_regs.reject_sticky$_DFFE_PP_/SI, slack 9.9 ps
   eco: hold buffer before u_ring_stop.u_status_sender.status_hold_reject$_DFFE_PP_/SI, slack 7.2 ps
   eco: route 1 leaves 0 violations
   eco: cells added 179, removed 31, resized 223, moved 11
   eco: nets rerouted 955

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (22 flops, 2 port buffers, 2 hold buffers, gates and repair)
     - 179 (limit 200)
   * - Cells removed
     - 31
   * - Cells resized (repair)
     - 223
   * - Cells moved
     - 11 (limit 1,000)
   * - Nets rerouted
     - 955
   * - Router violations after the incremental route
     - 0

The new flops took these clock leaves and chains (chains counted from 0):

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock leaf
     - Chain
   * - ``u_capture.beat_clip``
     - ``clknet_leaf_12__016023_`` (capture's gated branch)
     - 10
   * - ``u_capture.clip_count[4:0]``
     - ``clknet_leaf_18_core_clk``
     - 10
   * - ``u_ring_stop.u_cfg_receiver.cfg_threshold[3:0]``
     - ``clknet_leaf_18_core_clk``
     - 11
   * - ``u_ring_stop.u_cfg_sender.cfg_hold_threshold[3:0]``
     - ``clknet_leaf_4_ring_clk``, ``clknet_leaf_5_ring_clk``
     - 16
   * - ``u_ring_stop.u_regs.config_threshold[3:0]``, ``reject_sticky``
     - ``clknet_leaf_1__016010_``, ``clknet_leaf_6__016010_`` (register gate)
     - 16
   * - ``u_ring_stop.u_status_sender.reject_pending``
     - ``clknet_leaf_18_core_clk``
     - 12
   * - ``u_ring_stop.u_status_sender.status_hold_period``
     - ``clknet_leaf_23_core_clk``
     - 14
   * - ``u_ring_stop.u_status_sender.status_hold_reject``
     - ``clknet_leaf_29_core_clk``
     - 15

Chain lengths went from 16 x 841 and 385 to 841 in chains 0 to 9 and 13,
847, 845, 842, 842 and 842 in chains 10, 11, 12, 14 and 15, and 394 in
chain 16. The chain count stays 17, and the scan shift simulation passes
through every chain of the ECO netlist.

Causes and fixes
----------------

Repair. With the stock repair a round added 632 buffers, removed 150 and
resized 3,801 cells, because the layout tool's repair also moves cells and
removes buffers across the whole die. Every cell outside the change (new
cells, cells on edited nets and the logic those nets feed up to the next
registers) is dont_touch while repair runs, and setup repair runs without
cell moves, buffer removal, cloning, remapping or downsizing.

Shared repair buffers. The base's repair had rebuffered the status word's
load enable with inverters, and one buffer often served loads that the
change parts. The patch script passes the wanted function through buffers
and, inverted, through inverters, lets a net follow the majority of its
loads and rewires the rest, and drives a net of more than two loads from
the new logic through one buffer. Without this the first round hung 208
multiplexer selects on one new gate.

Constraints. The SDC binds its held-data exceptions to the cells that
exist when it is read, so the new ``status_hold_period`` and
``status_hold_reject`` flops were timed against the ring clock at a common
period. The stage reads the SDC again after the patch.

Routing. With M1 as a routing layer, the incremental route on the patched
base left 3,571 router markers. On M2 to M7, as the route stage now routes
(router markers record), it closes in one round with none.

First ECO sign-off. The first whole ECO sign-off on this base was stopped
after these failures, each then fixed at its cause:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 58 of 88694 loaded nets have no or partial parasitics (unrouted or open?): _000004_, _000201_, ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: snap_clip[0], snap_clip[1]
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001064 ns (at least 0), u_capture.clip_count[3]$_DFFE_PP_/QN to u_capture.beat_clip$_DFF_P_/SI

The database names a register read from the netlist with its brackets
escaped, and the DEF keeps them so. The new registers had been created with
bare brackets, and the parasitics of 45 of the 58 nets, all on new
registers, could not be matched to their pins. New registers are now named
as the database writes the base's. The ``snap_clip`` ports got port
buffers, as every other input has. The hold repair pads only ends that
miss, and the short stitch between two new flops had lost its few
picoseconds in detailed routing; the new registers' own D and SI inputs
now get a 10 ps margin of their own, which put two buffers in. With these
fixes sign-off's parasitics, electrical and slack checks pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.714 setup_slack_ns=0.035924 hold_slack_ns=0.005787

The project's own checks on the ECO layout:

.. code-block:: text

   make eco-equivalence   equivalent to the patched RTL with scan_en held at 0, no difference
                          (the tool's summary lines are in tools/README.rst, section Equivalence)
   make eco-scan-sim      scan shift: all 17 chains passed
   make eco-check         PASS scan chains: 16 core and 1 ring chain, 13863 of 13863 flops, lengths 394 to 847
                          0 failed
