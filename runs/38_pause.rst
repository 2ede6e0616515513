Mid-snapshot pause
==================

Capture swapped its banks only when no snapshot was partly written (beat
count 0 and no beat in the input register). A source that paused in the
middle of a snapshot while a committed snapshot waited in the write bank
therefore held that snapshot back until it finished the paused one. When
the waiting snapshot was the last of a period, the period's frame and status
waited for the source, against the interface's frame bound of 2,048 cycles
after the period's last ``snap_last`` handshake and the specification's rule
that a period closes on its last snapshot (Flush). The fix reads committed
snapshots in place from the write bank when the read bank is empty and a
snapshot is partly written, with ``snap_ready`` low in the cycle before each
of their word reads (commit 9f5c0a9, merged here).

With a source that sends the next snapshot straight after the last one, the
release 1.3 RTL did not swap for snapshot 15 either, since the beats of
snapshot 16 followed it at once. Snapshots 15 and 16 both waited, and the
banks swapped with three snapshots when the paused one was finished.

Tests
-----

The top bench's pause test runs 15 trials at k = 4, one for each pause
point. A trial sends the first 14 snapshots of a period, waits 1,200 cycles
so that capture and the FFT are idle, sends snapshots 15 and 16 at full rate
and then the first p beats (p = 1 to 15) of the next snapshot, and holds
``snap_valid`` low. The frame's first beat must come at most 2,048 core
cycles after snapshot 16's ``snap_last`` handshake. PERIOD_COUNT is polled on
every ring edge and must change at most 2,048 core cycles plus 16 ring
periods after that handshake (interface, Registers), and the whole status
image read after it must equal the model's. The source must still hold at
the pause. The trial then finishes the paused snapshot, which opens the next
trial's period, so frames and statuses stay bit-exact through all trials and
a last period of 16.

Sign-off's design check allows twelve bench runs, and ``design.json`` has
twelve, so the test is the second part of ``+test=malformed +seed=12``,
after a reset of both domains, as the transfers test is of the config run.
It also runs alone as ``+test=pause +seed=13``. The clipped-snapshot
revision's extra bench runs it with its malformed run.

The clipped bench has a pause run of its own (``+test=pause``, the fifth of
its runs and of ``make eco-bench``). It makes the same 15 trials at
threshold 4, with four flagged beats in snapshot 16 and every beat of the
paused snapshot before the pause flagged, and ``snap_clip`` random while
``snap_valid`` is low. Snapshot 16 must close its period, the frame and
registers 2 to 10 must come within the same bounds, and the paused snapshot
is rejected exactly when more than four of its beats came before the pause.
A last trial pauses behind a rejected snapshot 16 (five flagged beats),
whose REJECT must be set within 16 ring periods of its handshake while the
source is paused.

The capture unit bench makes the same pauses after each of beats 1 to 15,
once with one committed snapshot and once with three waiting in the write
bank behind the first, and holds the pause for 912 cycles. Each committed
snapshot must present pair 0 at most 7 x 128 = 896 cycles after its commit
(eight slots, interface, Result port), from these cases on, and every
snapshot of a case must be committed and presented. In every cycle, a word
taken by the read register (``fetch_word``) must come from a cycle in which
its macro had ``ce`` high and ``we`` low, read at the pins of the
``capture_bank`` instances, and the X and Y macros of a bank must have the
same ``ce``, ``we`` and address.

Release 1.3 RTL
---------------

Every new test failed on the capture RTL of cc970e2, at 0.714 ns (top bench,
pause run, stopped at the error limit in trial 7):

.. code-block:: text

   BENCH FAIL t=3353.480ns core_cycle=4697 ring_cycle=419: pause after 1 beats: no frame beat 2048
     cycles after snapshot 16's snap_last, 1 beats of the next snapshot taken
   BENCH FAIL t=3515.070ns core_cycle=4923 ring_cycle=439: pause after 1 beats: PERIOD_COUNT still 0,
     2048 core cycles and 16 ring periods after snapshot 16's snap_last
   BENCH FAIL t=4063.017ns core_cycle=5691 ring_cycle=508: frame offered 3044 cycles after its
     period's last snapshot, more than 2048

The clipped bench's pause run failed the same way in trials 1 to 8, and its
registers still held the period before (``3:00000000`` for an expected
``3:00000001``). The capture unit bench stopped after 21 errors in the
eleventh case with one snapshot waiting:

.. code-block:: text

   ERROR cycle 43596: snapshot committed 897 cycles ago not presented, bound 896, 1 beats of the next taken
   ERROR cycle 43650: snapshot committed 935 cycles ago not presented, bound 896, 0 beats of the next taken

The other eleven runs of the top bench gave logs identical to those of the
bench before the change, and the malformed run's first part too. The tests
were committed with these misses listed in ``signoff/pending``, and the rows
were removed once the fix had passed.

Fixed RTL
---------

After the merge of 9f5c0a9 every trial passes in both revisions and at both
periods. The frame's first beat comes 687 cycles after snapshot 16's
``snap_last`` in every trial. Snapshot 16 is taken 21 cycles after snapshot
15, since the port closes for the in-place read of 15, and the source
reaches its pause up to 2 cycles later than p because of the port's closed
cycles. The status figures are those of the pause run alone, and the
malformed run's second part gives the same to 0.1 ns.

.. list-table:: Pause trials, top bench, p = 1 to 15
   :header-rows: 1

   * - Period
     - Frame, cycles (bound)
     - Status, ns (bound)
     - Release 1.3
   * - 0.714 ns
     - 687 (2,048)
     - 545.9 to 553.6 (1,590.3)
     - no frame and no status within the bounds
   * - 0.625 ns
     - 687 (2,048)
     - 480.6 to 487.6 (1,408.0)
     - same

The clipped bench's pause run read registers 2 to 10 complete with its first
read after the frame, launched 491.4 ns after the handshake at 0.714 ns and
430.8 ns at 0.625 ns. It finished 16 periods with 12 rejections, as its
model did.

.. list-table:: Capture unit bench, seed 1
   :header-rows: 1

   * - Part
     - Longest wait from commit to pair 0, cycles
   * - rounds 0 to 5, trickle, after reset
     - 842, 258, 824
   * - pause, one waiting
     - 115
   * - pause, three waiting
     - 335
   * - sustained
     - 842

The bench passes with 7,408 word reads, none from a macro written in the
same cycle. With the 896-cycle bound applied to every part, seeds 1 to 40
give at most 842 cycles. On the release 1.3 RTL the same copy had reached
909 cycles with seed 18, in the second back-pressure round, where the
source's random gaps leave snapshots partly written.

.. list-table:: Runs on the merged RTL
   :header-rows: 1

   * - Run
     - Result
   * - top bench, the twelve runs of ``design.json``, pause and transfers,
       0.714 and 0.625 ns, in the simulator
     - all pass
   * - the same runs on the clipped-snapshot copy (``make eco-rtl``)
     - all pass
   * - ``make eco-bench`` and the five clipped runs at 0.625 ns
     - all pass
   * - ``make unit-benches``
     - all 5 pass
   * - latency probe, 168 runs
     - PASS, every legal copy passes and both faulty copies are caught as
       listed
   * - sign-off's design and bench checks of ``kinkajou`` (``--only
       design,bench``)
     - 12 runs (at most 12) pass in 4.2 s of simulation (40 s allowed)
   * - the same checks of ``kinkajou_eco``, the clipped bench
     - 5 runs pass in 0.9 s of simulation

Checks seen failing
-------------------

Besides the failures on the release 1.3 RTL above, each guard was seen to
fail once on a copy with one edit (0.714 ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Edit in the copy
     - Failing line
   * - status changed after the bound
     - RTL with in-place reads, bound of -120 ring periods
     - ``PERIOD_COUNT changed 555.7 ns after snapshot 16's snap_last, the bound is 502.3 ns``
   * - snapshot 16 closes the model's period
     - 13 snapshots before the idle wait
     - ``snapshot 16 did not close the model's period``
   * - source holds at the pause (top and clipped bench)
     - pause one beat later
     - ``the source has not held at the pause, 2 beats taken``
   * - clip counts of their own snapshot
     - clipped RTL whose read mark also needs the count of the snapshot being written
     - ``pause after 5 beats: no frame beat 2048 cycles after snapshot 16's snap_last``
   * - rejected snapshot 16 leaves 15 in the period
     - 14 expected
     - ``the model's period does not hold 15 snapshots``
   * - periods and rejections of the clipped run
     - 17 periods expected
     - ``model finished 16 periods and rejected 12 snapshots, ...``
   * - no read from a written macro
     - RTL whose bank macros have a second read port and whose swap does
       not wait for a partly written snapshot
     - ``bank 0 written in the cycle of its read``
   * - X and Y macros in lockstep
     - Y macro's ``we`` gated by a data bit
     - ``X and Y macros of a bank apart``
   * - paused beats taken
     - limit of one cycle
     - ``1 beats of the paused snapshot not taken``
   * - snapshots committed and presented per case
     - one snapshot more expected
     - ``pause after 1 beats: 3 snapshots committed and 3 presented of 3``

The edited RTL copies were made for these checks alone and are not kept.

Not checked
-----------

* Sign-off's mutants, coverage and gate-level runs were not made with the new
  runs, in either revision, so their figures are release 1.3's.
* The status bound is checked only with both reset pins high, as the
  interface states it, and the clipped bench reads registers in bursts, so
  its register figure is an upper bound.
* The capture unit bench reads the read path through ``fetch_word`` and
  ``fetch_bank``, so a change of the read pipeline needs those references
  changed with it. The top bench reaches no signal inside the design and
  runs on netlists as it is.
