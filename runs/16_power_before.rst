Power at the workload, release 1.0
==================================

This record breaks down the power of release 1.0 at the sign-off workload
and estimates what gating the memory clocks by their enables would save.
The figures come from the power check of the release run of 1.0
(``make signoff`` on commit 7d5587b, runs/15_release.rst), read from that
run's sign-off folder by ``scripts/power_breakdown.py``:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/kinkajou signoff/kinkajou.limits.toml --top 5 --rst tables.rst
   ...
   register clock pin energy 0.629 -0.224 x p(1 - p) fJ a transition, fitted to 2,644 registers whose D changes on fewer than 0.1% of their pulses
   register internal power beyond the clock pin 1.492 fJ a D transition, worst register off by 0.045 uW
   clock gate cost 0.784 + 0.807 x duty uW (internal and leakage), fitted to 14 gates on the core clock
   reconciled with report.json within 0.5 mW

The script reads the instance table, the memory views and the grouping of
clock-tree and register instances from the power check, the activity file
and the simulation log, and the power check's figures in ``report.json``.
Nothing was rerun.

Corner and activity
-------------------

Sign-off's power check analyses the routed database at TT only, with the TT
Liberty of every threshold class, the memory views and the TT SPEF. The
activity of every pin comes from the gate-level simulation of the workload
test (``test=workload,seed=1``) over a window of 9,775.831 ns, which holds
13,691 core clock cycles. The simulation has no cell delays, so glitch
power is left out. From the check's script, its log and the simulation log:

.. code-block:: text

   set ::so::spef ".../parasitics/TT.spef"
   set ::so::annotate ".../activity/activity.tcl"
   PINS 305219                                  (unannotated.txt is empty)
   run workload seed 1 core period 0.714 ns ring phase 7.27 ns
   SIGNOFF clock core_clk 0.714000 13691
   SIGNOFF clock ring_clk 8.000000 1221
   total: 286.5 mW on the run test=workload,seed=1, mode func, corner TT

Breakdown
---------

The parts add up to sign-off's figures exactly. Sign-off's memory power is
the instance table's power of the 23 memories plus the specification's
assumed power of each (72 mW in all). Sign-off counts as the clock tree
every instance whose output carries a clock, and as sequential every
register that is not a memory.

.. list-table:: Breakdown against sign-off, mW
   :header-rows: 1

   * - Part
     - This breakdown
     - Sign-off
     - Difference
   * - Memory clock pins
     - 154.466
     -
     -
   * - Memory, rest of the instance table
     - 3.215
     -
     -
   * - Memory, assumed constant
     - 72.000
     -
     -
   * - Memory
     - 229.681
     - 229.681
     - +0.0000
   * - Register clock pins
     - 14.226
     -
     -
   * - Register, rest
     - 10.420
     -
     -
   * - Registers
     - 24.646
     - 24.646
     - +0.0000
   * - Clock tree
     - 8.450
     - 8.450
     - +0.0000
   * - Combinational
     - 23.746
     - 23.746
     - +0.0000
   * - Internal
     - 188.593
     - 188.593
     - +0.0000
   * - Switching
     - 22.752
     - 22.752
     - +0.0000
   * - Leakage
     - 3.179
     - 3.179
     - +0.0000
   * - Total
     - 286.524
     - 286.524
     - +0.0000

The memory views charge 1.345 pJ on every rising and every falling edge of
a clock pin, whatever the enables do. Every memory clock pin runs on the
free-running core clock (2.80109e9 transitions a second), so each one
costs 3.767 mW, and the 41 clock pins take 154.5 of the 157.7 mW that the
instance table gives the memories. A pin's enabled cycles are its enable's
static probability times the 13,691 cycles of the window, and its idle
cycles are the clocked cycles with the enable low.

.. list-table:: Memory groups, mW
   :header-rows: 1

   * - Group
     - Memories
     - Clock pins
     - Clock pin power
     - Enable duty
     - Assumed
     - Total
     - Saving if gated by enable
     - New gates
     - Gate cost
     - Net saving
   * - accumulator
     - 12
     - 24
     - 90.419
     - 0.449
     - 36.000
     - 128.092
     - 49.844
     - 24
     - 0.0275
     - 49.817
   * - FFT delay
     - 6
     - 12
     - 45.210
     - 0.908
     - 9.000
     - 55.033
     - 4.159
     - 12
     - 0.0182
     - 4.141
   * - capture
     - 4
     - 4
     - 15.070
     - 0.112
     - 24.000
     - 39.657
     - 13.379
     - 4
     - 0.0035
     - 13.376
   * - result
     - 1
     - 1
     - 3.767
     - 0.224
     - 3.000
     - 6.899
     - 2.922
     - 1
     - 0.0010
     - 2.921
   * - all
     - 23
     - 41
     - 154.466
     - 0.545
     - 72.000
     - 229.681
     - 70.305
     - 41
     - 0.0502
     - 70.255

.. list-table:: Memories, mW and cycles in the window
   :header-rows: 1

   * - Instance
     - Cell
     - Clock pins
     - Clock pin power
     - Enabled cycles
     - Idle cycles
     - Rest of table
     - Assumed
     - Total
   * - ``u_accumulator.g_set[0].g_lane[0].g_part[0].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.140
     - 3.000
     - 10.675
   * - ``u_accumulator.g_set[0].g_lane[0].g_part[1].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.148
     - 3.000
     - 10.683
   * - ``u_accumulator.g_set[0].g_lane[0].g_part[2].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.143
     - 3.000
     - 10.678
   * - ``u_accumulator.g_set[0].g_lane[1].g_part[0].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.132
     - 3.000
     - 10.667
   * - ``u_accumulator.g_set[0].g_lane[1].g_part[1].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.135
     - 3.000
     - 10.670
   * - ``u_accumulator.g_set[0].g_lane[1].g_part[2].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.141
     - 3.000
     - 10.675
   * - ``u_accumulator.g_set[1].g_lane[0].g_part[0].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.142
     - 3.000
     - 10.677
   * - ``u_accumulator.g_set[1].g_lane[0].g_part[1].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.146
     - 3.000
     - 10.680
   * - ``u_accumulator.g_set[1].g_lane[0].g_part[2].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.142
     - 3.000
     - 10.677
   * - ``u_accumulator.g_set[1].g_lane[1].g_part[0].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.132
     - 3.000
     - 10.667
   * - ``u_accumulator.g_set[1].g_lane[1].g_part[1].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.135
     - 3.000
     - 10.670
   * - ``u_accumulator.g_set[1].g_lane[1].g_part[2].u_bank``
     - ``fakeregfile_128x64``
     - wclk, rclk
     - 3.767, 3.767
     - 6,144, 6,144
     - 7,548, 7,548
     - 0.139
     - 3.000
     - 10.674
   * - ``u_capture.g_bank[0].u_bank_x``
     - ``fakeram7_64x256``
     - clk
     - 3.767
     - 1,536
     - 12,156
     - 0.147
     - 6.000
     - 9.915
   * - ``u_capture.g_bank[0].u_bank_y``
     - ``fakeram7_64x256``
     - clk
     - 3.767
     - 1,536
     - 12,156
     - 0.145
     - 6.000
     - 9.913
   * - ``u_capture.g_bank[1].u_bank_x``
     - ``fakeram7_64x256``
     - clk
     - 3.767
     - 1,536
     - 12,156
     - 0.146
     - 6.000
     - 9.914
   * - ``u_capture.g_bank[1].u_bank_y``
     - ``fakeram7_64x256``
     - clk
     - 3.767
     - 1,536
     - 12,156
     - 0.148
     - 6.000
     - 9.915
   * - ``u_eigen_osnr.u_result_ram``
     - ``fakeram_256x64``
     - clk
     - 3.767
     - 3,072
     - 10,620
     - 0.132
     - 3.000
     - 6.899
   * - ``u_window_fft.u_fft_x.g_lane[0].u_stage_32.u_delay``
     - ``fakeregfile_32x46``
     - wclk, rclk
     - 3.767, 3.767
     - 12,432, 12,432
     - 1,260, 1,260
     - 0.135
     - 1.500
     - 9.170
   * - ``u_window_fft.u_fft_x.g_lane[1].u_stage_32.u_delay``
     - ``fakeregfile_32x46``
     - wclk, rclk
     - 3.767, 3.767
     - 12,432, 12,432
     - 1,260, 1,260
     - 0.135
     - 1.500
     - 9.170
   * - ``u_window_fft.u_fft_x.u_stage_64.u_delay``
     - ``fakeregfile_64x64``
     - wclk, rclk
     - 3.767, 3.767
     - 12,432, 12,432
     - 1,260, 1,260
     - 0.141
     - 1.500
     - 9.176
   * - ``u_window_fft.u_fft_y.g_lane[0].u_stage_32.u_delay``
     - ``fakeregfile_32x46``
     - wclk, rclk
     - 3.767, 3.767
     - 12,432, 12,432
     - 1,260, 1,260
     - 0.135
     - 1.500
     - 9.170
   * - ``u_window_fft.u_fft_y.g_lane[1].u_stage_32.u_delay``
     - ``fakeregfile_32x46``
     - wclk, rclk
     - 3.767, 3.767
     - 12,432, 12,432
     - 1,260, 1,260
     - 0.136
     - 1.500
     - 9.171
   * - ``u_window_fft.u_fft_y.u_stage_64.u_delay``
     - ``fakeregfile_64x64``
     - wclk, rclk
     - 3.767, 3.767
     - 12,432, 12,432
     - 1,260, 1,260
     - 0.141
     - 1.500
     - 9.176

The clock tree holds 649 buffers and the 15 clock gates of the RTL. No
inverter drives a clock net. A cell's clock is that of its output.

.. list-table:: Clock tree by output clock, mW
   :header-rows: 1

   * - Kind
     - Clock
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - buffer
     - ``core_clk``
     - 95
     - 0.582
     - 1.251
     - 0.000
     - 1.833
   * - buffer
     - gated
     - 543
     - 2.291
     - 4.275
     - 0.002
     - 6.568
   * - buffer
     - ``ring_clk``
     - 11
     - 0.007
     - 0.010
     - 0.000
     - 0.016
   * - clock gate
     - gated
     - 15
     - 0.017
     - 0.016
     - 0.000
     - 0.033

The instance table gives a register's internal power as one figure. The
clock pin's share is estimated from the registers whose D changes on fewer
than 0.1% of their clock pulses, where internal power divided by the CLK
transition rate is nearly all clock energy. The timer weights the cell's
state-dependent clock energy by the static probabilities of the pins, so
that energy is fitted as a line in p(1 - p) of QN, from 0.629 fJ a
transition for a register that holds one value to 0.573 fJ at p = 0.5.
On every register, the internal power left after the clock share
follows D's transition rate at 1.49 fJ a transition, within 0.045 uW, so
the split holds. The power of the clock nets themselves is with the clock tree's
drivers.

.. list-table:: Registers, mW
   :header-rows: 1

   * - Clock
     - Registers
     - Clock pin
     - Rest
     - Total
   * - free-running core_clk
     - 444
     - 0.756
     - 0.054
     - 0.810
   * - gated clock
     - 13,233
     - 13.446
     - 10.347
     - 23.793
   * - free-running ring_clk
     - 164
     - 0.024
     - 0.019
     - 0.043
   * - all
     - 13,841
     - 14.226
     - 10.420
     - 24.646

.. list-table:: Leakage by kind and threshold class, mW
   :header-rows: 1

   * - Kind
     - LVT
     - SLVT
     - RVT
     - macro
     - Total
   * - memory
     - 0.0000
     - 0.0000
     - 0.0000
     - 2.9647
     - 2.9647
   * - clock tree
     - 0.0025
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0025
   * - register
     - 0.0376
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0376
   * - combinational
     - 0.0433
     - 0.1306
     - 0.0000
     - 0.0000
     - 0.1739
   * - all
     - 0.0835
     - 0.1306
     - 0.0000
     - 2.9647
     - 3.1788

The memories' leakage is their views' 128.9 uW each. The block has no RVT
cells.

Clock gating estimates
----------------------

Gating each memory clock pin with its own enable would leave it pulsing
on its enabled cycles only, and save (1 - enable duty) times its clock pin
power. At the workload that is 70.3 mW, a quarter of the block's
286.5 mW. The accumulator banks give 49.8 mW of it, since both their ports
are enabled on 45% of cycles, and the capture banks give 13.4 mW at 11%.
The FFT delay memories are enabled on 91% of cycles and give 4.2 mW.

A gate's cost is taken from the 14 existing gates on the core clock, whose
internal and leakage power fits 0.78 + 0.81 x duty uW. One gate per clock
pin, 41 in all, costs 0.05 mW. Fewer would do where banks share an enable.

Only 444 registers run on the free-running core clock, with 0.76 mW on
their clock pins, since the RTL's gates already cover the other 13,397.
The ring node's status hold register (200 bits, loaded on 0.04% of cycles)
is the one group worth a gate, at 0.34 mW. The next groups are 8 to 16
bits and give about 0.013 mW each.

.. list-table:: Registers on the free-running core_clk whose D changes on at most 1.0% of cycles, mW
   :header-rows: 1

   * - Register group
     - Bits
     - Clock pin
     - Changes a cycle, worst bit
     - Saving less one gate
   * - ``u_ring_stop.u_status_sender.status_hold``
     - 200
     - 0.343
     - 0.0004
     - 0.342
   * - ``u_accumulator.snapshot_count``
     - 16
     - 0.028
     - 0.0070
     - 0.027
   * - ``u_ring_stop.u_cfg_receiver.cfg_lo``
     - 8
     - 0.014
     - 0.0001
     - 0.013
   * - ``u_accumulator.period_lo``
     - 8
     - 0.014
     - 0.0001
     - 0.013
   * - ``u_ring_stop.u_cfg_receiver.cfg_hi``
     - 8
     - 0.014
     - 0.0001
     - 0.013

Checks on bad input
-------------------

The script fails on a missing file, an unparsed line, a memory clock pin
without activity and totals that miss sign-off's by more than 0.5 mW. On
copies of the folder, with the activity file cut at 10 MB, with one
capture bank's clock pin removed from it, with it deleted, and with the
64x256 memories' assumed power raised to 6.5 mW in a copy of the limits
file, it printed these lines and exited 1:

.. code-block:: text

   power breakdown: FAIL .../activity/activity.tcl line 184290: unparsed line 'set "::so::activity(_122437_.B'
   power breakdown: FAIL memory u_capture.g_bank[1].u_bank_y.u_macro has no activity on clock pin clk
   power breakdown: FAIL missing file .../activity/activity.tcl
   power breakdown: FAIL totals do not reconcile within 0.5 mW: power_mw 288.524 mW against sign-off's 286.524; macro_power_mw 231.681 mW against sign-off's 229.681

Not checked
-----------

The memory power rests on abstract views that charge each clock edge
whatever the enables do, and on the specification's assumed constant, so
every memory figure here, and the 70.3 mW saving, is an estimate against
sign-off's model. A real memory may already spend less on a disabled
cycle. The savings leave out the memory clock nets' own load, about 17 uW
a pin at full rate (25 fF at 0.7 V), which would also fall with the
pulses. They are taken at TT on the one workload. A gate in front of a
memory clock pin adds insertion delay that the clock tree must balance,
and no timing of that was run.
