Hand-off views of both revisions
================================

The views were built with ``make views`` on the routed base of commit
d29ab53, and with ``make eco-views`` on a copy of the same database placed
as ``build/kinkajou_eco/``. The clipped-snapshot layout did not exist yet,
so the second run tests the rules and not that revision's figures.

Standalone constraints
----------------------

The delivered SDC was a copy of the committed constraints, which source the
sign-off command's port-budget procedure. A timer without that command
installed cannot read it. Each mode's SDC is now written in a layout session that has both
corners and the views' parasitics loaded. The session reads the committed
constraints, then writes them again with the procedure's result in place of
each call, so every port budget names a register clock pin
(``-reference_pin``) and the file sources nothing.

The first copy left the clocks ideal, because the procedure had set them
propagated as a side effect. Read alone, it gave -5.54 ps of hold at the
fast corner into a capture bank's write data, against the sign-off command's
+7.3. The copy now carries ``set_propagated_clock [all_clocks]`` in place
of the ``source`` line, and the re-read check fails on an ideal clock.

The check reads each mode's SDC in a fresh OpenSTA session (``sta``) with
the views' netlist, the views' SPEF of the corner and the kit's Liberty, and
nothing else. It fails on any use of the procedure, an ideal clock, or an
unconstrained endpoint in ``func`` other than the four reset synchronizers'
first stages, which only a ``set_max_delay`` bounds. It failed on two bad
inputs:

.. code-block:: text

   committed func.sdc in place of the copy
   Error: view_timing.tcl, 13 /tmp/badviews/func.sdc still uses source
   the copy without its set_propagated_clock line
   Error: view_timing.tcl, 26 core_clk is an ideal clock in /tmp/badviews/func.sdc

Worst slack in ps. The sign-off column is ``signoff run signoff/kinkajou.toml
--only slack`` on the same layout (36 of 36 items passed). The column with
sign-off's SPEF reads the delivered SDC with the parasitics that the sign-off
run extracted, which separates the constraints from the extraction.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off
     - Delivered SDC, views' SPEF
     - Delivered SDC, sign-off's SPEF
   * - func, slow, setup
     - +23.29
     - +14.61
     - +23.29
   * - func, slow, hold
     - +18.39
     - +18.13
     - +18.36
   * - func, fast, setup
     - +213.75
     - +213.73
     - +213.03
   * - func, fast, hold
     - +7.32
     - +7.17
     - +7.28
   * - shift, slow, setup
     - +522.99
     - +555.79 (partial)
     - +558.77 (partial)
   * - shift, slow, hold
     - +18.39
     - +18.13
     - +18.36
   * - shift, fast, setup
     - +612.12
     - +631.50 (partial)
     - +632.54 (partial)
   * - shift, fast, hold
     - +7.32
     - +7.17
     - +7.28

With sign-off's parasitics the delivered constraints give sign-off's figures
to within 0.8 ps in ``func``. The remaining 8.7 ps of setup at the slow
corner with the views' SPEF is the extraction. The layout tool's extractor
finds more capacitance than the sign-off command's (2.67 fF against 2.39 fF
on ``clknet_leaf_22_core_clk``, for example), so the views are the more
pessimistic. The kit's technology LEF gives the vias no resistance, and the
views' extraction now puts the platform's via values on the cut layers
first. Without them the slow setup read +17.32.

The ``shift`` setup rows are partial. OpenSTA passes no clock through an ICG
whose test enable is held at 1, so in ``shift`` 26,066 endpoints behind clock
gates are unclocked in the re-read, among them the sign-off command's worst
path (``status_hold[64]`` to ``overrun_sticky``, +522.99). The layout
session that wrote the copy times them and read +521.59 for ``shift`` with
the committed constraints. The hold rows in ``shift`` are the input paths of
the ring port, which no clock gate affects.

The memories' timing views are typical only, so every figure above on a path
that touches a memory is an estimate. None of the worst paths in the table
touches one (the slow setup path with the views' SPEF runs from
``u_twiddle_0.factor[13]`` to ``product_im_re[20]`` in the Y FFT), and no
path from an input or to an output passes through a memory, so the Liberty
port arcs rest on the cells' views alone.

LEF abstract
------------

``scripts/check_lef_pins.py`` compares the LEF with the layout DEF: the
outline, and for every pin its name, direction, use, layer and rectangles
to the database unit, that each signal pin touches the outline, that VDD and
VSS lie on M9 only, and that every layer the DEF routes on has an
obstruction. On the base it passed:

.. code-block:: text

   lef check: pass, 825 signal and 2 supply pins match the DEF, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, SLVTN, SLVTP

Three altered copies of the LEF each failed:

.. code-block:: text

   snap_data[0] moved east by one track
   lef check: pin snap_data[0]: shapes differ, DEF only [('M5', (2304, 0, 2328, 400))], LEF only [('M5', (2352, 0, 2376, 400))]
   VDD moved to M8
   lef check: supply pin VDD: on ['M8'], expected M9
   M7 obstruction removed
   lef check: obstructions: routed layers ['M7'] have none in the LEF

Both revisions
--------------

``make eco-views`` built the same nine files and both checks into
``build/kinkajou_eco/`` from the copy, by the same rules with the build
folder as the pattern. Its figures equal the base's, as they must for a copy.
The ECO revision's own views are unchecked until its layout exists.
