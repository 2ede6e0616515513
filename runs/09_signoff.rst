First whole sign-off
====================

The whole sign-off ran on the frozen-outline layout (commit d29ab53,
flow run of the frozen outline record) in both modes, with four
threads. The power and IR checks failed to start in that run, because
the configuration named the workload run without its seed. They were
run again with the name corrected, as `--only power,ir`, on the same
layout.

.. code-block:: text

   PASS  size         2 of 2 items passed       the design has 64911 of the 164000 cells planned
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed       compared only with scan_en = 0
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed       1414 of 45318 compare points rest on 20000 random cycles
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed     timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed       power_mw=285.55
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 182.63 % (at most 2.5), 1.28e+03 mV at u_accumulator.g_set[1].g_lane[1].g_part[2].u_bank.u_macro (229.456, 138.192)
         fail drop/VSS: 204.44 % (at most 2.5), 1.43e+03 mV at u_accumulator.g_set[0].g_lane[0].g_part[0].u_bank.u_macro (6.344, 137.808)

Worst slack from the timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +23.3
     - +18.4
     - +169.4
     - +12.7
     - +213.7
     - +7.3
   * - shift
     - +523.0
     - +18.4
     - +580.2
     - +12.7
     - +612.1
     - +7.3

IR drop
-------

The voltages that the IR check wrote, averaged over 20 um squares, show
the whole north band (y above 120 um, the accumulator row and the cells
between its macros) at negative values, which means the solver found it
joined to the M9 pins only through a very resistive path. The rest of
the core lies between 0.51 and 0.68 V of the typical corner's 0.7 V, a
drop of 3 to 27%. The grid check passed, so the nets are in one piece.
The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
that lands on the M5 straps through stacked vias. The M6 and M8 straps
both run east to west, and over the macro rows the core grid's M5
straps give way to the macro grid's. Where the mesh actually meets the
standard-cell straps, and how much via it has there, was not examined
in this run. The grid is to be reworked and judged with the flow's own
analysis before the next sign-off run.

Routing, DRC and record
-----------------------

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M1: 2 ... _070172_ at 206.162 97.638 um, _072924_ at 177.650 128.958 um
   FAIL  drc          3 of 6 items passed
         fail rule/M6.W.2: 33 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
         fail rule/V0.M1.AUX.3: 1 ... at (83.60, 112.72); stock blocks have none
         fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       runs/signoff.csv has no row for kinkajou
   SIGNOFF FAIL kinkajou (not signed off): 24 passed; failed: routing, power, ir, drc, record

The routing markers are the two that the flow reports. Two of the DRC
rules fall on the power grid: the M6 straps are wider than the deck
allows, and the stacked vias from the M5 straps to the M8 mesh have too
little M7 enclosure. They go with the grid rework that the IR drop
needs. The single V0 marker was not examined. The figures are recorded
in runs/signoff.csv once the grid rework has moved them. The whole run
took 91 minutes on four threads.
