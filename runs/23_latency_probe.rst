Latency probe
=============

The 1.6 GHz grade will add pipeline registers to the RTL where a path
report at 625 ps calls for them. The interface document leaves every
internal latency free, so a re-pipelined design that keeps the throughput
of 128 cycles a snapshot and gives the same results later is correct. The
top-level testbench of release 1.1 times two of its runs against the
release's own latency. ``exact`` releases the second period's snapshots
202 cycles after the lone snapshot that closes the first period
(``FLUSH_RELEASE``) and requires the frames exactly 17 x 128 + 20 = 2,196
cycles apart. ``config`` queues two writes of CONFIG 78 cycles after the
first snapshot of a period (``WRITE_PAIR_DELAY``) and requires that period
to take the first of them.

``make latency-probe`` runs the testbench on copies of the RTL that are
re-pipelined on purpose. Each case in ``tests/cases/cases.txt`` is a patch
of ``rtl/`` that is applied to a copy in ``build/latency_probe/CASE/``,
and all twelve runs of ``design.json`` are made at 0.714 ns and at
0.625 ns. A legal copy must pass every run at both periods, and a faulty
copy must fail in the run that the list names, at both periods. A run that
times out, crashes or ends without BENCH PASS or BENCH FAIL counts against
the case whatever the case expects. ``LATENCY_PROBE_TB`` points the probe
at another bench folder, and ``make latency-probe-report`` prints the
table without judging it.

Cases
-----

In the legal copies every value is delayed together with the control that
travels with it (mark, phase, first and last flags, addresses and
enables), so the accumulators, the set swap and the eigen pass see the same
sequence as before, only later.

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - Case
     - Change
     - Added latency
     - Expected of the bench
   * - ``unchanged``
     - none, the RTL of release 1.1
     - 0
     - pass
   * - ``fft_output_register``
     - one register after the last butterfly of each FFT, with
       ``LATENCY`` 145 instead of 144, so that ``bin_mark``,
       ``bin_phase`` and ``fft_busy`` follow the bins
     - 1 (FFT and flush)
     - pass
   * - ``spectral_output_registers``
     - two registers after the sums of the spectral matrix, with mark
       and phase, and the data clock gate held open for them
     - 2 (to the accumulators)
     - pass
   * - ``eigen_input_register``
     - one register on ``eig_data`` and ``eig_data_valid`` at the input
       of the eigen unit
     - 1 (eigen pass)
     - pass
   * - ``product_delay_line``
     - 64 registers between the spectral matrix and the accumulators,
       products, mark and phase together
     - 64 (to the accumulators)
     - pass
   * - ``flush_extra_slot``
     - ``fft_busy`` held 128 cycles past the last marked bin pair, so the
       grid runs one idle period after a flush. A snapshot that becomes
       ready after the flush's last grid slot waits for the next one
     - fault
     - fail in ``exact``
   * - ``config_taken_at_period_end``
     - the settings of a period are taken when the previous period's last
       snapshot reaches the accumulators, not when its own first snapshot
       does. A write that arrives between the two applies a period late
     - fault
     - fail in ``config``

``product_delay_line`` is not a design candidate. It moves the start of a
period far enough to show whether the ``config`` run depends on the
latency, which the short delays of the other cases do not.

Release 1.1 testbench
---------------------

The testbench of ``tb/`` as released, on commit 516bd9a of the probe
(168 runs in 21 s):

.. code-block:: text

   make latency-probe

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Failing runs at 0.714 ns
     - Failing runs at 0.625 ns
   * - ``unchanged``
     - none
     - none
   * - ``fft_output_register``
     - ``exact``
     - ``exact``
   * - ``spectral_output_registers``
     - none
     - none
   * - ``eigen_input_register``
     - none
     - none
   * - ``product_delay_line``
     - ``config``
     - ``config``
   * - ``flush_extra_slot``
     - ``exact``
     - ``exact``
   * - ``config_taken_at_period_end``
     - ``exact``, ``reset_min``, ``config``
     - ``exact``, ``reset_min``, ``config``

The probe therefore fails with this testbench, on two legal copies:

.. code-block:: text

   fft_output_register 0.714 exact: BENCH FAIL ...: frames 2197 cycles apart across the flush, expected 2196
   product_delay_line 0.714 config: BENCH FAIL ...: period between two writes: ring status stays count 5 ...
     cfg k4 -20..60, model count 5 ... cfg k4 -60..20
   latency probe: fft_output_register, expected pass: WRONG, fails exact at 0.714, exact at 0.625
   latency probe: product_delay_line, expected pass: WRONG, fails config at 0.714, config at 0.625
   latency probe: FAIL, 168 runs in 21 s

``exact`` fails on a single extra cycle in the FFT, because the second
period's first snapshot starts when the flush ends, and the flush is one
cycle longer. The two spectral and the eigen registers leave the flush as it
is and delay both frames alike, so ``exact`` passes on them. ``config``
fails once the period starts after the second write has also reached the
core. On a copy with a delay of N stages at the accumulator input
(``build/exp``, seed 11) the run passed with N = 32 at both periods, failed
with N = 48 at 0.714 ns but passed at 0.625 ns, and failed with N = 64 at
both. That matches the window that the new testbench measures below, in
which the release's 78 cycles lie 40 cycles (0.714 ns) and 56 cycles
(0.625 ns) from the offset at which the period takes the second write.

Every other run passes on every legal copy at both periods, so the copies
give the same results. The workload prints ``FIGURE snapshot_cycles 128``
on each of them. Both faulty copies are caught, ``flush_extra_slot`` with
the frames 2,304 cycles apart (108 cycles more than the release), and
``config_taken_at_period_end`` in ``config`` by a period that still runs
at k = 5 after k = 4 was written during the previous pass ("1 frames never
arrived").

The unchanged RTL passes all twelve runs at 0.625 ns with this testbench.

New testbench
-------------

The testbench as merged, which finds the end of the flush and the window of
write offsets from the run, was run on the same cases on commit 3d96772
with the target's defaults. The probe passes, 168 runs in 20 s:

.. code-block:: text

   make latency-probe

   latency probe: unchanged, expected pass: ok, passes every run
   latency probe: fft_output_register, expected pass: ok, passes every run
   latency probe: spectral_output_registers, expected pass: ok, passes every run
   latency probe: eigen_input_register, expected pass: ok, passes every run
   latency probe: product_delay_line, expected pass: ok, passes every run
   latency probe: flush_extra_slot, expected fail in exact: ok, caught by exact
   latency probe: config_taken_at_period_end, expected fail in config: ok, caught by exact, reset_min, config
   latency probe: PASS, 168 runs in 20 s

An earlier state of the testbench (commit f108d0a, run from a copy) gave
the same verdicts and the same failing runs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Failing runs at 0.714 ns
     - Failing runs at 0.625 ns
   * - ``unchanged``
     - none
     - none
   * - ``fft_output_register``
     - none
     - none
   * - ``spectral_output_registers``
     - none
     - none
   * - ``eigen_input_register``
     - none
     - none
   * - ``product_delay_line``
     - none
     - none
   * - ``flush_extra_slot``
     - ``exact``
     - ``exact``
   * - ``config_taken_at_period_end``
     - ``exact``, ``reset_min``, ``config``
     - ``exact``, ``reset_min``, ``config``

The values that the two runs measured follow the copies. The flush end is
counted from the lone snapshot's start, and the write window is the last
offset at which the period takes the second write and the last at which it
takes the first, found to within 8 cycles:

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Case
     - Flush end
     - Write window at 0.714 ns
     - Write window at 0.625 ns
   * - ``unchanged``
     - 276
     - 38 to 104
     - 22 to 99
   * - ``fft_output_register``
     - 277
     - 49 to 115
     - 22 to 104
   * - ``spectral_output_registers``
     - 276
     - 49 to 115
     - 33 to 110
   * - ``eigen_input_register``
     - 276
     - 38 to 104
     - 22 to 99
   * - ``product_delay_line``
     - 276
     - 103 to 172
     - 86 to 161
   * - ``flush_extra_slot``
     - 404
     - 38 to 115
     - 22 to 99

The release testbench's pair at 78 cycles lies inside the window of every
copy but ``product_delay_line``, which agrees with its results above.
``flush_extra_slot`` is caught by the check that a frame held until the
measured flush end still leaves the lone snapshot's pass its frame. The
flush ends 128 cycles late, after that pass has started, so the pass finds
the held frame and writes none:

.. code-block:: text

   the flush ends with a start 404 cycles after the lone snapshot's
   BENCH FAIL ...: lone snapshot's frame missing 579 cycles after its commit, with the frame before held until 404

The check bounds the flush by the start of that pass, not by the grid. On
copies of the release RTL whose ``fft_busy`` counter was loaded with
``LATENCY`` + N (``build/exp2``, ``exact`` only, seed 5) the run passed with
N up to 9 and failed from N = 10 on, at both periods. A flush that runs
idle for fewer cycles than the spectral matrix and accumulators take before
the pass starts is therefore not caught, and a legal register before the
accumulators widens that margin by its own depth.

``config_taken_at_period_end`` fails in ``config`` as with the release
testbench, at the write made during the k = 5 pass, so the new search of
write offsets is not reached in that run.

Probe seen to fail
------------------

The target was run with the release testbench on case lists in
``build/probe_inputs/`` that each differ in one point from a list that this
testbench satisfies (the unchanged RTL, the spectral and eigen registers,
and both faults), for example:

.. code-block:: text

   make latency-probe LATENCY_PROBE_CASES=build/probe_inputs/fault_marked_pass.txt \
     LATENCY_PROBE_DIR=build/probe_checks/fault_marked_pass
   latency probe: flush_extra_slot, expected pass: WRONG, fails exact at 0.714, exact at 0.625
   latency probe: FAIL, 120 runs in 14 s

Every list but the first made the target exit non-zero:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case list
     - Result
   * - as the release testbench behaves
     - PASS, exit 0
   * - ``flush_extra_slot`` marked pass
     - FAIL: fails exact at 0.714, exact at 0.625
   * - ``eigen_input_register`` marked to fail in ``exact``
     - FAIL: not caught by exact at 0.714, exact at 0.625
   * - a copy that does not compile, marked to fail in ``exact``
     - FAIL: no verdict in any of its 24 runs
   * - a run name that the testbench lacks
     - FAIL: the case list cannot be used
   * - every run with a time-out of 0.05 s
     - FAIL: no verdict in every run of every case

Not checked
-----------

* The copies run only the top-level testbench. The unit benches in
  ``tests/`` of this branch hold the release's latencies (the FFT bench expects 144) and
  were not run on them, nor were the clipped-snapshot bench and the gate
  count.
* The copies were neither synthesized nor timed. They test the testbench,
  not the 1.6 GHz design.
* Each run uses the one seed that ``design.json`` gives it, so the ring
  phase is fixed a run.
* No faulty copy fails in the new search of write offsets of ``config``.
  Only the legal copies exercise it, ``product_delay_line`` most.
* The probe runs in the simulator of ``tools/``. Sign-off runs the bench in
  Verilator, which the probe does not.
