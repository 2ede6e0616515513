Power at the workload, release 1.1
==================================

The memory clock gates (memory clock gating record) took the base from
286.5 to 215.4 mW at the workload, and the clipped-snapshot revision from
285.0 to 211.3 mW, both under the goal of 240 mW. The figures come from the
whole sign-off runs with ``--record`` on the layouts of 577a7d9 (runs
table), broken down by the same script and the same parts as release 1.0's
(power breakdown record):

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/kinkajou signoff/kinkajou.limits.toml --top 5
   reconciled with report.json within 0.5 mW

The power check is unchanged: TT only, with the TT SPEF, and the activity
of the gate-level simulation of ``test=workload,seed=1`` over 9,775.831 ns
(13,691 core clock cycles), with 100% of the pins annotated.

Before and after
----------------

.. list-table:: Base, mW
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
     - Change
     - Expected
   * - Memory clock pins
     - 154.466
     - 84.162
     - -70.304
     - -70.3
   * - Memory, rest of the instance table
     - 3.215
     - 3.231
     - +0.016
     -
   * - Memory, assumed constant
     - 72.000
     - 72.000
     - 0
     -
   * - Register clock pins
     - 14.226
     - 14.237
     - +0.011
     -
   * - Registers, rest
     - 10.420
     - 10.340
     - -0.080
     -
   * - Clock tree (buffers)
     - 8.417
     - 7.720
     - -0.697
     -
   * - Clock tree (clock gates)
     - 0.033
     - 0.601
     - +0.568
     - +0.05
   * - Combinational
     - 23.746
     - 23.138
     - -0.608
     -
   * - Total
     - 286.524
     - 215.429
     - -71.095
     -
   * - of it leakage
     - 3.179
     - 3.182
     - +0.003
     -

.. list-table:: Memory groups of the base, clock pins, mW
   :header-rows: 1

   * - Group
     - Clock pins
     - Release 1.0
     - Release 1.1
     - Enable duty
     - Expected saving
     - Saving
   * - accumulator
     - 24
     - 90.419
     - 40.575
     - 0.449
     - 49.84
     - 49.84
   * - FFT delay
     - 12
     - 45.210
     - 41.051
     - 0.908
     - 4.16
     - 4.16
   * - capture
     - 4
     - 15.066
     - 1.691
     - 0.112
     - 13.38
     - 13.38
   * - result
     - 1
     - 3.767
     - 0.845
     - 0.224
     - 2.92
     - 2.92

Each memory clock pin now pulses only in its enabled cycles. The gated
pins' saving equals the estimate to 0.01 mW, since the views charge a fixed
energy an edge. The 41 memory gates, sized to ICGx8DC, take 0.57 mW, more
than the ICGx1 estimate of 0.05 mW. The clock tree's buffers lost 0.70 mW
with the tree rebuilt (585 buffers against 649). Leakage is unchanged: 2.96
of its 3.18 mW are the memories' views, and the rest splits into 0.14 mW of
SLVT and 0.08 mW of LVT cells, so threshold recovery is worth little.

.. list-table:: Clipped-snapshot revision, mW
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
   * - Memories
     - 229.671
     - 156.728
   * - of it, memory clock pins
     -
     - 81.507
   * - Sequential
     - 24.059
     - 23.993
   * - Clock tree
     - 8.332
     - 8.190
   * - Combinational
     - 22.927
     - 22.354
   * - Total
     - 284.990
     - 211.265

The clipped-snapshot revision's memories open a little less than the base's
(accumulators 0.433, FFT delays 0.882), because its workload has rejected
snapshots, which the accumulators never read or write.

What is left
------------

Of the base's 215.4 mW, 72 mW is the specification's assumed memory power,
which no change in the block can lower. The memory clock pins keep 84.2 mW,
of which 41.1 mW are the FFT delays, busy in 91% of the cycles, and 40.6 mW
the accumulators, whose active set reads and writes every marked bin. The
registers take 24.6 mW, nearly all behind the existing gates, and their
widening is weighed in the memory clock gating record (at most 0.75 mW).

Not checked
-----------

The power stays an estimate: the memories are only what their views and the
specification state, the activity has no glitches, and only TT is analysed.
The breakdown of the clipped-snapshot revision of release 1.0 was not
broken down by the script, so only sign-off's parts stand beside it.
