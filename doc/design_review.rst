=============
Design review
=============

The plan was reviewed against the requirements alone by reviewers who had no
part in it. They worked concrete cases through it and recomputed its budgets,
and each fault below was shown by its failing case. The plan was then fixed
as the specification states. Rows R15 to R18 did not come from that review.
They come from a second reading of the plan against the requirements, which
covered the clipped-snapshot revision and the reset and flush details.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Capture fills a bank in a burst of four snapshots 16 cycles apart,
       then stalls 448 cycles. A throughput window that does not span whole
       bank cycles reads 105.6 or 153.8 cycles for a design that sustains
       128, so the goal passes or fails by where counting starts.
     - serious
     - The figure is measured between the ``snap_last`` handshakes of
       snapshots i and i + 8m (m at least 4, after the second swap), counting
       every snapshot taken at the port.
     - ``+test=workload``
   * - R2
     - With ``res_ready`` held low and k = 4, every later period was to be
       dropped, so the ring's sums and ratio froze at the first period.
     - serious
     - The eigen pass runs every period and always updates the sums, ratio
       and period count. Only the writes to the result macro are skipped, and
       counted as overruns.
     - ``+test=stall``
   * - R3
     - The cell ceiling of 164,000 lets synthesis grow to 246,000 cells, more
       than sign-off fits on this machine, and the 128-cycle goal fails at
       LANES = 1, which the requirements accept.
     - serious
     - None to the ceiling, which is twice the estimate on purpose because
       synthesis settings alone move the count by half. LANES follows the
       trial count nearest 82,000 placed cells, and the goal becomes 256 at
       LANES = 1.
     - trial synthesis cell count and LANES decision in the run records
   * - R4
     - A band around the carrier covers bins 216 to 255 and 0 to 40, which no
       pair of natural-order limits with lower at most upper can select.
     - minor
     - The limits are signed bin numbers (-128 to 127), and a lower limit
       above the upper gives an empty band.
     - ``+test=bands``
   * - R5
     - The FFT holds about one snapshot. If the source pauses after exactly
       2^k snapshots and the FFT is gated, the last snapshot stays in the
       delay lines and no frame appears.
     - serious
     - The FFT keeps its clock, fed with unmarked pairs, until the last
       marked bin pair has left. A per-snapshot mark keeps the flush out of
       the accumulators.
     - ``+test=exact``
   * - R6
     - A synchronous reset behind a closed clock gate never acts, so from a
       random start ``res_valid`` stays high through reset and a random beat
       is offered after it.
     - serious
     - Every clock gate opens while its domain's reset is asserted, and the
       minimum reset length counts the gate's latch cycle.
     - ``+test=reset_core``, ``reset_ring`` and ``reset_min`` from a random start state, and the four-state
       simulation after reset
   * - R7
     - A core reset while a status word crosses to the ring cleared the held
       data at the ring's capture edge and tore an in-band sum. A short core
       reset also met a stale acknowledge and lost the next transfer.
     - serious
     - Held data has no reset and loads only while idle. Each reset is
       synchronized into the other domain and clears that side's handshake.
       The ring resends the configuration after a core reset, and the
       minimum reset length covers the handshakes.
     - ``+test=reset_min`` and ``+test=reset_transfer`` at minimum length, alone and together, in each cycle
       of a transfer
   * - R8
     - X = Y gives a zero determinant, zero noise and a division by zero.
       Truncating the normalized terms separately gives a negative
       determinant and negative noise (a = c = 3071, b = 2048 + 1024j, shift
       10).
     - serious
     - The discriminant is (Sxx - Syy)^2 + 4 times the squared magnitude of
       Sxy, noise is clamped at 0, and the ratio is defined for a zero noise
       sum and for 0 over 0.
     - ``+test=extremes``
   * - R9
     - k written from 16 to 4 after 100 snapshots. An equality test for the
       period end runs to the counter's wrap, a greater-or-equal test closes
       a 100-snapshot period, and band limits written during a pass mix two
       bands in one sum.
     - serious
     - The configuration loads only at a period start, and a finished set
       carries its own k and limits to the eigen unit.
     - ``+test=config``, with two writes queued where the run has found
       that the period start falls between their arrivals
   * - R10
     - A snapshot can have 16 flagged beats. A 4-bit count wraps to 0 or
       stops at 15, so threshold 15 accepts it.
     - minor
     - The revision counts flagged beats in 5 bits.
     - bench case on the patched RTL with 16 flagged beats and threshold 15
   * - R11
     - The reject decision is made at capture and applied at the
       accumulator, through eight capture slots and the FFT. A new path for
       it would not fit in 200 cells.
     - minor
     - The revision clears the per-snapshot mark that the flush already
       carries. The patch was synthesized early and its cells counted.
     - added-cell count of the patched synthesis and the revision's frozen
       check
   * - R12
     - With the scan-port budget, ``scan_en`` gets 286 ps in ``func`` but
       must reach about 14,000 scan enables and every clock gate, up to
       400 um away, in 350 to 400 ps. It would also make every flip-flop a
       port register.
     - serious
     - ``func`` holds ``scan_en`` at 0 by case analysis with a written
       reason, and ``shift`` holds it at 1. The 40% budget stays on
       ``scan_in`` and ``scan_out``.
     - early sign-off run in both modes
   * - R13
     - One flat level of about 100,000 placed cells was estimated at
       170 minutes of flow from the stock open flow's times. The same
       estimate counts about 12,000 hold buffers for 50 ps of hold on about
       2,500 macro inputs.
     - serious
     - None to the flat level. The installed router takes 80,000 cells to
       GDS in about three minutes, so the stock times do not apply. The hold
       cost is met by driving the macros' clock pins early.
     - first full-size CI flow run, with its time and placed cell count
   * - R14
     - The stage budget gave 560 ps for logic, but the derate is nearer
       47 ps, paths into clock gate enables and macro inputs have less, and
       the result output has about 370.
     - minor
     - The budget is restated by path type.
     - placed timing at the slow corner, judged against each row
   * - R15
     - In the clipped-snapshot revision, a threshold that rejects every
       snapshot could never be changed if it loaded at a period boundary,
       because no period would end.
     - serious
     - The threshold is sampled per snapshot at its last beat, and the
       rejection bit is sent to the ring when it sets.
     - bench case on the patched RTL that lowers and then raises the
       threshold
   * - R16
     - A core reset in mid-snapshot leaves the source's remaining beats in
       flight, which could misalign every later snapshot.
     - serious
     - The beat count restarts after every ``snap_last``, and a snapshot
       commits only when ``snap_last`` comes on exactly its 16th beat. Any
       other snapshot is discarded.
     - ``+test=malformed``
   * - R17
     - The FFT clock could stop before the bins of the period's last
       snapshot have left.
     - serious
     - The FFT runs until the last marked pair has left, and snapshots start
       only on the 128-cycle grid.
     - ``+test=exact`` (exactly 2^k snapshots, then a pause). The run
       finds the end of the flush from the frames and checks that a
       snapshot waiting for it starts as it ends, and that it ends before
       the flushed period's pass starts
   * - R18
     - A core reset could reload a held status word while the ring side
       samples it.
     - serious
     - Held-data registers sit outside the reset-opened clock gates and load
       only while idle and out of reset.
     - ``+test=reset_transfer``
