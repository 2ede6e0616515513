=================
Integration notes
=================

Kinkajou-OPM is delivered as one hard block, ``kinkajou``, for the chip
team's floorplan. The chip places it twice, once per optical carrier. Both
copies use the same views, and nothing inside the block depends on which
copy it is. Each copy is one stop on the register ring.

The block comes in two revisions with the same outline, pins, macros, power
grid and clock tree. The base revision ignores the snapshot port's clip
flags. The clipped-snapshot revision rejects snapshots with too many clipped
beats, which changes two register fields and nothing else at the ports.

Each revision serves two speed grades, 1.4 GHz and 1.6 GHz, with one layout
and one set of views. The grade is set by the chip's core clock and selects
the port budgets and the functional constraints that the chip times the
block with.

Copies and ring
===============

``ring_node_id`` is the only difference between the copies. It is tied to a
constant at chip level, a different value for each copy, and must never
change while the ring runs. The node answers requests whose node field
equals that value and forwards every other word unchanged, two ``ring_clk``
cycles after it arrives. The word format and register map are in the
interface document.

A ring reset of one copy drops every word passing through that stop while
the reset lasts, including words for other stops. Ring traffic must
therefore be held off, or the whole ring reset together, while any stop is in
ring reset. The first word handled is one sampled at the 4th ``ring_clk``
edge after ``ring_rst_n`` rises.

Registers of the two revisions
==============================

The register map is the interface document's (Registers). The revisions
differ in two fields, which the base reserves.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Field
     - Base revision
     - Clipped-snapshot revision
   * - CONFIG[27:24]
     - reserved, reads 0, writes ignored. Software writes 0
     - clip threshold, RW, reset 0. A snapshot with more beats flagged
       (``snap_clip`` bit 0 or 1) than the threshold is not accumulated and
       does not count toward the averaging period
   * - STATUS[3]
     - reserved, reads 0
     - REJECT, sticky, cleared by writing 1 (W1C). Set when a snapshot is
       rejected

In the clipped-snapshot revision the reset threshold of 0 rejects every
snapshot that has a flagged beat. Software written for the base, which
writes 0 to the field, therefore gets rejection at the strictest setting on
the new revision. A threshold of 15 accepts every snapshot except one with
all 16 beats flagged, and no value accepts every snapshot. The chip drives
``snap_clip`` in both revisions (the base leaves it unread), so one chip
netlist serves both.

Speed grades
============

The 1.6 GHz grade serves a 204.8 GS/s ADC and the 1.4 GHz grade a
179.2 GS/s ADC, both at 128 samples a ``core_clk`` cycle. The RTL and every
cycle count are the same in both grades, so each latency in ``core_clk``
cycles scales with the period, and the bounds in ``ring_clk`` periods do not
change.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Figure
     - Cycles
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - Sustained interval between snapshots at the port
     - 128 ``core_clk``
     - 91.4 ns (10.9 million a second)
     - 80.0 ns (12.5 million a second)
   * - Shortest averaging period (k = 4)
     - 2,048 ``core_clk``
     - 1.46 us
     - 1.28 us
   * - First beat of a frame after the ``snap_last`` handshake of its
       period's last snapshot, at most
     - 2,048 ``core_clk``
     - 1.46 us
     - 1.28 us
   * - Frame read-out, at least
     - 256 ``core_clk``
     - 183 ns
     - 160 ns
   * - CONFIG value in the core after the response of its write, and REJECT
       after the rejected snapshot's ``snap_last`` handshake, at most
     - 16 ``ring_clk``
     - 128 ns
     - 128 ns

The frame bound holds with ``res_ready`` high and no frame waiting. The
interface document (Result port, Registers) defines each bound.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - 1.4 GHz grade
     - 1.6 GHz grade
     - Notes
   * - ``core_clk``
     - 1.4 GHz (714 ps)
     - 1.6 GHz (625 ps)
     - the clock of the DSP data path that drives the snapshot port and
       takes the result port
   * - ``ring_clk``
     - 125 MHz
     - 125 MHz
     - the ring's clock, asynchronous to ``core_clk``

Both clocks run at 100 MHz in scan shift. The block's constraints define
each clock at its pin. Where the chip derives ``ring_clk`` by division, the
chip's constraints give the divided clock (or its phase) at the block
boundary, since the ring port budgets refer to it.

The block's port budgets assume the following at the boundary. The chip
must meet them on its side.

.. list-table:: Budget taken by the chip
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - ``snap_*``
     - 320 ps of input and output delay
     - 280 ps of input and output delay
   * - ``res_*``
     - 285 ps of input and output delay
     - 250 ps of input and output delay
   * - ``ring_*``
     - 4.0 ns of input and output delay at 125 MHz
     - the same
   * - ``scan_*`` in function mode, with ``scan_en`` held at 0
     - 40% of the clock period, 286 ps on ``core_clk`` and 3.2 ns on
       ``ring_clk``
     - 40% of the clock period, 250 ps on ``core_clk`` and 3.2 ns on
       ``ring_clk``
   * - every port in scan shift
     - 4.0 ns of input and output delay at 100 MHz
     - the same
   * - ``core_rst_n``, ``ring_rst_n``
     - no port budget. The wire to the first synchronizer stage is bounded
       to 714 ps
     - no port budget. The wire is bounded to 625 ps
   * - every input, every output
     - driven by BUFx4_ASAP7_75t_L, loaded by 10 fF
     - the same

Each budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin, so that the chip sees the block's clock
tree as if it were part of its own. The delivered constraints name, for each
clock, the register clock pin nearest that mean (``-reference_pin``). Both
revisions and both grades share one clock tree, so the chip sees the same
arrivals in either grade. At the slow corner a snapshot input must arrive
within the port budget plus the mean ``core_clk`` arrival of the edge at the
pin. The Liberty views carry the tree in their arcs, so chip timing with the views
needs no such sum.

The layout is built against the 1.6 GHz constraints. Its mean register
arrivals behind each clock pin, the same in both grades and both revisions,
are:

.. list-table:: Mean register clock arrival, release 1.4 (sign-off)
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Slow corner
     - Fast corner
   * - ``core_clk``
     - 266 ps
     - 161 ps
   * - ``ring_clk``
     - 202 ps
     - 120 ps

At the slow corner a snapshot input must thus arrive within 320 + 266 =
586 ps of the edge at the ``core_clk`` pin at 1.4 GHz, and within 280 + 266
= 546 ps at 1.6 GHz. The registers on the port paths lie within 28.3 ps of
the mean arrival, against the specification's 35.7 ps at 1.4 GHz and
31.3 ps at 1.6 GHz.

The smallest hold slack at the fast corner is +8.4 ps in both revisions
and both grades. It lies on a scan stitch from one flop to the next of its
chain (``u_window_fft.u_fft_y.early_q[10]`` to the scan input of
``u_window_fft.u_fft_y.g_lane[0].u_stage_8.delay[72]``).

A chip-level flat analysis can read hold inside a block a few picoseconds
worse than the block alone, which the block's fast-corner hold margin is
meant to cover. Hold does not depend on the period, so that margin is the
same in both grades. In release 1.1 the Liberty views read hold at the fast
corner about 1 ps better than the block's sign-off, so chip-level hold
closed on the views should keep that much in hand. The ring input hold at
the pins is the chip's, because the input budget's minimum is 0 ns from the
reference pin.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each must be held low for at least 64 ns, which is 8 ``ring_clk``
periods and 90 ``core_clk`` periods at 1.4 GHz (103 at 1.6 GHz), with both
clocks running. The
specification (Resets) derives this length. The two may be asserted and
released in any order, alone or together.

* A core reset alone clears the data path and leaves the ring working and
  the ring registers unchanged. The block takes no snapshot beat until the
  configuration has crossed from the ring again, within 8 ``ring_clk``
  periods after the release. A snapshot that the reset cut is discarded,
  so the DSP may simply continue.
* A ring reset alone returns every register to its reset value and leaves
  the data path running. From its next period the core uses the reset
  configuration (k = 4, every bin) unless software writes CONFIG again, so
  software rewrites CONFIG after a ring reset.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Pins
   * - 0 to 15
     - ``core_clk``
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``
   * - 16
     - ``ring_clk``
     - ``scan_in[16]``, ``scan_out[16]``

Every flip-flop is on a chain, and the macros are not scanned. The scan
flip-flops shift through their inverted output, so a chain of odd length
returns its pattern inverted. The chains' order and length follow from
the netlist.

.. list-table:: ``scan_en`` by mode
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Use
   * - Function
     - Held at 0. The path from ``scan_en`` is not timed at the functional
       clock of either grade.
   * - Shift
     - Held at 1 with both clocks at 100 MHz. Every clock gate is open.
   * - Capture
     - Driven to 0 at least four ``core_clk`` cycles before the first
       capture edge, because its tree (up to about 400 ps) is timed only
       for the function mode's static value. Capture runs at the functional
       clocks.

Pins and outline
================

The outline is a rectangle of aspect 3:2 with the long edge south, fixed at
RTL freeze and given in the LEF. Signal pins are on the south and north
edges only.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins, west to east
   * - South
     - ``snap_data[0]`` to ``snap_data[511]`` (X lanes 0 to 15, then Y, bit 0
       westmost), ``snap_clip[0]``, ``snap_clip[1]``, ``snap_last``,
       ``snap_valid``, ``snap_ready``, ``res_data[0]`` to ``res_data[127]``,
       ``res_last``, ``res_valid``, ``res_ready``. This is the DSP data
       path's pin order
   * - North
     - the scan group, the clock and reset group in the middle, and the ring
       group at the east end, as below
   * - East, west
     - none

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 18 62 20

   * - Group
     - Pins, west to east
     - Pitch
   * - Scan
     - ``scan_in[0]`` to ``scan_in[16]``, ``scan_en``, ``scan_out[0]`` to
       ``scan_out[16]``
     - 0.96 um
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, centred on
       the block
     - 0.96 um
   * - Ring
     - ``ring_node_id[0]`` to ``ring_node_id[7]``, ``ring_in_valid``,
       ``ring_in_data[0]`` to ``ring_in_data[63]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``ring_out_data[63]``
     - 0.384 um

Neighbouring pins of different groups are at least 4.8 um apart, so the
chip can route the clock and reset pins as one group, clear of the scan and
ring wires.

Routing inside the block uses M2 to M7 for signals (M1 only inside the
cells) and M5 to M9 for power, so the chip routes no signal across the
block.

Power
=====

The supply pins, VDD and VSS, are the block's M9 straps, which run north to
south across the block at the places given in the LEF. The chip connects to
them from its pad layer through V9, anywhere along their length, and routes
nothing else on M9 over the block.

The specification limits the static IR drop inside the block to 2.5% of the
supply on each rail (17.5 mV at the typical 0.7 V), at the workload's power.
The block's analysis takes the supply at the M9 pins as ideal. The chip's
own drop to those pins comes on top of it, so the chip's budget for each
rail must hold its share apart from the block's 17.5 mV in both grades.

The workload's power rises with the clock, and the chip sizes its supply
for the grade that it runs. The goals below bound the block at the workload
(TT), with the current a rail taken at 0.7 V.

.. list-table:: Power goals at the workload
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - Power, at most
     - 240 mW
     - 250 mW
   * - Current a rail, at most
     - 343 mA
     - 357 mA
   * - Static drop inside the block, each rail, at most
     - 2.5% (17.5 mV)
     - 2.5% (17.5 mV)

The release 1.2 run gave, at the workload (TT, sign-off):

.. list-table:: Power and drop at the workload, release 1.2
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, 1.4 GHz
     - Base, 1.6 GHz
     - Clipped-snapshot, 1.4 GHz
     - Clipped-snapshot, 1.6 GHz
   * - Power
     - 218.0 mW
     - 237.1 mW
     - 213.7 mW
     - 232.0 mW
   * - Current a rail at 0.7 V
     - 311 mA
     - 339 mA
     - 305 mA
     - 331 mA
   * - Memories, of the power
     - 159.4 mW
     - 170.7 mW
     - 156.7 mW
     - 167.5 mW
   * - Static drop, VDD
     - 1.22% (8.5 mV)
     - 1.35% (9.4 mV)
     - 1.19% (8.3 mV)
     - 1.32% (9.2 mV)
   * - Static drop, VSS
     - 1.15% (8.0 mV)
     - 1.27% (8.9 mV)
     - 1.12% (7.8 mV)
     - 1.24% (8.7 mV)

The block thus uses a little over half of its 17.5 mV at 1.6 GHz, and the
chip's budget to the M9 pins is the rest of each rail's share.

The memories' power is made of two parts. The specification assumes a
fixed power for each instance (72 mW for the 23), which sign-off adds as a
constant. The kit's views add 1.345 pJ on every edge of every memory clock
pin, 3.77 mW at 1.4 GHz and 4.30 mW at 1.6 GHz for a pin clocked on every
cycle. Each pin is gated by its own enable, so that part follows the
memories' activity. In release 1.1 the worst drop lay at the FFT's
``fakeregfile_32x46`` delay memories, which are busy 91% of the time.

Spare cells and metal-only changes
==================================

The base carries 1,310 spare cells for changes that may alter metal and
via masks only. All are LVT. ``doc/spare_map.csv`` lists every spare with
its cell, site, clock branch and place, and ``doc/spare_map.svg`` shows
them over the memories; both are generated from the base's routed DEF by
``make spare-map``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Group
     - Place (um)
     - Content
   * - ``spare_capture_*``
     - about 157, 71
     - 147 gates for the capture's slot marks
   * - ``spare_clip_count_*``
     - about 200, 50
     - 136 gates and 20 flip-flops (18 on ``core_clk``, 2 behind the
       capture's input gate) for the clip count and threshold
   * - ``spare_ring_stop_*``
     - about 216, 110
     - 225 gates and 24 flip-flops (6 on ``core_clk``, 8 on ``ring_clk``,
       10 behind the ring register gate) for the ring stop's registers and
       the status and configuration transfers
   * - ``spare_scatter_*``
     - every 30 um over the rows
     - 37 modules of 14 gates (inverters, NAND2, NOR2, AND2, OR2, AO21,
       OA21, AO32, XOR2, BUFx2, BUFx4, HB1xp67, HB2xp67) and one flip-flop
       on ``core_clk``
   * - ``spare_tie_*``
     - beside the groups
     - 197 TIELOx1 cells, each holding the inputs of up to six spares low

A spare gate has its inputs on a tie cell and its output open. A spare
flip-flop is an SDFHx1 on a leaf of its clock branch, with D tied low,
scan enable on ``scan_en`` and its QN driving the next register of its scan
chain, so it shifts with the chain and holds 0 in functional mode. The
tree balances it and the base's hold repair covers its stitch. The two
``snap_clip`` inputs have port buffers (``port_buffer_snap_clip_0`` and
``_1``) whose outputs are open in the base.

A later metal-only fix uses them as follows.

- Synthesize the changed RTL and compute the patch against the base's
  routed netlist (``scripts/eco_patch.py``). The patch leaves spares out,
  keeps base gates where it proves them equal, and takes an input from its
  port buffer's output, never from the port net.
- Map each new gate to a free spare of the same function, the nearest to
  its ideal place among its neighbours; a spare of another drive may serve.
  Map each new register to a free spare flip-flop on its own clock branch,
  and give it the register's name, so that the constraints, the crossing
  entries and the proofs bind to it. An instance name is on no mask. The
  sign-off configurations of the change name the renamed spares, and no
  other, among the frozen check's exceptions, and ``make eco-check`` fails
  when the two sets differ.
- Connect D and the loads of QN. Never change a clock net, the scan order,
  the tree or a cell's place, size or threshold voltage. A base gate that
  the change no longer uses stays placed with its output open, and an
  input whose net lost its driver goes to the nearest spare tie cell.
- Repair only by the choice of spares and by rewiring: move a gate on a
  failing path to another spare, put a free spare buffer beside a driver
  on a failing path to take its loads that stand more than 10 um away
  (a base net that the change extends to far spares included), put a
  spare HB cell or buffer before a register input that misses hold.
  Judge setup on the change's register inputs and on the base paths
  through the nets that it loads.
- Destroy the touched nets' wires and route them again, globally and in
  detail, on M2 to M7. The change fails and writes no layout if the route
  leaves a router violation or an open net. Sign-off's ``frozen`` check
  with ``base_layers`` against the base's routed DEF shows that no cell or
  fill moved.

``make stepping`` does this for the clipped-snapshot change
(``flow/stepping.tcl``), and its report lists the spare behind every patch
cell and register and every base gate left unused. ``make eco`` builds the
same change as an all-layer ECO, which adds and places new cells and then
runs the base's routed hold fix on extracted wires, in its own folder and
under its own configurations.

Hand-off views
==============

Each revision is delivered with the views below. ``make views`` builds the
base's into ``build/kinkajou/views/`` and ``make eco-views`` the
clipped-snapshot revision's into ``build/kinkajou_eco/views/``, each from
the routed database in its own build folder.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``kinkajou.gds``
     - the routed layout with the kit's cells merged. The memories are
       abstract views of the kit, so their cells are empty
   * - ``kinkajou.lef``
     - the outline, every signal pin at its layer and place in the layout,
       VDD and VSS on M9, and obstructions over M1 to M9 across the whole
       outline
   * - ``kinkajou.v``
     - the routed netlist with the scan chains stitched, without fill cells
   * - ``kinkajou_slow.lib``, ``kinkajou_fast.lib``
     - timing models of the ports at SS 0.63 V 100 C and FF 0.77 V 0 C
   * - ``kinkajou_slow.spef``, ``kinkajou_fast.spef``
     - parasitics extracted from the routed layout. The kit has one set of
       extraction rules, so the two files hold the same parasitics
   * - ``func.sdc``, ``func_1600.sdc``, ``shift.sdc``
     - the block's constraints as signed off, for the function mode of the
       1.4 GHz grade, the function mode of the 1.6 GHz grade and scan shift,
       except that ``shift.sdc`` leaves ``scan_en`` free

Both grades use the same layout, netlist, LEF, Liberty and SPEF. Only the
functional constraints differ.

.. list-table:: Views by grade
   :header-rows: 1
   :widths: 30 35 35

   * - Use
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - Layout, abstract, netlist
     - ``kinkajou.gds``, ``kinkajou.lef``, ``kinkajou.v``
     - the same
   * - Timing models, parasitics
     - ``kinkajou_slow.lib``, ``kinkajou_fast.lib``, ``kinkajou_slow.spef``,
       ``kinkajou_fast.spef``
     - the same
   * - Function mode
     - ``func.sdc``
     - ``func_1600.sdc``
   * - Scan shift
     - ``shift.sdc``
     - ``shift.sdc``

Each Liberty view is written in a timing session with only its own corner
loaded, so that the fast view never takes the slow corner's clock-to-output
delays. The session reads the 1.6 GHz functional constraints without the
ports' driving cell, which would otherwise be counted into every arc. The
arcs are delays and setup and hold times at the ports, which the clock
period does not change, so the views serve both grades. The models
leave out the path exceptions between the two clocks inside the block, which
no port arc crosses.

The delivered SDC files stand alone, and ``func_1600.sdc`` is written in the
same way as ``func.sdc``. The committed constraints place the
port budgets with a procedure that the sign-off command installs, which
measures the built clock tree. The delivered copies are written after the
tree, with that procedure's result in its place (the ``-reference_pin``
above) and the clocks set as propagated, so that any timer that reads SDC
can time the netlist and SPEF with them.

The committed shift constraints hold ``scan_en`` at 1. A timer without
special handling of the kit's clock gate passes no clock through an ICG
whose test enable is held at 1, and would leave every register behind a
clock gate untimed. The delivered ``shift.sdc`` therefore sets no case
analysis on ``scan_en``, so both inputs of each scan multiplexer and the
clock gates' test enables are timed at the 100 MHz shift clock. Read with
the sign-off command's parasitics, it gives that command's shift setup
slack.

The views' check times ``func.sdc``, ``func_1600.sdc`` and ``shift.sdc`` at
both corners from the delivered files alone. It fails on any unconstrained
endpoint outside a short list with reasons, which holds only the reset
synchronizers' first stages in the two function modes.

The memories have a typical timing view only (0.7 V, 25 C), which serves
both corners with a 10% derate. Every timing figure of a path that touches
a memory is therefore an estimate. The Liberty port arcs start or end at
port registers and pass through no memory.

The clipped-snapshot revision keeps the macros, pins, power grid and clock
tree of the base, so its LEF matches the base's and the chip floorplan does
not change between them.

Release 1.1 figures
===================

Release 1.1 had the 1.4 GHz grade only, on a layout closed at 714 ps. Its
sign-off figures at the boundary were:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base
     - Clipped-snapshot revision
   * - Mean ``core_clk`` arrival, slow and fast corner
     - 285 ps, 172 ps
     - the same tree
   * - Mean ``ring_clk`` arrival, slow and fast corner
     - 214 ps, 134 ps
     - the same tree
   * - Smallest hold slack, fast corner
     - +9.3 ps
     -
   * - Power at the workload (TT)
     - 215.4 mW
     - 211.3 mW
   * - Current a rail at 0.7 V
     - 308 mA
     - 302 mA
   * - Memories, of the power
     - 159.4 mW
     - 156.7 mW
   * - Static drop, VDD
     - 1.22% (8.5 mV)
     - 1.19% (8.3 mV)
   * - Static drop, VSS
     - 1.15% (8.0 mV)
     - 1.12% (7.8 mV)

The smallest hold slack lay on the paths from ``ring_in_data`` into the ring
node's word register and on scan stitches from one flop to the next.
