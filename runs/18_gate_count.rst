Memory clock gate count
=======================

Commit 46d355b put each memory clock pin behind its own ``clock_gate``
inside the memory wrappers: the write and read clocks of ``acc_bank``,
``fft_delay_64`` and ``fft_delay_32`` are enabled by ``wen`` and ``ren``,
and the single clock of ``capture_bank`` and ``result_ram`` by ``ce``. A
gate whose enable is stuck at 0 loses reads or writes, and the top-level
testbench fails. A gate whose enable is stuck at 1 only wastes power, and
the top-level testbench passes. On copies of the RTL with the capture,
accumulator read or result gate stuck at 1, the top-level testbench's
``workload``, ``malformed`` and ``backpressure`` runs all ended with
BENCH PASS.

``make gate-count`` therefore runs four unit benches in ``tests/gates/``,
one for each unit that holds memories. Each bench drives a fixed schedule,
counts the rising edges at every macro clock pin (``u_macro.wclk`` and
``u_macro.rclk``, or ``u_macro.clk``), and compares them, window by window
and over the run, with the count that the specification gives for that
schedule (sections Capture, Window and FFT, Accumulators, and Result macro
and overrun and Result read-out under Eigen and OSNR). The expected counts are kept by the bench from its own stimulus
and the specification's rules. No internal signal of the RTL enters them.
Each counter also counts the cycles in which the pin pulsed while the
macro's own enable pin (``wen_in``, ``ren_in`` or ``ce_in``) was low
(stray) and the cycles in which the enable was high without a pulse
(missed). Both must be 0. Windows end on quiet cycles, at least 24 after
the unit's last activity, so a window holds all of its own pulses and none
of the next window's.

Schedules and expected counts
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Unit
     - Pins
     - Schedule
     - Expected pulses
   * - Accumulators
     - 12 macros, write and read clock each
     - k = 4, 35 marked and 5 unmarked snapshots in 16 windows, singly,
       back to back and with gaps. Both period ends run straight into the
       next period's snapshots, while the eigen read-out of the finished
       set (bins 0 to 255 with idle cycles) overlaps them. The third
       period is left open.
     - Write clock: 128 at each macro of the period's set for every marked
       snapshot, 0 for an unmarked one. Read clock: 128 for every marked
       snapshot of a period except its first, plus one for each eigen read
       of the finished set in the lane ``eig_bin[7]`` (128 a lane a pass).
       The set not in use pulses only for eigen reads.
   * - Window and FFT
     - 6 delay macros, write and read clock each
     - 15 snapshots, marked and unmarked, alone, back to back, one arriving
       during a flush, and three idle windows
     - One pulse at every pin in each cycle with ``grid_active`` high, and
       none otherwise. A lone unmarked snapshot gives exactly 128, since
       it raises no ``fft_busy``.
   * - Capture
     - 4 macros, one clock each
     - 23 well-formed snapshots and 4 malformed ones (5 beats, 20 beats,
       7 beats, 18 beats), one with ``snap_valid`` at 40%, one arriving
       during the flush, then bursts of 5 and 12 with the port stalling
     - Write: one a stored beat on X and on Y of the write bank. Read: 16
       a committed snapshot, from the bank it was written to. X and Y
       equal in every window. No reads for a discarded snapshot.
   * - Eigen and OSNR
     - result macro
     - 5 passes: ``res_ready`` high, then random, then held low through a
       400-cycle stall and an overrun pass, then released, and one more
       pass
     - 256 writes a pass that writes the macro, none for the overrun pass.
       256 reads a frame (two a beat), none in the last 400 cycles of the
       stall and none during the overrun pass.

The totals at each macro for seed 1 are 2,432 write and 2,304 read pulses
in the first accumulator set and 2,048 and 2,048 in the second, 2,640 at
every FFT delay clock, 1,560 capture pulses of which 1,088 fall in the
bursts, and 1,024 writes and 1,024 reads at the result macro.

Readings of the specification
-----------------------------

The specification leaves a few things open, and the benches take them as
follows.

* Which accumulator set takes the first period, and which capture bank
  the first snapshot, is not specified. Each bench takes the set or bank
  whose write clock pulsed in the first window as its first, and expects
  strict alternation from there.
* Beat b of a snapshot is written to word 16s + b when it is taken, so a
  short snapshot writes all of its beats and a long one its first 16.
  The beats after a 16th without ``snap_last`` are discarded and not
  written.
* In a burst, the swap rule does not fix which bank each snapshot lands
  in. For the two burst windows the bench checks that the sum over both
  banks matches, and that every macro's writes equal its reads in whole
  snapshots of 16.
* How many macro reads the result read-out makes ahead of a held beat is
  not fixed. Four were seen, and the bench requires the frame's reads to
  add up to 256 once it has left, and the macro to rest during the stall.

Pass run
--------

``make gate-count`` on commit 63af7a2, 0.23 s for all four benches:

.. code-block:: text

   gate count: accumulator, lane 0 macro 0 of the first set write 2432 read 2304, of the second set write 2048 read 2048 (expected 2432 2304 2048 2048), stray 0, missed 0
   gate count: accumulator PASS
   gate count: capture, X and Y together, first bank writes 512 reads 480, second bank writes 312 reads 256 (expected 128 96 152 96 in single windows and 1088 in bursts), stray 0, missed 0
   gate count: capture PASS
   gate count: window_fft, X 64 write clock 2640 pulses, Y 32 lane 1 read clock 2640 (expected 2640 at each), stray 0, missed 0
   gate count: window_fft PASS
   gate count: eigen_osnr, result macro pulses 2048: writes 1024 (expected 1024), reads 1024 (expected 1024), stray 0, missed 0
   gate count: eigen_osnr PASS
   gate count: all 4 units PASS

Windows of the accumulator bench, with the expected pulses of lanes 0 and
1 at each macro (set 0 is the first period's):

.. code-block:: text

   window mixed, set 0 writes 384 384 reads 384 384, set 1 writes 0 0 reads 0 0
   window end-1, set 0 writes 128 128 reads 256 256, set 1 writes 256 256 reads 128 128
   window idle, set 0 writes 0 0 reads 0 0, set 1 writes 0 0 reads 0 0
   window end-2, set 0 writes 384 384 reads 256 256, set 1 writes 128 128 reads 256 256

and of the eigen and OSNR bench:

.. code-block:: text

   window held, writes 256 reads 4 (not fixed by the specification)
   window stall, writes 0 reads 0
   window overrun, writes 0 reads 0
   window release, writes 0 reads 252

Seeds 2 to 7 pass as well. The four existing unit benches
(``tests/accumulator``, ``tests/capture``, ``tests/fft`` and
``tests/eigen``) still compile and pass after 46d355b without change,
since they connect ``scan_en`` already.

Runs on broken copies
---------------------

Each copy holds ``rtl/``, ``models/`` and ``tests/`` in the build folder
with one edit, and the same target runs on it:

.. code-block:: text

   mkdir -p build/gates/mutants/acc_read_on
   cp -r rtl models tests build/gates/mutants/acc_read_on/
   sed -i "s/\.enable      (ren)/.enable      (1'b1)/" build/gates/mutants/acc_read_on/rtl/acc_bank.sv
   make gate-count GATE_COUNT_SOURCE=build/gates/mutants/acc_read_on \
     GATE_COUNT_DIR=build/gates/mutants/acc_read_on/out

Every run exited with status 2, and only the bench of the edited unit
failed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Wrapper
     - Edit
     - First mismatch and summary
   * - ``acc_bank``
     - read gate enable 1
     - window first: set 0 lane 0 macro 0 read clock 175 pulses, expected
       0. Every read clock 6,401 pulses, stray 50,700, 193 mismatches.
   * - ``acc_bank``
     - write gate enable 1
     - window first: no single set took the first period's writes. Stray
       49,932, 314 mismatches.
   * - ``acc_bank``
     - write gate enable ``wen | ren``
     - window second: set 0 lane 0 macro 0 write clock 131 pulses,
       expected 128. Stray 1,824, 73 mismatches.
   * - ``acc_bank``
     - write gate enable 0
     - window first: no single set took the first period's writes. Missed
       26,880, 206 mismatches.
   * - ``capture_bank``
     - gate enable 1
     - window good: bank 0 318 read pulses, expected 32. Stray 15,696,
       29 mismatches.
   * - ``capture_bank``
     - gate test enable 1
     - the same as enable 1
   * - ``capture_bank``
     - gate enable ``we``
     - window good: bank 0 0 read pulses, expected 32. Missed 736,
       17 mismatches.
   * - ``fft_delay_64``
     - write gate enable 1
     - window idle: X 64 write clock 124 pulses, expected 0. Stray 2,940,
       21 mismatches.
   * - ``fft_delay_32``
     - read gate enable 0
     - window unmarked: X 32 lane 0 read clock 0 pulses, expected 128.
       Missed 10,560, 29 mismatches.
   * - ``result_ram``
     - gate enable 1
     - window pass: 318 read pulses, expected 256. Stray 1,913,
       9 mismatches.
   * - ``result_ram``
     - gate enable 0
     - window pass: 0 write pulses, expected 256. Missed 2,048,
       10 mismatches.

The top-level testbench's ``workload`` run fails on the two copies with a
gate stuck at 0 (``fft_delay_32`` read, ``acc_bank`` write), as expected.

Not checked
-----------

* The specification's section Clocks and clock gating still says that the
  macros' clock pins take the ungated ``core_clk`` and that ``ce``,
  ``ren`` and ``wen`` gate them. It predates 46d355b and should name the
  wrapper gates.
* Cycles in reset and in ``shift`` are not counted, so a gate whose test
  enable is stuck at 0 is not caught.
* The benches run the RTL in zero delay. The netlist and glitches at the
  gates are not covered, and the clipped-snapshot revision, whose capture
  has two more ports, was not run.
* The count at the top level, with all units together, is not measured.
