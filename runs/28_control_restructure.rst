Accumulate, window and capture control at 625 ps
================================================

Three classes of the 625 ps timing record were restructured in the RTL
with every register stage and every latency kept: the accumulate adders,
the window multiply and the capture control net ``u_capture.presenting``.
The capture and window changes are kept. The accumulate changes did not
gain once laid out and are left out. The reference is the unchanged RTL
(commit 519b114) synthesized and laid out by the current flow against
``constraints/func_1600.sdc``. It reads +5.8 ps worst setup on the flow
timer, with 20,395 SLVT cells (24.6%).

Each change was synthesized and its netlist timed by ``make path-classes``
with ``CLASS_NETLIST`` (ideal clocks, no wires), then taken through
``make final`` and timed on the routed database by ``make path-classes``
(flow timer, slow corner, 625 ps). Every layout had zero router
violations. SLVT cells per class come from ``scripts/slvt_cones.py`` on the
routed netlist, which gives each logic cell to the units of the registers
that its output reaches, split evenly where it reaches several.

Changes
-------

``u_capture.presenting`` drove the read sequence, the phase counter, the
phase output and the active output from one register, and synthesis left
its buffering to the layout. The first version gave each of the four
groups its own register. Sign-off's mutant check then found the copy on
the read start undetectable by the top-level testbench (stuck at 0), and
the copy on the phase output can be no better. In the base revision every
presented snapshot is marked, and a marked snapshot holds ``fft_busy``
high from its second cycle in the grid, while in its first cycle the read
is in progress and the phase is still 0. The kept version has one
copy without a reset, ``presenting_local``, which drives the phase counter
and the read start, while ``presenting`` drives ``grid_active`` and
``grid_phase``. A fault on the copy misaligns the phase, which the
testbench catches.

The window coefficient register of ``window_rom`` is held once per
polarization, so that each bit drives the two multipliers of its own FFT
instead of four. In the second input stage of the FFT, which had +378 ps,
each sample is recoded into four radix-4 digits (negative, single and
double per digit, 12 bits in place of 8), so that the multiply stage only
selects four rows of the coefficient and adds them with their negation
bits and the rounding constant. A simulation of every sample and
coefficient pair (2^19) gave the product of the unchanged multiplier, and
the same simulation failed on a copy with one correction bit dropped.

``add_first`` and ``add_set`` of the accumulator were copied per lane and
term (eight registers each), so that every copy selects only its own 48
bits. A 48-bit parallel-prefix adder (Kogge-Stone, written out in gates)
after the select was tried on top of the copies.

.. list-table:: Expected and measured, worst slack in ps and SLVT cells of the class
   :header-rows: 1

   * - Change
     - Class
     - Expected
     - Synthesis, before and after
     - Routed, before and after
     - Kept
   * - ``presenting``, four registers
     - control, capture
     - synthesis from -113.6 to above +100, routed a few ps, SLVT within 100
     - -113.6 (17 failing) to +170.3 (0)
     - +88.2 to +101.6
     - replaced
   * - ``presenting``, one copy
     - control, capture
     - as above
     - -113.6 (17 failing) to +158.5 (0)
     - +88.2 to +98.0 (branch head)
     - yes
   * - Coefficient per polarization
     - window multiply (X, Y)
     - synthesis +15 to +20, routed about +35, about 1,300 SLVT
     - +17.3, +17.1 to +47.6, +35.1; 887 to 605 SLVT
     - +23.1, +27.6 to +23.0, +22.2; 1,569 to 1,423 SLVT
     - yes
   * - Radix-4 digits a stage early
     - window multiply (X, Y)
     - routed about +40, about 1,000 SLVT
     - +47.6, +35.1 to +43.1, +48.9; 605 to 389 SLVT
     - +23.0, +22.2 to +39.3, +37.1; 1,423 to 1,011 SLVT
     - yes
   * - ``add_first``, ``add_set`` copies
     - accumulate adders
     - synthesis about +55, routed about +40, SLVT about 850
     - +26.0 to +57.9; 304 to 280 SLVT
     - +26.6 to +27.7; 987 to 1,013 SLVT
     - no
   * - Prefix adder after the copies
     - accumulate adders
     - synthesis above the copies alone
     - +78.3 to +68.2; 346 to 113 SLVT, 1,948 to 3,311 cells
     - not laid out
     - no

Failing counts are zero in every routed row. From the radix-4 change on,
the window class also times the 96 digit registers, all with more than
+300 ps.

The accumulator copies gain in synthesis (+31.9 ps alone, +75.6 ps beside
the four ``presenting`` registers), where the select nets are left
unbuffered, but not once laid out, where the layout tool repairs those
nets itself. In three routed pairs the class moved by +1.1, -4.4 and
-8.7 ps and its SLVT cells by +26, -510 and -22, which is within the
spread of the layouts, so the change was dropped. The prefix adder was
10.1 ps slower than the adder that synthesis builds from ``+`` and had
1,363 more cells, since synthesis optimizes a written-out carry network as
plain logic.

Layouts
-------

.. list-table:: Routed, flow timer at the slow corner, 625 ps
   :header-rows: 1

   * - RTL
     - Worst setup
     - Accumulate
     - Window X, Y
     - Capture control
     - Worst hold
     - Cells, area (um2)
     - SLVT
   * - Unchanged (519b114)
     - +5.8
     - +26.6
     - +23.3, +20.3
     - +88.2
     - +24.8
     - 83,033, 12,177
     - 20,395 (24.6%)
   * - Accumulate copies
     - +4.5
     - +27.7
     - +12.2, +12.4
     - +89.0
     - +16.9
     - 84,351, 12,262
     - 21,571 (25.6%)
   * - Four ``presenting`` registers
     - +4.9
     - +20.2
     - +27.6, +22.0
     - +101.6
     - +20.8
     - 83,816, 12,250
     - 22,793 (27.2%)
   * - Both copies
     - +15.8
     - +15.8
     - +23.1, +27.6
     - +95.7
     - +22.2
     - 83,848, 12,290
     - 21,557 (25.7%)
   * - Both copies, coefficient per polarization
     - +13.9
     - +13.9
     - +23.0, +22.2
     - +98.7
     - +16.9
     - 82,236, 12,097
     - 23,359 (28.4%)
   * - Both copies, both window changes
     - +16.6
     - +30.5
     - +39.3, +37.1
     - +85.9
     - +14.4
     - 83,221, 12,260
     - 25,484 (30.6%)
   * - Four ``presenting`` registers, both window changes
     - +14.3
     - +39.2
     - +23.9, +28.6
     - +110.6
     - +12.0
     - 83,291, 12,145
     - 22,478 (27.0%)
   * - One ``presenting`` copy, both window changes (branch head)
     - +11.1
     - +24.2
     - +28.9, +23.1
     - +98.0
     - +23.3
     - 84,010, 12,255
     - 21,520 (25.6%)

``make eco`` on the branch head's layout adds 180 cells of the 200
allowed and moves 14, with setup at +11.1 ps before and after on the flow
timer:

.. code-block:: text

   cells added 180, removed 38, resized 23, moved 14
   func slack before (ps): setup slow 11.1, fast 182.3; hold slow 23.3, fast 6.1
   func slack after (ps): setup slow 11.1, fast 182.2; hold slow 23.3, fast 6.2

The SLVT share of the whole block moved between 24.6% and 30.6% over
these eight layouts, and the unchanged RTL gave the lowest. The spread
comes from the classes that this work did not touch. Against the unchanged
RTL the branch head has 1,606 more SLVT cells in the twiddle multipliers,
236 more in the spectral products and 77 more in the accumulate adders,
whose RTL is the same, and 722 fewer in the window multiply (955 against
1,677). Synthesis and layout are repeatable (the unchanged RTL gave the same
netlist twice, and the branch head the same routed cell and SLVT counts
twice), but a change in one unit moves the mapping of the others, and the
layout's repair then sizes and swaps 20,000 to 45,000 cells across the
block. The share of the block is therefore not a measure of one change,
and the class figures above are. The aim of at most 23% SLVT is not met
by this work.

Sign-off's slack check on the branch head passes 36 of 36 items under
both grades (``--only slack`` with ``-D build=`` pointing at the layout),
at +21.3 ps setup at 625 ps and +110.3 ps at 714 ps:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 355 s
   figures: period_ns=0.625 setup_slack_ns=0.021327 hold_slack_ns=0.009379
   PASS  slack        36 of 36 items passed, 372 s
   figures: period_ns=0.714 setup_slack_ns=0.11033 hold_slack_ns=0.009379

Tests
-----

After each commit the unit benches (``tests/accumulator``,
``tests/capture``, ``tests/fft``), ``make gate-count`` (4 units), ``make
eco-bench`` (4 runs) and ``make latency-probe`` (168 runs, the top-level
testbench at 0.714 and 0.625 ns on the committed RTL and its six patched
copies)
passed. The clipped-snapshot patch and the six latency cases apply
without a rebase (with line offsets only). On the branch head, sign-off's
design and bench checks at 0.625 ns pass (14 and 16 items, the twelve runs
in Verilator), the four-state run (``make xprop-sim``) reads 0 of 9,068
samples unknown with the copy that has no reset, and ``make equivalence``
proves the
routed netlist of the branch head equal to its RTL (22 s). Sign-off's
coverage check at 0.625 ns passes with lines at 99.4% (673 of 677) and
branches at 99.1% (227 of 229), the uncovered ones in the accumulator's
period control and the FFT's busy count.

Sign-off's mutant check at 0.625 ns (601 s) passes with 26 of 30 and 16
of 20 in control logic. Every survivor lies in code that this work did
not change: 6 in the square root, 21 in the configuration sender, 22 in
the FFT's busy count and 31 at a delay macro's write clock, and in control
logic 93 and 110 in the accumulator's period control and 102 and 108 in
the eigen unit's band registers. Mutant 1 of this draw, a digit sign of
the window multiplier stuck at 0, was caught. With the four
``presenting`` registers the same check also passed (26 of 30, 16 of 20),
with ``presenting_read`` stuck at 0 as survivor 109, which the kept
version removes.

Not run
-------

Of sign-off, only the slack, coverage, mutant, design and bench checks
ran, so clocks, electrical checks, power at the 1.6 GHz workload and the
layout groups are open on this base, and none ran on the clipped-snapshot
layout. The SLVT aim of 23% is left to the
classes that hold most SLVT cells, the twiddle multipliers (12,459 on the
branch head) and the spectral products (2,484).

Outcome on the release flow
---------------------------

None of these changes is in the release. The window changes were laid out
again on the release flow (timer agreement and threshold voltages chosen
after the tree) beside the unchanged RTL. Sign-off reads +15.6 ps setup at
625 ps against +19.7 ps, hold +7.3 ps against +9.2 ps at FF, with SLVT at
20.8% against 20.9%, and the clipped-snapshot patch adds 185 cells against
165. The block lost at every figure but SLVT, so the window changes are not
taken (grade closure record). The kept version of ``presenting`` was made
to remove a survivor of the four-copy version, and the project does not
change the design for a survivor, so it is not taken either. Its routed
gain was 10 ps on a class with +88 ps.
