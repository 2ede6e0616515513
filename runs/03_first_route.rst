First route to GDS
==================

The clock tree, repair at both corners, global and detailed routing,
the GDS merge and the hand-off views ran on the placement of the first
placement record (commit 4ccabea scripts, started from the existing
placement).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (slow)
     - Hold worst
     - Router violations
     - Cells
     - Utilization
   * - Tree built, before repair
     - +2.5 / 0
     - -64.9
     -
     - 70,918
     - 64%
   * - After tree repair
     - +1.4 / 0
     - +10.0
     -
     - 79,903
     - 66%
   * - Global route, repaired
     - +13.5 / 0
     - +4.2
     -
     - 81,900
     - 67%
   * - Detailed route, extracted
     - +17.0 / 0
     - +7.95
     - 763
     - 81,900
     - 67%

Sign-off's slack check passed all 36 items on this layout (setup +23.9
ps at SS, hold +8.0 ps at FF). Its electrical check failed:

.. code-block:: text

   fail port_buffers: 13 ports meet logic with no buffer or pad between:
        res_ready, ring_in_valid, ring_node_id[0], ring_node_id[1], ...

Cause of the router violations
------------------------------

.. code-block:: text

   [WARNING DRT-9910] 763 violations are left after 5 rounds; this layout does not close.

The 763 violations (363 metal spacing, 192 shorts, 126 end-of-line
keep-out and 58 end-of-line spacing, nearly all on M4) lie at the pin
edges of the SRAMs in the three eastern accumulator channels. The
accumulator macros' pins are all on M4 at the left edge, and in those
channels two M5 supply straps fall inside a 10 um channel, which takes
the vertical exits of pins that face each other.

SRAM clocks
-----------

The SRAM clock pins were taken off the net before the tree and driven
afterwards from the register tree by one buffer each. After routing
they run 39 ps early on average at the slow corner (10 to 68 ps), short
of the 50 ps planned, so hold repair still added 8,896 buffers at the
tree stage. The first attempt, with several SRAMs on one small buffer,
clocked them at 418 ps and cost 10,400 hold buffers and -352 ps of
setup, and was replaced.

Port-register skew was within 7 ps of the mean at both corners.
