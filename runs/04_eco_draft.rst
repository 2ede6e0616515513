Clipped-snapshot change, first synthesis
========================================

The patch eco/clip_reject.patch was applied to a copy of the RTL of
commit 4ccabea and synthesized with the same script as the base.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
   * - Base
     - 66,312
     - 13,841
   * - With the change
     - 66,683
     - 13,863

The change adds 22 registers (6 in capture: the clipped-beat count and
the registered clip flag, 16 in the ring stop: the threshold in the
configuration register, its held copy and its core copy, the rejection
sticky bit and the transfer flags). The whole-design difference of
371 cells is larger than the change itself, because a fresh synthesis
maps unchanged logic differently: an earlier pair of runs on the RTL
before the FFT's last edits gave a difference of 171 cells. The count
that the requirements limit (at most 200 cells added) is the one of the
layout change on the routed base, which adds only the changed cones.
