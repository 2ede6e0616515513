Clipped-snapshot change on the routed base
==========================================

``make eco`` resynthesized the patched RTL with the base's synthesis
script and patched the routed base of commit d29ab53 with it. The patch
script simulates both netlists on the same random register, port and
macro values, finds 416 register, macro and port inputs whose function
changed and 22 new registers, keeps a base gate where all its loads
want one new function from a gate of the same kind, and copies the rest
of the new cones from the resynthesized netlist. The layout stage then
placed the new cells with every unchanged cell locked, hung the new
flops on the nearest clock leaf of their own branch, stitched them into
the nearest chain of their clock, repaired timing and routed
incrementally.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (22 flops, 130 gates, 19 by repair)
     - 171 (limit 200)
   * - Cells removed
     - 31
   * - Cells resized (threshold swaps and upsizing by repair)
     - 257
   * - Cells moved
     - 31 (limit 1,000)
   * - Nets rerouted
     - 979

.. list-table:: Slack in func mode on extracted wires, ps
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - Setup, slow corner
     - +8.3
     - +8.3
   * - Setup, fast corner
     - +216.4
     - +214.1
   * - Hold, slow corner
     - +17.7
     - +15.8
   * - Hold, fast corner
     - +6.7
     - +5.8

The new flops took these leaves and chains (chains counted from 0):

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock leaf
     - Chain
   * - ``u_capture.beat_clip``
     - ``clknet_leaf_12__016023_`` (input gate)
     - 13
   * - ``u_capture.clip_count[4:0]``
     - ``clknet_leaf_34_core_clk``, ``clknet_leaf_41_core_clk``
     - 13
   * - ``u_ring_stop.u_cfg_receiver.cfg_threshold[3:0]``
     - ``clknet_leaf_32_core_clk``, ``clknet_leaf_39_core_clk``
     - 13, 14
   * - ``u_ring_stop.u_cfg_sender.cfg_hold_threshold[3:0]``
     - ``clknet_leaf_1_ring_clk``, ``clknet_leaf_2_ring_clk``
     - 16
   * - ``u_ring_stop.u_regs.config_threshold[3:0]``, ``reject_sticky``
     - ``clknet_leaf_0__016010_`` to ``clknet_leaf_2__016010_`` (register gate)
     - 16
   * - ``u_ring_stop.u_status_sender.reject_pending``, ``status_hold_period``, ``status_hold_reject``
     - ``clknet_leaf_34``, ``36`` and ``42_core_clk``
     - 13, 14

Chain lengths went from 16 x 841 and 385 to 841 in chains 0 to 12 and
15, 851, 844 and 394 in chains 13, 14 and 16. The chain count stays 17.

Sign-off of the ECO configuration (``--only frozen,equiv``)::

    PASS  frozen       9 of 9 items passed, 282 s
            note: clock_tree: frozen.except allows 22 changes
    FAIL  equiv        5 of 6 items passed, 318 s
            fail registers: 11 of 13863 registers' next states differ from the synthesised netlist:
            u_capture.slot_mark[0], u_capture.slot_mark[3], u_capture.slot_mark[5],
            u_capture.slot_mark[6], u_ring_stop.u_node.ring_out_data[24] and 6 more

The others are ``ring_out_data[25:27]``, ``ring_out_data[3]``,
``u_regs.overrun_sticky`` and ``u_regs.reject_sticky``.

Causes and fixes
----------------

Repair. With the stock repair a round added 632 buffers, removed 150
and resized 3,801 cells, because the layout tool's repair also moves cells
and removes buffers across the whole die. Holding every cell outside the
change (new cells, cells on edited nets and the logic those nets feed up
to the next registers) dont_touch, and running setup repair without cell
moves, buffer removal, cloning, remapping or downsizing, brought it to 9
buffers, 10 hold buffers and 287 resizes.

Shared repair buffers. The base's repair had rebuffered the status
word's load enable with inverters, and one buffer often served loads that
the change parts. The patch script now passes the wanted function
through buffers and, inverted, through inverters, lets a net follow
the majority of its loads and rewires the rest, and drives a net of
more than two loads from the new logic through one buffer in place of
moving its loads. Without this the first round hung 208 multiplexer
selects on one new gate (-1,211 ps at global route).

Constraints. The SDC binds its held-data exceptions to the cells that
exist when it is read, so the new ``status_hold_period`` and
``status_hold_reject`` flops were timed against the ring clock at a
common period (-752 ps). The stage reads the SDC again after the patch.

Incremental route. In the layout tool the detailed router loads every
sound wire and routes only nets that lack one, so each net whose pins
change must lose its wire inside the incremental global route window,
as the edits are made. DRT-1231 did not occur. The route still does not
close: the router works three rounds on about 700 markers (600 of them
M4 spacing) and its final check then reports 3,571 markers, 2,719 M1
spacing and 791 M1 corner spacing spread over the whole die between
clock or signal wires and cell pins, and three opens. A fresh check of
the base database gives its 2 markers, so the markers come from this
route. A full reroute of the patched database from a new global route
still had 1,366 markers (M4 spacing) after eight minutes and was
stopped.

Equivalence. The patch script matches nets by random simulation, and
conditions that few random values reach (an address decode with a write
enable, the last beat of a snapshot) can match wrongly. The script's
own check of the patched netlist passes at all 17,668 inputs, yet the
equivalence check finds 11 registers that differ. With patterns biased
per block and 8,192 of them, 4 of the 11 show in simulation. A proof of
each reused net, or a copy of every changed cone without reuse, is
needed before this revision can pass.

Not run
-------

``make equivalence`` and ``make scan-sim`` on the ECO netlist
(``make eco-equivalence``, ``make eco-scan-sim``) were not run, since the
sign-off equivalence already fails. The bench, gate simulation and the
other groups of the ECO configuration were not run.
