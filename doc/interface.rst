=========================
Kinkajou-OPM interface
=========================

This document specifies what is seen at the ports of ``kinkajou``: the
ports, the snapshot and result formats, the ring word and the register map,
and the outcome wherever two requests meet on one address or resource. The
internal structure is in the specification.

Conventions
===========

Edges are rising edges of the named clock. "The nth edge after" an event
counts the first rising edge after the event as 1. A testbench changes
inputs between edges, never at an edge. A valid and ready port transfers a
beat at every edge at which both are high. A word is presented on the ring at
edge n when ``ring_in_valid`` and ``ring_in_data`` change just after edge n,
as they do when driven by the previous stop's output register, and the node
samples it at edge n + 1.


Ports
=====

The module header lists the ports in this order.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 11 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.4 GHz (714 ps) or 1.6 GHz (625 ps) by speed grade
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 125 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``snap_data``
     - in
     - 512
     - core
     - south
     - snapshot beat, format below
   * - ``snap_clip``
     - in
     - 2
     - core
     - south
     - clip flag of X (bit 0) and Y (bit 1) for the beat, unread in the base
       revision
   * - ``snap_last``
     - in
     - 1
     - core
     - south
     - 16th and last beat of a snapshot
   * - ``snap_valid``
     - in
     - 1
     - core
     - south
     - beat valid
   * - ``snap_ready``
     - out
     - 1
     - core
     - south
     - beat accepted when valid and ready are high, registered
   * - ``res_data``
     - out
     - 128
     - core
     - south
     - result beat, format below, registered
   * - ``res_last``
     - out
     - 1
     - core
     - south
     - beat 127, the last of a frame, registered
   * - ``res_valid``
     - out
     - 1
     - core
     - south
     - beat valid, registered
   * - ``res_ready``
     - in
     - 1
     - core
     - south
     - beat taken when valid and ready are high
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - ring word from the previous stop is valid
   * - ``ring_in_data``
     - in
     - 64
     - ring
     - north
     - ring word from the previous stop
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - ring word to the next stop is valid, registered
   * - ``ring_out_data``
     - out
     - 64
     - ring
     - north
     - ring word to the next stop, registered
   * - ``ring_node_id``
     - in
     - 8
     - ring
     - north
     - this stop's node number, static
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 17
     -
     - north
     - chain inputs, 0 to 15 on ``core_clk``, 16 on ``ring_clk``. Unread in
       the RTL
   * - ``scan_out``
     - out
     - 17
     -
     - north
     - chain outputs, tied to 0 in the RTL

The port budgets depend on the speed grade. Each is the delay taken outside
the block, as input or output delay, counted from the mean clock arrival at
the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - ``snap_data``, ``snap_clip``, ``snap_last``, ``snap_valid``,
       ``snap_ready``
     - 320 ps
     - 280 ps
   * - ``res_data``, ``res_last``, ``res_valid``, ``res_ready``
     - 285 ps
     - 250 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - 4.0 ns
     - 4.0 ns


Snapshot port
=============

A snapshot is 256 complex samples of each polarization in 16 beats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``snap_data`` bits
     - Content
   * - 16n + 15 : 16n (n = 0 to 15)
     - X lane n. I in the low byte, Q in the high byte, two's complement
   * - 256 + 16n + 15 : 256 + 16n
     - Y lane n, same format

Beat b (0 to 15) lane n carries sample 16b + n. In a well-formed snapshot
``snap_last`` is high on beat 15 only. ``snap_valid`` may drop between any
two beats, and the block samples the beat only at an edge at which
``snap_valid`` and ``snap_ready`` are both high, so the source need not hold
a beat while ``snap_ready`` is low.

A snapshot is committed only if ``snap_last`` comes with exactly its 16th
beat. If ``snap_last`` comes earlier, the snapshot is discarded and the next
beat starts a new one. If a 16th beat comes without ``snap_last``, the
snapshot is discarded and so is every beat up to and including the next
``snap_last``. A discarded snapshot produces no output and does not count
toward a period.

``snap_ready`` is low while the core is in reset, after a core reset until
the configuration has arrived from the ring, and when no capture slot is
free. When a committed snapshot is due to be read while the next one is
partly sent (after a pause in mid-snapshot, and while snapshots sent back to
back fill the first bank of an empty capture), ``snap_ready`` is also low
from then until its read starts, and then in one cycle in eight while it is
read. It never depends on the result port. With a continuous source, from
the second bank swap on, it accepts four snapshots in 64 consecutive cycles
and then stalls for 448 cycles. The cycles at which it falls and rises
within that pattern are not specified, so a testbench must not rely on
them.


Result port
===========

A frame carries the per-bin results of one averaging period in 128 beats,
bins in natural order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``res_data`` bits
     - Content on beat m (0 to 127)
   * - 63:0
     - result word of bin 2m
   * - 127:64
     - result word of bin 2m + 1

.. list-table:: Result word
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - 31:0
     - signal, floor of the square root of the discriminant
   * - 63:32
     - noise, trace minus signal, or 0 where the signal exceeds the trace

``res_last`` is high on beat 127 only. A beat stays on the port, unchanged,
until it is taken. Beats are first offered at least two cycles apart, so a
frame takes at least 256 cycles, but a beat held by back-pressure can be
followed by the next in the cycle after it is taken. Frames leave in the
order of the periods whose passes wrote them. A period whose pass found the
previous frame not yet sent (an overrun) produces no frame, and its sums and
ratio still reach the registers. The arithmetic is defined in the
specification (Eigen and OSNR).

The latency from a snapshot to its frame is not specified, and it changes
when the pipeline is re-timed. A bound is specified so that the result sink
and software can size their waits. With ``res_ready`` held high and no frame
waiting at the port, the first beat of a period's frame is offered at most
2,048 ``core_clk`` cycles after the ``snap_last`` handshake of the period's
last snapshot. Capture holds eight snapshots, so a snapshot taken into the
last free slot is presented at most seven snapshot times (896 cycles) after
its handshake. A lone snapshot's frame then follows its presentation by the
FFT, the spectral matrix, the accumulators and an eigen pass of 256 bins
with its pipeline, 579 cycles in release 1.1 (exact run of the top
testbench), whose RTL release 1.2 keeps. The bound leaves about 570 cycles of
that sum for re-pipelining, and it is 2,048 cycles in both speed grades.


Ring
====

Ring word
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - node
     - destination node number
   * - 55:54
     - command
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 53:48
     - tag
     - returned unchanged
   * - 47:32
     - address
     - register index
   * - 31:0
     - data
     - write data, or read data in a read response

Handling
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Word on ``ring_in``
     - Word on ``ring_out``
   * - node = ``ring_node_id``, command 0
     - command 2, data = register value (0 at an unmapped address), other
       fields unchanged
   * - node = ``ring_node_id``, command 1
     - the register is written (ignored at a read-only or unmapped address),
       command 3, other fields and data unchanged
   * - any other word, responses included
     - unchanged

A word presented at edge n leaves on ``ring_out`` from edge n + 2, with
``ring_out_valid`` high for exactly one cycle. Words may come in every cycle.
A request takes effect at the edge at which its response is loaded into the
output register, so a read presented one cycle after a write to the same
register returns the written value.


Registers
=========

Registers are 32 bits wide, at address = register index. The table gives the
base revision. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 7 20 12 14 47

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - ID
     - RO
     - 0x4B4A0001
     - constant
   * - 1
     - CONFIG
     - RW
     - 0x007F8004
     - configuration, fields below
   * - 2
     - STATUS
     - RO, W1C
     - 0
     - flags, fields below
   * - 3
     - PERIOD_COUNT
     - RO
     - 0
     - periods completed since the last core reset, as last reported
   * - 4
     - OVERRUN_COUNT
     - RO
     - 0
     - frames skipped since the last core reset, as last reported
   * - 5
     - SIGNAL_SUM_LO
     - RO
     - 0
     - ``sig_sum[31:0]``
   * - 6
     - SIGNAL_SUM_HI
     - RO
     - 0
     - [7:0] ``sig_sum[39:32]``
   * - 7
     - NOISE_SUM_LO
     - RO
     - 0
     - ``noise_sum[31:0]``
   * - 8
     - NOISE_SUM_HI
     - RO
     - 0
     - [7:0] ``noise_sum[39:32]``
   * - 9
     - RATIO
     - RO
     - 0
     - in-band signal over noise, unsigned 16.16
   * - 10
     - FRAME_CONFIG
     - RO
     - 0
     - configuration of the last period, fields below

Addresses 11 and above are unmapped.

.. list-table:: CONFIG fields
   :header-rows: 1
   :widths: 12 16 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 4:0
     - k
     - 4
     - the period is 2^k accepted snapshots. A write below 4 stores 4 and a
       write above 16 stores 16
   * - 15:8
     - band_lo
     - 0x80 (-128)
     - lowest signed bin of the band
   * - 23:16
     - band_hi
     - 0x7F (127)
     - highest signed bin of the band
   * - 27:24
     - clip threshold
     - 0
     - reserved in the base revision (reads 0, writes ignored)

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 16 16 56

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - OVERRUN
     - sticky, W1C
     - set by a status reporting an overrun, cleared by writing 1
   * - 1
     - ZERO_NOISE
     - RO
     - the last period had a zero noise sum and a nonzero signal sum
   * - 2
     - NO_POWER
     - RO
     - the last period had zero signal and noise sums
   * - 3
     - REJECT
     - reserved
     - reserved in the base revision (reads 0)

.. list-table:: FRAME_CONFIG fields
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - k
     - k of the last period
   * - 15:8
     - band_lo
     - lower band limit of the last period
   * - 23:16
     - band_hi
     - upper band limit of the last period

A value stored in CONFIG reaches the core, where the next period start takes
it, at most 16 ``ring_clk`` periods after the response of the write that
stored it leaves ``ring_out``, or after ``ring_rst_n`` rises for the reset
value, while ``core_rst_n`` stays high. The value may wait for one
configuration transfer in flight, and each transfer takes at most six
``ring_clk`` and six ``core_clk`` periods (specification, Clock-domain
crossings). Two transfers and the cycle that loads the held word take
2 x (6 x 8 + 6 x 0.714) + 8 = 113 ns at 1.4 GHz and
2 x (6 x 8 + 6 x 0.625) + 8 = 111.5 ns at 1.6 GHz, which is rounded up to
16 ``ring_clk`` periods (128 ns) in both grades.

The signed bin number of bin k is k below 128 and k - 256 from 128 on. A bin
is in the band when ``band_lo`` <= signed bin <= ``band_hi``, and
``band_lo`` above ``band_hi`` gives an empty band. The reset value selects
every bin.

STATUS bits 1 and 2 and registers 3 to 10 change together, in one ring
cycle, when a status arrives from the core after each period. While both
reset pins stay high, a period's status arrives at most 2,048 ``core_clk``
cycles plus 16 ``ring_clk`` periods after the ``snap_last`` handshake of the
period's last snapshot. It follows the pass by the ratio's division and one
transfer, which may wait for one in flight. Software that reads several of
them reads PERIOD_COUNT before and after and repeats if it changed. A ring
reset returns every register to its reset value. A core reset leaves them
unchanged until the next status, whose counters start again from the reset
(PERIOD_COUNT is 1 after the first period).

.. list-table:: RATIO and flags
   :header-rows: 1
   :widths: 40 30 30

   * - Sums of the period
     - RATIO
     - Flag
   * - noise 0, signal 0 (or an empty band)
     - 0
     - NO_POWER
   * - noise 0, signal above 0
     - 0xFFFFFFFF
     - ZERO_NOISE
   * - noise above 0
     - min(floor(signal x 65536 / noise), 0xFFFFFFFF)
     - none

Clipped-snapshot revision
-------------------------

The second revision changes two reserved fields and nothing else in the map.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Field
     - Access
     - Meaning
   * - CONFIG[27:24]
     - RW, reset 0
     - clip threshold. A snapshot with more beats flagged (``snap_clip``
       bit 0 or 1) than the threshold is not accumulated and not counted in
       the period. The threshold applies to every snapshot whose last beat
       arrives after the new value has reached the core
   * - STATUS[3]
     - sticky, W1C
     - REJECT, set by a status reporting a rejected snapshot. Such a status
       is sent at every rejection. When it reports no period end as well, it
       sets REJECT alone and leaves STATUS bits 1 and 2 and registers 3 to 10
       unchanged in every case, also after a reset of either domain.
       REJECT is set at most 16 ``ring_clk`` periods after the ``snap_last``
       handshake of the rejected snapshot, or after ``ring_rst_n`` rises if
       the ring was in reset then. The status may wait for one transfer in
       flight, so the bound follows as for CONFIG


Resets at the ports
===================

Each reset pin must be held low, while both clocks run, for at least the
minimum length derived in the specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behavior
   * - ``snap_ready``
     - Low from the 3rd ``core_clk`` edge after ``core_rst_n`` falls. After
       ``core_rst_n`` rises it stays low until the configuration has crossed
       from the ring, within 8 ``ring_clk`` periods after ``core_rst_n``
       rises, or after ``ring_rst_n`` rises if that is later. A ring reset
       alone does not affect it
   * - ``res_valid``, ``res_last``
     - 0 from the 4th ``core_clk`` edge after ``core_rst_n`` falls, until a
       frame produced after the reset is ready. A frame cut by a core reset
       ends without ``res_last``
   * - ``ring_in``
     - A word sampled from the 3rd ``ring_clk`` edge after ``ring_rst_n``
       falls through the 3rd edge after it rises is dropped and never
       forwarded. A word sampled at the 4th edge after the rise (presented
       at the 3rd) or later is handled
   * - ``ring_out_valid``
     - 0 from the 4th ``ring_clk`` edge after ``ring_rst_n`` falls until a
       word handled after the reset leaves. A word that leaves in the cycle
       before was handled before the reset
   * - ``res_data``, ``ring_out_data``
     - not reset, so unknown in four-state simulation until the first beat
       or word
   * - ``scan_out``
     - 0

A core reset alone does not disturb the ring, and a ring reset alone does
not disturb the snapshot or result ports. After a ring reset the core uses
the reset value of CONFIG from its next period start unless CONFIG is written
again before that.


Throughput figure
=================

The workload holds ``snap_valid`` and ``res_ready`` high and prints
``FIGURE snapshot_cycles N``, which sign-off reads as
``bench_snapshot_cycles`` with the limit 128. N is the number of
``core_clk`` cycles between the ``snap_last`` handshakes of snapshot i and
snapshot i + 8m, divided by 8m, with m at least 4 and snapshot i accepted
after the second bank swap. Every snapshot taken at the port counts,
including any that the clipped-snapshot revision rejects. The window spans
whole bank cycles of four snapshots, so N is the sustained rate (128) and
not the rate of a burst into an empty bank.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write to STATUS and a status update in the same ring cycle
     - Bits 1 and 2 take the status values. OVERRUN is set if the status
       reports an overrun, otherwise cleared if the write has bit 0 set,
       otherwise unchanged. REJECT follows the same rule in the second
       revision
   * - Ring write to a read-only register and a status update in the same
       cycle
     - The write is ignored and the update applies
   * - Ring read and a status update at the same edge
     - The read returns the value before the update
   * - Read presented one cycle after a write to the same register
     - The read returns the written value
   * - CONFIG written while a configuration transfer is in flight
     - CONFIG reads back the new value at once. The transfer in flight
       completes with the value loaded before the write. When the handshake
       is idle again, a new transfer carries the value CONFIG then holds, so
       of several writes during one transfer only the last is sent
   * - CONFIG written at the edge at which the held configuration loads
     - The load takes the value before the write, and the write causes
       another transfer
   * - CONFIG written in mid-period
     - The running period keeps its k and band. The next period uses the
       latest configuration that has reached the core when its first
       accepted snapshot reaches the accumulators. That happens after the
       snapshot's ``snap_last`` handshake and at most 2,048 ``core_clk``
       cycles after it. A value that has reached the core before that
       handshake is in time for the period, one that reaches the core more
       than 2,048 cycles after it is not, and between the two the outcome is
       free. A write that arrives later applies one period later
   * - CONFIG written during an eigen pass
     - The pass uses the k and band of its own period, which FRAME_CONFIG
       reports
   * - Result port stalled across the end of a period
     - If beat 127 of the last written frame has not been taken by the
       edge at which the period's pass starts, the pass writes no frame,
       OVERRUN_COUNT increments and STATUS.OVERRUN is set. A beat 127 taken
       at that very edge counts as taken. The pass
       starts after the ``snap_last`` handshake of the period's last
       snapshot and at most 2,048 ``core_clk`` cycles after it, so a beat
       127 taken in that window may count either way. The frame waiting on
       the port is sent unchanged when ``res_ready`` returns
   * - Snapshot beats offered during a core reset
     - Not accepted, since ``snap_ready`` is low. Beats of a snapshot cut by
       the reset that are sent after it are discarded by the
       malformed-snapshot rule
   * - Ring words during a ring reset
     - Dropped, for this stop and for every other stop
   * - Core reset during a status transfer
     - The registers take the whole status or keep their previous values,
       never a mix
   * - Ring reset during a configuration transfer
     - The core takes the whole configuration or none of it. After the reset
       the reset value of CONFIG is sent
   * - Second status ready while one is in flight
     - The newest waits and is sent when the handshake is idle. Unreported
       overrun and reject events are carried into it, so none is lost
   * - Result frame and the status of the same period
     - The order is free. The frame may leave before or after the registers
       show the period's status
   * - Snapshot port and result port
     - Independent. Result back-pressure never stalls the snapshot port
