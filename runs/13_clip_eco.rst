Clipped-snapshot change on the routed base
==========================================

``make eco`` resynthesized the patched RTL with the base's synthesis
script and patched the signed-off base (layout of commit ea524d8) with
it. The base was later rebuilt with the hold fix after routing (record
of the hold margin after routing); the same stage on that base (commit
5a3fa10) gave the same patch, the same cells added, removed, resized and
moved, and the same rerouted nets, and the figures below hold for both
except where a run is named. The patch script simulates both netlists on the same random register,
port and macro values and finds 416 register, macro and port inputs whose
function changed and 22 new registers. It keeps a base gate where all its
loads want one new function from a gate of the same kind, copies the rest
of the new cones from the resynthesized netlist, and proves every reused
net and every changed endpoint equal to the new netlist with a SAT solver
(1,235 proofs). The layout stage then gave the two ``snap_clip`` inputs,
which the base leaves unread, a port buffer each, placed the new cells
with every unchanged cell locked, hung the new flops on the nearest clock
leaf of their own branch, stitched them into the nearest chain of their
clock, repaired timing within the change and routed incrementally on M2
to M7.

.. code-block:: text

   eco: 416 endpoints change, 22 registers are new, 0 are gone
   eco: 438 changed or new endpoints proved equal, 1235 proofs in all
   eco: port buffer on snap_clip[0]
   eco: port buffer on snap_clip[1]
   eco: hold buffer before u_ring_stop.u_regs.reject_sticky$_DFFE_PP_/SI, slack 9.9 ps
   eco: hold buffer before u_ring_stop.u_status_sender.status_hold_reject$_DFFE_PP_/SI, slack 7.2 ps
   eco: route 1 leaves 0 violations
   eco: cells added 179, removed 31, resized 223, moved 11
   eco: nets rerouted 955

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (22 flops, 2 port buffers, 2 hold buffers, gates and repair)
     - 179 (limit 200)
   * - Cells removed
     - 31
   * - Cells resized (repair)
     - 223
   * - Cells moved
     - 11 (limit 1,000)
   * - Nets rerouted
     - 955
   * - Router violations after the incremental route
     - 0

The new flops took these clock leaves and chains (chains counted from 0):

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock leaf
     - Chain
   * - ``u_capture.beat_clip``
     - ``clknet_leaf_12__016023_`` (capture's gated branch)
     - 10
   * - ``u_capture.clip_count[4:0]``
     - ``clknet_leaf_18_core_clk``
     - 10
   * - ``u_ring_stop.u_cfg_receiver.cfg_threshold[3:0]``
     - ``clknet_leaf_18_core_clk``
     - 11
   * - ``u_ring_stop.u_cfg_sender.cfg_hold_threshold[3:0]``
     - ``clknet_leaf_4_ring_clk``, ``clknet_leaf_5_ring_clk``
     - 16
   * - ``u_ring_stop.u_regs.config_threshold[3:0]``, ``reject_sticky``
     - ``clknet_leaf_1__016010_``, ``clknet_leaf_6__016010_`` (register gate)
     - 16
   * - ``u_ring_stop.u_status_sender.reject_pending``
     - ``clknet_leaf_18_core_clk``
     - 12
   * - ``u_ring_stop.u_status_sender.status_hold_period``
     - ``clknet_leaf_23_core_clk``
     - 14
   * - ``u_ring_stop.u_status_sender.status_hold_reject``
     - ``clknet_leaf_29_core_clk``
     - 15

Chain lengths went from 16 x 841 and 385 to 841 in chains 0 to 9 and 13,
847, 845, 842, 842 and 842 in chains 10, 11, 12, 14 and 15, and 394 in
chain 16. The chain count stays 17, and the scan shift simulation passes
through every chain of the ECO netlist.

Causes and fixes
----------------

Repair. With the stock repair a round added 632 buffers, removed 150 and
resized 3,801 cells, because the layout tool's repair also moves cells and
removes buffers across the whole die. Every cell outside the change (new
cells, cells on edited nets and the logic those nets feed up to the next
registers) is dont_touch while repair runs, and setup repair runs without
cell moves, buffer removal, cloning, remapping or downsizing.

Shared repair buffers. The base's repair had rebuffered the status word's
load enable with inverters, and one buffer often served loads that the
change parts. The patch script passes the wanted function through buffers
and, inverted, through inverters, lets a net follow the majority of its
loads and rewires the rest, and drives a net of more than two loads from
the new logic through one buffer. Without this the first round hung 208
multiplexer selects on one new gate.

Constraints. The SDC binds its held-data exceptions to the cells that
exist when it is read, so the new ``status_hold_period`` and
``status_hold_reject`` flops were timed against the ring clock at a common
period. The stage reads the SDC again after the patch.

Routing. With M1 as a routing layer, the incremental route on the patched
base left 3,571 router markers. On M2 to M7, as the route stage now routes
(router markers record), it closes in one round with none.

First ECO sign-off. The first whole ECO sign-off on this base was stopped
after these failures, each then fixed at its cause:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 58 of 88694 loaded nets have no or partial parasitics (unrouted or open?): _000004_, _000201_, ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: snap_clip[0], snap_clip[1]
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001064 ns (at least 0), u_capture.clip_count[3]$_DFFE_PP_/QN to u_capture.beat_clip$_DFF_P_/SI

The database names a register read from the netlist with its brackets
escaped, and the DEF keeps them so. The new registers had been created with
bare brackets, and the parasitics of 45 of the 58 nets, all on new
registers, could not be matched to their pins. New registers are now named
as the database writes the base's. The ``snap_clip`` ports got port
buffers, as every other input has. The hold repair pads only ends that
miss, and the short stitch between two new flops had lost its few
picoseconds in detailed routing; the new registers' own D and SI inputs
now get a 10 ps margin of their own, which put two buffers in. With these
fixes sign-off's parasitics, electrical and slack checks pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.714 setup_slack_ns=0.035924 hold_slack_ns=0.005787

The project's own checks on the ECO layout:

.. code-block:: text

   make eco-equivalence   equivalent to the patched RTL with scan_en held at 0, no difference
                          (the tool's summary lines are in tools/README.rst, section Equivalence)
   make eco-scan-sim      scan shift: all 17 chains passed
   make eco-check         PASS scan chains: 16 core and 1 ring chain, 13863 of 13863 flops, lengths 394 to 847
                          0 failed

Whole sign-off on the base of b14395e
-------------------------------------

The ``make signoff`` run of commit b14395e rebuilt both revisions from an
empty build folder. The base passed; the clipped-snapshot revision ended
SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
         error run: run test=config,seed=11 of kinkajou_tb does not pass: BENCH FAIL t=13711.500ns
         core_cycle=19204 ring_cycle=1713: k below range: register 1 expected 00ffff04 seen 0fffff04
   FAIL  gatesim      0 of 8 items passed
         fail final/test=base,seed=1: fails from seed2, seed3, ones: BENCH FAIL t=3.880ns core_cycle=5
         ring_cycle=1: unexpected ring word 8bd97e424b198c94
   ERROR mutants      0 of 1 items passed
         error run: with no mutant on, run test=config,seed=11 of kinkajou_tb does not pass on the RTL
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for kinkajou_eco: run once with --record, and commit it

All four are faults of the revision's bench and record, not of its layout.
The base bench also runs on the revision, and its reference model still
read CONFIG[27:24] as reserved; the revision's model now keeps the clip
threshold there, and the two register-rule reads that wrote those bits take
their expected value from the model. The clipped-snapshot bench failed on
any ring word at the output during reset, while the interface holds
``ring_out_valid`` low only from the 4th ``ring_clk`` edge after
``ring_rst_n`` falls (Resets at the ports), so a netlist that starts in a
random state showed one. It now allows the start state in those edges, as
the base bench does. The revision's figures were recorded once with
``--record``.

The mutant run then left one survivor in the change itself,
``status_sender.sv:38``, which drops a rejection that finds the status
handshake busy. Under normal traffic a rejection never meets a busy
handshake. In the sticky run, with a print of the sender's events added to
a copy of the RTL, each transfer was acknowledged 25 to 35 core cycles
after it was sent, and snapshots commit on the 128-cycle grid 123 cycles
after a period's status is sent. A
rejection during a reset of the ring side alone does: the sticky run now
clears REJECT, holds ``ring_rst_n`` low while a rejected snapshot commits,
and requires REJECT within 60 ring cycles after the reset ends. On a copy
of the RTL with that mutant in place the run fails:

.. code-block:: text

   BENCH FAIL t=10027.880ns core_cycle=14045 ring_cycle=1253: a rejection during a ring reset:
   REJECT not set 60 ring cycles after the reset

Five mutants survive. Each is the twin of a base survivor whose reason
stands in the function checks record: 5 (base 5, ``eigen_sqrt.sv:49``),
32 (base 31, ``fft_delay_64.sv:11``), 94 (base 93, ``accumulator.sv:173``),
104 (base 102) and 110 (base 108, both ``eigen_osnr.sv:83``).

Whole sign-off on the current base
----------------------------------

The change was built again on the base with the hold fix after routing
(commit 5a3fa10) and signed off whole with ``--record``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS kinkajou_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.035924 hold_slack_ns=0.008829 power_mw=284.99 synth_cells=66017

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (5a3fa10)
     - Clipped-snapshot revision
   * - Setup, func SS / TT / FF (ps)
     - +35.9 / +181.2 / +224.3
     - +35.9 / +180.7 / +225.4
   * - Hold, func SS / TT / FF (ps)
     - +15.9 / +13.0 / +8.9
     - +16.0 / +13.0 / +8.8
   * - Setup, shift SS (ps)
     - +525.9
     - +265.4
   * - Placed cells, cell area
     - 80,505, 11,905 um2
     - 80,653, 11,924 um2
   * - Power at the workload
     - 286.5 mW
     - 285.0 mW
   * - IR drop VDD / VSS
     - 1.32% / 1.24%
     - 1.32% / 1.24%
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - Router violations
     - 0
     - 0

The worst shift path of the revision runs from the new
``status_hold_period`` flop to the ring registers (``ratio[29]``,
``period_count[24]``), still 265 ps inside the 10 ns shift period. The project's own checks on
that layout (``make eco-check``, ``eco-equivalence``, ``eco-scan-sim``)
passed as above.
