=================
Integration notes
=================

Kinkajou-OPM is delivered as one hard block, ``kinkajou``, for the chip
team's floorplan. The chip places it twice, once per optical carrier. Both
copies use the same views, and nothing inside the block depends on which
copy it is. Each copy is one stop on the register ring.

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

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Functional
     - Notes
   * - ``core_clk``
     - 1.4 GHz
     - the clock of the DSP data path that drives the snapshot port and
       takes the result port
   * - ``ring_clk``
     - 125 MHz
     - the ring's clock, asynchronous to ``core_clk``

Both clocks run at 100 MHz in scan shift. The block's constraints define
each clock at its pin. Where the chip derives ``ring_clk`` by division, the
chip's constraints give the divided clock (or its phase) at the block
boundary, since the ring port budgets refer to it.

The block's port budgets assume the following at the boundary. The chip
must meet them on its side.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Ports
     - Budget taken by the chip
   * - ``snap_*``
     - 320 ps of input and output delay at 1.4 GHz
   * - ``res_*``
     - 285 ps of input and output delay at 1.4 GHz
   * - ``ring_*``
     - 4.0 ns of input and output delay at 125 MHz
   * - ``scan_*`` in function mode
     - 40% of the clock period, with ``scan_en`` held at 0
   * - every input, every output
     - driven by BUFx4_ASAP7_75t_L, loaded by 10 fF

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each must be held low for at least 64 ns, which is 8 ``ring_clk``
periods and 90 ``core_clk`` periods, with both clocks running. The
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
returns its pattern inverted. Chain lengths are listed in the scan report
delivered with the netlist.

.. list-table:: ``scan_en`` by mode
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Use
   * - Function
     - Held at 0. The path from ``scan_en`` is not timed at 1.4 GHz.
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
     - clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``, and the ring
       pins at the east end
   * - East, west
     - none

Routing inside the block uses M1 to M7 for signals and M8 and M9 for power,
so the chip routes no signal across the block.

Power
=====

The supply pins (VDD and VSS) are the block's M9 straps. The chip's grid
connects to them along their length.

Static IR drop inside the block is held to 2.5% of the supply on each rail
(17.5 mV at the typical 0.7 V), measured from the M9 pins at the workload's
power. That figure is the block's share. The chip's own drop to the M9 pins
adds to it, so the chip's budget for each rail must leave the block its
2.5%. The macros draw 72 mW of the block's power (about 103 mA), and the
standard-cell power of the workload is recorded with the sign-off run.

Hand-off views
==============

Each revision, the base and the clipped-snapshot revision, is delivered with
the following views, built by the Makefile from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the routed layout with the kit's cells and macros merged
   * - LEF
     - the abstract, with the outline, pins and obstructions
   * - Liberty
     - timing of the ports at the slow and fast corners
   * - Netlist
     - the routed Verilog netlist, scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The clipped-snapshot revision keeps the macros, pins, power grid and clock
tree of the base, so its LEF matches the base's and the chip floorplan does
not change between them.
