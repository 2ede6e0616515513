Outline at RTL freeze
=====================

Up to here the floorplan sized the core for 62% of the synthesized
cell area plus the macros. Placement adds taps, port buffers and
repair, so the placed utilization came out at 64.0%, above the
specification's 62%. At RTL freeze (commit a87bfbe for the RTL) the
outline was fixed from the measured placed area instead: 10,976 um2 of
cells and taps and 11,174 um2 of macros over 62% gives a core of
35,726 um2, rounded to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sized from synthesis
     - Frozen outline
   * - Die
     - 233.17 x 155.52 um
     - 235.82 x 157.14 um (1.5007)
   * - Core
     - 228.85 x 151.20 um
     - 231.50 x 152.82 um
   * - Placed utilization
     - 64.0%
     - 62.6%
   * - Worst setup / hold slack after the route (flow)
     - +11.0 / +8.9 ps
     - +14.3 / +6.7 ps
   * - Global route overflow (adjusted capacity)
     - 28 edges
     - 30 edges
   * - Router violations
     - 10
     - 2
   * - Cells after routing
     - 79,843
     - 80,654

Both runs used the same RTL and scripts and four threads. The frozen
outline is 235.818 x 157.14 um with the core at 231.498 x 152.82 um,
set in the flow's settings.

The two remaining violations are M1 corner spacing markers in the
standard-cell area (nets _072924_ at 177.64, 128.95 um and _070172_ at
206.15, 97.63 um). They are listed as open.
