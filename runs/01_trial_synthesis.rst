Trial synthesis and the lane count
==================================

The full RTL of commit 4ccabea was synthesized at the slow corner with
LVT and SLVT cells, registers kept, and the 23 macros as black boxes.

.. code-block:: text

   Note: [FLOW-040] 66312 cells, 13841 of them registers, area 20359.7;
         the clock of 714 ps is missed by 8 ps, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_capture.snap_ready ... to snap_ready
   Chip area for module '\kinkajou': 20359.739967
     of which used for sequential elements: 4036.035447 (19.82%)

The window and FFT unit alone synthesized to 35,568 cells, so the two
FFTs are more than half of the design. The eigen unit is about 12,800
cells and the ring stop about 1,900.

Lane count
----------

The placed count with two lanes reached 81,900 cells after the clock
tree, hold and route repair (see the first route record), against the
plan's 82,000. One lane would roughly halve the FFT and spectral
logic and land near 50,000. LANES therefore stays at 2. At 66,312
synthesized cells the design is well inside the 110,000 that one
sign-off level fits on this machine, and inside the size check's
ceiling of 1.5 times the locked 164,000.

What was not checked
--------------------

The synthesis estimate misses the clock by 8 ps on the snap_ready
output path. That path is judged on the placed design with the port
budgets, not on this estimate.
