Testbench, coverage and mutants
===============================

Sign-off's function checks ran on the RTL and testbench of commit
9532328 (bench and design) and again for coverage and mutants.

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 403 s
   figures: bench_snapshot_cycles=128
   PASS  coverage     3 of 3 items passed, 755 s
         lines 99.405 % (at least 90), 668 of 672 covered
         branches 99.127 % (at least 90), 227 of 229 covered
   PASS  mutants      2 of 2 items passed, 1322 s
         all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 3 set aside)
         control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The twelve runs took 2.8 s of simulation together; the Verilator build
is most of the bench check's time. The uncovered lines are an
accumulator branch that only a period of 2^k snapshots with k below 4
reaches (k is held to 4..16) and the idle branch of the FFT's busy
count.

Survivors
---------

Eight mutants survived. Two of them were then caught by better tests
(commit b90fe21), each shown on sign-off's own mutated netlist and on
a hand-mutated copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 20, rtl/cfg_sender.sv:39
     - the configuration request drops before its acknowledge
     - the config run, two writes on consecutive ring edges into a period start
   * - 21, rtl/window_fft.sv:79
     - the FFT's busy flag stays one cycle longer
     - the exact run, two frames timed across a flush (2,197 cycles apart instead of 2,196)

No sequence at the ports can show the other six, so they stay as
survivors with these reasons. Sign-off's proof starts from all zeros
without reset, where k = 0 is reachable, which is why it could not
prove them equivalent.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 5, rtl/eigen_sqrt.sv:49
     - It changes the first root bit only for radicands from 5 x 2^46 to
       9 x 2^46. The discriminant is at most (a + c)^2 plus a truncation
       term below 2^28, with a and c at most 2^23, so it never exceeds
       about 2^48.
   * - 31, rtl/fft_delay_64.sv:11
     - The inverted write clock makes each write land half a cycle early
       with the same address, data and enable. The read address is
       always 3 ahead of the write address, so only the macro's setup
       and hold timing changes, which a zero-delay simulation cannot
       show.
   * - 93, rtl/accumulator.sv:173
     - frame_hi follows closing_hi one cycle late. closing_hi changes
       130 cycles before a period ends and not again for at least 15
       snapshots, and frame_hi is read only at frame_start.
   * - 102, rtl/eigen_osnr.sv:83
     - frame_hi changes only with frame_start, so reloading band_hi on
       every edge gives the same value.
   * - 108, rtl/eigen_osnr.sv:83
     - band_lo is stale only in the cycle after frame_start, while no
       bin of the new pass has left the 33-stage pipeline.
   * - 110, rtl/accumulator.sv:105
     - closing_k takes the same period_k one snapshot early, long after
       the previous period's frame_k was taken.

FFT saturation
--------------

With 8-bit input and the Hann window no FFT value exceeds about 1,450
in magnitude (largest seen in the model: 1,442), so the specified
12-bit saturation can never act. The RTL leaves that logic out, and no
test can exercise a clamp. The bench's extreme case saturates the
ratio instead.
