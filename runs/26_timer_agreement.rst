Timer agreement at 625 ps
=========================

The flow repairs setup with the layout tool's timer on its own view of the wires: placement
estimates at the clock tree stage, global route estimates at the route stage and its own
extraction after detailed routing. Sign-off times the same layout in a fresh timer on a fresh
extraction. Every picosecond by which the flow reads worse than sign-off is repaired for
nothing, and at the tree stage the repair pays for it in SLVT cells. This record compares the
two timers endpoint by endpoint at 625 ps, gives the cause of each part of the difference, and
states what the flow now does about it.

Method
------

``make timer-agreement TIMER_SIGNOFF=...`` times a routed database in the flow's own timing view
(``scripts/timer_endpoints.tcl``, the worst setup path of every endpoint at the slow corner) and
compares the list with sign-off's listing of ``func`` at SS (``scripts/timer_agreement.py``).
``TIMER_WIRES`` selects the wires: ``extracted`` (the view after routing), ``global_route`` or
``placement`` (the views in which the route and tree stages repair, rebuilt on the routed
database). ``TIMER_SPEF`` reads sign-off's own extraction instead, which separates the extractors
from the timers. The comparison gives worst slack, failing count and the spread of flow minus
sign-off slack by endpoint type, over all endpoints and over those with less than 50 ps of
sign-off slack, which are the ones that repair works on. It fails on a missing file, an unparsed
line, an unknown record, a listing without its end record, and an endpoint that only one side
times. It was seen to fail on each of these:

.. code-block:: text

   timer agreement: build/diag/bad_endpoints.txt:2: not 'endpoint startpoint slack_ps': this line has four words
   timer agreement: build/diag/no_such_file.txt: no such file
   timer agreement: build/diag/bad_listing.tsv:1001: unknown record 'mystery'
   timer agreement: build/diag/cut_listing.tsv: no end record, the listing is cut off

The layouts are release 1.1's base (commit 57a9737, laid out at 714 ps) with sign-off's timing
at 625 ps from the 1.6 GHz timing record, and the base rebuilt by the current flow at 625 ps
before and after the change below.

Causes
------

The difference has three parts: a timer effect of the scan-enable case analysis, the extraction,
and the clock arrival that output budgets count from. On register paths the clock-path derate
and the reconvergence credit agree.

**Register paths.** The twiddle path of release 1.1's base that differs most on sign-off's
parasitics, stage by stage (ps):

.. list-table:: ``u_fft_y.g_lane[0].u_twiddle_2.factor[3]`` to ``product_im_im[21]``, SS, 625 ps
   :header-rows: 1

   * - Stage
     - Sign-off
     - Flow timer, sign-off's parasitics, ``scan_en`` held at 0
     - Flow timer, own extraction, ``scan_en`` held at 0
   * - Launch clock latency (late)
     - 305.66
     - 305.66
     - 304.76
   * - Data path, clock to D
     - 620.33
     - 641.23
     - 644.85
   * - Capture clock latency (early)
     - 261.68
     - 261.69
     - 260.84
   * - Reconvergence credit
     - 37.26
     - 37.24
     - 37.21
   * - Uncertainty, setup time
     - 21.00, 23.28
     - 21.00, 23.28
     - 21.00, 23.29
   * - Slack
     - -46.34
     - -67.24
     - -70.84
   * - Slack with ``scan_en`` free, as the flow repairs
     -
     - -46.55
     - -49.78

Both timers derate the clock paths by 5% early and late and credit the common part of the tree
in the same way (37.2 ps here). The 21 ps of the second column are three gates on the data path
(``_097393_``, ``_097400_``, ``_097848_``, 18.9 to 23.3, 18.5 to 24.5 and 32.5 to 41.9 ps) whose
delay the layout tool's timer raises while ``scan_en`` is held at 0 by case analysis, with the
same loads, slews and parasitics. With ``scan_en`` free the same session reads -46.55 ps. The
flow's repair view leaves ``scan_en`` free, so this does not reach repair. It does reach the
sessions that time ``func`` exactly as signed off, which is where the 1.6 GHz timing record's
figure of 12 ps worse on sign-off's parasitics came from: in the repair view on sign-off's
parasitics, 25,716 of 27,640 register endpoints agree within 0.5 ps, the median differs by
0.0 ps, and the worst slack reads -55.7 against sign-off's -55.1.

**Extraction.** The flow's extraction gives 10% more capacitance in total over the 87,096 nets
that both extractions hold (14% at the median net) and 2% less resistance than sign-off's, from
the same rules file, cut resistances and model. On the register endpoints within 50 ps of
failing it moves the flow's reading from a median of -0.2 ps against sign-off (sign-off's
parasitics) to -5.0 ps (own extraction), and never makes the flow optimistic there. The layout
tool's extraction options tried (neighbour reach, context depth, coupling threshold, resistance
limit) left its result unchanged.

**Output ports: the reference arrival.** Both timers count an output budget from the register
that ``at_mean_arrival`` picks, but they take different arrivals of it. Sign-off's timer takes
the reference register's late clock arrival without credit. The layout tool's timer takes its
early arrival and credits the clock path it shares with the launching register:

.. list-table:: ``scan_out[12]`` from ``u_accumulator.sum_word[349]``, SS, 625 ps, sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow, constraints read before the wires
     - Flow, constraints read after the wires
   * - Reference register
     - ``u_fft_y.g_lane[0].u_stage_16.delay[238]``
     - ``u_fft_y.g_lane[1].u_stage_16.delay[101]``
     - ``u_fft_x.g_lane[0].u_twiddle_0.product_re_re[12]``
   * - Its late, early clock arrival (ps)
     - 308.6, 261.7
     - 310.1, 262.8
     - 308.0, 262.4
   * - Arrival used, credit (ps)
     - 308.6, 0
     - 262.8, 8.8
     - 262.4, 14.5
   * - Data arrival, required (ps)
     - 540.1, 662.6
     - 540.2, 625.6
     - 540.2, 631.0
   * - Slack (ps)
     - +122.6
     - +85.3
     - +90.7

The reference registers' late arrivals lie within 2 ps of each other here, so the choice is not
what costs the output ports. The 30 to 38 ps are the clock derate between the reference
register's late and early arrival, less the credit. The spread over the 213 output ports on
sign-off's parasitics is -37.4 to -18.2 ps.

Input ports count from the reference register's late arrival in both timers, so for them the
choice is what matters. Read before any wire, the constraints pick the register from arrivals
without wires, and the input-port paths (668 register endpoints from the snapshot, result-ready
and scan ports) read a median of -3.1 ps against sign-off on release 1.1's base and +4.5 ps on
the base of the current flow, where they were the flow's most optimistic endpoints (up to
+7.6 ps). Read after the wires, they read -0.2 and -1.6 ps at the median.

Fix
---

``flow/timing.tcl`` holds the timing setup that the clock tree, route, hold, reroute and
clipped-snapshot timing sessions share:

* The constraints are read after the tree's wires are estimated or extracted (and read again
  after the extraction of the routed wires), so that the port budgets' reference register is
  chosen on the tree as it is timed. Before, the route, hold and reroute sessions read them
  before any wire, and the choice rested on bare pins.
* Routed wires are extracted with the platform's cut resistances on every cut layer and the
  rules' first model, as sign-off extracts, written out and read back for each corner.

The first change brings the input-port paths into agreement, which on the base of the current
flow removes the flow's optimistic tail (tables below). Apart from those paths and the worst output
port (4 to 5 ps better, from the credit of another reference register), no summary figure of
either base moved by more than 0.5 ps. The two remaining parts (extraction and output
reference) cannot be removed with the flow's commands. The flow is pessimistic in both, so they are taken into the
repair margins, which were guesses (10 ps at the tree, 20 ps at the route stage) and are now
derived in ``flow/settings.tcl`` from the sign-off aim (``setup_aim``, +10 ps) and the measured
offset of each stage's view against sign-off:

.. list-table:: Register endpoints within 50 ps of failing, flow minus sign-off in ps: median, 99th percentile, most optimistic
   :header-rows: 1

   * - Flow view
     - Release 1.1's base (2,295 endpoints)
     - Base of the current flow before the change (799)
     - Setting
   * - Placement estimates (tree stage)
     - -8.6, +6.6, +32.5
     - -4.8, -0.8, +1.8
     - ``placed_view_offset`` -8.6, so ``setup_margin`` 2
   * - Global route estimates (route stage)
     - -9.5, -2.3, +6.6
     - -7.1, +1.5, +3.8
     - ``routed_view_offset`` -2.3, so ``route_setup_margin`` 8, later +1.5 and 12 (below)
   * - Own extraction (after routing)
     - -5.0, -2.1, -0.5
     - -3.8, -1.6, +4.4
     -
   * - Sign-off's parasitics
     - -0.2, +0.1, +0.1
     -
     -

The tree stage takes the median, since its repair sizes every cell and decides the SLVT count,
and the route stage, which repairs last and swaps no threshold voltage, takes the 99th
percentile so that its tail still meets the aim. The settings were taken from release 1.1's
base, the only layout with a sign-off listing when they were set. The base of the current flow
gives offsets about 4 ps less pessimistic at both stages (margins of 6 and 12 ps by the same rule),
and the rebuilt base itself -5.6 and -0.3 ps (margins of 5 and 10 ps). The rebuilt base met the aim
with 2 and 8, by 0.3 ps, so the settings keep no reserve: a base that misses +10 ps at sign-off
should take the offsets of the latest layout. In the global route view, gate enables read 12 ps
and macro inputs 11 ps worse than sign-off at the median on that base, and output ports 39 ps.
These stay on the flow's side of pessimism and are not taken into the margins.

Results
-------

Two bases were rebuilt with the change: first with repair margins of 2 and 8 ps, then with 2 and
12 ps, which the flow now uses (see the route stage margin below). The tables of this section are
of the first.

.. list-table:: Release 1.1's base at 625 ps, flow's view after routing against sign-off
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow after
     - Sign-off
   * - Worst setup (ps)
     - -60.8
     - -60.8
     - -55.1
   * - Failing endpoints
     - 1,368
     - 1,368
     - 1,244
   * - Registers, flow minus sign-off: mean, 1st, 50th, 99th percentile (ps)
     - -2.5, -14.4, -1.5, +1.3
     - -2.4, -14.5, -1.5, +1.3
     -
   * - Registers, extremes (ps)
     - -28.9, +3.8
     - -29.3, +3.8
     -
   * - Output ports: worst (ps), median difference (ps)
     - +44.6, -37.8
     - +49.4, -38.7
     - +82.4
   * - Macro pins, gate enables: median difference (ps)
     - -3.6, -6.2
     - -3.6, -6.2
     -

.. list-table:: Base at 625 ps from the current RTL, flow's view after routing against sign-off
   :header-rows: 1

   * - Figure
     - Before the change, old view
     - Before the change, new view
     - Rebuilt with the change (aa56020)
   * - Repair margins, tree and route stage (ps)
     - 10, 20
     - 10, 20
     - 2, 8
   * - Flow worst setup (ps)
     - +19.0
     - +19.0
     - +5.6
   * - Sign-off worst setup, SS ``func`` (ps)
     - +22.3
     - +22.3
     - +10.3
   * - Failing endpoints, flow and sign-off
     - 0, 0
     - 0, 0
     - 0, 0
   * - Registers, flow minus sign-off: mean, 1st, 50th, 99th percentile (ps)
     - -2.1, -14.6, -1.4, +4.7
     - -2.3, -14.5, -1.4, +1.9
     - -2.3, -15.9, -1.4, +1.8
   * - Registers, extremes (ps)
     - -29.7, +7.6
     - -29.7, +5.0
     - -26.7, +4.7
   * - Registers within 50 ps of failing: median, 99th percentile, most optimistic (ps)
     - -3.8, -1.6, +4.4
     - -3.8, -1.6, -0.9
     - -3.8, -1.8, -1.3
   * - Output ports: flow worst (ps), median difference (ps)
     - +72.5, -38.2
     - +76.2, -38.4
     - +71.8, -38.2
   * - Macro pins, gate enables: median difference (ps)
     - -3.8, -4.6
     - -3.8, -4.6
     - -3.5, -2.7

On this layout the new view removes the flow's optimistic tail on registers (99th percentile
+4.7 to +1.9 ps, most optimistic endpoint +7.6 to +5.0 ps), which was the input-port paths. The rebuilt base closes with fewer cells and fewer SLVT cells, and sign-off's worst setup
lands on the aim:

.. list-table:: Rebuilt base against the base of the current flow, 625 ps
   :header-rows: 1

   * - Figure
     - Before the change
     - With the change
   * - Placed cells, cell area (flow's count)
     - 83,033, 12,177 um2
     - 81,534, 12,054 um2
   * - SLVT cells, share (limit 25%)
     - 20,395, 24.6%
     - 18,705, 22.9%
   * - Setup, worst (SS ``func``, ``shift``)
     - +22.3, +524.8 ps
     - +10.3, +524.4 ps
   * - Setup, worst at 714 ps (SS ``func``)
     - not timed
     - +99.3 ps
   * - Hold, worst (SS, TT, FF)
     - +23.6, +16.9, +9.5 ps
     - +25.2, +14.6, +9.5 ps
   * - Router violations
     - 0
     - 0

.. code-block:: text

   cts: cells 80647, cell area 11934 um2, SLVT 18705 (23.2%), runtime 32 s
   global route, repaired: cells 81477, cell area 12050 um2, SLVT 18705 (23.0%), runtime 45 s
   reroute: slow corner, worst setup 5.56 ps, worst hold 24.75 ps
   reroute: cells 81534, cell area 12054 um2, SLVT 18705 (22.9%), runtime 16 s
   PASS  slack        36 of 36 items passed, 404 s
   figures: period_ns=0.625 setup_slack_ns=0.010292 hold_slack_ns=0.009455 timed_endpoints=60502 ...
   SIGNOFF PARTIAL kinkajou_1600 (not signed off): 8 passed; not run: lock, design, bench, ...

The SLVT count is set at the tree stage, where repair sizes every cell: with a margin of 2 ps
instead of 10 it leaves 1,690 fewer SLVT cells. The route stage added 830 cells instead of 1,917.
The stage views of the rebuilt base read, on its 958 register endpoints within 50 ps of failing,
-5.6 ps (placement) and -7.5 ps (global route) at the median, -0.2 and -0.3 ps at the 99th
percentile, and at most +0.9 and +2.3 ps optimistic.

Clipped-snapshot patch on the rebuilt base
------------------------------------------

``make eco`` on the rebuilt base fails its budget:

.. code-block:: text

   eco: patch: 154 cells added (22 flops), 39 removed
   eco: cells added 214, removed 39, resized 62, moved 15
   Error: eco.tcl, 585 eco: over the budget of 200 added and 1000 moved cells

On the base of the current flow before the change the same patch adds 175 cells and passes. The
difference is the patch stage's own repair. On the rebuilt base it finds 9 setup endpoints below
0 ps in its global route view and adds 27 buffers, most of them on accumulate adder endpoints
(``u_accumulator.sum_word``) that the rebuilt base left near the route stage's new margin, and it
adds 31 hold buffers against 14. The patch stage repairs to 0 ps in a view that reads a median of
7.5 ps below sign-off on these endpoints, while sign-off reads the rebuilt base at +10.3 ps. A
patch-stage margin of -2 ps (the route stage's offset applied to a floor of 0) was tried and
added 213 cells, so it does not cure this. Margins of 2 and 8 ps therefore cost the
clipped-snapshot revision its cell budget.

Route stage margin from the 625 ps base
---------------------------------------

The route stage's offset was then taken from the first base laid out at 625 ps, the larger of the
two layouts measured (+1.5 ps at the 99th percentile, so ``route_setup_margin`` 12), with the tree
stage's margin kept at 2 ps. The base was rebuilt with it (``make final`` with
``BUILD_DIR=build/kinkajou_r12``) and the patch applied:

.. list-table:: Bases at 625 ps by repair margins (tree, route stage)
   :header-rows: 1

   * - Figure
     - 10, 20 (before the change)
     - 2, 8
     - 2, 12
   * - Placed cells, cell area (flow's count)
     - 83,033, 12,177 um2
     - 81,534, 12,054 um2
     - 84,593, 12,353 um2
   * - SLVT cells, share (limit 25%)
     - 20,395, 24.6%
     - 18,705, 22.9%
     - 19,071, 22.5%
   * - Utilization (floorplan check)
     - 66.6%
     - 66.2%
     - 67.1%
   * - Flow worst setup after routing (ps)
     - +19.0
     - +5.6
     - +9.9
   * - Sign-off worst setup, SS ``func`` (ps)
     - +22.3
     - +10.3
     - +14.7
   * - Clipped-snapshot patch: cells added (budget 200)
     - 175
     - 214 (fails)
     - 168

.. code-block:: text

   global route, repaired: cells 84533, cell area 12349 um2, SLVT 19071 (22.6%), runtime 50 s
   reroute: cells 84593, cell area 12353 um2, SLVT 19071 (22.5%), runtime 16 s
   cells added 168, removed 39, resized 38, moved 19

The route stage now adds 3,886 cells where it added 830 with a margin of 8 ps, because the tree
stage's margin of 2 ps leaves it more to repair. Those cells are mostly LVT, so the SLVT share
falls to 22.5%, but the cell area is the largest of the three. The patch stage's repair then finds
the base's paths above 0 ps and adds 9 hold buffers and no setup buffer.

Sign-off's timing group on this base (``signoff run signoff/kinkajou_1600.toml --only timing -j 4``)
reads setup +14.7 ps at SS in ``func`` and +524.7 ps in ``shift``, and hold +21.3, +15.5 and
+7.5 ps at SS, TT and FF, and all eight timing checks pass (1,124 s):

.. code-block:: text

   figures: period_ns=0.625 setup_slack_ns=0.014717 hold_slack_ns=0.007495 timed_endpoints=60502 ...
   SIGNOFF PARTIAL kinkajou_1600 (not signed off): 8 passed; not run: lock, design, bench, ...

Its register endpoints within 50 ps of failing read -4.1 ps at the median against sign-off in the
flow's view after routing, and at most -0.6 ps, so the flow is not optimistic on any of them.

Residual
--------

Three parts of the difference stay, since no command of the flow removes them:

.. list-table::
   :header-rows: 1

   * - Part
     - Size on the base with margins of 2 and 8 ps
     - Handled by
   * - The layout tool's extraction
     - -3.8 ps at the median on registers within 50 ps of failing, never optimistic there
     - ``placed_view_offset`` and ``routed_view_offset`` in ``flow/settings.tcl``
   * - Reference arrival of the output budgets
     - -38.2 ps at the median over the output ports, -44.2 to +0.8 ps
     - nothing: the output ports keep +71.8 ps in the flow, so no repair is spent on them
   * - Scan-enable case analysis
     - on the twiddle path above, 20 ps
     - the repair view leaves ``scan_en`` free

The scan-enable effect stays in every session that holds ``scan_en`` at 0 as ``func`` is signed
off. The clipped-snapshot stage's timing of the base (``flow/eco_timing.tcl``) reads the rebuilt
base at -3.4 ps at the slow corner, where sign-off reads +10.3 ps, and its figures before and
after the patch carry the same offset. They are reports and gate nothing. The path-class figures
of the 1.6 GHz timing record carry it too, which is why that record took its class slacks from
sign-off's listing.

What was run and what was not
-----------------------------

Run: the flow's views of release 1.1's base and of both rebuilt bases through
``scripts/timer_endpoints.tcl`` (extracted, global route and placement wires, and on sign-off's
extraction), ``scripts/timer_agreement.py`` on each against sign-off's listing, and the failing
inputs shown above. Single paths were reported in the layout tool's timer and in a timer session
built like sign-off's on its own database and parasitics (outside the project), which reproduces
sign-off's slacks to the picosecond. ``make final`` with the change (flow at aa56020), and
sign-off's timing group on it (``signoff run signoff/kinkajou_1600.toml --only timing -j 4``,
1,142 s, all eight timing checks pass). The base of the current flow before the change was
timed by a whole sign-off run of the 1.6 GHz configuration on that base, whose timing
listing was read. The clipped-snapshot stage's base timing
(``flow/eco_timing.tcl``) was run once on the rebuilt base.

The rebuilt base was also timed at 714 ps (``signoff run signoff/kinkajou.toml --only timing
-j 4``): setup +99.3 ps at SS in ``func`` on a twiddle product, the result port's paths +128.3 ps
(74.3 at 625 ps) and the snapshot port's +129.1 ps (80.1 at 625 ps), hold +9.5 ps at FF. All
eight timing checks pass (1,120 s):

.. code-block:: text

   figures: period_ns=0.714 setup_slack_ns=0.099292 hold_slack_ns=0.009455 timed_endpoints=60502 ...
   SIGNOFF PARTIAL kinkajou (not signed off): 8 passed; not run: lock, design, bench, ...

``make eco`` on the rebuilt base, and on the base of the current flow before the change with its
build folder given (read only), as above.

``make check`` passes on the rebuilt base's ``final.def`` (utilization 66.2%, SLVT 22.9%) and fails on
its ``placed.def``, whose SLVT share is synthesis's (``FAIL SLVT share: 24214 of 74974 cells,
32.3%``). The base of the current flow before the change fails the same way on its
``placed.def``, so this comes with the 1.6 GHz synthesis and not with the timer change.

Not run: the other sign-off groups on any of these bases; sign-off of the clipped-snapshot
revision on any of them; CI and equivalence of the rebuilt netlists; the 714 ps timing of the base
with margins of 2 and 12 ps.
