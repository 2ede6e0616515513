==========================
Kinkajou-OPM specification
==========================

Kinkajou-OPM measures the in-band optical signal-to-noise ratio of one
carrier of a coherent DSP. It takes 256-sample snapshots of both
polarizations, windows them, transforms each with a 256-point FFT, forms the
2x2 spectral matrix of every bin and averages it over 2^k snapshots. Each
bin's power is then split into signal and noise from the eigenvalues of the
averaged matrix. Per-bin results leave on the result port, and the in-band
sums and the ratio are read over the chip's register ring.

The block is one flat level, ``kinkajou``, in ASAP7 at the slow corner (SS,
0.63 V, 100 C). It comes in two speed grades, 1.4 GHz and 1.6 GHz, which
share one layout of each revision. This document is the reference for the
RTL, the reference model and the testbench. The ports, ring word, registers
and result frame are specified in the interface document. It refines the
Kinkajou-OPM architecture and meets the Kinkajou-OPM statement of work.


Design and data flow
====================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 24 30

   * - Unit
     - Module
     - Macros
     - Rate
     - Function
   * - Capture
     - ``capture``
     - 4 x 64x256
     - one 512-bit beat a cycle in, one sample pair a cycle a polarization out
     - input registers, eight snapshot slots in two banks, read-out on the
       128-cycle grid
   * - Window and FFT
     - ``window_fft``, two ``fft``
     - 2 x 64x64, 4 x 32x46
     - two samples a cycle a polarization
     - Hann window, streaming radix-2^2 FFT with 12-bit data
   * - Spectral matrix
     - ``spectral``
     - none
     - two bins a cycle
     - ``|X|^2``, ``|Y|^2`` and X times conj(Y) per bin
   * - Accumulators
     - ``accumulator``
     - 12 x 128x64
     - two bins a cycle
     - four 48-bit sums a bin in two sets, over 2^k snapshots
   * - Eigen and OSNR
     - ``eigen_osnr``
     - 1 x 256x64
     - one bin a cycle
     - signal and noise per bin, in-band sums, ratio, result frame
   * - Ring node
     - ``ring_node``, ``ring_regs``
     - none
     - one ring word a ring cycle
     - register ring stop, registers, transfers to and from the core

Snapshots pass through capture, window and FFT, spectral matrix and
accumulators with X and Y in lockstep. Both FFTs follow one schedule, so the
spectral matrix receives X[k] and Y[k] of the same bin in the same cycle and
one twiddle table serves both. The FFT's output order is kept through the
accumulators, since every snapshot visits the bins in the same order. The
eigen unit reads a finished set in natural bin order, so the result macro and
the result port are in natural order.

Everything except the ring node runs on ``core_clk`` (1.4 or 1.6 GHz). The
ring node and the ring registers run on ``ring_clk`` (125 MHz), which is
asynchronous to ``core_clk``. Configuration crosses from ring to core and
status from core to ring by request and acknowledge handshakes with held
data.

Sizing parameter
----------------

``LANES`` is the number of FFT lanes a polarization, a parameter of the top
with the default 2. One dual-polarization snapshot is processed every
256 / LANES core cycles. The value is chosen from the first synthesis as the
one whose placed cell count, hold and repair buffers included, lies nearest
82,000. The estimates are about 82,000 cells at LANES = 2 and about 52,000 at
LANES = 1, so LANES = 2 is planned, which gives one snapshot every
128 cycles. If synthesis at LANES = 1 exceeds about 110,000 cells, which is
what sign-off fits on one level, the count is reported before any function
is cut. At LANES = 1 the throughput goal becomes 256 cycles. The RTL supports
LANES = 2 only and stops elaboration for any other value. Everything below is
stated for LANES = 2.


Capture
=======

Slots and banks
---------------

Capture holds four ``fakeram7_64x256`` macros behind the wrapper
``capture_bank``: X-A, X-B, Y-A and Y-B. The X and Y macros of a bank are
written and read in lockstep, at the same address in the same cycle. Each
bank has four slots. Slot s holds words 16s to 16s + 15, and beat b of a
snapshot is written to word 16s + b, so one beat writes one 256-bit word a
polarization. At any time one bank is the write bank and the other is the
read bank. A snapshot is normally read from the read bank, and a read from
the write bank (Bank swap) is timed so that no macro is read and written in
the same cycle.

The port signals are registered in the input register band along the south
edge before the write. Snapshots are read out in the order in which they were
committed.

Beat counting and malformed snapshots
-------------------------------------

Capture counts the beats of the current snapshot from 0. The count restarts
after every ``snap_last`` handshake and after a core reset. A snapshot is
committed only if ``snap_last`` comes with exactly its 16th beat. Two cases
discard it:

* ``snap_last`` on an earlier beat. The slot is reused, and the next beat
  starts a new snapshot at count 0.
* A 16th beat without ``snap_last``. The slot is reused, and every further
  beat is discarded up to and including the next ``snap_last``, after which
  the count restarts at 0.

A discarded snapshot is never presented to the FFT and does not count toward
a period. A snapshot cut by a core reset is discarded by the same rules,
because its remaining beats arrive with the count restarted at 0 and end with
``snap_last`` before a 16th beat.

snap_ready
----------

``snap_ready`` is a registered output. It is low in every cycle in which
``core_reset`` is asserted, so that no beat is taken while capture is in
reset, and it stays low after a core reset until the configuration has
arrived from the ring once (``cfg_received``). Otherwise it is low because
the write bank has no free slot for the beat, or around the word reads of a
snapshot read in place (Bank swap). The ready register is computed from
beats that are already registered, so the cycle at which it falls as the
write bank fills and the cycle at which it rises after a swap are
implementation-defined. Every beat that is taken is either stored or
discarded under the rules above, and no beat of a well-formed snapshot is
lost.

Bank swap
---------

A slot of the read bank becomes free once its 16th word has been read from
the macro, because the last eight pairs are presented from the read register.
The next bank's first word can then be read in time for its pair 0 at
``grid_phase`` 0, so a swap leaves no gap in the grid.
The banks swap when all three of the following hold:

* the read bank has no snapshot left to read,
* the write bank holds at least one committed snapshot,
* no snapshot is partly written (beat count 0).

A source can pause in the middle of a snapshot while committed snapshots
wait in the write bank. When the read bank has no snapshot left and a
snapshot is partly written, the write bank's committed snapshots that have
not been read are read from the write bank in place, in order, and the
partly written snapshot goes on being written around them. ``snap_ready`` is
then low in the cycle before each of the 16 word reads of such a snapshot,
so that no beat is written in the cycle of a word read, and the read starts
only once the port is closed. At the next swap the read bank's reads begin
after the slots already read in place. No read of a committed snapshot
therefore waits for beats that the source has not sent.

With a continuous source and ``res_ready`` high, the first four snapshots
fill one bank while the first of them is read in place, the banks swap once
that bank is full and the first has been read, and the next four fill the
other bank while the remaining three are read. From the second swap on the
pattern is whole-bank ping-pong. Four snapshots are accepted 16 cycles
apart (64 beats), then the port stalls for 448 cycles while the read bank's
four snapshots are read at 128 cycles each. The sustained rate is 512 / 4 =
128 cycles a snapshot.

Read-out and the 128-cycle grid
-------------------------------

A snapshot is read as 16 words, one word every 8 cycles, and presented as
128 pairs. Pair c (c = 0 to 127) carries samples 2c (lane 0) and 2c + 1
(lane 1) of X and of Y as raw 8-bit I and Q. Word w holds pairs 8w to 8w + 7.

Capture owns ``grid_phase[6:0]``. It advances by 1, modulo 128, in every
cycle in which ``grid_active`` is high, and is held at 0 otherwise.
``grid_active`` is high while a snapshot is being presented or while
``fft_busy`` is high. Pair c of a snapshot is presented in the cycle in which
``grid_phase`` equals c, so a snapshot's pair 0 is presented only when
``grid_phase`` is 0. Snapshots therefore start on the 128-cycle grid, also
while the FFT is flushing. Back-to-back snapshots keep the grid without gaps,
so the grid costs no throughput at the sustained rate.

``pair_mark`` is 1 for the 128 pairs of a snapshot that must be accumulated
and 0 in every other cycle. In the base revision every committed snapshot is
marked.

.. list-table:: Capture to window and FFT
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``grid_active``
     - 1
     - clock enable of window and FFT
   * - ``grid_phase``
     - 7
     - pair index c within the grid window
   * - ``pair_mark``
     - 1
     - the pair belongs to a snapshot to be accumulated
   * - ``pair_x_i``, ``pair_x_q``
     - 2 x 8
     - X sample, lane 0 and lane 1
   * - ``pair_y_i``, ``pair_y_q``
     - 2 x 8
     - Y sample, lane 0 and lane 1
   * - ``fft_busy`` (to capture)
     - 1
     - a marked snapshot is inside the FFT


Window and FFT
==============

Window
------

Sample n (n = 0 to 255, n = 2c + lane) is weighted by the 11-bit unsigned
Hann coefficient ::

    c[n] = floor(2047 * (0.5 - 0.5 * cos(2 * pi * n / 256)) + 0.5)
    w    = sat12((x * c[n] + 64) >>> 7)

for I and Q separately, where x is the signed 8-bit sample and sat12 clamps
to -2048 .. 2047. The value is defined in exact arithmetic. A double-precision
evaluation is wrong at n = 64, where it gives 1023 instead of 1024, so the
coefficient table is generated with exact rounding (c[64] = c[192] = 1024).
Other check values are c[0] = 0, c[2] = 1, c[32] = 300 and c[128] = 2047.
Because x * c[n] lies between -262016 and 259969, w lies between -2047 and
2031 and the clamp never acts.

Algorithm
---------

The FFT is a 256-point radix-2^2 decimation-in-frequency transform on 12-bit
data. The RTL is bit-exact to the following in-place form on the sample
positions 0 to 255 of one snapshot::

    for p in 0 .. 3:                       # M = 256 >> 2p, Q = M / 4
      for each block base b in 0, M, 2M, ... < 256:
        for r in 0 .. Q-1:
          x0, x1, x2, x3 = x[b+r], x[b+Q+r], x[b+2Q+r], x[b+3Q+r]
          u0 = half(x0 + x2);  u2 = half(x0 - x2)     # span 2Q
          u1 = half(x1 + x3);  u3 = half(x1 - x3)
          v3 = mulmj(u3)
          y0 = half(u0 + u1);  y1 = half(u0 - u1)     # span Q
          y2 = half(u2 + v3);  y3 = half(u2 - v3)
          x[b+r]    = y0
          x[b+Q+r]  = twiddle(y1, (256/M) * r * 2)
          x[b+2Q+r] = twiddle(y2, (256/M) * r * 1)
          x[b+3Q+r] = twiddle(y3, (256/M) * r * 3)
    X[k] = x[bitrev8(k)]

The operators act on the real and imaginary parts as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operator
     - Definition
   * - half(s)
     - sat12((s + 1) >>> 1) on each part, s being the exact 13-bit sum
   * - mulmj(a)
     - (a.im, sat12(-a.re)), a product by -j
   * - twiddle(a, e)
     - e taken modulo 256, ``wr = round(1024 * cos(2 * pi * e / 256))``,
       ``wi = round(-1024 * sin(2 * pi * e / 256))``, with
       ``round(v) = floor(v + 0.5)``. Then
       ``re = sat12((a.re * wr - a.im * wi + 512) >>> 10)`` and
       ``im = sat12((a.re * wi + a.im * wr + 512) >>> 10)``.
       e = 0 returns a unchanged

Each stage pair scales by 1/4, so the transform scales by 1/256. half never
reaches its clamp, because its 13-bit sum lies between -4096 and 4094. The
clamp acts only in mulmj (for an input of -2048) and in twiddle, whose result
can reach 2047 times the square root of 2. Check values of the twiddle table
are (wr, wi) = (1024, 0) at e = 0, (1024, -25) at e = 1, (724, -724) at
e = 32 and (0, -1024) at e = 64. The stage pair p = 3 has only r = 0 and so no
twiddle multiplier.

Streaming structure
-------------------

Each polarization has two lanes, lane 0 carrying the even positions and
lane 1 the odd ones. Every butterfly except the last (span 1) pairs positions
of equal parity, so each lane is a single-path delay-feedback pipeline whose
seven butterflies have delays of 64, 32, 16, 8, 4, 2 and 1 lane samples (half
of the spans 128 to 2). The last butterfly pairs the two lanes directly. A
lane sample is a complex 12-bit value, 24 bits.

.. list-table:: Delay lines of one polarization
   :header-rows: 1
   :widths: 16 34 50

   * - Delay
     - Storage
     - Reason
   * - 64
     - one ``fakeregfile_64x64`` for both lanes
     - two lanes of 24 bits fit one 64-bit word
   * - 32
     - one ``fakeregfile_32x46`` a lane
     - two lanes need 48 bits, more than the 46-bit word
   * - 16 to 1
     - registers
     - 31 lane samples, 744 flip-flops a lane

That is three two-port macros a polarization and six in all. The two-port
macros allow the read of the delayed value and the write of the new one in
every cycle. The macros hold 96 of the 127 lane samples of each lane's
delay, which saves 2,304 flip-flops a lane (9,216 in the block) over a
register implementation. Each delay loop, counted through the macro's read
register and the register beside the macro, is exactly the stated number of
cycles. The macros sit next to the butterfly that uses them.

The twiddle multipliers follow the second butterfly of stage pairs 0, 1 and
2, so each lane has three complex 12 by 12 multipliers, each with registers
at both ends. One twiddle table serves both polarizations.

Output order
------------

In output cycle c of a snapshot (c = 0 to 127), lane 0 carries bin
bitrev7(c) and lane 1 carries bin 128 + bitrev7(c), for X and for Y alike.
This follows from X[k] = x[bitrev8(k)] with position 2c + lane, whose 8-bit
reversal is 128 * lane + bitrev7(c).

.. list-table:: Window and FFT to spectral matrix
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``bin_mark``
     - 1
     - the snapshot's ``pair_mark``
   * - ``bin_phase``
     - 7
     - output cycle c
   * - ``bin_x_re``, ``bin_x_im``
     - 2 x 12
     - X of bins bitrev7(c) and 128 + bitrev7(c)
   * - ``bin_y_re``, ``bin_y_im``
     - 2 x 12
     - Y of the same bins

Flush
-----

``window_fft`` is clocked through a gate enabled by ``grid_active`` (or
``core_reset``). The FFT's latency is about one snapshot time, so the bins of
a snapshot leave while the next grid window's samples enter. ``fft_busy``
is high from the first marked pair entering until the last marked bin pair
has left. While it is high the grid keeps running, with unmarked pairs when
no snapshot is waiting. A snapshot that becomes ready during the flush waits
for ``grid_phase`` 0. The last snapshot of a period therefore always reaches
the accumulators, and the period closes on its last snapshot rather than on
the arrival of the next one.


Spectral matrix
===============

``spectral`` computes per lane, with registers at both ends of every
multiplier:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Term
     - Definition
     - Range
   * - ``sxx``
     - xr^2 + xi^2
     - unsigned, at most 2^23
   * - ``syy``
     - yr^2 + yi^2
     - unsigned, at most 2^23
   * - ``sxy_re``
     - xr yr + xi yi
     - signed 25-bit
   * - ``sxy_im``
     - xi yr - xr yi
     - signed 25-bit

``bin_mark`` and ``bin_phase`` travel with the products.


Accumulators
============

Word layout
-----------

The accumulators are two sets (A and B), each of two lanes of three
``fakeregfile_128x64`` macros behind the wrapper ``acc_bank``. A lane's word
at address a is 192 bits wide, split over the three macros with bits 63:0 in
macro 0.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bits
     - Term
     - Format
   * - 47:0
     - ``sxx`` sum
     - unsigned
   * - 95:48
     - ``syy`` sum
     - unsigned
   * - 143:96
     - ``sxy_re`` sum
     - two's complement
   * - 191:144
     - ``sxy_im`` sum
     - two's complement

The address is ``bin_phase``, so lane 0 address a holds bin bitrev7(a) and
lane 1 address a holds bin 128 + bitrev7(a). The sums are exact, because
2^16 terms of at most 2^23 in magnitude stay within 2^39, well inside 48 bits.

Read-modify-write
-----------------

Each lane reads, adds and writes one word a cycle. The first marked snapshot
of a period writes its products without reading, so no set is ever cleared.
An address is visited again only 128 cycles later, well beyond the
read-modify-write latency, so no bypass is needed. Unmarked bins neither read
nor write.

Periods and configuration
-------------------------

A period counts marked snapshots at their first bin pair. When the first
marked snapshot of a period reaches the accumulator, the active configuration
(k, ``band_lo``, ``band_hi``) is loaded from the latest configuration
received from the ring. A write of CONFIG therefore takes effect from the
next period, and no period mixes two settings. The period ends with its
2^k-th marked snapshot.

Set swap
--------

Once the last writes of a period's final snapshot are done, the sets swap.
The finished set is handed to the eigen unit with its own k, ``band_lo`` and
``band_hi`` by the pulse ``frame_start``. The next period's first snapshot
writes into the other set, so a set is tagged by snapshot as it passes the
pipeline. A period lasts at least 16 x 128 = 2,048 cycles, while an eigen pass
takes 256 cycles plus the pipeline and divider, so a finished set is always
free again before it is next written.

Eigen read port
---------------

The eigen unit drives ``eig_rd`` and ``eig_bin[7:0]`` (natural bin number).
The accumulator reads lane ``eig_bin[7]`` at address
bitrev7(``eig_bin[6:0]``) of the finished set through the macros' read port
and returns ``eig_data[191:0]`` with ``eig_data_valid`` a fixed number of
cycles later, the data registered beside the macros. The finished set is
never written during a pass.


Eigen and OSNR
==============

Per-bin arithmetic
------------------

The eigen unit takes one bin a cycle, bins 0 to 255 in natural order. With K
the frame's k and the four sums Axx, Ayy, Are and Aim:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Definition
   * - a, c
     - Axx >> K, Ayy >> K (unsigned, at most 2^23)
   * - br, bi
     - Are >>> K, Aim >>> K (arithmetic, rounding toward minus infinity)
   * - d
     - a - c
   * - disc
     - d^2 + 4 (br^2 + bi^2), below 2^50
   * - D
     - floor(sqrt(disc)), below 2^25
   * - T
     - a + c
   * - signal
     - D
   * - noise
     - T - D if T > D, else 0

The discriminant is written as ``(Sxx - Syy)^2 + 4 |Sxy|^2`` so that it is
never negative. The eigenvalues are (T + D) / 2 and (T - D) / 2, so signal
is the larger minus the smaller and noise is twice the smaller. The separate
truncation of the four terms can make D exceed T, which is why noise is
clamped at 0. The multipliers (up to 25 by 25 bits) are split over several
stages, and the square root takes one result bit a stage over 25 stages.

The 64-bit result word of a bin carries signal in bits 31:0 and noise in bits
63:32, both zero-extended.

Band and sums
-------------

The signed bin number is s(k) = k for k below 128 and k - 256 otherwise, so
bin 0 is the carrier's centre and a band through it is one range. Bin k is in
the band when ``band_lo`` <= s(k) <= ``band_hi``, both limits signed 8-bit.
``band_lo`` above ``band_hi`` gives an empty band. ``sig_sum`` and
``noise_sum`` are the sums of signal and noise over the band, each in a
40-bit register. Their largest values are 256 x 3 x 2^23 and 256 x 2^24, so
they never overflow.

Ratio
-----

The ratio is unsigned 16.16 and is computed by an iterative divider after the
pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Ratio
     - Flag
   * - ``noise_sum`` = 0 and ``sig_sum`` = 0
     - 0
     - NO_POWER
   * - ``noise_sum`` = 0 and ``sig_sum`` > 0
     - 0xFFFFFFFF
     - ZERO_NOISE
   * - ``noise_sum`` > 0
     - min(floor(``sig_sum`` x 65536 / ``noise_sum``), 0xFFFFFFFF)
     - none

An empty band gives 0 with NO_POWER.

Result macro and overrun
------------------------

Per-bin results go to one ``fakeram_256x64`` behind the wrapper
``result_ram``, at address = bin. At ``frame_start``, if a frame written
earlier has not completely left the result port (its beat 127 not taken
by that edge), the pass writes nothing to the result macro, the overrun
counter (32 bits, wrapping) increments and the status carries overrun = 1.
The pass itself always runs, and the sums, ratio, flags and period count
always update. The result port then still carries the frame of the last pass
that wrote the macro. Because the result macro is single-ported, the rule
also keeps the pass's writes and the read-out's reads apart.

The period count (32 bits, wrapping) counts passes since the last core reset
and increments at the end of every pass.

Result read-out
---------------

After a pass that wrote the macro has completed its last write, the frame is
sent as 128 beats. Beat m carries result[2m] in bits 63:0 and result[2m + 1]
in bits 127:64, and ``res_last`` is high on beat 127. Each beat takes two
macro reads, so beats are first offered at least two cycles apart and a frame
takes at least 256 cycles. The next beat is read while a beat waits under
back-pressure, so it can be offered in the cycle after the held beat is
taken. ``res_valid``, ``res_data`` and ``res_last`` are registered and held
until the beat is taken. Back-pressure on the result port never reaches the
snapshot port.

Status
------

After every pass, once the ratio is known, the core hands the status to the
ring: the period count, overrun count, overrun (this period), ``sig_sum``,
``noise_sum``, ratio, ZERO_NOISE, NO_POWER and the frame's k, ``band_lo`` and
``band_hi``.


Ring node and registers
=======================

``ring_node`` is one stop of the chip's daisy-chained register ring. It
passes every word through two register stages, answers read and write
requests addressed to its ``ring_node_id`` from ``ring_regs``, and forwards
every other word unchanged. The word format, latency, register map and the
rules for requests that meet are given in the interface document.


Clock-domain crossings
======================

Every crossing uses ``sync_bit`` (two flip-flops) on single bits: requests,
acknowledges and the reset copies. Data crosses only as held data qualified
by a synchronized request.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Transfer
     - Held data
     - Rule
   * - Configuration, ring to core
     - ``cfg_hold`` (k, ``band_lo``, ``band_hi``)
     - The ring side loads ``cfg_hold`` from CONFIG only while idle (request 0
       and synchronized acknowledge 0) and out of ring reset, then raises the
       request. It sends whenever CONFIG was written since the last send,
       after a ring reset, and after a core reset (seen as
       ``core_reset_in_ring``). The core captures ``cfg_hold`` into
       ``cfg_pending`` when the synchronized request rises, raises the
       acknowledge, and drops it when the request falls. ``cfg_received`` is
       set at the first capture after a core reset.
   * - Status, core to ring
     - ``status_hold``
     - The core loads ``status_hold`` after each pass while idle and out of
       core reset, then raises the request. A status produced while a
       transfer is in flight waits, only the newest is kept, and it goes when
       the handshake is idle. The ring side captures the held data into the
       status registers when the synchronized request rises, all of them in
       one ring cycle.

Both are four-phase handshakes. One transfer takes at most about six
``ring_clk`` periods and six ``core_clk`` periods (about 52 ns), because each
of the four edges of the handshake passes a two-flop synchronizer and waits
for up to one period of the receiving clock. A status reaches the ring
registers within six ``ring_clk`` periods after ``status_hold`` is loaded.

The held-data registers have no reset, are not behind a clock gate that
opens in reset, and load only while their handshake is idle and their own
domain is out of reset. A reset of either domain therefore never changes
held data that the other side may be sampling. ``core_reset_in_ring`` clears
the ring side's status-handshake state and configuration request, and
``ring_reset_in_core`` clears the core side's configuration acknowledge and
status request.


Clocks and clock gating
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 17 17 12 40

   * - Clock
     - Functional period, 1.4 GHz grade
     - Functional period, 1.6 GHz grade
     - Shift period
     - Domain
   * - ``core_clk``
     - 0.714 ns
     - 0.625 ns
     - 10 ns
     - everything except the ring node
   * - ``ring_clk``
     - 8.0 ns (125 MHz)
     - 8.0 ns (125 MHz)
     - 10 ns
     - ring node, ring registers, ring side of the crossings

The 1.4 GHz grade takes a 179.2 GS/s ADC and the 1.6 GHz grade a
204.8 GS/s ADC, both at 128 samples a cycle. The grades differ only in the
period of ``core_clk`` and in the port budgets that scale with it (Timing
budgets). The RTL is the same for both, so every pipeline and latency table
of this document, which counts ``core_clk`` cycles, holds for both grades.
Each revision has one layout, which is signed off under both grades.

The clocks are asynchronous in every mode. Clock gates are ``clock_gate``
instances (an ICGx1_ASAP7_75t_L cell) with ``test_enable`` on ``scan_en``.
Every register group's gate has its enable ORed with its domain's reset, so
a gated group sees clock edges during reset and its synchronous reset takes
effect even when the group was idle. The held-data registers of the
crossings are the exception and sit behind no such gate.

Every macro clock pin has a gate of its own inside the macro's wrapper,
enabled by exactly the macro's own enable for that pin: ``ce`` for the
single-port capture banks and result macro, ``wen`` for the write clock and
``ren`` for the read clock of the accumulator and FFT delay macros. A macro
therefore sees a clock edge only in the cycles in which it reads or writes.
These enables are not ORed with reset, since a macro holds no reset state.
The sign-off power model charges a macro clock pin on every edge whatever
its enables, so without these gates the 41 macro clock pins took 154 mW of
the workload's 286.5 mW.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 30 16 54

   * - Group
     - Clock
     - Enable (ORed with the domain's reset)
   * - Capture read-out
     - ``core_clk``
     - a snapshot is being read or presented
   * - FFT X, FFT Y
     - ``core_clk``
     - ``grid_active``
   * - Spectral matrix
     - ``core_clk``
     - FFT output in flight
   * - Accumulator pipeline
     - ``core_clk``
     - marked bins in flight
   * - Eigen unit
     - ``core_clk``
     - pass in progress or divider busy
   * - Result read-out
     - ``core_clk``
     - a frame is waiting or leaving
   * - Ring registers
     - ``ring_clk``
     - a word is in the node or a transfer is in flight
   * - Each macro clock pin (41 gates)
     - ``core_clk``
     - the macro's ``ce``, ``wen`` or ``ren`` alone, not ORed with reset

An ICG latches its enable while the clock is low, so a reset asserted at one
edge reaches the gated registers at the next edge. This latch cycle is
counted in the minimum reset length.


Resets
======

Synchronization
---------------

Each domain has an active-low reset pin, asynchronous at the pin. Every
flip-flop uses a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Internal reset
     - Source pin
     - Clock
     - Clears
   * - ``core_reset``
     - ``core_rst_n``
     - ``core_clk``
     - the whole core domain
   * - ``ring_reset``
     - ``ring_rst_n``
     - ``ring_clk``
     - the ring node and registers
   * - ``ring_reset_in_core``
     - ``ring_rst_n``
     - ``core_clk``
     - core side's configuration acknowledge and status request
   * - ``core_reset_in_ring``
     - ``core_rst_n``
     - ``ring_clk``
     - ring side's status-handshake state and configuration request

Each is a ``reset_sync`` (``sync_bit`` and one register), so in zero-delay
simulation an internal reset asserts at the 3rd rising edge of its clock
after the pin falls and releases at the 3rd rising edge after the pin rises.
Both clocks must run while a reset pin is low.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Own domain
     - Other domain
   * - Core alone
     - Capture slots, FFT, accumulator state, eigen pass, divider, result
       read-out, period and overrun counters and ``cfg_received`` are
       cleared. The partial period is lost. ``snap_ready`` stays low until the
       configuration arrives again. Macro contents are not cleared, as no
       mark refers to them.
     - The ring keeps forwarding words, and the registers keep their values
       until the next status. The ring side drops its status-handshake state
       and configuration request, then sends the configuration again. A
       status in flight is applied in full or lost.
   * - Ring alone
     - Every register returns to its reset value. Words sampled during the
       reset are dropped, including words for other stops. After the reset
       the configuration (now the reset value of CONFIG) is sent again.
     - The core keeps running. Its configuration acknowledge and status
       request are cleared, so a status in flight is lost and the registers
       read their reset values until the next status. From the next period
       start the core uses the configuration resent after the reset, unless
       CONFIG is written again in time.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.
``snap_ready`` is therefore low in every cycle in which ``core_reset`` is
asserted, and a ring word sampled while ``ring_reset`` is asserted is
dropped. The core captures no configuration while ``core_reset`` is
asserted, and the ring side captures no status while ``ring_reset`` or
``core_reset_in_ring`` is asserted. The cycle-level behavior of every port
is given in the interface document (Resets at the ports).

Minimum length
--------------

Each reset pin must be held low for at least 8 ``ring_clk`` periods, 64 ns,
which is 90 ``core_clk`` periods at 1.4 GHz (64 / 0.714 = 89.6) and 103 at
1.6 GHz (64 / 0.625 = 102.4). The length is set by the slow domain's copy of
the reset and the handshake signals that it clears, which must be seen
cleared on the fast side before the fast side leaves reset. With T the
period of the clock concerned, and Tc that of ``core_clk`` at 1.4 GHz:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Step
     - Periods
     - Worst case
   * - Pin falls to the first sampling edge
     - 1 T
     - 8 ns on ``ring_clk``
   * - One sample lost to metastability
     - 1 T
     - 8 ns
   * - Second ``sync_bit`` stage and the reset register
     - 2 T
     - 16 ns
   * - Clock gate latch cycle, then the clearing edge
     - 1 T
     - 8 ns
   * - Handshake state cleared on the ring side (sum)
     - 5 T
     - 40 ns
   * - Cleared request or acknowledge through the core's ``sync_bit``,
       with the first edge
     - 3 Tc
     - 2.1 ns
   * - The core side still in reset after the pin rises (release at the 3rd
       edge)
     - -2 Tc
     - -1.4 ns
   * - Derived minimum
     -
     - 40.7 ns

The same sum holds for either pin, because each pin clears a handshake state
on the ring side (through ``ring_reset`` or ``core_reset_in_ring``) that the
core side must see before its own reset copy releases. Every pipeline with a
reset clears at the single clearing edge, so no further edges are needed.
The specified 64 ns rounds the derived 40.7 ns up to whole ring periods and
adds almost three periods (23 ns) of margin, so both domains and both
cross-domain copies see every reset, alone or together, from any start state
and in any cycle of a transfer. At 1.6 GHz the two rows in Tc give 1.9 ns and
-1.25 ns and the derived minimum is 40.6 ns, so the same 64 ns serves both
grades.


Modes
=====

Sign-off has two modes, ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - 1.4 or 1.6 GHz, and 125 MHz
     - Held at 0 by case analysis. The tester holds ``scan_en`` low for
       several cycles before each capture, so its fan-out to about 14,000
       scan enables and every clock gate is not timed at the functional
       clock. Scan capture runs at the functional clocks and is covered by
       this mode.
   * - ``shift``
     - both 100 MHz
     - Held at 1 by case analysis. Every port has 4.0 ns of the 10 ns period.

The ``scan_en`` tree reaches points up to 400 um from its pin in 350 to
400 ps, which would not meet the 40% scan-port budget in ``func`` (286 ps at
1.4 GHz, 250 ps at 1.6 GHz). The 40% budget stays on ``scan_in`` and
``scan_out``.


Scan and clock gating
=====================

Every flip-flop is a scan flip-flop. The ASAP7 scan flip-flop (SDFHx1) has
only an inverted output, so the chains are stitched through QN and every
stage inverts the shifted bit. A chain of odd length returns the pattern
inverted, and the scan shift simulation accounts for each chain's parity.
Macros are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Chains
     - Clock
     - Rule
   * - 0 to 15
     - ``core_clk``
     - balanced in length, stitched by placement
   * - 16
     - ``ring_clk``
     - the ring node, ring registers and the ring side of the crossings

No chain mixes clocks, and no chain ends on the first stage of a
synchronizer. The chains are stitched in the layout, so the RTL leaves
``scan_in`` unread and ties ``scan_out`` to 0. In ``shift`` every clock gate
is open through its test enable.


Macros
======

All macros are ASAP7 fakeram views of the flow's platform, each behind a
wrapper. A read costs 218 ps, or 240 ps with the 10% derate of a
typical-only view, and read data is registered in the channel beside the
macro.

The power column gives the power that this specification assumes for each
instance, which sign-off adds to the instance as a constant. On top of it,
the views charge 1.345 pJ on every rising and falling edge at each clock pin
(3.77 mW a pin clocked on every cycle at 1.4 GHz, 4.30 mW at 1.6 GHz), so a
macro's clock energy depends on how often its gates open.

.. list-table::
   :header-rows: 1
   :widths: 24 8 18 14 36

   * - Macro
     - Count
     - Size (um)
     - Power (mW)
     - Use
   * - fakeram7_64x256
     - 4
     - 33.25 x 46.80
     - 6.0 each
     - capture banks X-A, X-B, Y-A, Y-B
   * - fakeregfile_64x64
     - 2
     - 8.36 x 28.00
     - 1.5 each
     - FFT 64-sample delay, one a polarization
   * - fakeregfile_32x46
     - 4
     - 6.08 x 16.80
     - 1.5 each
     - FFT 32-sample delay, one a lane
   * - fakeregfile_128x64
     - 12
     - 8.36 x 33.60
     - 3.0 each
     - accumulators, 2 sets x 2 lanes x 3
   * - fakeram_256x64
     - 1
     - 16.72 x 42.00
     - 3.0
     - per-bin results
   * - Total
     - 23
     - 11,174 um2
     - 72.0
     -

Every macro has its signal pins on M4 along its left edge and its supply
pins on M4 across its width, and obstructs M1 to M4 only.


Floorplan
=========

Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells, estimate before synthesis
     - about 12,000 um2 (82,000 cells)
   * - Macros
     - 11,174 um2
   * - Utilization (cells, taps and macros over the core)
     - 62%
   * - Core area, (12,000 + 11,174) / 0.62
     - about 37,400 um2
   * - Core at 3:2, long edge south
     - about 237 x 158 um
   * - South-edge pins
     - 648, on M5, about 0.37 um apart

The outline was fixed at RTL freeze from the measured placed area, 10,976
um2 of standard cells and taps and 11,174 um2 of macros. At 62% this needs a
core of 35,726 um2, which rounds to whole sites and rows as below. It is now a
locked goal.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Frozen value
   * - Die
     - 235.818 x 157.14 um (aspect 1.5007)
   * - Core
     - 231.498 x 152.82 um, 2.16 um inside the die
   * - Placed utilization
     - 62.6%

Bands
-----

Data enters on the south edge, rises through the FFTs, crosses to the
accumulators on the north side and returns down the east column to the
result pins, a U-shaped flow.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Band
     - Contents
   * - South
     - Snapshot input registers in a band 14 um high along the pin row. Above
       them the capture banks, X-A (MY) and X-B (R0) face to face across a
       channel of at least 25 um, then Y-A (MY) and Y-B (R0) the same way,
       with X over the X pins and Y over the Y pins. Width
       2 x (2 x 33.25 + 25) = 183 um, height 14 + 46.8 = 60.8 um.
   * - Middle
     - Window and FFT for X over the X banks and for Y over the Y banks, each
       with its three delay macros beside the butterfly that uses them. The
       twiddle table lies between them. About 63 um high.
   * - North
     - The spectral matrix in the middle and the twelve accumulator macros in
       one row flush with the north edge. Set A (MY) and set B (R0) of each
       lane and macro index face each other across a channel holding that
       pair's read-modify-write adders. Six pairs in 183 um leave channels of
       about 14 um.
   * - East column
     - About 54 um wide. The eigen and OSNR unit, the result macro flush with
       the east edge above the result output registers, and the ring node at
       the north-east corner under the ring pins.

Each capture channel carries 256 bits of write data up to two macros,
holds 256 read registers beside each macro and passes a 32-bit read-out
northward. A 25 um channel offers about 1,600 vertical tracks on M3, M5 and
M7 for about 300 crossing signals, and 520 M4 pin rows a side use about half
of the 975 M4 tracks over the macro's height.

Placement rules
---------------

* Macros are placed at R0 or MY only, since their pins are on M4 on one
  edge.
* A macro is flush with the core edge or at least 14 um from it, because
  narrower rows get no tap cells.
* Every macro has a halo for pin access, and channels get soft blockages
  where congestion shows.
* Capture's write-side registers (beat count, discard flag, write count,
  write bank, slots read in place, slot marks, the port's valid, ready and
  last registers and the port hold) are placed in a region that fills the
  Y channel between Y-A and Y-B, beside the snapshot port's control pins.
  They also meet the read side, which otherwise draws them about 50 um
  west, and the clipped-snapshot change reaches the slot marks from the
  clip flags' register on spare cells alone.
* The scripts find macros and pins by query from this data flow.

Pins
----

On the south edge the pins run west to east as ``snap_data[0]`` to
``snap_data[511]``, ``snap_clip[0]``, ``snap_clip[1]``, ``snap_last``,
``snap_valid``, ``snap_ready``, ``res_data[0]`` to ``res_data[127]``,
``res_last``, ``res_valid``, ``res_ready``. No pins are on the east or west
edges. Input and output port registers sit in the south band, with clock
arrivals within 30 ps of their mean.

The north edge holds three groups on M5, west to east. Positions are pin
centres from the die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 52 12 20

   * - Group
     - Pins, west to east
     - Pitch
     - Position
   * - Scan
     - ``scan_in[0]`` to ``scan_in[16]``, ``scan_en``, ``scan_out[0]`` to
       ``scan_out[16]``
     - 0.96 um
     - 79.020 to 111.660 um
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - 0.96 um
     - 116.460 to 119.340 um
   * - Ring
     - ``ring_node_id[0]`` to ``ring_node_id[7]``, ``ring_in_valid``,
       ``ring_in_data[0]`` to ``ring_in_data[63]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``ring_out_data[63]``
     - 0.384 um
     - 180.684 to 233.292 um

The clock and reset group is centred on the middle of the core (117.909 um)
within one M5 track, so that both clock trees start from the centre. The
scan group ends one group gap west of it, and the ring group runs to the
east end of the core, above the ring node.

Neighbouring pins of different groups must be at least 4.8 um apart, five
pitches of the scan and clock groups. The chip then reaches the two clocks
and both asynchronous resets as one group, with room for its own spacing or
shields, and never between wires that switch on another clock.

At 0.96 um the 138 ring pins would span 132.5 um, more than the 115.7 um
east of the middle. The ring node is placed in the east column, about 54 um
wide, so the ring pitch can be at most 54 / 138 = 0.39 um. The pitch is
0.384 um, eight M5 tracks, so that every ring pin lies on a track (0.048 um
pitch, 0.012 um offset) and the group spans 52.6 um. M5's own rules allow
pins one track apart (0.024 um wide, 0.024 um spacing), but V4 and V5 cuts
need 0.034 um between them, so pins on neighbouring tracks could not take
their vias abreast. At eight tracks each ring wire has seven free tracks
beside it, and the group is a little sparser than the south edge at 0.357
um.


Power grid
==========

M1 to M7 carry signals, and M8 and M9 carry only the supply. The grid is
sized for static IR drop within 2.5% of the supply on each rail at the
workload's power, which is 17.5 mV on VDD and on VSS at 0.7 V.

Current
-------

The grid is sized for the workload's power with every memory clock pin
clocked on every cycle, 285.6 mW or about 408 mA a rail. The memories took
230 mW (328 mA) of it, made of the 72 mW that the Macros table assumes and
the views' clock-pin energy, and the standard cells 56 mW (80 mA). With each
memory clock pin gated by its enable, the workload draws about 215 mW at
1.4 GHz, and the 1.6 GHz grade's goal is at most 250 mW, so the grid's
285.6 mW bounds the gated design in both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Memory
     - Count
     - Power each
     - Current each
     - Current density
   * - ``fakeregfile_128x64`` (accumulators)
     - 12
     - 10.7 mW
     - 15.3 mA
     - 0.054 mA/um2
   * - ``fakeram7_64x256`` (capture)
     - 4
     - 9.9 mW
     - 14.1 mA
     - 0.009 mA/um2
   * - ``fakeregfile_64x64`` and ``fakeregfile_32x46`` (FFT delays)
     - 2 and 4
     - 9.2 mW
     - 13.1 mA
     - 0.056 and 0.128 mA/um2
   * - ``fakeram_256x64`` (results)
     - 1
     - 6.9 mW
     - 9.9 mA
     - 0.014 mA/um2

The cells average 3.3 uA/um2 over the core outside the memories. A
``fakeregfile_32x46`` draws forty times that density through its eleven M4
supply stripes, so the memories, and not the cells, size every layer above
M4.

Budget and layers
-----------------

The drop is split between the levels that the current crosses. Along a
strap fed at both ends the drop of a uniform load is I R L / 8 for a strap
of length L, resistance R a micron and total current I.

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 22 22

   * - Layer
     - Shape
     - Budget
     - Estimate, cells
     - Estimate, memories
   * - M1, M2
     - follow-pin rails, 18 nm, every row
     - 2 mV
     - under 0.1 mV between M5 straps, more at a clock buffer at a row's end
     - none
   * - V1 to V4
     - stacked vias from M2 to M5 at each crossing
     - 1 mV
     - 0.3 mV (5 uA through 46 ohm)
     - none
   * - M4 to M5 over memories
     - M5 216 nm, pitch 2.16 um, across the memory's M4 stripes
     - 3 mV
     - none
     - 1.5 mV
   * - M5
     - 120 nm, pitch 2.7 um, vertical
     - 1.5 mV
     - 0.1 mV
     - none
   * - M6
     - 288 nm, pitch 5.4 um (2.16 um over memories), horizontal
     - 2 mV
     - 0.1 mV
     - 1.5 mV
   * - M7
     - 288 nm, pitch 5.4 um, vertical
     - 3 mV
     - 0.1 mV
     - 2.6 mV (8.7 mA a strap over 2.7 um)
   * - M8
     - 1.6 um, pitch 5.4 um, horizontal
     - 3 mV
     - 0.1 mV
     - 3 mV (4.4 mA a strap over 5.4 um)
   * - M9
     - 1.6 um, pitch 10.8 um, vertical, the block's supply pins
     - none
     - taken as the source
     - taken as the source
   * - Margin
     -
     - 2 mV
     -
     -

Pitches are per net, and VDD and VSS straps alternate at half the pitch. The
M6 to M7 and M7 to M8 via arrays use a cut pitch of 78 nm and the M8 to M9
arrays 114 nm, since the default arrays break the deck's cut spacing above
M5. No via stack passes a layer without a strap of its own on it, so every
cut is enclosed on its own layer. Each layer's strap width is one of the
widths that the technology allows, and M6 stays below its 640 nm maximum.

M5 is denser than the cells' average needs. Rows that begin beside a memory
end at its halo, and a clock buffer there (about 48 uW) drew its current
along 3.8 um of rail to the nearest strap at a 5.4 um pitch, which dropped
3.5% on VSS. At 2.7 um no row end is more than 1.35 um from a strap of
each rail.

The straps take these shares of the signal tracks in the core: M5 14%, M6
14%, M7 14%. The global router counts 15% fewer resources on M5, 16% on M6
and M7, and 5% on M3 and M4 (the via stacks' pads) than on the old grid. Over the memories, where M1 to M4 are blocked anyway, the M5
and M6 straps take about a quarter of the tracks.

The memory grids have no halo. A halo makes the grids of the two stacked
``fakeregfile_32x46`` delay memories of each FFT overlap, and the grid
generator then leaves their facing supply stripes without vias.

Analysis
--------

The flow analyses the grid after the floorplan (``make grid``), with the
memories at their workload power and the cells' 56 mW spread evenly over
the tap cells, and fails above 17.5 mV. Sign-off then measures the drop on
the routed layout with each instance's power from the workload.

Timing budgets
==============

The slow corner carries 5% on-chip variation on cells and nets and a further
10% on the typical-only macros. Clock to Q is taken as 70 ps and setup as
30 ps (SDFHx1 at light load, worst of 55 to 70 and 20 to 30). The derate
is about 47 ps, 5% of about 630 ps of launch and logic plus 5% of the
uncommon 300 ps of a clock path. All figures are in ps.

.. list-table:: 1.4 GHz grade
   :header-rows: 1
   :widths: 26 16 40 18

   * - Path
     - Available
     - Fixed costs
     - Left
   * - Flip-flop to flip-flop
     - 714 - 21 = 693
     - 70 clock to Q, 30 setup, 47 derate
     - about 545
   * - Flip-flop to clock gate enable
     - 693
     - 70, 47, ICG setup up to 55, gate clock about 80 earlier than the
       leaves
     - about 440
   * - Flip-flop to macro clock gate enable
     - 693
     - 70, 47, ICG setup up to 95, gate clock about 110 earlier than the
       leaves
     - about 370
   * - Flip-flop to macro input
     - 693
     - 70, 47, 50 macro setup, macro clock 50 early
     - about 470
   * - Macro read to the register beside it
     - 693
     - 240 read, 30 setup, about 25 derate on clock and wire
     - about 400, wire only
   * - Snapshot pin to input register
     - 714 - 320 - 21 = 373
     - 30 setup, about 8 derate
     - about 335, buffer and wire
   * - Output register to result pin
     - 714 - 285 - 21 = 408
     - 70 clock to Q, 30 port-register spread, about 8 derate
     - about 300, buffer and wire
   * - Ring pins
     - 8,000 - 4,000 - 21
     - as flip-flop to flip-flop
     - relaxed

The snapshot port's budget also applies to ``snap_ready`` and the result
port's to ``res_ready``. In ``shift`` every port has 4.0 ns. Scan ports in
``func`` have 40% of their clock's period (286 ps at 1.4 GHz, 250 ps at
1.6 GHz, 3.2 ns on ``ring_clk``). The reset pins have no port budget, and
their wires to the first synchronizer stage are bounded to one ``core_clk``
period, as is the held data of each crossing. Every input is driven by
BUFx4_ASAP7_75t_L and every output drives 10 fF. Port budgets count from the
mean clock arrival at the port registers.

The macros need about 50 ps of hold on every input at every corner. There are
about 2,400 live macro inputs (about 1,060 on the capture banks, 960 on the
accumulators, 270 on the FFT delays and 74 on the result macro), and five
hold buffers each would add some 12,000 cells in the channels. The clock tree
therefore drives the macros' clock pins about 50 ps early, which moves that
margin into the macro input budget above. Hold is checked with 8 ps of
uncertainty at the slow and fast corners.

The macro clock gates keep that lead. Each gate is sized to
ICGx8DC_ASAP7_75t_L, which drives the 25 fF clock pin in about 60 ps with a
slew under 40 ps at the slow corner (the ICGx1 cell took 140 ps and 240 ps).
The tree is built without the macro gates, and each macro's gates are then
driven by one buffer from the free-running tree net whose arrival, with the
buffer, wire and gate, puts the macro clock pin about 50 ps ahead of the
registers' mean arrival. The gate's own clock pin is thus about 110 ps
ahead of the leaves, which the enable budget above allows for.

The RTL is pipelined for these budgets: registers at both ends of every
multiplier, multipliers wider than about 12 by 12 split over two or more
stages, 48-bit adders alone in a stage, and every macro read registered.
Placed timing at the slow corner must be within about 5% of the period
before routing starts.

1.6 GHz grade
-------------

The 1.6 GHz grade keeps the corners, derates and uncertainties, and scales
the snapshot and result port delays with the period (280 ps and 250 ps of
625 ps). The fixed costs are those of the 1.4 GHz table. The derate, which
shrinks a little on the shorter paths, is kept at its 1.4 GHz value.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Path
     - Available
     - Left
     - Gain at 1.4 GHz
   * - Flip-flop to flip-flop
     - 625 - 21 = 604
     - about 455
     - 89
   * - Flip-flop to clock gate enable
     - 604
     - about 350
     - 89
   * - Flip-flop to macro clock gate enable
     - 604
     - about 280
     - 89
   * - Flip-flop to macro input
     - 604
     - about 380
     - 89
   * - Macro read to the register beside it
     - 604
     - about 310, wire only
     - 89
   * - Snapshot pin to input register
     - 625 - 280 - 21 = 324
     - about 285, buffer and wire
     - 49
   * - Output register to result pin
     - 625 - 250 - 21 = 354
     - about 245, buffer and wire
     - 54
   * - Ring pins
     - 8,000 - 4,000 - 21
     - relaxed
     - none

Each revision has one layout for both grades, closed against the 1.6 GHz
budgets. At 1.4 GHz the same layout therefore gains 89 ps on every internal
path, 49 ps on the snapshot port and 54 ps on the result port, as the last
column gives. Hold gains nothing, because it does not depend on the period,
and the macro clock lead of 50 ps is the same in both grades.

The RTL of release 1.1 meets these budgets unchanged, with no register added
and no latency changed. Restructured arithmetic and control within the
same latency were measured, and none was kept, because each lost slack at
block level or took the clipped-snapshot revision past its cell budget.
Synthesis and layout run against the 1.6 GHz functional constraints, the
placement repair keeps each cell's threshold voltage until the clock tree is
built, and the setup repair margins of the layout tool are set from its
measured difference against sign-off.


Throughput
==========

The read-out presents two samples a polarization a cycle, so a snapshot
takes 256 / 2 = 128 cycles, and back-to-back snapshots keep the grid without
gaps. The write side takes a snapshot in 16 cycles, eight times faster, so
capture runs in bursts. From the second swap on each bank cycle is 512
cycles: four snapshots accepted 16 cycles apart, then 448 cycles of stall.
The ``snap_last`` handshakes of a burst are 16 cycles apart and the bursts
start 512 cycles apart, so any window of 8m snapshots (whole bank cycles)
spans exactly 1,024m cycles, 128 cycles a snapshot. A window that is not a
whole number of bank cycles measures the burst, not the rate, which is why
the figure is defined over 8m snapshots.

The eigen pass (256 cycles plus pipeline and divider) and the frame read-out
(at least 256 cycles) both fit in the shortest period of 2,048 cycles, so
with ``res_ready`` high no pass is an overrun.


Clipped-snapshot revision
=========================

The second revision rejects snapshots with too many clipped beats. The base
revision reads no ``snap_clip`` bit, and CONFIG[27:24] and STATUS[3] are
reserved and read 0. The revision changes only the following.

* Capture counts a snapshot's flagged beats (``snap_clip[0]`` or
  ``snap_clip[1]`` set on an accepted beat) in 5 bits, since a snapshot can
  have 16.
* CONFIG[27:24] becomes the 4-bit clip threshold (read and write, reset 0).
  It travels in ``cfg_hold`` with the rest of the configuration.
* The threshold is sampled per snapshot at its last beat from the latest
  configuration received in the core, with no period-boundary load. A
  threshold that rejected every snapshot would otherwise never be replaced,
  because no period would end.
* A snapshot with more flagged beats than the threshold gets ``pair_mark``
  0, so it is not accumulated and not counted in the period. It still passes
  the FFT on its grid window. Snapshots counted at the port for the
  throughput figure include rejected ones.
* STATUS[3] becomes the REJECT sticky bit (write one to clear). The core
  requests a status transfer when a rejection occurs, not only at the end of
  a period. That transfer reports every rejection since the previous one was
  sent. When it carries no period end as well, the ring side sets REJECT
  alone and leaves STATUS bits 1 and 2 and registers 3 to 10 unchanged in
  every case, also after a reset of either domain.

The change reuses the per-snapshot mark that the flush already carries from
capture to the accumulator, so it adds a counter, a compare and the register
fields and no path through the FFT. The change is held for a later stepping
that may alter metal and via masks only, so it is built on the base's spare
cells: no cell is added, moved, resized, swapped to another threshold voltage
or removed, and the spare flip-flops that take its registers already sit on
leaves of their clock branches and in scan chains of their clocks. Macros,
pins, power grid, clock tree and fill are frozen. The same change built on all
layers, which may add at most 200 cells and move at most 1,000, is kept as the
fallback. The revision's RTL is a patch on the frozen RTL, and its netlist is
proven equivalent to the patched RTL.
