Power of release 1.2 at both periods
====================================

The release base was signed off at both grades from one layout. Sign-off's
power check runs the workload (``test=workload,seed=1``) in a gate-level
simulation at each grade's own period and reads the power at TT with that
activity. ``scripts/power_breakdown.py`` splits each run's figure as the
power records of release 1.1 do, and reconciles with sign-off to within
0.0001 mW:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/kinkajou signoff/kinkajou.limits.toml --top 3
   python3 scripts/power_breakdown.py build/signoff/kinkajou_1600 signoff/kinkajou_1600.limits.toml --top 3

.. list-table:: Base revision at the workload, TT, mW (release 1.2 run)
   :header-rows: 1

   * - Part
     - 714 ps
     - 625 ps
     - Ratio
     - Release 1.1, 714 ps
   * - Memory clock pins
     - 84.162
     - 95.407
     - 1.134
     - 84.2
   * - Memory, rest of the instance table
     - 3.224
     - 3.259
     - 1.011
     -
   * - Memory, assumed constant
     - 72.000
     - 72.000
     - 1
     - 72.0
   * - Register clock pins
     - 14.215
     - 16.157
     - 1.137
     -
   * - Registers, rest
     - 10.445
     - 11.839
     - 1.133
     -
   * - Clock tree
     - 8.690
     - 9.878
     - 1.137
     - 8.3
   * - Combinational
     - 25.225
     - 28.563
     - 1.132
     - 23.1
   * - Leakage
     - 3.211
     - 3.211
     - 1
     - 3.2
   * - Total
     - 217.962
     - 237.103
     - 1.088
     - 215.4
   * - Goal
     - 240
     - 250
     -
     - 240

The switched parts scale with the frequency ratio 714 / 625 = 1.142 to
within 1%. The workload's window is 13,691 core cycles at 714 ps
(9,775.8 ns) and 13,775 at 625 ps (8,623.6 ns): the ring side runs at
8 ns in both, so its handshakes take fewer ring cycles against the faster
core, and the activity per core cycle stays nearly the same. The fixed
memory power and the leakage do not scale. The
estimate in the plan, about 235 mW at 625 ps before the added cells, came
out 237.1 mW. Release 1.2 has 4,749 more placed cells than release 1.1
(83,773 against 79,024), which cost 2.6 mW at 714 ps (217.96 against
215.43 mW), mostly in combinational and register power.

.. list-table:: Memory clock pins by group, mW
   :header-rows: 1

   * - Group
     - Memories, clock pins
     - 714 ps
     - 625 ps
     - Enable duty
   * - Accumulators
     - 12, 24
     - 40.575
     - 45.997
     - 0.45
   * - FFT delays
     - 6, 12
     - 41.051
     - 46.536
     - 0.90
   * - Capture
     - 4, 4
     - 1.691
     - 1.917
     - 0.11
   * - Result
     - 1, 1
     - 0.845
     - 0.958
     - 0.22

The static drop follows the power: 8.5 mV (1.22%) on VDD and 8.0 mV
(1.15%) on VSS at 714 ps, 9.4 mV (1.35%) and 8.9 mV (1.27%) at 625 ps,
against 17.5 mV a rail. The current at the workload is 311 mA a rail at
714 ps and 339 mA at 625 ps at 0.7 V.

The clipped-snapshot revision draws 213.7 mW at 714 ps and 232.0 mW at
625 ps (release 1.1: 211.3 mW), with 156.7 and 167.5 mW in the memories,
and drops 8.3 and 9.2 mV on VDD. Every figure of this record comes from
the release 1.2 run.

The memories' power rests on the kit's typical views and the fixed power
the specification assumes, so every figure that contains it is an
estimate. Glitch power is left out, since the activity comes from a
simulation without cell delays.
