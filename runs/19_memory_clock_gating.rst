Memory clock gating
===================

The power breakdown of release 1.0 (power breakdown record) gives the 41
memory clock pins 154.5 mW of the workload's 286.5 mW, on the free-running
core clock. Commit 46d355b puts each memory clock pin behind its own
``clock_gate`` inside the memory's wrapper, enabled by the macro's own
``ce``, ``wen`` or ``ren``, with the test enable on ``scan_en``. The
testbench passes unchanged (sign-off ``design`` and ``bench``, 16 of 16
items). The expected saving was 70.3 mW, for the enable duties of the
workload: 0.449 on the accumulators, 0.908 on the FFT delays, 0.112 on the
capture banks and 0.224 on the result memory.

Gate drive
----------

The first layout kept the ICGx1 cell of the wrapper in front of each
memory. Its clock tree put the memories 56 ps behind the registers' mean at
the slow corner (registers 280.1 ps, memories 335.8 ps), where the plan
wants them about 50 ps ahead. One gate drives a memory clock pin of 25 fF:

.. code-block:: text

   1  26.4  237.6  140.7  697.5 v u_accumulator.g_set[0].g_lane[0].g_part[0].u_bank.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

Each larger gate was tried on that pin in the same database (slow corner,
estimated wires):

.. list-table::
   :header-rows: 1

   * - Gate
     - Delay (ps)
     - Slew (ps)
     - Area (um2)
   * - ICGx1_ASAP7_75t_L
     - 140.7
     - 237.6
     - 0.26
   * - ICGx3_ASAP7_75t_L
     - 78.0
     - 86.1
     - 0.29
   * - ICGx5_ASAP7_75t_L
     - 71.5
     - 57.7
     - 0.32
   * - ICGx6p67DC_ASAP7_75t_L
     - 59.9
     - 43.2
     - 0.70
   * - ICGx8DC_ASAP7_75t_L
     - 58.4
     - 37.7
     - 0.70

The delay is mostly the gate's own latch and AND. ICGx8DC is the only LVT
gate under the 50 ps clock slew that the tree is built for, so placement now
sizes every memory gate to it (41 gates, 18 um2 more than ICGx1). The tree
builder takes the memory gates off the net, and the tap aim allows a gate
delay (``memory_gate_delay``).

Memory lead
-----------

.. list-table::
   :header-rows: 1

   * - Gate delay allowed
     - Lead at the slow corner, routed
     - Lead at the fast corner, routed
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Placed cells
   * - release 1.0, no gates
     - 51.7
     - 24.5
     - +31.0
     - +10.0
     - 80,505
   * - 60 ps
     - 76.7
     - 47.0
     - +25.6
     - +10.0
     - 79,941
   * - 35 ps
     - 54.0
     - 33.6
     - +28.2
     - +10.0
     - 79,024

With 60 ps the memories led by 77 ps. On that layout the memory paths had
room to spare (slow corner for setup, fast for hold, on the route stage's
extraction): gate enables +89.1 ps of setup, with the gate's setup time of
92 ps, macro inputs +120.9 ps of setup and +19.3 ps of hold, macro read data
+48.5 ps of hold. Its power check alone (``--only power``) gave 215.4 mW.
The worst setup paths were the spectral products and the FFT twiddle
multiplies, not memory paths. A gate delay of 35 ps restores the plan's lead
of about 50 ps, which the base keeps.

Clipped-snapshot patch
----------------------

On the first gated base the patch of the clipped-snapshot revision missed
the budget of 200 added cells:

.. code-block:: text

   u_ring_stop.u_status_sender.status_hold[175]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  961.23 1288.10 -326.88 (VIOLATED)
   (timing repair: 93 buffers inserted)
   eco: cells added 251, removed 34, resized 239, moved 30
   Error: eco.tcl, 585 eco: over the budget of 200 added and 1000 moved cells

The path ran from the capture's commit decision at (145, 50) um across the
die to the status sender at (222, 106) um, and there into the load enable of
the 200-bit held status word, in one cycle. Release 1.0's patch met it by
resizing from -110 ps, so its margin depended on where the patch cells
landed. The patch now lets a rejection wait one cycle in ``reject_pending``
before it requests a transfer, so the held word's enable starts at
registers. After that change the patched layout needs no setup repair
(+21.4 ps after patching), and the clipped-snapshot bench passes its four
runs:

.. code-block:: text

   eco: patch: 166 cells added (22 flops), 50 removed
   eco: cells added 176, removed 50, resized 134, moved 21

Sign-off
--------

The whole sign-off of both revisions on this layout (built stage by stage
in one folder from the commits up to 577a7d9) passed every check but the
record, whose row still held release 1.0's power:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 215.43, recorded as 286.52 (within 5.73)
   SIGNOFF FAIL kinkajou (not signed off): 28 passed; failed: record
   SIGNOFF PASS kinkajou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both were then run again with ``--record`` to renew runs/signoff.csv. The
project's own checks all passed on the same layouts: check, grid,
equivalence, scan-sim, xprop-sim (0 of 9,068 samples unknown) and
gate-count for the base, eco-bench, eco-check, eco-equivalence and
eco-scan-sim for the clipped-snapshot revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Clipped-snapshot 1.0
     - Clipped-snapshot 1.1
   * - Power at the workload (mW)
     - 286.5
     - 215.4
     - 285.0
     - 211.3
   * - Setup, SS (ps)
     - +35.9
     - +33.9
     - +35.9
     - +37.2
   * - Hold, FF (ps)
     - +8.9
     - +9.3
     - +8.8
     - +6.6
   * - Shift setup, SS (ps)
     - +525.9
     - +524.1
     - +265.4
     - +202.0
   * - Placed cells
     - 80,505
     - 79,024
     - 80,653
     - 79,150
   * - IR drop, VDD
     - 1.32%
     - 1.22%
     - 1.32%
     - 1.19%
   * - Port-register skew, SS (ps)
     - 13.3
     - 26.0
     - 13.3
     - 26.0

The port-register skew doubled within its limit of 35.7 ps. Its worst
register is ``u_accumulator.g_set[0].g_lane[0].read_data[61]`` at 311 ps
against the port registers' mean of 285 ps at SS. The mutant survivors are release 1.0's
six (function checks record), with mutant 31 now on the gated write clock
of the FFT's 64-sample delay (``fft_delay_64.sv:30``); its reason stands,
and the gate count bench fails on it.

Not tried
---------

Wider register clock gating was weighed and left out. Of the 1,233
registers that already have a load enable, the 1,057 whose D changes on
fewer than 5% of their clock pulses take 0.75 mW on their clock pins
(power check of the 60 ps layout). Gating them would mean gates inferred in
synthesis, with new names for the scan, equivalence and clipped-snapshot
patch flows to follow, for at most 0.3% of the total. The 2,333 rarely
loaded registers without an enable (1.6 mW) have none to gate on.
