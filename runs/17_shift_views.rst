Shift constraints of the hand-off views
=======================================

The view check now fails on every unconstrained endpoint that is not listed
with a reason in ``constraints/unconstrained.txt``, in both modes. It was run
on copies of release 1.0's views of both revisions, taken from the release
build into this build folder, and failed in ``shift`` at both corners:

.. code-block:: text

   view timing: func  slow setup    31.46 ps  hold    16.16 ps  unconstrained 4 (4 listed)
   view timing: func  fast setup   223.70 ps  hold    10.00 ps  unconstrained 4 (4 listed)
   view timing: shift slow setup   553.00 ps  hold    22.61 ps  unconstrained 26066 (0 listed)
   Error: view_timing.tcl, 82 26066 unconstrained endpoints in shift not in constraints/unconstrained.txt, first res_data[0]
   view timing: shift fast setup   630.19 ps  hold    10.21 ps  unconstrained 26066 (0 listed)
   Error: view_timing.tcl, 82 26066 unconstrained endpoints in shift not in constraints/unconstrained.txt, first res_data[0]

The clipped-snapshot revision's copy failed the same way with 26,073.

Cause
-----

The shift constraints hold ``scan_en`` at 1 by case analysis, and the
delivered copy kept that line. OpenSTA passes no rising edge through an
ICGx1_ASAP7_75t_L whose SE or ENA is held at 1, so every register behind a
clock gate had no clock in a standard timer. Their D and SI pins, and the
ports they drive (``res_data``, for example), were unconstrained. The
earlier check only counted them in ``shift``, so it passed. The 1.0 views
also missed sign-off's worst shift path (``status_hold[64]`` to
``overrun_sticky``), which ends on a gated register, and read shift setup
27 ps (base) and 93 ps (clipped-snapshot revision) better than sign-off.

Fix
---

``flow/view_sdc.tcl`` writes the delivered ``shift.sdc`` without the case
analysis on ``scan_en``, with a short comment in its place, and fails if the
committed constraints have no such line. Both inputs of every scan
multiplexer and the clock gates' test enables are then timed at the
100 MHz shift clock. The committed ``constraints/shift.sdc``, which sign-off
reads, is unchanged.

The delivered ``func.sdc`` holds ``scan_en`` at 0, which leaves the clock
gates to their functional enables, and has no such loss. Its four
unconstrained endpoints are the reset synchronizers' first stages. The
timer does time them against the ``set_max_delay`` from the reset pins
(+620.2 ps on ``u_core_reset`` at the slow corner), but its setup check
counts only clock checks. They are the list's only entries. The check also
fails on a listed endpoint that is constrained, on any other finding of the
setup check, and on a list it can't read. It failed on three bad lists:

.. code-block:: text

   one constrained endpoint added
   Error: view_timing.tcl, 85 1 endpoints listed for func in /tmp/h_views_exp/stale.txt are constrained, first u_accumulator.sum_word[226]$_DFF_P_/SI
   a line with an unknown mode
   Error: view_timing.tcl, 37 /tmp/h_views_exp/unparsed.txt: unparsed line: capture u_core_reset.u_sync.stage1$_DFF_P_/D
   no list
   Error: view_timing.tcl, 30 couldn't open "/tmp/h_views_exp/missing.txt": no such file or directory

Both SDC files of each revision were written again by the fixed script from
the copies of release 1.0's routed databases and views' SPEF. ``func.sdc``
came out identical to the delivered one. The check then passed:

.. code-block:: text

   view timing: func  slow setup    31.46 ps  hold    16.16 ps  unconstrained 4 (4 listed)
   view timing: func  fast setup   223.70 ps  hold    10.00 ps  unconstrained 4 (4 listed)
   view timing: shift slow setup   524.89 ps  hold    16.16 ps  unconstrained 0 (0 listed)
   view timing: shift fast setup   612.66 ps  hold    10.00 ps  unconstrained 0 (0 listed)

Results
-------

Worst ``shift`` slack in ps. The sign-off column is release 1.0's sign-off.
The last column reads the new delivered SDC with the parasitics that
sign-off extracted, which separates the constraints from the extraction.

.. list-table::
   :header-rows: 1

   * - Revision, corner, check
     - Sign-off
     - 1.0 views
     - New views
     - New SDC, sign-off's SPEF
   * - base, slow, setup
     - +525.9
     - +553.0
     - +524.9
     - +525.9
   * - base, fast, setup
     - +613.1
     - +630.2
     - +612.7
     - +613.1
   * - base, slow, hold
     - +15.9
     - +22.6
     - +16.2
     - +15.9
   * - base, fast, hold
     - +8.9
     - +10.2
     - +10.0
     - +9.5
   * - base, unconstrained endpoints
     -
     - 26,066
     - 0
     - 0
   * - clipped-snapshot, slow, setup
     - +265.4
     - +358.6
     - +253.6
     - +265.4
   * - clipped-snapshot, fast, setup
     - +468.4
     - +526.9
     - +462.7
     - +468.4
   * - clipped-snapshot, slow, hold
     - +16.0
     - +21.9
     - +16.2
     - +16.0
   * - clipped-snapshot, fast, hold
     - +8.8
     - +10.2
     - +9.4
     - +9.5
   * - clipped-snapshot, unconstrained endpoints
     -
     - 26,073
     - 0
     - 0

With sign-off's parasitics the new shift SDC gives sign-off's setup and
slow-corner hold to 0.1 ps. The worst setup path is sign-off's in the base
(``status_hold[64]`` to ``overrun_sticky``) and ``ratio[29]`` of the ring
registers in the clipped-snapshot revision, both under the 714 ps bound
between the clocks. The views' own extraction finds more wire capacitance,
so their shift setup is now 1.0 ps (base) and 11.8 ps (clipped-snapshot
revision) the more pessimistic. Fast-corner hold reads 0.6 to 1.1 ps better
than sign-off, as in ``func``. The ``scan_en`` tree itself meets setup by
4,551.7 ps and hold by 58.1 ps at the slow corner.

Not run
-------

The release build was only read. Only the two SDC files were written again.
The netlist, SPEF, Liberty, LEF and GDS are the release's, and no whole
``make views`` or ``make signoff`` ran. Release 1.0 still holds the old
``shift.sdc``, so the fixed copies reach a delivery only with the next
``make views`` and ``make eco-views``. The view check times the slow and
fast corners only.
