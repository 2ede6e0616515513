Release 1.2 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
db930dd with an empty build folder (build/ a link to an empty cache
folder). It rebuilt the base from the RTL to GDS with its views, ran the
whole sign-off under ``signoff/kinkajou.toml`` and then under
``signoff/kinkajou_1600.toml``, and the project's own checks; it then built
the clipped-snapshot layout on the base's routed database with its views,
ran that revision's whole sign-off under ``signoff/kinkajou_eco.toml`` and
``signoff/kinkajou_eco_1600.toml``, and its own checks. The four sign-off
runs went one after another at eight jobs each. The run started at 06:58
and ended at 08:52, after 114 minutes on 15 cores, and exited 0. With ``--record`` each run wrote its figures to
``runs/signoff.csv`` in place of comparing them, so the ``record`` check
reads "not applicable" in all four; the file committed after the run is
the one it wrote, and later sign-off runs of this commit compare against
it. Release 1.2 is commit db930dd.

.. code-block:: text

   SIGNOFF PASS kinkajou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kinkajou_eco_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks, in the order the run made them:

.. code-block:: text

   make check            0 failed (placed DEF: SLVT 15.2%), 0 failed (routed DEF: SLVT 20.9%)
   make grid             VDD worst drop 8.3 mV (1.19%, limit 17.5 mV): pass
                         VSS worst drop 9.7 mV (1.39%, limit 17.5 mV): pass
   make equivalence      EQUIVALENT (exit 0), scan_en held at 0
   make scan-sim         scan shift: all 17 chains passed
   make xprop-sim        four-state run to 5981234 ps: 16 snapshots, 128 result beats,
                         1 frames, 0 of 9068 samples unknown
   make eco-bench        BENCH PASS in thresholds, stuck, sticky and base
   make gate-count       gate count: all 4 units PASS
   make eco-check        PASS macros as in the base: 23 macros, 0 moved, turned, swapped
                         or missing; SLVT 17,594 of 83,899 cells, 21.0%; 0 failed
   make eco-equivalence  EQUIVALENT (exit 0): netlist equal to the patched RTL
   make eco-scan-sim     scan shift: all 17 chains passed

The memory peak of the machine during the run was 25.1 GB of 47 GB.

.. list-table:: Sign-off figures of release 1.2 (this run) and release 1.1
   :header-rows: 1

   * - Figure
     - Base, 714 ps
     - Base, 625 ps
     - Clipped, 714 ps
     - Clipped, 625 ps
     - Release 1.1 (base, clipped), 714 ps
   * - Setup, worst (SS, func)
     - +108.7 ps
     - +19.7 ps
     - +108.7 ps
     - +19.7 ps
     - +33.9, +37.2 ps
   * - Hold, worst (FF)
     - +9.2 ps
     - +9.2 ps
     - +1.5 ps
     - +1.5 ps
     - +9.3, +6.6 ps
   * - Setup, worst (SS, shift)
     - +544.4 ps
     - +544.4 ps
     - +292.2 ps
     - +292.2 ps
     - +524.1, +202.0 ps
   * - Power at the workload (TT)
     - 218.0 mW
     - 237.1 mW
     - 213.7 mW
     - 232.0 mW
     - 215.4, 211.3 mW
   * - Static drop, VDD and VSS
     - 1.22%, 1.15%
     - 1.35%, 1.27%
     - 1.19%, 1.12%
     - 1.32%, 1.24%
     - 1.22%, 1.15%; 1.19%, 1.12%
   * - Port-register skew
     - 17.6 ps
     - 17.6 ps
     - 17.5 ps
     - 17.5 ps
     - 26.0 ps
   * - Placed cells, synthesized cells
     - 83,773, 71,037
     - same layout
     - 83,899, 69,490
     - same layout
     - 79,024, 66,512; 79,150, 66,227
   * - Mutants (all, control)
     - 27 of 30, 80%
     - 26 of 30, 80%
     - 27 of 30, 85%
     - 26 of 30, 85%
     - 27 of 30, 80%; 27 of 30, 85% (bench of 3d96772)
   * - Lines, branches
     - 99.4%, 99.1%
     - 99.4%, 99.1%
     - 99.4%, 99.6%
     - 99.4%, 99.6%
     - the same

Mutant survivors: base at 0.714 ns 5, 21 and 31; at 0.625 ns 5, 20, 21 and
31, as on the RTL of release 1.1 with the bench of 3d96772 (mutant 20, the
shortened configuration handshake, is caught at 0.714 ns only). Control
survivors 93, 102, 108 and 110 at both periods. The clipped-snapshot
revision at 0.714 ns: 5, 21 and 32 (its own numbering), control 94, 104
and 110; at 0.625 ns 5, 20, 21 and 32, control 94, 104 and 110. Each has its written reason in the function checks and
testbench latency records.

The clipped-snapshot revision's worst hold at the fast corner, +1.5 ps, is
the scan stitch from ``u_ring_stop.u_status_sender.reject_pending``, a flop
that the patch adds, to ``u_eigen_osnr.u_re_square.low_low[21]``. It is the
only endpoint under 5 ps. It meets the target but is 5.1 ps below release
1.1's figure; the patch's hold repair on the flow's timer left it at
+1.6 ps. It is listed as open in the README.
