First placement at full size
============================

The first full-size floorplan and placement ran on the RTL as it stood
before the FFT's last edits (65,942 to 67,127 synthesized cells while
the RTL changed). Synthesis, floorplan and placement took under a
minute on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 233.82 x 155.79 um, aspect 1.5009
   * - Placed cells
     - 70,289 plus 6,809 taps and end caps
   * - Utilization
     - 63.9% placed (62% at the floorplan)
   * - Setup at the slow corner, ideal clocks
     - WNS 0, TNS 0, worst slack +33 ps (+27 ps with the sign-off SDC)
   * - Hold, before repair
     - -7.8 ps
   * - SLVT share
     - 20.4 to 23.6% of cells

The 480 endpoints with less than 60 ps of slack were the FFT twiddle
multipliers (321), spectral products (73), eigen squarers (40), the
window ROM into the FFTs (26) and the accumulator adders (16). Placed
timing is therefore within the plan's 5% of the period before routing.

The early sign-off run on the placed DEF passed lock, placement (taps),
constrained, exceptions and sdc in both modes (SIGNOFF PARTIAL).

The floorplan check was seen to fail on two broken inputs: a DEF with
snap_data[5] moved ("FAIL south pin order: place 5 from the west holds
snap_data[6]") and one with the result macro turned to S ("FAIL macro
orientation: 23 macros, 1 turned").

Not checked here: hold repair, the clock tree, both corners.
