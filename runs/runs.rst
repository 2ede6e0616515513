Runs
====

Setup figures are the worst setup slack at the slow corner, hold the worst
hold slack over the corners the run timed, both in ps. Overflow counts
global-route edges over the adjusted capacity. Area is the standard-cell
area after the last stage reached. Each run that decided something has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Cells, area
     - Record
   * - Trial synthesis (4ccabea)
     - synthesis
     - -8 (estimate)
     -
     -
     -
     -
     - 66,312, 20,360 um2 with macros
     - 01_trial_synthesis
   * - First placement
     - placement
     - 0 (+33)
     - 0
     - -7.8 (unrepaired)
     -
     -
     - 70,289, utilization 63.9%
     - 02_first_placement
   * - First route
     - detailed route, GDS
     - 0 (+17.0)
     - 0
     - +7.95
     - 24
     - 763
     - 81,900, 11,901 um2
     - 03_first_route
   * - Pin edges on tracks, port buffers
     - detailed route, GDS
     - 0 (+17.4)
     - 0
     - +7.5
     - 18
     - 3
     - 82,050, 11,884 um2
     - 05_pin_edge_violations
   * - Rebuild on the frozen RTL, outline from synthesis
     - detailed route, GDS
     - 0 (+11.0)
     - 0
     - +8.9
     - 28
     - 10
     - 79,843, 11,705 um2
     - 06_frozen_outline
   * - Frozen outline (d29ab53)
     - detailed route, GDS, views
     - 0 (+14.3)
     - 0
     - +6.7
     - 30
     - 2
     - 80,654, 11,804 um2
     - 06_frozen_outline
   * - Whole sign-off on the frozen outline
     - sign-off (IR fails)
     - +23.3
     - 0
     - +7.3 (FF)
     - 30
     - 2
     - 80,654, 11,804 um2
     - 09_signoff
   * - Route repair stage on a copy
     - stopped, nothing written
     -
     -
     -
     -
     - 8 opens
     -
     - 07_route_repair_stage
   * - Detailed route on M2 to M7
     - detailed route, GDS, sign-off routing, slack and DRC
     - +20.8 (sign-off), +14.8 (flow)
     - 0
     - +4.9 (FF, sign-off), +4.0 (flow)
     - 30
     - 0
     - 80,654, 11,804 um2
     - 11_router_markers
   * - Reroute of eight nets on a copy of the frozen-outline layout
     - reroute
     - 0 (+14.3)
     - 0
     - +6.7
     - 30
     - 0
     - 80,654, 11,804 um2
     - 11_router_markers
   * - New grid, M5 straps at 5.4 um (layout A)
     - detailed route, GDS, sign-off power, IR, DRC, routing, LVS, grid
     - 0 (+27.6, flow)
     - 0
     - +7.3 (flow)
     - 70
     - 0
     - 81,727, 11,898 um2, SLVT 25.8%
     - 10_power_grid
   * - New grid, M5 straps at 2.7 um, whole sign-off (ea524d8)
     - sign-off, SIGNOFF PASS
     - +35.9
     - 0
     - +4.7 (FF)
     - 32
     - 0
     - 80,454, 11,901 um2, SLVT 18.5%
     - 10_power_grid
   * - Clipped-snapshot change on the base of ea524d8, first whole sign-off
     - sign-off, stopped on parasitics, electrical and slack
     - met
     - 0
     - -1.1 (FF)
     -
     - 0
     - 80,602
     - 13_clip_eco
   * - Clipped-snapshot change with its fixes (ec69d4c), sign-off slack, parasitics, electrical
     - sign-off, 3 checks pass
     - +35.9
     - 0
     - +5.8 (FF)
     -
     - 0
     - 80,602, 11,920 um2
     - 13_clip_eco
   * - make signoff from an empty build (b14395e), base
     - sign-off, SIGNOFF PASS, 29 checks
     - +35.9
     - 0
     - +4.7 (FF)
     - 32
     - 0
     - 80,454, 11,901 um2, SLVT 18.5%
     - 14_post_route_hold
   * - make signoff (b14395e), clipped-snapshot revision
     - sign-off, SIGNOFF FAIL on coverage, mutants, gatesim and record
     - +35.9
     - 0
     - +5.8 (FF)
     -
     - 0
     - 80,602, 11,920 um2
     - 13_clip_eco
   * - Route hold margin 10 ps
     - detailed route, sign-off slack
     - +35.5
     - 0
     - +5.2 (FF)
     -
     - 0
     - 80,927, 11,954 um2
     - 14_post_route_hold
   * - Route hold margin 15 ps
     - detailed route, sign-off slack
     - +35.4
     - 0
     - +6.8 (FF)
     -
     - 0
     - 83,592, 12,137 um2
     - 14_post_route_hold
   * - Route hold margin 20 ps
     - detailed route, sign-off slack
     - +35.5
     - 0
     - +12.7 (FF)
     -
     - 0
     - 89,322, 12,563 um2
     - 14_post_route_hold
   * - Hold fix on extracted wires after routing
     - hold fix, sign-off slack, parasitics, electrical, routing
     - +35.9
     - 0
     - +8.9 (FF)
     - 32
     - 0
     - 80,505, 11,905 um2, SLVT 18.5%
     - 14_post_route_hold
   * - Clipped-snapshot change on the base with the hold fix (5a3fa10), whole sign-off with --record
     - sign-off, SIGNOFF PASS, 29 checks
     - +35.9
     - 0
     - +8.8 (FF)
     -
     - 0
     - 80,653, 11,924 um2, SLVT 18.8%
     - 13_clip_eco
   * - Base with the hold fix (5a3fa10), whole sign-off with --record
     - sign-off, SIGNOFF PASS, 28 checks
     - +35.9
     - 0
     - +8.9 (FF)
     - 32
     - 0
     - 80,505, 11,905 um2, SLVT 18.5%
     - 14_post_route_hold
   * - make signoff from an empty build (fa806df), both revisions
     - sign-off, SIGNOFF PASS for both, own checks pass
     - +35.9, +35.9
     - 0
     - +8.9, +8.8 (FF)
     - 32
     - 0
     - 80,505 and 80,653
     - 15_release
   * - make signoff from an empty build (7d5587b), both revisions, release 1.0
     - sign-off, SIGNOFF PASS for both, own checks pass
     - +35.9, +35.9
     - 0
     - +8.9, +8.8 (FF)
     - 32
     - 0
     - 80,505 and 80,653
     - 15_release
   * - Power breakdown of release 1.0 at the workload (7d5587b), from the release run's power check
     - sign-off power check read back (286.5 mW), memory clock gating estimated at 70.3 mW
     - +35.9
     - 0
     - +8.9 (FF)
     - 32
     - 0
     - 80,505, 11,905 um2
     - 16_power_before
   * - Delivered shift constraints with scan_en free, on the 1.0 layouts of both revisions
     - views (SDC), view check passes, 0 unconstrained in shift
     - +524.9, +253.6 (shift, views)
     - 0
     - +10.0, +9.4 (FF, shift, views)
     -
     -
     - 80,505 and 80,653
     - 17_shift_views
   * - Memory clock gate count, unit benches on the RTL (63af7a2), and 11 copies with one gate input changed
     - simulation, 4 of 4 benches pass, every broken copy fails
     -
     -
     -
     -
     -
     -
     - 18_gate_count
   * - Memory clock gates as ICGx1 (46d355b), clock tree
     - clock tree, memories 56 ps behind the registers' mean instead of 50 ps ahead
     - +13.7 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     - 84,057 after the tree
     - 19_memory_clock_gating
   * - Memory gates sized to ICGx8DC, gate delay allowed 60 ps, route and sign-off power alone
     - route, memory lead 77 ps; 215.4 mW
     - +25.6 (flow)
     - 0
     - +10.0 (flow)
     -
     - 0
     - 79,941
     - 19_memory_clock_gating
   * - Gate delay allowed 35 ps (ddd6812), whole sign-off of the base
     - sign-off, 28 checks pass, record fails on the 1.0 power row; 215.4 mW
     - +33.9
     - 0
     - +9.3 (FF)
     - 41
     - 0
     - 79,024, 11,777 um2, SLVT 19.7%
     - 19_memory_clock_gating
   * - Clipped-snapshot patch on the gated base, first try
     - ECO stopped, 251 cells added (budget 200)
     - -326.9 before repair
     -
     -
     -
     -
     - 79,241
     - 19_memory_clock_gating
   * - Clipped-snapshot patch with the rejection through reject_pending (7f83a05), whole sign-off with --record
     - sign-off, SIGNOFF PASS, 29 checks; 211.3 mW
     - +37.2
     - 0
     - +6.6 (FF)
     -
     - 0
     - 79,150, 11,796 um2, SLVT 19.8%
     - 19_memory_clock_gating
   * - Base with the memory clock gates (577a7d9), whole sign-off with --record
     - sign-off, SIGNOFF PASS, 28 checks; 215.4 mW
     - +33.9
     - 0
     - +9.3 (FF)
     - 41
     - 0
     - 79,024, 11,777 um2, SLVT 19.7%
     - 19_memory_clock_gating
   * - Power breakdown of release 1.1 at the workload, from the two runs above
     - sign-off power check read back (215.4 and 211.3 mW)
     - +33.9, +37.2
     - 0
     - +9.3, +6.6 (FF)
     - 41
     - 0
     - 79,024 and 79,150
     - 20_power_after
   * - make signoff from an empty build (57a9737), both revisions, release 1.1
     - sign-off, SIGNOFF PASS for both, own checks pass; 215.4 and 211.3 mW
     - +33.9, +37.2
     - 0
     - +9.3, +6.6 (FF)
     - 41
     - 0
     - 79,024 and 79,150
     - 21_release_1_1
   * - Function checks with the testbench that measures the free latencies (88e2577, clipped-snapshot 3f7375f)
     - sign-off lock, design, bench, coverage, mutants; mutants 90.0% (release 1.1 bench 93.3%)
     -
     -
     -
     -
     -
     -
     - 22_bench_latencies
   * - Latency probe, release 1.1 bench and the new bench on four legal and two faulty RTL copies (3d96772)
     - 168 simulator runs a bench at 0.714 and 0.625 ns; new bench passes the legal copies and fails both faults
     -
     -
     -
     -
     -
     -
     - 23_latency_probe
   * - Release 1.1 base and clipped-snapshot layouts timed at 625 ps (signoff/kinkajou_1600.toml, timing only)
     - sign-off timing, slack fails; 1,244 failing endpoints in each
     - -55.1, -51.8
     - -33.57 ns (base)
     - +9.3 (FF)
     -
     - 0
     - 79,024 and 79,150
     - 24_timing_1600
   * - Trial: release 1.1 RTL synthesized and laid out against 625 ps, constraints swapped at run time, not committed
     - sign-off timing at 625 ps, all eight checks pass
     - +22.3
     - 0
     - +9.5 (FF)
     -
     - 0
     - 83,033, 12,177 um2, SLVT 24.6%
     - 24_timing_1600
   * - make signoff from an empty build (3d96772), both revisions, testbench of the free latencies
     - sign-off, SIGNOFF PASS for both, own checks pass; 215.4 and 211.3 mW; mutants 90.0%
     - +33.9, +37.2
     - 0
     - +9.3, +6.6 (FF)
     - 41
     - 0
     - 79,024 and 79,150
     - 25_signoff_new_bench
   * - Timer agreement: the flow's timing view against sign-off on release 1.1's base and on bases rebuilt at 625 ps with repair margins of 2 and 8, then 2 and 12 ps
     - routed; sign-off timing at 625 ps passes on both rebuilt bases
     - +10.3, +14.7
     - 0
     - +9.5, +7.5 (FF)
     -
     - 0
     - 81,534 (22.9% SLVT) and 84,593 (22.5%)
     - 26_timer_agreement
   * - Restructured twiddle and spectral arithmetic (branch, not taken), routed against 625 ps
     - routed; sign-off slack passes at 625 and 714 ps, mutants 27 of 30
     - +9.7 at 625 ps, +98.7 at 714 ps
     - 0
     - +8.0 (FF)
     - 54
     - 0
     - 82,278, 12,432 um2, SLVT 22.3%
     - 27_arith_restructure
   * - Accumulate, window and capture control restructured (branch, not taken), seven trial layouts and the branch head
     - route; sign-off slack at 625 ps passes on the branch head
     - +21.3
     - 0
     - +9.4 (FF)
     -
     - 0
     - 84,010, 12,255 um2, SLVT 25.6%
     - 28_control_restructure
   * - Unchanged RTL at 625 ps, placement repair as in 1.1 (519b114); whole sign-off under the 1.6 GHz configuration
     - sign-off, all checks pass but record; placed DEF at 32.3% SLVT fails make check
     - +22.3
     - 0
     - +9.5 (FF)
     -
     - 0
     - 83,033, SLVT 24.6%; 236.0 mW
     - 29_grade_closure
   * - Threshold voltages kept through placement, same netlist
     - routed, clipped-snapshot patch 166 added
     - +20.0 (flow)
     - 0
     - +10.0 (flow, FF)
     -
     - 0
     - 83,811, SLVT 20.4%
     - 29_grade_closure
   * - Candidate bases on the release flow: unchanged RTL, window changes, window and twiddle changes with and without Booth digits
     - routed with make eco; sign-off slack at 625 ps on the first two
     - +19.7, +15.6, +20.2 (flow), +18.7 (flow)
     - 0
     - +9.2, +7.3 (FF)
     -
     - 0
     - SLVT 20.9%, 20.8%, 16.1%, 26.4%; patch 165, 185, over, over
     - 29_grade_closure
   * - Release 1.2: make signoff SIGNOFF_ARGS=--record on a clean clone of db930dd, both revisions at both grades
     - sign-off, SIGNOFF PASS in all four configurations, own checks pass; 218.0, 237.1, 213.7 and 232.0 mW
     - +108.7 and +19.7 (base), +108.7 and +19.7 (clipped)
     - 0
     - +9.2, +1.5 (FF)
     -
     - 0
     - 83,773 and 83,899, SLVT 20.9% and 21.0%
     - 31_release_1_2, 30_power_both_grades
   * - Transfers run on a stretched ring clock, unit benches with exit status (c8f2172); sign-off mutants in all four configurations, bench and coverage in both at 1.4 GHz
     - sign-off function checks; mutants 27 of 30 in all four, control 80% and 85%; lines 99.4%, branches 99.1% and 99.6%
     -
     -
     -
     -
     -
     -
     - 32_bench_phase
   * - Spare-cell base, first layout: spares anchored by unit name (e39b491)
     - routed
     - +11.1 (flow)
     - 0
     - +10.0 (flow, FF)
     -
     - 0
     - 87,623 with 1,054 spares, SLVT 24.2%
     - 33_spare_cells
   * - Stepping attempts 1 and 2 on that base: mapping by placed neighbours, then by ideal places
     - routed, sign-off slack at 625 ps on attempt 2's layout
     - -343 (estimate), -338.1 (flow), -339.6 (sign-off)
     - -0.386 ns
     - +6.7 (flow, FF)
     -
     - 0
     - 0 cells moved or resized, 22 spares renamed
     - 34_stepping
   * - Spare-cell base with the sites on the patch's cones (188f9de)
     - routed, sign-off slack at 625 ps
     - +17.9 (sign-off)
     - 0
     - +9.2 (FF)
     -
     - 0
     - 83,542 with 1,091 spares, SLVT 22.4%
     - 33_spare_cells
   * - Stepping attempts 3 and 4 on that base: ideal places, then the setup search
     - routed, sign-off slack and frozen at 625 ps on attempt 4
     - -6.1 (flow), +5.1 (flow), +17.9 (sign-off)
     - 0
     - +9.7, +9.9 (flow, FF), +9.2 (sign-off FF)
     -
     - 0
     - 0 moved, 0 resized, 22 renamed; 409 nets rerouted
     - 34_stepping
   * - All-layer change on the same base (make eco)
     - routed
     - +5.2 (flow)
     - 0
     - +6.0 (flow, FF)
     -
     - 0
     - 161 added, 39 removed, 33 resized, 14 moved
     - 34_stepping
   * - Release 1.3 run: make signoff SIGNOFF_ARGS=--record on a clean clone of 6a1482a
     - sign-off, SIGNOFF PASS in all four configurations; own checks pass but eco-scan-sim (tracer fault, fixed in e36617a and passed on the same build); exit 2
     - +106.9 and +17.9 (base), +106.9 and +17.9 (stepping)
     - 0
     - +9.2, +9.2 (FF)
     -
     - 0
     - 83,542 with 1,091 spares, SLVT 22.4%; 218.2, 237.4, 213.9, 232.3 mW
     - 35_release_1_3
   * - Release 1.3 run: make signoff SIGNOFF_ARGS=--record on a clean clone of 3cb4b6e
     - sign-off, SIGNOFF PASS in all four configurations; every own check passes; exit 0; runs/signoff.csv rewritten unchanged
     - +106.9 and +17.9 (base), +106.9 and +17.9 (stepping)
     - 0
     - +9.2, +9.2 (FF)
     -
     - 0
     - 83,542 with 1,091 spares, SLVT 22.4%; 218.2, 237.4, 213.9, 232.3 mW
     - 35_release_1_3
   * - Transfers test moved into the config run (992320d); sign-off mutants, bench and coverage in all four configurations, gatesim in all four on the finished base and stepping layouts
     - sign-off function checks; mutants 27 of 30 in all four, mutant 20 caught by the config run; control 80% and 85%; gatesim passes
     -
     -
     -
     -
     -
     -
     - 32_bench_phase
   * - Release 1.3 run: make signoff SIGNOFF_ARGS=--record on a clean clone of cc970e2
     - sign-off, SIGNOFF PASS in all four configurations; every own check passes; exit 0; layouts and figures as in the run of 3cb4b6e
     - +106.9 and +17.9 (base), +106.9 and +17.9 (stepping)
     - 0
     - +9.2, +9.2 (FF)
     -
     - 0
     - 83,542 with 1,091 spares, SLVT 22.4%; 218.2, 237.4, 213.9, 232.3 mW
     - 35_release_1_3
   * - North pins grouped: scan west, clocks and resets centred, ring port east at 0.384 um; release 1.3 pins rebuilt beside it
     - routed; sign-off slack, electrical and clocks at 625 ps pass
     - +13.1 (sign-off, 625 ps); flow +10.6 against +14.2
     - 0
     - +9.5 (FF)
     - 100 against 78
     - 0
     - 84,197, 12,379 um2, SLVT 21.7%
     - 36_north_pin_groups
   * - Change route checks (98c245c, 42bfd0d): the stepping with the router held to its first iteration under the old and new code, then both clipped layouts as committed
     - routed; the held route fails with 155 violations and writes nothing; both layouts route with 0 violations and 0 open nets, sign-off routing passes on both and frozen on the stepping
     - +5.1 (stepping), +5.2 (all-layer), flow
     - 0
     - +9.9 (stepping), +6.0 (all-layer), FF, flow
     -
     - 0 (155 held)
     - 83,542 (stepping), 83,664 (all-layer)
     - 37_change_route
   * - Mid-snapshot pause test in the top, clipped and capture unit benches, on the capture RTL of cc970e2 and after its fix (9f5c0a9)
     - RTL simulation; every pause trial fails on cc970e2 and passes after the fix in both revisions, frame 687 cycles and status at most 553.6 ns after the period's last snapshot
     -
     -
     -
     -
     -
     -
     - 38_pause
   * - Base with the capture fix and the north pin groups, tree stage repair of release 1.3
     - routed; sign-off slack at 625 ps
     - +14.1 (sign-off, 625 ps); flow +9.3
     - 0
     - +8.6 (FF)
     -
     - 0
     - 84,449, SLVT 25.3% against 25% allowed
     - 39_release_1_4
   * - Tree stage repair: sizes and buffers first, then threshold swaps on the paths still short (78fbb1f)
     - routed; sign-off slack and power at 625 ps
     - +10.4 (sign-off, 625 ps); flow +5.8
     - 0
     - +9.5 (FF)
     -
     - 0
     - 86,968, SLVT 13.2%; 237.5 mW
     - 39_release_1_4
   * - Stepping on the new base: five spare site layouts and mixes, then the chain move of the setup search (6bf7e9c, c6f3e5f, 23cf792)
     - stepping routed; worst setup at 625 ps on extracted wires
     - -65.5, -142.4, -137.6, -138.5, -138.5, then -63.3
     -
     - +10.0 (FF, flow)
     -
     - 0
     - 86,568 with 1,310 spares, 22 renamed, 150 used
     - 39_release_1_4
   * - Sign-off of 54f14f9: make signoff on the base in the working tree, the two clipped-snapshot runs beside it on an identical build
     - SIGNOFF PASS kinkajou, kinkajou_1600, kinkajou_eco; OPEN kinkajou_eco_1600 (slack, listed)
     - +95.1, +8.7 (base); +37.5, -51.5 (stepping), 714 and 625 ps
     - 0 (base)
     - +8.4 (FF)
     -
     - 0
     - 86,568, SLVT 14.2%; 218.8, 237.9, 214.7, 233.2 mW
     - 39_release_1_4
   * - All-layer change on the delivered base: as CI built it on 483e280, then with the margin on every input that it feeds and the routed hold fix (efda800, d59a214)
     - routed; sign-off frozen, slack and routing under kinkajou_eco_cells_1600: slack fails on 483e280 (hold FF -0.44 ps), all three pass after the fix
     - +8.7 (sign-off, 625 ps)
     - 0
     - -0.4, then +8.4 (FF, sign-off)
     -
     - 0
     - 86,731 after the change route, 86,738 with the 7 routed hold buffers
     - 39_release_1_4
   * - Stepping, attempt 7: the setup search buffers far loads with free spare buffers, then also watches the base paths that the patch loads (d2d45a8)
     - stepping routed; sign-off frozen, slack, electrical and routing under kinkajou_eco_1600
     - -20.6 (flow, first run, base path); -1.8 (flow), +8.7 (sign-off, 625 ps), a base path
     - 0 (sign-off)
     - +8.4 (FF, sign-off)
     -
     - 0
     - 86,568 with 1,310 spares, 22 renamed, 154 used (4 setup buffers)
     - 39_release_1_4
   * - Release 1.4 run: make signoff SIGNOFF_ARGS=--record on a clean clone of d2d45a8
     - SIGNOFF PASS in all four configurations; every own check passes
     - +95.1, +8.7 (base); +95.6, +8.7 (stepping), 714 and 625 ps
     - 0
     - +8.4 (FF)
     -
     - 0
     - 86,568 with 1,310 spares, SLVT 14.2%; 218.8, 237.9, 214.7, 233.2 mW
     - 40_release_1_4_run
