Sign-off with the latency-free testbench
========================================

The testbench that measures the latencies the interface leaves free
(testbench latency record) replaced release 1.1's, with the RTL, the
layout scripts and the 1.4 GHz constraints unchanged. ``make signoff`` was
run from an empty build folder on a clean checkout of commit 3d96772, so
both layouts were rebuilt from the sources and every check of both
revisions ran with the new bench.

Result
------

Both revisions ended with SIGNOFF PASS, and every one of the project's own
checks passed (check, grid, equivalence, scan-sim, xprop-sim, eco-bench,
gate-count, eco-check, eco-equivalence, eco-scan-sim). The run took 63
minutes and exited 0. The layouts came out as in release 1.1: the same synthesized
and placed cell counts (66,512 and 79,024 in the base, 66,227 and 79,150 in
the clipped-snapshot revision), slacks, power and drop, and the ECO again
added 176 cells and moved 21.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1221 s
   PASS  coverage     3 of 3 items passed, 930 s
   PASS  mutants      2 of 2 items passed, 1535 s
           note: survivor 21 (all): rtl/window_fft.sv:79: bit 0 of a constant inverted in 'busy_count > 8'd1', in the logic of u_window_fft.fft_busy
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_snapshot_cycles=128 synth_cells=66512 ... power_mw=215.43 period_ns=0.714 setup_slack_ns=0.033902 hold_slack_ns=0.009274 ...
   SIGNOFF PASS kinkajou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       9 of 9 items passed, 223 s
   PASS  bench        8 of 8 items passed, 255 s
   PASS  mutants      2 of 2 items passed, 1476 s
           note: survivor 21 (all): .../eco_rtl/rtl/window_fft.sv:79: bit 0 of a constant inverted in 'busy_count > 8'd1', ...
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kinkajou_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.1 bench (57a9737)
     - Base, this bench
     - Clipped-snapshot, release 1.1 bench
     - Clipped-snapshot, this bench
   * - Setup at SS, hold at FF
     - +33.9, +9.3 ps
     - +33.9, +9.3 ps
     - +37.2, +6.6 ps
     - +37.2, +6.6 ps
   * - Power at the workload
     - 215.4 mW
     - 215.4 mW
     - 211.3 mW
     - 211.3 mW
   * - Lines, branches
     - 99.4%, 99.1%
     - 99.4%, 99.1%
     - 99.4%, 99.6%
     - 99.4%, 99.6%
   * - Mutants, all (control)
     - 93.3% (80%)
     - 90.0% (80%)
     - 93.3% (85%)
     - 90.0% (85%)

The workload's activity, and so the power, is unchanged, since the
workload run did not change. The one figure that moved is the mutant
share: mutant 21 keeps the FFT's busy flag one cycle longer, which the
release 1.1 bench caught only against its own latency and which the ports
cannot tell from a legal re-timing (testbench latency record). The other
survivors are release 1.1's, with the same written reasons.

Not run
-------

The 1.6 GHz configuration is not part of ``make signoff``; its timing is in
the 1.6 GHz timing record. The latency probe is not part of ``make
signoff`` and runs in CI.
