Router violations at the accumulator pin edges
==============================================

The first route left 763 violations at the pin edges of the SRAMs in
the eastern accumulator channels (see the first route record). The
first guess, two M5 straps in each 10 um channel, did not hold: all
six accumulator channels have such straps and four of them routed
clean. In the channel at x = 223 um the west macro's pins were clean
and the east macro's failed, with the same straps, cells and nets on
both sides.

Cause
-----

The fakeregfile_128x64 pins are 24 nm squares on M4, and the macro's
own M4 supply rails stop 48 nm behind the pin edge, one spacing away.
Placement snapped the macros only in y. Where an M5 track fell 4 to 8
nm inside a pin, the access via's M4 end came within 13 to 21 nm of the
rail, under the 24 nm spacing and the 25 nm end-of-line keep-out. The
violations sat at x = 182.771 to 182.792 um, between the pin and the
rail, with the access vias at 182.748 (pin edge 182.744). The older
clock-tree database rerouted with the grid rebuilt left 750 violations
at the same edges, and none at pin edges once the macros were snapped.

Fix
---

Each macro is now moved by less than one track so that its pin edge
lies on an M5 track, found by query. Flush macros move inward by under
one site. Ports also get buffers after scan stitching (608 inputs and
213 outputs), which sign-off's electrical check had failed:

.. code-block:: text

   fail port_buffers: 13 ports meet logic with no buffer or pad between

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations
     - 763
     - 3
   * - Setup at the slow corner (flow)
     - +17.0 ps
     - +17.4 ps
   * - Hold (flow, both corners)
     - +8.0 ps
     - +7.5 ps
   * - Cells
     - 81,900
     - 82,050
   * - SLVT share
     - 19.5%
     - 18.1%

On the layout after the fix, sign-off's checks gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 599 s
   PASS  slack        36 of 36 items passed, 602 s
   FAIL  routing      4 of 8 items passed, 900 s
         fail rules/Lef58CutSpacingTable/V4: 1 ... at 101.484 122.244 um
         fail rules/Lef58CutSpacingTable/V6: 1 ... at 101.712 122.992 um
         fail rules/Short/M5: 1 ... at 101.484 122.704 um
   figures: setup_slack_ns=0.02293 hold_slack_ns=0.005317

The last three sit at the bottom pins of one accumulator macro under an
M6 VSS strap. Cutting the M6 straps at every accumulator pin edge and
feeding those macros from the M8 mesh through M5 left 2 violations at
other places, removed most M6 over the accumulator row (IR drop not
checked) and raised SLVT to 23.4%, so it was not adopted.
