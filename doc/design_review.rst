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

The 1.6 GHz grade
=================

Rows R19 to R24 come from the review of the plan's section on the 1.6 GHz
grade and its locked limits, held against release 1.1. Rows R25 to R30 were
found while the bench was made free of internal latencies and while the
grade was closed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - One register added to the worst 1.1 path, the twiddle multiply,
       moves the frames of ``+test=exact`` one cycle apart, and the bench
       expected exactly 17 x 128 + 20 cycles, built from 1.1's internal
       latencies. ``+test=config`` timed two ring writes 78 cycles after a
       commit for the same reason, so a locked bench would fail every legal
       re-pipelining.
     - serious
     - The bench takes every latency that the interface leaves free from
       the run itself and checks each property exactly against it. It was
       locked before the speed work.
     - ``make latency-probe`` on the release commit: four re-pipelined
       copies pass the bench at both periods, the two faulty copies fail it
   * - R20
     - At release 1.1 the clipped-snapshot patch added 176 of its 200 cells
       on a base with +33.9 ps. A base closed at 625 ps with about +10 ps
       would leave the patch's repair of its changed endpoints few cells.
     - serious
     - The patch is rebased and built by ``make eco`` on each candidate
       base, and its endpoints keep setup margin in the base.
     - the ECO's added and moved cells on each candidate base, in the run
       records of the grade's closure
   * - R21
     - Timing scan enable as a path at 625 ps invites a functional SDC
       without case analysis on ``scan_en``, which would then have 250 ps to
       reach about 13,900 scan enables and every clock gate (R12).
     - serious
     - The 1.6 GHz functional SDC holds ``scan_en`` at 0 by case analysis,
       with its written reason. The scan ports' 40% share applies to
       ``scan_in`` and ``scan_out``.
     - sign-off's ``sdc`` and ``exceptions`` checks under the 1.6 GHz
       configurations, in both modes
   * - R22
     - Cutting the 50 ps memory clock lead for macro input setup costs about
       one hold buffer on each of about 2,400 macro inputs for every 10 ps,
       in the channels that decide closure.
     - serious
     - The lead stays. Macro input and gate enable paths are fixed in
       logic.
     - hold at every corner in all four sign-off configurations, and the
       placed cell count
   * - R23
     - Four whole sign-off runs side by side on 15 cores time out or run out
       of memory, and a check that times out fails.
     - serious
     - The four runs go one after another. A trial of two timing runs side
       by side, at four jobs each beside a layout, filled the machine's
       47 GB of memory, so running two at a time is an option of ``make
       signoff`` and not its default.
     - the release run record
   * - R24
     - The plan said the 1.4 GHz grade gains about 90 ps everywhere. Port
       paths gain 49 and 54 ps, and hold gains nothing.
     - minor
     - Restated by path type.
     - none needed
   * - R25
     - The flow's timer read up to 21 ps worse than sign-off on register
       endpoints and 30 to 38 ps worse on output ports, so a flow closed on
       its own timer spends SLVT cells and area on slack that sign-off
       already grants.
     - serious
     - The cause was found and corrected in the flow's timing setup. What
       could not be removed stands as a named, measured repair margin.
     - the timer agreement record: worst slack, failing count and spread
       over all endpoints on the base
   * - R26
     - The latency probe's cases are patches of release 1.1's RTL. An RTL
       change in the FFT, the spectral matrix or the eigen input makes them
       fail to apply, and a case that does not apply fails.
     - serious
     - The cases are rebased on the new RTL with their meaning kept: four
       legal re-pipelinings and two faults.
     - ``make latency-probe`` on the release commit, also in CI
   * - R27
     - The 625 ps trial closed at 24.6% SLVT against the 25% limit, leaving
       nothing for the clipped-snapshot patch, a late ECO or a corner
       change.
     - serious
     - Restructuring before threshold swaps, aimed at 23% on the routed
       base.
     - the SLVT count per change in the restructuring records, and the
       share in both revisions at release (``make check``)
   * - R28
     - Neither the workload nor the power had been run at 625 ps.
     - serious
     - The 1.6 GHz configurations run both at the grade's own period.
     - the power record at both periods
   * - R29
     - At 0.625 ns the locked bench sits at sign-off's mutant bar, 26 of 30:
       mutant 20, the shortened configuration handshake, is caught only at
       0.714 ns.
     - serious
     - The mutant run at each period is listed with each survivor's
       reason. Survivors keep unit-bench tests, and a miss is listed
       plainly.
     - the mutant checks of all four configurations at release
   * - R30
     - At 625 ps the placement's repair, on ideal clocks, swapped 16,908
       cells to SLVT. The placed DEF then held 32.3% SLVT, over the limit
       that applies to the placed DEF as well as the routed one. The 1.1
       trial had reported the routed share alone.
     - serious
     - Placement repair keeps each cell's threshold voltage, and the
       threshold voltages are chosen after the tree on propagated clocks.
     - ``make check`` on the placed and the routed DEF of both revisions

The metal-only stepping
=======================

Rows M1 to M5 come from the review of the plan's section on spare cells and
the metal-only stepping, held against release 1.2. Rows R31 to R33 were found in
reading release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Spare scan flip-flops with their clocks tied off sit in no chain, and
       chaining them fails as a chain without a clock. A stitch made at the
       stepping could take no hold buffer, and in release 1.2 a stitch out
       of a new register read +1.5 ps at FF.
     - serious
     - Spare flip-flops are SDFHx1 on their branch's clock net before the
       tree is built, twice the patch's count on each branch, with D tied
       and scan enable on ``scan_en``. The stitch chains them with the
       other registers of their clock, and the tree and the base's hold
       repair cover them. The stepping rewires only D and the loads of QN.
     - ``make check`` and ``make scan-sim`` on the base (81 spare
       flip-flops in chains); hold at FF of the stepping; sign-off
       ``frozen`` with ``clock_tree``
   * - M2
     - Used spares keep their spare names, while the held-data exceptions,
       crossing entries and frozen exceptions name the patched registers.
       The held status and threshold words are then timed as ordinary
       paths between asynchronous clocks, and crossings and frozen fail.
     - serious
     - The used spare flip-flops take the patched registers' names, which
       are on no mask. ``frozen`` lists the 22 names and the spare names
       under ``except``; ``cells_added`` and ``cells_removed`` are held to
       22, the number renamed.
     - sign-off ``sdc``, ``crossings``, ``frozen`` and slack of the
       metal-only revision at both grades; ``make eco-check``, which
       fails when the spares under ``except`` differ from those renamed
   * - M3
     - The patch loads a port net directly beside its port buffer, as the
       first 1.2 patch did, and the port buffer check fails.
     - serious
     - The base buffers both ``snap_clip`` inputs. The patch never reuses a
       port net, only the buffer's output, and fails if it would need one.
       The floorplan check holds every input but the clocks to one buffer
       load.
     - sign-off electrical check of the metal-only revision; ``make
       eco-check``, seen failing on a copy of the stepping's DEF in which
       a spare reads ``snap_clip[0]`` beside its buffer
   * - M4
     - The all-layer revision on the spare-cell base fails ``base_layers``
       on every cell it adds, sizes or moves, so no configuration could
       sign it off if the stepping missed.
     - serious
     - ``make eco`` builds the all-layer revision in a folder of its own,
       under ``signoff/kinkajou_eco_cells.toml`` and
       ``signoff/kinkajou_eco_cells_1600.toml``, without ``base_layers``.
     - CI's build and timing of the all-layer revision
   * - M5
     - The patch tool removes base gates left without loads (39 in the
       current patch), which ``base_layers`` reports as gone.
     - minor
     - The stepping keeps them placed with their outputs open; an input
       whose net lost its driver moves to the nearest spare tie cell. The
       stepping's report lists them.
     - sign-off ``frozen`` with ``base_layers``; the stepping's cell counts
   * - R31
     - The clipped-snapshot revision of release 1.2 held +1.5 ps at FF, on
       the scan stitch out of the new ``reject_pending`` register, while a
       flat timing of the chip reads hold inside a block 4 to 6 ps worse
       than the block alone.
     - serious
     - The register is now a spare whose stitch the base's hold repair
       covers, and the target is +5 ps at FF in both revisions.
     - sign-off hold at FF in all four configurations
   * - R32
     - The accumulator unit bench printed FAIL on a wrong accumulated term
       and exited 0, as did the capture, eigen and ring benches, and no
       automated step ran them. A wrong result passed any runner that
       judges the exit status.
     - serious
     - Every unit bench ends with a non-zero exit on any failure, and
       ``make unit-benches`` runs the five RTL unit benches and fails on
       any exit or missing PASS line. Each bench was seen failing on a copy
       with a one-line fault.
     - ``make unit-benches`` (CI step ``unit_benches``), the bench phase
       record
   * - R33
     - At 0.625 ns a ring period is exactly 12.8 core periods, so a run
       meets five phases of the clocks, and mutant 20 (the configuration
       request dropped before its acknowledge) survived. At 0.714 ns only
       the position of the two-write window caught it.
     - serious
     - After its own checks the config run resets both domains and goes on
       with the ring clock stretched. It sweeps three CONFIG writes across
       the period start, checks that a write stored while a transfer is in
       flight never reaches the core, and polls eight statuses in a row.
       It is one of the twelve runs of the base's own bench, so sign-off
       counts it at a release of the base. The clipped-snapshot revision
       runs the base bench as an extra bench.
     - ``+test=config`` in the bench, coverage, mutant and gate-level
       checks (bench phase record)
   * - R34
     - A source that paused after the first beats of a snapshot, while
       the period's last snapshot waited in the write bank, held the bank
       swap, so the period's frame and status waited for the source.
     - serious
     - Committed snapshots that wait behind a partly written one are read
       in place from the write bank, with ``snap_ready`` low before the
       read starts and in the cycle before each of its word reads
       (Capture, Bank swap).
     - ``+test=malformed`` (its second part, 15 pause points), the clipped
       bench's ``+test=pause`` and the capture unit bench's pause cases
       (mid-snapshot pause record)
