Closure of the 1.6 GHz grade
============================

Release 1.2 keeps the RTL of release 1.1 and closes the base at 625 ps
through the flow. Synthesis and layout read ``constraints/func_1600.sdc``,
the placement keeps each cell's threshold voltage until the clock tree is
built, and the flow's timer agrees with sign-off within measured repair
margins (timer agreement record). The restructured RTL of the arithmetic
and control records was laid out on that flow beside the unchanged RTL,
with the clipped-snapshot patch built by ``make eco`` on every candidate
base, and none of it gained at block level.

Threshold voltages at placement
-------------------------------

The unchanged RTL laid out against 625 ps by the flow of release 1.1
(build of commit 519b114) met timing, but its placed DEF failed ``make
check``:

.. code-block:: text

   FAIL SLVT share: 24214 of 74974 cells, 32.3%

Synthesis leaves 11,411 SLVT cells of 71,037 (16.1%). The placement's setup
repair, which times ideal clocks, swapped 16,908 cells to another
threshold voltage, and the repair after the tree gave part of that back.
The 625 ps trial of the timing record reported the routed share alone.
Two fixes were laid out on the same netlist:

.. list-table:: Same netlist, placement repair changed, flow timer at SS, 625 ps
   :header-rows: 1

   * - Placement repair
     - Placed SLVT
     - Routed SLVT
     - Setup (flow)
     - Routed cells
     - Clipped-snapshot patch
   * - As in release 1.1
     - 32.3% (fails)
     - 20,395, 24.6%
     - +19.0 ps
     - 83,033
     - 154 cells to add
   * - No threshold swaps in the setup repair
     - 25.3% (fails)
     - 18,941, 22.3%
     - +14.9 ps
     - 84,910
     - not run
   * - Threshold voltages kept through the placement stage
     - 15.2%
     - 17,097, 20.4%
     - +20.0 ps
     - 83,811
     - 166 added, 14 moved

Buffers and resized cells of ``repair_design`` still took SLVT masters
when only the setup repair was barred from swapping. Keeping every cell's
threshold voltage in the placement stage (``set_opt_config
-keep_sizing_vt 1``, released at the tree) leaves the choice to the repair
on propagated clocks, and gave both the lowest share and the best slack.
It is in the flow (commit 8204138).

The first of these layouts also had a whole sign-off run under
``signoff/kinkajou_1600.toml`` (four jobs, 55 minutes, 9.6 GB in its
largest process). Every check passed but ``record``, which had no rows for
the grade yet: setup +22.3 ps at SS, hold +9.5 ps at FF, 236.0 mW at the
workload, mutants 26 of 30 (survivors 5, 20, 21 and 31) and control 16 of
20.

Candidate bases
---------------

Each candidate was built from an empty build folder with the release flow
(this change and the timer agreement's margins of 2 and 12 ps), then
``make eco``. Setup and hold are sign-off's (``--only slack,clocks`` under
``signoff/kinkajou_1600.toml``) where given, else the flow's timer after
the route stage.

.. list-table:: Candidate bases at 625 ps
   :header-rows: 1

   * - RTL
     - Setup, hold (ps)
     - SLVT, cells
     - Clipped-snapshot patch
     - Outcome
   * - Release 1.1, unchanged
     - sign-off +19.7, +9.2 FF (flow +14.1)
     - 17,503 of 83,773, 20.9%
     - 165 added, 16 moved, 88 resized
     - release base
   * - Window coefficient per polarization, sample digits a stage early
     - sign-off +15.6, +7.3 FF (flow +11.4)
     - 17,051 of 82,137, 20.8%
     - 185 added, 7 moved
     - not taken
   * - Window changes, twiddle products in one carry-save tree, factor
       held as Booth digits
     - flow +20.2, +8.6 FF
     - 12,960 of 80,255, 16.1%
     - 403 cells to add before repair; stopped at 513 added
     - not taken: patch over budget
   * - Window changes, twiddle products in one carry-save tree
     - flow +18.7, +10.0 FF
     - 20,967 of 79,492, 26.4% (fails)
     - 293 cells to add before repair; stopped
     - not taken

The SLVT share moved from 16.1% to 26.4% between RTL versions whose
changed units hold a tenth of the cells, as the records of the
restructuring found too: synthesis maps the untouched units differently
after any change, and the repair after the tree then swaps 6,000 to
12,500 cells. A single layout of a change therefore says little about its
own class, and only the block's figures, the patch's budget and the
sign-off slack decided. The carry-save twiddles took the clipped-snapshot
patch over its budget of 200 added cells on both bases they were laid out
on, since the patched synthesis gave 30 to 50 more endpoints another
function than the base, twiddle product rows among them (arithmetic
record). The window changes lost 4.1 ps of sign-off setup and 1.9 ps of
hold against the unchanged RTL, and spent 20 more of the patch's cells.

The release base is therefore the unchanged RTL. Every mutant, coverage
and bench figure of release 1.1's RTL stands, the latency probe's cases
and the clipped-snapshot patches apply unchanged, and the specification's
pipeline and latency tables hold for both grades.

Path classes of the release base
--------------------------------

``make path-classes`` on the release base with sign-off's listing of
``func`` at SS (the ``--only slack,clocks`` run above). Every class
passes. The arithmetic classes that failed by up to 55.1 ps on release
1.1's layout keep +19.7 to +31.4 ps.

.. code-block:: text

   class                        unit               worst     total       failing
   FFT twiddle multipliers      FFT X               19.7       0.0     0 of  1630
   FFT twiddle multipliers      FFT Y               20.7       0.0     0 of  1632
   eigen multipliers            eigen and OSNR      23.6       0.0     0 of  1344
   window multiply              FFT X               23.6       0.0     0 of    96
   FFT butterflies              FFT Y               24.4       0.0     0 of  4139
   window multiply              FFT Y               24.8       0.0     0 of    96
   spectral products            spectral matrix     25.4       0.0     0 of  1352
   FFT butterflies              FFT X               25.8       0.0     0 of  4138
   eigen square root            eigen and OSNR      25.9       0.0     0 of  3898
   eigen divider                eigen and OSNR      28.9       0.0     0 of   242
   accumulate adders            accumulators        31.4       0.0     0 of   764
   eigen trace and band sums    eigen and OSNR      49.9       0.0     0 of   410
   snapshot port                capture             64.6       0.0     0 of   516
   result port                  result read-out     94.4       0.0     0 of   261
   flip-flop to macro input     accumulators        99.7       0.0     0 of   960

Timer agreement on the release base
-----------------------------------

``make timer-agreement`` on the release base against the same sign-off
listing. On the 906 register endpoints within 50 ps of failing, the flow
reads 3.7 ps worse than sign-off at the median, 9.2 ps worse at the first
percentile and at most 1.0 ps better, so the route stage's margin of 12 ps
holds. Output ports read 35.7 ps worse at the median, the part that the
timer agreement record shows no flow command can remove.

.. code-block:: text

         type        ends     flow WS      s/o WS        mean         p1         p50         p99         min         max
     register       27640        14.1        19.7        -2.3      -15.2        -1.5         1.5       -23.9         3.7
  output port         213        86.4       125.7       -32.5      -40.8       -35.7       -20.1       -42.9       -19.8
    macro pin        2344        94.7        99.7        -4.0       -8.5        -4.0        -0.6       -16.5         1.2
  gate enable          56        58.4        61.7        -3.6       -9.0        -3.1        -1.0        -9.9        -0.9
  register, sign-off slack under 50 ps
     register         906        14.1        19.7        -3.8       -9.2        -3.7        -1.5       -12.1         1.0

Running sign-off runs side by side
----------------------------------

Two ``--only slack,clocks`` runs at four jobs each, beside a layout run,
took the machine's memory to 47.5 GB of 47 GB. Four figure runs started
later side by side at three jobs each were lost when the machine stalled,
before they wrote a record. The release run therefore runs its four
sign-offs one after another, as ``make signoff`` now does by default.

Not done
--------

Each candidate was laid out once, and the spread between layouts of
neighbouring RTL was not measured by repeated draws. The clipped-snapshot
patch of the two carry-save candidates was not traced to the registers
whose function moved. No register was added, so the fallback table of the
timing record was not used.
