Timing of release 1.1 at 1.6 GHz
================================

The base layout of release 1.1 (commit 57a9737, rebuilt from that RTL and
flow into the build folder) was timed against the constraints of the
1.6 GHz grade, with nothing in the RTL, the flow or the 1.4 GHz constraints
changed. ``constraints/func_1600.sdc`` sets ``core_clk`` to 625 ps, the
snapshot port to 280 ps, the result port to 250 ps and the core scan ports
to 250 ps (40% of the period), and bounds the reset pins and the held
configuration and status words to one core period (625 ps). Everything else
is as in ``func``. ``shift`` keeps ``constraints/shift.sdc``, which both
grades share. ``signoff/kinkajou_1600.toml`` reads these with the locked
limits of the grade and ``design_1600.json``, whose ``core_clk`` of
0.625 ns is also the period that the workload runs at.

Result
------

Sign-off's timing checks (``signoff run signoff/kinkajou_1600.toml --only
timing -j 4``, 1,064 s) fail only on slack, at the slow corner in ``func``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 372 s
           fail setup/func/SS: -0.055098 ns (at least 0), u_window_fft.u_fft_y.g_lane[1].u_twiddle_1.factor[1]$_DFF_P_/QN
           to u_window_fft.u_fft_y.g_lane[1].u_twiddle_1.product_im_im[16]$_DFF_P_/D; 1244 of 30040 endpoints miss, by 33.57 ns in all
   PASS  sdc          21 of 21 items passed, 1062 s
   figures: period_ns=0.625 setup_slack_ns=-0.055098 hold_slack_ns=0.009274 timed_endpoints=60502 ...

Parasitics, electrical, corners, constrained, exceptions, clocks and sdc
pass, so the new constraints meet the locked limits of the grade and match
real paths. Paths through the memories rest on their typical-only views
and are estimates.

.. list-table:: Base layout of release 1.1, sign-off timing
   :header-rows: 1

   * - Figure
     - 1.4 GHz (release 1.1 run)
     - 1.6 GHz
   * - Setup, worst (SS, func)
     - +33.9 ps
     - -55.1 ps
   * - Failing endpoints, total negative slack (SS, func)
     - 0, 0
     - 1,244, -33.57 ns
   * - Setup, worst (SS, shift)
     - +524.1 ps
     - +524.1 ps
   * - Failing endpoints, total negative slack (SS, shift)
     - 0, 0
     - 0, 0
   * - Hold, worst (FF)
     - +9.3 ps
     - +9.3 ps

The worst setup moved by 89 ps, the difference of the two periods, as
every internal path does. ``shift`` uses the same constraints in both
grades and does not move. Setup at TT (+131.1 ps) and FF (+187.4 ps)
passes.

Hold
----

Hold does not depend on the period, and every corner keeps the figure of
the 1.4 GHz run. No endpoint fails hold in either mode.

.. list-table:: Worst hold slack, base layout at 1.6 GHz, in ps
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +25.5
     - +15.4
     - +9.3
   * - shift
     - +25.5
     - +15.4
     - +9.3

Paths by class
--------------

``make path-classes`` groups every setup endpoint by the unit and kind of
logic that its path ends in (startpoint and endpoint names, macro pins and
clock gate enables). The slacks below are sign-off's own, from the listing
in its timing folder. Cells, repeaters and shares come from the layout
tool's timer on the same layout with sign-off's parasitics, for the worst
path to each endpoint. The net delay share is the part of the data path's
delay (clock to Q excluded) spent on nets, and the wire load share is wire
capacitance over all capacitance on the path's nets. Endpoint counts are
register data pins (D and SI both count in the totals), of which only D
pins fail.

.. list-table:: Setup at SS in ``func``, 625 ps, base layout of release 1.1
   :header-rows: 1

   * - Class
     - Unit
     - Worst (ps)
     - Failing of timed
     - TNS (ns)
     - Cells (repeaters) on the worst path
     - Net delay, wire load
   * - FFT twiddle multipliers
     - FFT X and Y
     - -55.1
     - 568 of 3,264
     - -17.24
     - 19 (3 to 6)
     - 1%, 11 to 15%
   * - Spectral products
     - spectral matrix
     - -51.8
     - 179 of 1,351
     - -5.46
     - 19 (5)
     - 1%, 16%
   * - Eigen multipliers
     - eigen and OSNR
     - -51.8
     - 96 of 1,344
     - -2.37
     - 15 (1)
     - 1%, 12%
   * - FFT butterflies
     - FFT X and Y
     - -48.9
     - 170 of 8,277
     - -3.91
     - 14 to 15 (2)
     - 0 to 1%, 5 to 20%
   * - Accumulate adders
     - accumulators
     - -47.1
     - 121 of 762
     - -2.20
     - 19 (5)
     - 1%, 22%
   * - Window multiply
     - FFT X and Y
     - -43.3
     - 67 of 192
     - -1.86
     - 16 to 19 (4)
     - 1%, 16 to 17%
   * - Eigen square root
     - eigen and OSNR
     - -40.2
     - 30 of 3,898
     - -0.33
     - 18 (2)
     - 0%, 9%
   * - Eigen trace and band sums
     - eigen and OSNR
     - -29.9
     - 13 of 410
     - -0.18
     - 19 (2)
     - 1%, 17%
   * - Eigen divider
     - eigen and OSNR
     - +0.2
     - 0 of 242
     -
     - 13 (2)
     - 0%, 14%
   * - Control (status counters)
     - eigen and OSNR
     - +0.8
     - 0 of 517
     -
     - 13 (1)
     - 1%, 19%
   * - Control (period counter)
     - accumulators
     - +15.0
     - 0 of 1,797
     -
     - 14 (2)
     - 1%, 17%
   * - Memory clock gate enables
     - accumulators
     - +16.8
     - 0 of 24
     -
     - 6 (1)
     - 7%, 56%
   * - Control (window coefficient)
     - window and FFT
     - +21.1
     - 0 of 376
     -
     - 10 (4)
     - 4%, 48%
   * - Memory clock gate enables
     - capture, result macro, FFT
     - +32.6
     - 0 of 17
     -
     - 4 (2)
     - 7%, 52%
   * - Flip-flop to macro input
     - accumulators, capture, result macro, FFT
     - +44.8
     - 0 of 2,344
     -
     - 11 (5)
     - 8%, 60%
   * - Result port
     - result read-out
     - +58.6
     - 0 of 263
     -
     - 7 (4)
     - 8%, 24%
   * - Register clock gate enables
     - all units
     - +59.9
     - 0 of 15
     -
     - 6 (0)
     - 3%, 70%
   * - Snapshot port
     - capture
     - +78.4
     - 0 of 516
     -
     - 5 (2)
     - 4%, 75%
   * - Scan ports
     - all chains
     - +82.4
     - 0 of 34
     -
     - 4 (4)
     - 11%, 44%
   * - Macro read to register
     - accumulators, FFT
     - +329.1
     - 0 of 960
     -
     -
     -
   * - Reset pins
     - resets
     - +522.1
     - 0 of 4
     -
     -
     -
   * - Ring port
     - ring node
     - +3,194.8
     - 0 of 186
     -
     -
     -

The worst path of each failing class, as sign-off's listing gives it:

.. code-block:: text

   -55.1  u_window_fft.u_fft_y.g_lane[1].u_twiddle_1.factor[1] -> ...u_twiddle_1.product_im_im[16]
   -51.8  u_spectral.g_lane[0].x_im[1] -> u_spectral.g_lane[0].xi_yr[21]
   -51.8  u_eigen_osnr.im_2[1] -> u_eigen_osnr.u_im_square.high_low[21]
   -48.9  u_window_fft.u_fft_y.g_lane[1].u_stage_1.delay[14] -> ...u_stage_1.delay[23]
   -47.1  u_accumulator.add_first -> u_accumulator.sum_word[166]
   -43.3  u_window_fft.u_window_rom.coefficient[1] -> u_window_fft.u_fft_x.g_window[0].u_window_q.windowed[10]
   -40.2  u_eigen_osnr.u_sqrt.step[19].tail.rest[8] -> u_eigen_osnr.u_sqrt.step[20].tail.remainder[21]
   -29.9  u_eigen_osnr.result_in_band -> u_eigen_osnr.noise_sum[39]

Cause
-----

Every failing path is arithmetic between two registers that the RTL
already places at both ends of the operator, and every one is logic-bound.
Nets take 0 to 3% of the data path's delay and wire 5 to 30% of its load,
against 44 to 75% on the macro input, gate enable, snapshot and scan port
paths that pass. The failing paths hold 14 to 19 cells of about 30 ps
each. Synthesis at
714 ps built the adders as ripple chains where they fitted: the butterfly
that ends in ``u_stage_1.delay[23]`` runs through 10 full adders in series,
the accumulate path through six after a 48-bit select. The multipliers (12
by 12 in the twiddles and spectral matrix, 13 by 12 in the eigen squares,
8 by 11 in the window) end in similar chains. The accumulate adders and the
window multiply also carry a buffered control or coefficient net of high
fanout (``add_first`` and ``add_set`` to 192 sum bits, four or five
repeaters and about 80 ps; the window coefficient to four multipliers,
about 65 ps).

Placement cannot recover this, since the wire is not where the time goes,
and the macro read paths (+329 ps) and the memory clock lead are not
involved. The macro input and memory gate enable paths pass without
change.

Fix
---

The fix that every failing class calls for first is logic restructuring
within the same latency: faster adder and multiplier structures and a
smaller fanout on the select nets. A trial showed that this alone closes
the grade's timing, with no register added. The same RTL was synthesized against ``func_1600.sdc`` and taken
through the unchanged layout scripts to a routed database (outside the
build folder, constraints swapped in at run time, nothing committed), then
timed by sign-off as above (``-D build=`` pointing at the trial, 989 s).
All eight timing checks pass on it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 336 s
   figures: period_ns=0.625 setup_slack_ns=0.022293 hold_slack_ns=0.009461 timed_endpoints=60502 ...
   SIGNOFF PARTIAL kinkajou_1600 (not signed off): 8 passed; not run: lock, design, bench, ...

Synthesis grew from 66,535 to 71,060 cells and from 20,399 to 20,881
um2. Before layout, with ideal clocks and no wires, the 714 ps netlist
missed 625 ps on 837 endpoints and the 625 ps netlist on 18, all but one
of them behind a capture control net (``u_capture.presenting``) that
synthesis leaves to the layout's buffering. On the routed trial the worst
accumulate path has 11 cells and no repeater, against 19 cells and five
repeaters in the base.

.. list-table:: Same RTL, layouts against 714 ps and 625 ps, sign-off timing at 625 ps
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - Trial, synthesized and laid out at 625 ps
   * - Setup, worst (SS, func)
     - -55.1 ps
     - +22.3 ps
   * - Failing endpoints (SS, func)
     - 1,244
     - 0
   * - Setup, worst (SS, shift)
     - +524.1 ps
     - +524.8 ps
   * - Hold, worst (SS, TT, FF)
     - +25.5, +15.4, +9.3 ps
     - +23.6, +16.9, +9.5 ps
   * - Placed cells, cell area
     - 79,024, 11,777 um2
     - 83,033, 12,177 um2
   * - Utilization (floorplan check)
     - 65.4%
     - 66.6%
   * - SLVT share (limit 25%)
     - 19.7%
     - 24.6%
   * - Router violations
     - 0
     - 0

In the trial the failing classes of the base keep +22 to +40 ps: window
multiply +22.3, twiddle multipliers +26.1, eigen multipliers +26.7,
spectral products +27.8, accumulate adders +31.1, square root +31.3,
butterflies +35.4, divider +39.6, trace and band sums +61.8. The floorplan
check passes on the trial's DEF, with every pin, macro and keep-out as
frozen. The SLVT share reached 24.6% against the limit of 25% (4,829 more
SLVT cells than the base), which makes it the tighter bound of the grade.

A register remains the fallback where a class loses its margin in the RTL
work. Where it sits against the accumulators' period boundary decides what
else must move with it. A period is counted, and its configuration loaded,
when a marked snapshot's first bin pair leaves the spectral matrix
(``snapshot_begin``), and it ends on the last write of its last snapshot
(``period_end``, then ``frame_start``), as the specification sets out under
Accumulators.

.. list-table:: Fallback per class
   :header-rows: 1

   * - Class
     - Fix
     - A register there, against the period boundary
   * - FFT butterflies
     - Restructuring only: parallel-prefix sum and difference with the
       rounding as carry-in
     - Not possible: the butterfly closes each delay-feedback loop, and the
       loop of ``u_stage_1`` is one cycle
   * - FFT twiddle multipliers
     - Restructuring, then a third stage (product in carry-save form)
     - Before the boundary, on the forward path between stage pairs. The
       later stages' schedule, ``bin_mark``, ``bin_phase`` and the flush
       count move one cycle
   * - Window multiply
     - Restructuring: a coefficient register per polarization, and part of
       the product moved into the ``early`` to ``input`` stage, which has
       +378 ps
     - Before the boundary, as for the twiddles
   * - Spectral products
     - Restructuring, then a second product stage
     - Before the boundary. The mark and phase pipeline grows by one, and
       the accumulator read, issued from ``prod_phase``, stays aligned
   * - Accumulate adders
     - Restructuring: ``add_first`` and ``add_set`` copied per lane and
       term, and a faster 48-bit adder
     - Inside the boundary, in the read-modify-write loop. ``write_last``
       and ``period_end`` move one cycle, so the swap and ``frame_start``
       follow a cycle later. An address returns only after 128 cycles, so
       no bypass is needed
   * - Eigen multipliers, square root, trace and band sums, divider
     - Restructuring, then one more stage in the squares or a step of the
       root
     - After the boundary. The eigen pass and its ``valid`` chain grow by
       one cycle, well inside the 2,048-cycle shortest period

Registers before the boundary change when a period starts with respect to
the snapshot port, which the interface leaves free. Registers after it
delay the result frame and the status, whose order the interface also
leaves free.

Clipped-snapshot endpoints
--------------------------

The clipped-snapshot layout of the same build was timed with the same
configuration pointed at its folder (``-D build=build/kinkajou_eco``,
1,003 s). The timing group reads only the layout and the constraints, so
the base's design description in that configuration does not matter here.
It fails the same way: -51.8 ps worst setup, 1,244 failing endpoints and
-33.23 ns at SS in ``func``, shift +202.0 ps, hold +25.6, +15.4 and
+6.6 ps at SS, TT and FF. The endpoints that the patch adds or
changes all pass at 625 ps:

.. list-table:: Setup at SS in ``func``, 625 ps, in ps
   :header-rows: 1

   * - Endpoints
     - Clipped-snapshot layout
     - Base layout
     - Worst startpoint (clipped)
   * - ``u_capture.slot_mark`` (8 bits)
     - +30.6
     - +171.7
     - ``u_capture.beat_clip``
   * - ``u_ring_stop.u_cfg_receiver.cfg_threshold`` (4 bits)
     - +44.1
     - new
     - ``u_core_reset.reset``
   * - ``u_ring_stop.u_status_sender.reject_pending``
     - +101.2
     - new
     - ``u_capture.beat_clip``
   * - ``u_ring_stop.u_status_sender.status_hold`` (200 bits)
     - +113.1
     - +109.8
     - ``u_core_reset.reset``
   * - ``u_ring_stop.u_regs`` status registers
     - +113.0
     - +435.1
     - ``status_hold_period`` (held-data bound)
   * - ``u_capture.beat_clip`` (snapshot port)
     - +137.0
     - new
     - ``snap_clip[0]``
   * - ``status_hold_period``, ``status_hold_reject``
     - +175.8, +180.0
     - new
     - ``u_core_reset.reset``
   * - ``u_capture.clip_count`` (5 bits)
     - +233.3
     - new
     - ``u_capture.beat_clip``
   * - ``u_ring_stop.u_regs.reject_sticky``
     - +357.7
     - new
     - ``status_hold_reject``
   * - ``u_ring_stop.u_regs.u_gate`` enable
     - +386.3
     - +3,432.0
     - ``status_hold_reject``
   * - ``config_threshold``, ``cfg_hold_threshold`` (ring clock)
     - +3,278.3, +7,549.7
     - new
     - ring port, ring reset

The slot marks lose 141 ps to the clip compare at the last beat, and the
ring's status registers lose 322 ps because every one of them now loads
under ``status_hold_period``, on the held-data bound of one core period.
Both keep more margin than the failing classes need. The clipped-snapshot
patch was not rebuilt on the trial layout, so its cell budget there is not
known.

Layout tool's timer against sign-off
------------------------------------

On the base layout at 625 ps the layout tool's timer, with its own
extraction, reads -70.8 ps, 1,370 failing endpoints and -41.07 ns. With
sign-off's SS parasitics it reads -67.2 ps, 1,260 and -34.88 ns, and 28,497
of 30,253 endpoints agree with sign-off within 0.5 ps. Of the rest, 147
output ports read 30 to 38 ps worse (the two timers take different
registers as the port budgets' reference pin), and 1,546 register
endpoints read 0.5 to 21 ps worse and one 0.5 ps better. The class figures above
therefore use sign-off's slacks, and the timer only for path shapes. On the
trial it reads +5.8 ps against sign-off's +22.3 ps.

What was run and what was not
-----------------------------

Run: sign-off's timing group with ``signoff/kinkajou_1600.toml`` on the
base, the clipped-snapshot and the trial layouts, each with its own output
folder and four jobs, and its lock check, which passes. ``make
path-classes`` on each, on the base also with
sign-off's parasitics, and on both synthesized netlists before layout. The
floorplan check on the trial's DEF. ``make path-classes`` was seen to fail
on a missing database, and its script on a watch pattern that matches
nothing.

Not run: the other sign-off groups on any layout at 625 ps (function,
logic, layout, decks, project), so neither the workload at the 1.6 GHz
period nor its power against the 250 mW goal was measured, and the trial
layout was not timed at 1.4 GHz. The trial is
not a candidate layout: its synthesis and layout read the 1.6 GHz
constraints through a copy made at run time, and the flow itself still
reads ``constraints/func.sdc``. No configuration of the clipped-snapshot
revision at 1.6 GHz exists yet, and no row was added to
``signoff/pending``, since the grade is not in CI or ``make signoff``.
