Transfers across ring clock phases
==================================

At 0.625 ns sign-off's mutant check left mutant 20 as a survivor in both
revisions, so the bench sat at the bar of 26 of 30:

.. code-block:: text

   rtl/cfg_sender.sv:39: the value after 'cfg_req <= 1'b0;' stuck at 0, in the logic of
   u_ring_stop.u_cfg_sender.cfg_req

The mutant drops the configuration request one ring cycle after it rises,
before the acknowledge has come back. The held configuration still
arrives whole, so only the time at which the sender is idle again moves,
from six ring cycles after the load to about two. At 0.714 ns the config
run caught it only by where its narrowed two-write window fell against the
ring edges (testbench latency record). Every run also used one phase
relation of the clocks. At 625 ps a ring period is exactly 12.8 core
periods, so a ring edge meets only five phases of ``core_clk`` in a whole
run, and the seed fixes which five.

The second finding was in the unit benches. ``tests/accumulator`` and
``tests/capture`` printed FAIL on a wrong result and exited 0, and so did
``tests/eigen`` and ``tests/ring``. No automated step ran those five unit
benches, so no status ever judged them.

Transfers run
-------------

The top bench has a new run, ``+test=transfers +seed=13``, with the ring
period stretched from 8.0 to 8.0046 ns. The ring edges then drift against
``core_clk`` and meet every phase, once in about 140 ring cycles at
625 ps, and each trial of the run meets other phases.

Each trial starts a period with a lone snapshot and queues three CONFIG
writes at a chosen offset from its commit. They go at ring edges n, n + 2
and n + 4, with reads of ID between them. The first write loads the held
configuration at n + 3, and the second and third are stored at n + 4 and
n + 6. The interface (Requests that meet) sends only the last of several
writes made during one transfer, and a four-phase handshake with two-flop
synchronizers on both sides cannot be idle before n + 8. So the second
write must never reach the core, and the period reports in FRAME_CONFIG
the band it had, the first write's or the third's. Its status is then
checked in full with that band. The trials are:

* one queued a frame delay ahead, which must take the third write, and
  one a frame delay late, which must take none;
* a search that halves the offset range down to 4 cycles and finds the
  latest offset at which the first write reaches the period;
* nine trials that step back one ring period each from there, across the
  window in which the first write is in flight. A design whose handshake
  is idle too early sends the second write there, and some trial's period
  takes it;
* one trial 22 ring periods back.

Over all trials, a write whose response left ``ring_out`` 16 ring periods
before the period start must have reached the period (interface,
Registers), and a later launch never takes an older value. The start is
bounded from below by one ring edge after the launch of the latest write
that a period took, which makes the bound check weak: a miss shows only
when the value comes a few ring periods past the bound.

The run then sends eight periods back to back and polls PERIOD_COUNT on
every free ring edge. Each poll must read the value before or one more,
and on each change the whole status image is read and compared with the
model's image of that period. Every status must so land once, in order
and whole.

From the run on the unchanged RTL at 0.714 ns (the offset is where the
writes were queued, the launch is the first write's ring edge, both in core
cycles after the period's first commit):

.. code-block:: text

   run transfers seed 13 core period 0.714 ns ring period 8.0046 ns ring phase 3.07 ns
   the first write reaches the period when queued up to 107 cycles after its first commit
   transfer trial: queued 96 and launched 106 cycles after the first commit, period takes write 1
   transfer trial: queued 85 and launched 94 cycles after the first commit, period takes write 1
   transfer trial: queued 51 and launched 61 cycles after the first commit, period takes write 1
   transfer trial: queued 40 and launched 50 cycles after the first commit, period takes write 3
   summary: 496 snapshots committed, 31 periods, 31 frames, 1995 ring words, longest frame delay 1414, 74216 ns

A copy of the RTL whose request drops one ring cycle after it rises
(``else if (!ack_seen)`` at ``cfg_sender.sv:38``) fails five of the nine
sweep trials at both periods:

.. code-block:: text

   0.714 ns: BENCH FAIL t=41079.598ns core_cycle=57534 ring_cycle=5132: period took the second of
             three writes, stored while the first was in flight, with the first launched 94 cycles
             after the period's first commit
   0.625 ns: BENCH FAIL t=36997.558ns core_cycle=59102 ring_cycle=4622: period took the second of
             three writes, stored while the first was in flight, with the first launched 76 cycles
             after the period's first commit

The run takes 74 us of simulated time and about 0.9 s in sign-off's
simulation. The design's bench already has the twelve runs that sign-off
allows, so the new run is an extra bench of the top (``[[extra_bench]]``)
in ``signoff/kinkajou.toml`` and ``signoff/kinkajou_1600.toml``, and joins
the extra bench of the clipped-snapshot configurations. The clipped bench
patch was regenerated on the new bench, where its one hunk had moved by 12
lines. The twelve runs keep their names, seeds and checks. The run passed
at both periods with seeds 1 to 4 and 13 on the base, and on the patched
copy of the clipped-snapshot revision.

Each check that the run adds was seen to fail once, on a copy of the bench
with one edit (0.714 ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Edit in the copy
     - Failing line
   * - the second write never taken
     - the RTL copy above
     - ``period took the second of three writes, stored while the first was in flight, ...``
   * - PERIOD_COUNT changes by one
     - the poll starts from the period count plus 5
     - ``register 3 went from 28 to 23 between two polls``
   * - each status image whole
     - the image compared with the period before
     - ``ring status count 24 overruns 0 sig 237320 ...``
   * - the third write's bound
     - 5 ring periods in place of 22
     - ``third write launched 117 cycles after the first commit missed the period, past its bound``
   * - a later launch takes no older value
     - the first sweep trial recorded as taking none
     - ``writes launched at 106 took write 0 and at 117 a newer write 1``

Mutants, coverage and bench
---------------------------

Each configuration ran ``signoff run signoff/NAME.toml --only mutants -j 2
--out build/signoff/OUT`` on commit c8f2172, with ``make eco-rtl`` first
for the clipped-snapshot ones. Commit e5baab3 after it changes one comment
of the bench and the line numbers of the clipped bench patch. Before is
release 1.2 (release 1.2 run record).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before, all (survivors)
     - After, all (survivors)
     - Control before, after
     - Time
   * - ``kinkajou``, 0.714 ns
     - 27 of 30 (5, 21, 31)
     - 27 of 30 (5, 21, 31)
     - 80%, 80% (93, 102, 108, 110)
     - 1,233 s
   * - ``kinkajou_1600``, 0.625 ns
     - 26 of 30 (5, 20, 21, 31)
     - 27 of 30 (5, 21, 31)
     - 80%, 80% (93, 102, 108, 110)
     - 1,204 s
   * - ``kinkajou_eco``, 0.714 ns
     - 27 of 30 (5, 21, 32)
     - 27 of 30 (5, 21, 32)
     - 85%, 85% (94, 104, 110)
     - 1,005 s
   * - ``kinkajou_eco_1600``, 0.625 ns
     - 26 of 30 (5, 20, 21, 32)
     - 27 of 30 (5, 21, 32)
     - 85%, 85% (94, 104, 110)
     - 1,005 s

The survivors left are those of release 1.2 at 0.714 ns, with the written
reasons of the function checks record (5 and 31, and their twin 32 in the
clipped-snapshot numbering) and of the testbench latency record (21).
At 0.714 ns the base's config run still catches mutant 20 first, and in
the other three configurations the transfers run does, as in the base at
0.625 ns (``mutants/mutants.csv``):

.. code-block:: text

   20,all,caught,"kinkajou_tb.test=transfers,seed=13","rtl/cfg_sender.sv:39: the value after
   'cfg_req <= 1'b0;' stuck at 0, in the logic of u_ring_stop.u_cfg_sender.cfg_req"

``--only bench,coverage`` (``-j 2``) on the same commit:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines
     - Branches
   * - ``kinkajou``
     - 16 of 16 items, 925 s
     - 99.405% (668 of 672)
     - 99.127% (227 of 229)
   * - ``kinkajou_eco``
     - 8 of 8 items, 450 s
     - 99.424% (691 of 695)
     - 99.578% (236 of 237)

These are release 1.2's figures. The points left uncovered are the same:
the accumulator branch that only k below 4 reaches and the idle branch of
the FFT's busy count.

Unit benches
------------

Every unit bench now ends with ``$fatal`` on any failure, watchdogs
included: ``tests/accumulator``, ``tests/capture``, ``tests/eigen``,
``tests/fft``, ``tests/ring`` and the four gate benches of ``tests/gates``.
``tests/xprop`` and ``tests/scan`` already raised an error on every
failure. ``tests/eigen`` and ``tests/ring`` got file lists. ``make
unit-benches`` runs the five RTL unit benches, each to the end, and fails
if one exits non-zero or lacks its PASS line. CI runs it as the step
``unit_benches`` at one thread, where it took 0.84 s.

Each bench was seen failing on a copy with a one-line fault, through its
make target. Before the change, ``tests/accumulator`` on the first copy
printed its FAIL line and exited 0.

.. list-table::
   :header-rows: 1

   * - Bench
     - Fault in the copy
     - Failing output
   * - accumulator
     - ``accumulator.sv:297``, the cross term's sign extension replaced
       by zeros
     - ``ERROR cycle 761: eig_data of bin 69``, ``unit bench: accumulator FAIL (exit 1)``
   * - capture
     - ``capture.sv:87``, bit 0 of the registered beat inverted
     - ``ERROR cycle 100: pair 0 lane 0 data``, ``unit bench: capture FAIL (exit 1)``
   * - eigen
     - ``eigen_osnr.sv:85``, ``band_lo`` loaded one higher
     - ``ERROR status period 1: got 1 0 0 sig 3557018422 ...``, ``unit bench: eigen FAIL (exit 1)``
   * - fft
     - ``fft_butterfly.sv:29``, rounding constant 3 in place of 1
     - ``cycle 151: snapshot 0 (kind 0) bin 0: X (1024, -1023) ...``, ``unit bench: fft FAIL (exit 1)``
   * - ring
     - ``ring_regs.sv:43``, ID value ending in 2
     - ``ERROR word of edge 16: got 2c8100004b4a0002 expected 2c8100004b4a0001``, ``unit bench: ring FAIL (exit 1)``
   * - gates, all four
     - read or macro enable tied high in ``acc_bank.sv``, ``capture_bank.sv``,
       ``result_ram.sv`` and ``fft_delay_64.sv``
     - ``gate count: eigen_osnr, result macro pulses 3961: ... stray 1913``, each unit FAIL, make exit 2
   * - xprop
     - the expected CONFIG value off by one in the bench
     - ``CONFIG reads 00649c04``, make exit 2

The commands were ``make unit-benches NUM_THREADS=1
UNIT_BENCH_SOURCE=build/faults/UNIT UNIT_BENCH_DIR=build/faults/UNIT/out``,
``make gate-count NUM_THREADS=1 GATE_COUNT_SOURCE=build/faults/gates
GATE_COUNT_DIR=build/faults/gates/out`` and ``make -C build/faults/xprop
xprop-sim BUILD_DIR=out``, each copy holding ``rtl/``, ``models/`` and
``tests/`` (and the Makefile and ``tools/`` for the last). Without a fault
all five unit benches, the four gate benches and the four-state run pass.

Not checked
-----------

* Sign-off counts an extra bench for coverage and mutants but not at a
  release. By the design's own bench alone the base reads 27 of 30 at
  0.714 ns and 26 of 30 at 0.625 ns, and the clipped-snapshot revision,
  whose own bench is its four clipped runs, 26 of 30 at both, as sign-off
  notes ("86.7% by the design's own bench alone, which is what binds at a
  release"). Only the transfers steps inside one of the twelve runs, or
  in the clipped bench, would count there.
* The bench check runs the design's bench alone, so the transfers run
  was run by the coverage and mutant checks but not by the bench check,
  and not on netlists (gatesim was not run).
* The interface states no time bound for a status in the base revision,
  so the status part checks order and content only. The clipped bench's
  REJECT transfers still run at one phase relation.
* The scan bench needs a routed netlist, and no layout was built here, so
  it was not seen failing.

Transfers in the config run
---------------------------

Sign-off does not count an extra bench at a release, so with the transfers
run outside the twelve runs the base still read 26 of 30 at 0.625 ns there.
The transfers test is now a second part of ``+test=config +seed=11``. When
the config part has made its last check, both domains are reset for 12
ring cycles as in the reset runs, and the model follows the reset. The ring
period changes from 8.0 to 8.0046 ns while both resets are held, so that no
word or handshake is in flight across the change. The second part checks
ID, the reset value of CONFIG and ``snap_ready`` as at the start of a run,
and then runs the trials and the status poll of the transfers test with
counts taken from that reset. The config part keeps its 8 ns ring clock,
and every run keeps its name, plusargs and checks in their order. The
config run's watchdog is 350 us, the sum of both parts'. ``+test=transfers
+seed=13`` still runs on its own for debugging, and no sign-off
configuration lists it now. The clipped bench patch still applies, with its
one hunk 16 lines further down, so it was left as it was.

From the config run at 0.714 ns (``fn_714`` below):

.. code-block:: text

   run config seed 11 core period 0.714 ns ring period 8.0000 ns ring phase 7.50 ns
   the period takes the second write up to offset 38 and the first up to 104
   second part after a reset of both domains, ring period 8.0046 ns
   the first write reaches the period when queued up to 107 cycles after its first commit
   summary: 848 snapshots committed, 52 periods, 52 frames, 2345 ring words, longest frame delay 1414, 130237 ns

The config run takes 130 us of simulated time at 0.714 ns and 117 us at
0.625 ns, against 56 and 50 us before, and about 1.3 s in sign-off's
simulation. The standalone transfers run gives the same summary as before.

Each configuration ran ``signoff run signoff/NAME.toml --only mutants
--out build/signoff/OUT`` on commit 992320d, with ``make eco-rtl`` first
for the clipped-snapshot ones. The time is the check's own figure, with the
cores given by ``-j``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Out folder
     - All (survivors)
     - Mutant 20 caught by
     - Control (survivors)
     - Time
   * - ``kinkajou``, 0.714 ns
     - ``mut_714``
     - 27 of 30 (5, 21, 31)
     - ``test=config,seed=11``
     - 80% (93, 102, 108, 110)
     - 1,055 s, ``-j 2``
   * - ``kinkajou_1600``, 0.625 ns
     - ``mut_1600``
     - 27 of 30 (5, 21, 31)
     - ``test=config,seed=11``
     - 80% (93, 102, 108, 110)
     - 1,009 s, ``-j 2``
   * - ``kinkajou_eco``, 0.714 ns
     - ``mut_eco_714``
     - 27 of 30 (5, 21, 32)
     - ``kinkajou_tb.test=config,seed=11``
     - 85% (94, 104, 110)
     - 1,216 s, ``-j 2``
   * - ``kinkajou_eco_1600``, 0.625 ns
     - ``mut_eco_1600``
     - 27 of 30 (5, 21, 32)
     - ``kinkajou_tb.test=config,seed=11``
     - 85% (94, 104, 110)
     - 1,773 s, ``-j 1``

The survivors are those of the earlier sections, with their written
reasons. The base has no extra bench now, so its figures are also what a
release counts. The clipped-snapshot configurations run the base bench as
an extra bench beside their own four clipped runs, and there sign-off
notes "86.7% by the design's own bench alone, which is what binds at a
release", which is 26 of 30.

At 0.625 ns the config part alone does not catch mutant 20, and two of the
nine sweep trials of the transfers part do (``mut_1600``,
``mutants/runs/20.log``):

.. code-block:: text

   BENCH FAIL t=87481.986ns core_cycle=139748 ring_cycle=10932: period took the second of three
              writes, stored while the first was in flight, with the first launched 75 cycles after
              the period's first commit
   BENCH FAIL t=89787.138ns core_cycle=143430 ring_cycle=11220: period took the second of three
              writes, stored while the first was in flight, with the first launched 62 cycles after
              the period's first commit

The transfers run with seed 13 failed five trials on the same fault. At
0.714 ns the config part fails first (``the period between two writes did
not take the first``), and three sweep trials follow.

``--only bench,coverage`` in each configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Out folder
     - Bench
     - All runs simulated
     - Lines
     - Branches
   * - ``kinkajou``
     - ``fn_714``
     - 16 of 16 items, 956 s
     - 4.3 s
     - 99.405% (668 of 672)
     - 99.127% (227 of 229)
   * - ``kinkajou_1600``
     - ``fn_1600``
     - 16 of 16 items, 1,010 s
     - 5.2 s
     - 99.405% (668 of 672)
     - 99.127% (227 of 229)
   * - ``kinkajou_eco``
     - ``fn_eco_714``
     - 8 of 8 items, 845 s
     - 0.4 s
     - 99.424% (691 of 695)
     - 99.578% (236 of 237)
   * - ``kinkajou_eco_1600``
     - ``fn_eco_1600``
     - 8 of 8 items, 994 s
     - 0.3 s
     - 99.424% (691 of 695)
     - 99.578% (236 of 237)

The bench time includes the build at ``-j 1``, and the simulated time is
sign-off's ``rtl_simulation_s``, far under the 40 s of the bench's limit.
In the clipped-snapshot configurations the bench check runs the four
clipped runs alone, and the base bench, its config run included, runs in
the coverage and mutant checks. The uncovered points are those of release
1.2.

``--only gatesim`` ran every run of the design's bench on the synthesized
and the final netlist of the spare-cell base and its stepping, from three
random starts and from all ones:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Out folder
     - Result
     - Time
   * - ``kinkajou``, 0.714 ns
     - ``gatesim_714``
     - 24 of 24 items, each from four starts
     - 2,242 s, ``-j 1``
   * - ``kinkajou_1600``, 0.625 ns
     - ``gatesim_1600``
     - 24 of 24 items, each from four starts
     - 1,305 s, ``-j 3``
   * - ``kinkajou_eco``, 0.714 ns
     - ``gatesim_eco_714``
     - 8 of 8 items, each from four starts
     - 515 s, ``-j 2``
   * - ``kinkajou_eco_1600``, 0.625 ns
     - ``gatesim_eco_1600``
     - 8 of 8 items, each from four starts
     - 933 s, ``-j 1``

The config run passed from every start on both netlists of the base at
both periods, with the same summary as in the RTL simulation. On the final
netlist it took 34 to 45 s a start, against 10 to 14 s on the synthesized
one. The clipped
configuration's gate-level check runs only its four clipped runs, so the
base bench's config run was not run on the stepping's netlists.

Not checked in this step:

* The clipped-snapshot revision still reads 26 of 30 by its own bench
  alone, which binds at a release. Its base bench is an extra bench, and
  no clipped run catches mutant 20.
* At 0.625 ns mutant 20 is caught by two trials of the sweep, where the
  standalone transfers run with seed 13 failed five. No other seed of the
  config run was tried.
* ``+test=transfers`` is now run by no sign-off check.
