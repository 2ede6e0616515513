Testbench latencies
===================

The interface leaves every pipeline latency free, but release 1.1's top
testbench timed two runs against the 1.1 RTL. The exact run expected the
two frames around a flush to be exactly 17 x 128 + 20 cycles apart and sent
the second period 202 cycles after the lone snapshot's commit. The config
run queued two CONFIG writes 78 core cycles after a period's first commit
and expected that period to take the first. One register at the FFT
outputs, which the interface allows, made the exact run fail:

.. code-block:: text

   frames 2197 cycles apart across the flush
   BENCH FAIL t=4292.600ns core_cycle=6012 ring_cycle=536: frames 2197 cycles apart across the flush, expected 2196

The 1.6 GHz grade will re-pipeline the RTL after the testbench is locked,
so every such count is now either measured in the run itself or stated in
the interface document with its derivation and checked there. The RTL is
unchanged.

Flush and two-write runs
------------------------

The exact run now ends each of a series of periods with a lone snapshot
and commits the next period's first snapshot a chosen number of cycles
later. Because that period then runs without a gap, the difference of the
two frames, less 15 x 128, is the start of the waiting snapshot counted
from the lone snapshot's start. A trial committed after the lone
snapshot's frame, when the grid is idle, gives the start of an immediate
snapshot. Each further trial commits one cycle after the previous waiting
start, until one starts at once. The last waiting start is the end of the
flush. Two checks are then exact:

* a snapshot committed one cycle earlier starts in that same cycle, and
  one committed a cycle later starts at once, so no grid slot is left idle
  across the flush;
* in the second of these trials an extra period goes first, and its frame
  is held at the port with its last beat until the end of the flush. That
  beat must still count as taken, so the lone snapshot's pass writes its
  frame, which must come at the frame delay of the trials before. The grid
  goes idle when the last marked bin pair has left the FFT (Kinkajou-OPM
  specification, Flush), before that pair is accumulated, and the end of
  the flush as measured here lies at least one cycle before the grid goes
  idle. A flush that outlasts the FFT by more than the stages from the
  FFT to the pass start (about ten cycles in release 1.1) fails this
  check.

From the run on the 1.1 RTL at 0.714 ns:

.. code-block:: text

   flush trial: committed 32 cycles after the lone snapshot, started 128 after it
   flush trial: committed 595 cycles after the lone snapshot, started 643 after it
   a snapshot on an idle grid starts 48 cycles after its commit gap
   flush trial: committed 81 cycles after the lone snapshot, started 256 after it
   flush trial: committed 209 cycles after the lone snapshot, started 276 after it
   flush trial: committed 229 cycles after the lone snapshot, started 277 after it
   the flush ends with a start 276 cycles after the lone snapshot's
   flush trial: committed 227 cycles after the lone snapshot, started 276 after it
   flush trial: committed 229 cycles after the lone snapshot, started 277 after it

The 48 cycles are capture's: a snapshot followed at once by more beats is
swapped into the read bank only when the write bank fills.

The config run now searches for the write offsets after a period's first
commit at which the period takes the first or the second of two writes on
consecutive ring edges. Each trial starts a period with a lone snapshot,
queues the pair, and reads FRAME_CONFIG to see which band the period took.
All three bands have k = 4, so the frame is known beforehand, and the
model's status of the period is finished with the reported band and
checked in full. Writes a frame delay ahead must give the second band, and
writes a frame delay late neither. Two binary searches to 8 cycles find
the window in which the period takes the first, and the pair is then
queued at its middle, where the period must take the first write and the
next period the second. On the 1.1 RTL at 0.714 ns the window ran from 38
to 104 cycles after the commit, about one handshake of six ring cycles.

Counts the testbenches depend on
--------------------------------

Each count below is marked by what fixes it. Interface stands for the
Kinkajou-OPM interface document, specification for the Kinkajou-OPM
specification. A count that only the specification or nothing fixes was
either measured in the run or stated in the interface. The three bounds
that are new in the interface are:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Bound
     - Value
     - Section of the interface
   * - Frame after a period's last snapshot, ``res_ready`` high
     - 2,048 core cycles
     - Result port
   * - Stored CONFIG value in the core after its write response
     - 16 ring cycles
     - Registers
   * - REJECT after the rejected snapshot (clipped-snapshot revision)
     - 16 ring cycles
     - Registers, Clipped-snapshot revision

The longest frame delay in the runs on the release 1.1 RTL is 1,414
cycles, the last snapshot of a 16-snapshot burst from an idle block.

Top testbench (``tb/kinkajou_tb.sv``; ``tb/kinkajou_model.sv`` has no
cycle count):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Place
     - Count
     - Fixed by, and what was done
   * - ``RING_LATENCY``, ring monitor and launch rules
     - word out 2 edges after it is presented
     - interface (Ring, Handling)
   * - port checks around core and ring resets, ``ring_launch_allowed``,
       the drop window, ``FATE_EITHER``
     - 3rd to 6th edge after a pin falls or rises
     - interface (Resets at the ports)
   * - ``RESET_MIN_RING_CYCLES``, ``start_run(64.0)``
     - 8 ring cycles
     - interface (Resets at the ports), which takes the figure from the
       specification (Resets, Minimum length)
   * - reset_core: first beat at the rise of ``snap_ready``; reset_ring:
       first read at the 4th edge
     - 0 and 4 cycles
     - interface (Snapshot port; Resets at the ports)
   * - workload: gaps of 16 and 464 cycles, 128 a snapshot over 64
       snapshots from the 17th
     - bank cycle of 512
     - interface (Snapshot port; Throughput figure)
   * - stall: 32 snapshots within 32 x 128 + 800 cycles with the result
       port stalled
     - bank pattern plus the first swaps
     - interface (Snapshot port)
   * - ``set_config``, bands, config, reset_min, reset_ring: wait after a
       CONFIG write or a reset before the next period
     - was 12 and 20 ring cycles
     - specification only (Clock-domain crossings). Specified: now
       ``CONFIG_SETTLE``, the interface's 16 ring cycles
   * - ``FRAME_LATENCY``, checked on every frame that leaves with
       ``res_ready`` high and no frame waiting
     - 2,048 core cycles
     - nothing before. Specified, since the sink and software size their
       waits by it
   * - exact: frames 17 x 128 + 20 apart, second period at the lone
       commit + 202
     - 1.1 FFT latency, grid tail and read lead
     - nothing (the specification says "about one snapshot time").
       Measured: end of the flush and the start of an immediate snapshot
       from the frames, as above
   * - exact: pause of 1,200 cycles before the lone snapshot, first
       commit 32 cycles after it, up to 8 search trials
     - stimulus
     - no check depends on them, since every start is taken from the lone
       snapshot's own frame. Eight trials allow eight grid slots in a
       flush, far beyond what the frame bound leaves
   * - config: two writes 78 core cycles after a period's first commit
     - 1.1 period start and handshake
     - nothing. Measured: the window of the first write, as above
   * - config: mid-period write after snapshot 12 of a period
     - period has started
     - nothing. Measured: the write now also waits one measured frame
       delay after the period's first commit
   * - config: mid-pass write a measured frame delay less 320 cycles after
       the last commit
     - stimulus inside the 256-cycle pass
     - measured frame delay; the check (the pass keeps its own band) does
       not depend on where the write lands
   * - reset_min: resets at 0 to 13 ring cycles after a CONFIG write;
       reset_transfer: -6 to 7 ring cycles around the status landing
     - stimulus over a transfer
     - specification (Clock-domain crossings) for the span; the landing is
       measured in a calibration period, as in release 1.1
   * - bounded waits: ring responses (200 ring cycles), ``snap_ready`` after
       reset (3,000), commits (4,000 + 400 a snapshot), frames (8,000),
       status polls (20,000), watchdogs
     - liveness
     - bounds above the interface figures (ring latency, 8 ring cycles to
       ``snap_ready``, 128 cycles a snapshot, the frame bound) by a factor
       of four or more; the status poll is not bounded by the interface

Clipped-snapshot testbench (``tb/kinkajou_clip_tb.sv`` from
``eco/clip_reject_bench.patch``; its hunks in ``tb/kinkajou_model.sv`` and
``tb/kinkajou_tb.sv`` change register values only):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Place
     - Count
     - Fixed by, and what was done
   * - ``RING_LATENCY``, port and ring checks around resets,
       ``RESET_RING_CYCLES`` of 12
     - as in the top testbench
     - interface (Ring; Resets at the ports)
   * - ``CONFIG_SETTLE``, the window in which either threshold may apply
     - was 12 ring cycles
     - specification only. Specified: 16 ring cycles (Registers)
   * - ``wait_reject``: REJECT after a rejection; sticky run: REJECT after
       a ring reset
     - was 60 ring cycles from the start of polling or from the reset
     - nothing. Specified: 16 ring cycles from the rejected snapshot's
       handshake, or from the rise of ``ring_rst_n``
   * - thresholds and sticky runs: wait for buffered snapshots to reach the
       accumulators
     - was 2,000 core cycles
     - nothing. Specified: the 2,048-cycle frame bound
   * - sticky run: ring reset held while a rejected snapshot is decided
     - was 40 core cycles
     - nothing. Specified: held one frame bound after the handshake
   * - stuck run: 32 rejected snapshots in 32 x 128 cycles; random wait of
       0 to 511 cycles
     - bank cycle of 512
     - interface (Snapshot port; Throughput figure)
   * - bounded waits and the 40,000 ns watchdog
     - liveness
     - as in the top testbench

Unit, gate count, scan and four-state benches:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Place
     - Count
     - Fixed by, and what was done
   * - ``tests/fft``: latency of marked pairs to bins, ``fft_busy`` while
       marked pairs are inside
     - was 144
     - nothing but the unit's schedule. The bench already measured the
       latency and held it constant; it now compares it with
       ``fft_schedule_pkg::LATENCY`` instead of 144. The busy check is the
       specification's (Flush)
   * - ``tests/accumulator``: products 3 cycles after the bins,
       ``frame_start`` 4 cycles after the last bin, eigen read data 2
       cycles after the read
     - 3, 4 and 2
     - nothing (the specification says "a fixed number of cycles" for the
       read). Measured: each from its first occurrence, then held
   * - ``tests/eigen``: first eigen read 1 cycle after ``frame_start``;
       read data 3 cycles after the read
     - 1 and 3
     - nothing. Measured: the first read's offset; the 3 is stimulus
   * - ``tests/capture``: swap allowed from pair 118 of the snapshot being
       presented, ``snap_ready`` from registered beats, grid rules
     - the unit's read lead of 3 cycles
     - specification (Capture, Bank swap and Read-out), with the read lead
       that the unit's schedule sets; unchanged, as no case moves it
   * - ``tests/ring``: word latency and reset windows
     - 2 ring edges
     - interface (Ring; Resets at the ports)
   * - ``tests/gates``: pulses per window and over the run; each window
       closes 24 cycles after the unit's last input or output event
     - counts, and the 24-cycle margin
     - specification (the memory rules of each unit) for the counts. The
       margin is nothing's: it holds while a unit's last memory access
       trails its last event by fewer than 24 cycles. The benches drive
       the accumulators and the eigen unit directly, so a register before
       either does not reach it. Unchanged
   * - ``tests/scan``: chain length plus 64 shift cycles
     - from the netlist
     - the stitched chains
   * - ``tests/xprop``: checks from the 5th ring edge, ring responses
       within 8 edges, PERIOD_COUNT right after the frame
     - reset synchronizer, ring latency, status before frame end
     - interface for the first two. The order of frame and status is free
       (interface, Requests that meet), so PERIOD_COUNT is now polled

Runs on legal and faulty copies
-------------------------------

Each copy is ``rtl/`` of release 1.1 with one change, in a folder under
build/. Every run of ``design.json`` was made in the simulator at
``+period_ns=0.714`` and ``+period_ns=0.625``. The legal copies delay the
data together with its mark, phase, valid and flags. Five of them come from
the latency probe's case list (``tests/cases`` of the probe), applied to
copies here. The others were made for this record.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Copy
     - Release 1.1 testbench, failing runs (both periods)
     - This testbench, failing runs (both periods)
   * - unchanged
     - none
     - none
   * - one register at each FFT output (``LATENCY`` 145), also the probe's
       ``fft_output_register``
     - exact
     - none
   * - two registers on the products, in the top and inside ``spectral``
       (the probe's ``spectral_output_registers``)
     - none
     - none
   * - one register after the accumulator read, in the top, inside
       ``accumulator`` and inside ``eigen_osnr`` (the probe's
       ``eigen_input_register``)
     - none
     - none
   * - 64 registers on the products (the probe's ``product_delay_line``)
     - config (latency probe record)
     - none
   * - ``fft_busy`` held 128 cycles longer (the probe's
       ``flush_extra_slot``)
     - exact
     - exact
   * - the grid held for a waiting snapshot until the next phase 0
     - exact
     - exact
   * - settings loaded from the previous period start
     - bands, exact, reset_min, config
     - bands, exact, reset_min, config
   * - settings taken at the previous period's last snapshot (the probe's
       ``config_taken_at_period_end``)
     - exact, reset_min, config (latency probe record)
     - exact, reset_min, config
   * - configuration request dropped after one ring cycle (mutant 20)
     - config (sign-off's mutant run at 0.714 ns)
     - config at 0.714 ns only
   * - ``fft_busy`` one cycle longer (mutant 21)
     - exact (sign-off's mutant run at 0.714 ns)
     - none

The faults fail as follows with this testbench (0.714 ns):

.. code-block:: text

   fft_busy 128 longer:   the flush ends with a start 404 cycles after the lone snapshot's
                          BENCH FAIL ...: lone snapshot's frame missing 579 cycles after its commit,
                          with the frame before held until 404
   grid held for a wait:  the flush ends with a start 384 cycles after the lone snapshot's
                          BENCH FAIL ...: snapshot committed just before the flush end started 383
                          cycles after the lone one, expected 384

The measured figures follow the copies. The flush ends 277 cycles after
the lone snapshot's start with the FFT register and 276 with the others.
The first write's window moved from 38..104 cycles (unchanged RTL) to
103..172 with the 64-register delay line. The longest frame delay was
1,414 to 1,416 cycles on the short registers and 1,478 on the delay line,
inside the 2,048 bound. On the patched copy of the clipped-snapshot
revision, ``make eco-bench`` passes its four runs, which also pass at
0.625 ns, and the twelve top runs pass at both periods.

The unit benches pass on the FFT register, on two product registers and on
the 64-register line inside ``spectral`` (accumulator bench: spectral
latency 5 and 67 instead of 3), and on the register inside
``accumulator`` (read latency 3). Before the change the FFT bench failed
the FFT register with "latency 145, expected 144". A copy that delays the
product marks but not the products still fails the accumulator bench and
every top run. The frame bound was seen to fail once, with the bound set to
1,400 in a copy of the testbench: "frame offered 1414 cycles after its
period's last snapshot, more than 1400".

Coverage and mutants
--------------------

Sign-off's function checks, ``--only lock,design,bench,coverage,mutants``,
ran on release 1.1's testbench (commit a5b4445, in a copy of the tree,
where the lock check had nothing to compare) and on this testbench (commit
88e2577 for the base, 3f7375f for the clipped-snapshot revision, whose
configuration needs only the patched copy for these checks):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Figure
     - Base, release 1.1 testbench
     - Base, this testbench
     - Clipped-snapshot, release 1.1 testbench
     - Clipped-snapshot, this testbench
   * - Lines
     - 99.405 % (668 of 672)
     - 99.405 % (668 of 672)
     - 99.424 % (691 of 695)
     - 99.424 % (691 of 695)
   * - Branches
     - 99.127 % (227 of 229)
     - 99.127 % (227 of 229)
     - 99.578 % (236 of 237)
     - 99.578 % (236 of 237)
   * - Mutants, all
     - 93.333 % (28 of 30)
     - 90.000 % (27 of 30)
     - 93.333 % (28 of 30)
     - 90.000 % (27 of 30)
   * - Mutants, control
     - 80 % (16 of 20)
     - 80 % (16 of 20)
     - 85 % (17 of 20)
     - 85 % (17 of 20)
   * - Bench check
     - 684 s
     - 704 s
     - 212 s
     - 150 s

The bench check's time is almost all the build of the testbench. A first
version that called the trial tasks from several places generated 13.5 MB
of C++ for the testbench and took 1,146 s. With one call site for each
task it generates 9.9 MB, as release 1.1 does (9.7 MB). The twelve runs
took 4.1 s of simulation together. The exact run (0.45 s) and the config
run (0.67 s) are the longest after reset_transfer (2.10 s).

The clipped-snapshot revision's checks ran its four runs and the twelve
top runs as the extra bench.
Six survivors of the base are release 1.1's, with the reasons of the
function checks record, which still hold: 5, 31, 93, 102, 108 and 110. The
revision's survivors 5, 32, 94 and 104 are their twins, as the
clipped-snapshot record gives them, and its 110 is the twin of base 108.
Mutant 21 is new in both:

.. code-block:: text

   survivor 21 (all): rtl/window_fft.sv:79: bit 0 of a constant inverted in 'busy_count > 8'd1',
   in the logic of u_window_fft.fft_busy

It keeps ``fft_busy`` one cycle longer. At the ports this only moves the
start of a snapshot that waits for the flush one cycle later. Nothing else
changes, because the FFT's data are as before. A legal design with the
FFT one cycle slower and one stage fewer between the FFT and the
accumulators, or in capture's read, shows the same ports. Release 1.1's
exact run caught it only against 1.1's own latency (2,197 cycles instead
of 2,196). This testbench takes the flush end from the run, and its held
frame check leaves the flush about ten cycles over the FFT, the stages up
to the pass start. No test at the ports can tell this mutant from a legal
re-timing, so it stays a survivor with this reason. The FFT unit bench
catches it, since it checks ``fft_busy`` against the marked pairs inside
the unit:

.. code-block:: text

   cycle 1559: fft_busy 1 with 0 marked pairs inside

A second bench of the top was tried as a better test (commit 9e41a88): the
twelve top runs again, with the FFT's busy flag compared in every cycle with
the marked pairs between the FFT's input and its bins, read from the
design's internal nets. It passed on the unchanged RTL and on the FFT
register copy and failed on mutant 21 in the simulator. Sign-off's mutant
check could not build it, because it simulates each mutant in a flattened
netlist whose internal nets have lost their names:

.. code-block:: text

   error run: the bench does not build: %Error: tb/kinkajou_flush_tb.sv:14:16: Can't find definition
   of 'core_reset' in dotted variable/method: 'tb.dut.core_reset'

That bench was taken out again (commit 958c81f). The mutant check builds
only benches of the top, so the unit bench's catch is not counted.

Mutant 20 (``cfg_sender.sv:39``, the configuration request dropped after
one ring cycle instead of at its acknowledge) is still caught by the config
run, with a caveat. It only shortens the handshake, so the second write
arrives about two ring cycles after the first instead of six. The window
of the first write that the run measures shrinks to 82..104 cycles, which
is about the ring-edge spread of the searches, and the pair at its middle
took the second write:

.. code-block:: text

   the period takes the second write up to offset 82 and the first up to 104
   BENCH FAIL ...: the period between two writes did not take the first

The catch comes from that spread, not from a property at the ports. The
same copy passes the config run at 0.625 ns, where the window falls
differently against the ring edges. Sign-off times the base at 0.714 ns
only, so it counts the mutant as caught.

Not checked
-----------

* The mutant figure for all mutants fell from 93.3 % to 90.0 % with mutant
  21, and no better test at the ports exists for it, so release 1.1's
  figure is not reached. Sign-off's own bar (26 of 30, 14 of 20) is met.
* The held frame check bounds the flush by the start of the flushed
  period's pass. A flush that runs up to about ten cycles longer than the
  FFT passes. The probe found that ``fft_busy`` loaded with ``LATENCY`` + 9
  passes and + 10 fails.
* The CONFIG, REJECT and frame bounds are checked where the runs reach
  them: the frame bound on every frame with ``res_ready`` high and no frame
  waiting, the REJECT bound in the stuck and sticky runs, and the CONFIG
  bound only through the runs that rely on it. The status poll limit of
  20,000 cycles is a liveness bound that the interface does not state.
* Each run has one seed, so the ring phase is fixed a run. The config
  run's searches resolve 8 cycles, and its window edges move by up to one
  ring cycle between trials. A design whose two-write window were narrower
  than about two ring cycles would fail that run whatever its order of
  writes, as mutant 20 does.
* The capture unit bench keeps capture's read lead of three cycles
  (pair 118). No copy changes it.
* The latency probe's own make target was not run here. Its patches were
  applied to copies and the runs made with this testbench directly.
