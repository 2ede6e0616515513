include = "signoff/kinkajou.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
build = "build/kinkajou_eco"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[frozen]
start = "build/kinkajou/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_capture.beat_clip*", "u_capture.clip_count*", "u_ring_stop.u_cfg_receiver.cfg_threshold*",
  "u_ring_stop.u_cfg_sender.cfg_hold_threshold*", "u_ring_stop.u_regs.config_threshold*",
  "u_ring_stop.u_regs.reject_sticky*", "u_ring_stop.u_status_sender.reject_pending*",
  "u_ring_stop.u_status_sender.status_hold_reject*", "u_ring_stop.u_status_sender.status_hold_period*",
  "spare_clip_count_flop_288", "spare_clip_count_flop_300", "spare_ring_stop_flop_535", "spare_ring_stop_flop_536",
  "spare_ring_stop_flop_539", "spare_ring_stop_flop_540", "spare_ring_stop_flop_541", "spare_ring_stop_flop_545",
  "spare_ring_stop_flop_546", "spare_ring_stop_flop_547", "spare_ring_stop_flop_548", "spare_ring_stop_flop_549",
  "spare_ring_stop_flop_550", "spare_ring_stop_flop_553", "spare_ring_stop_flop_555", "spare_ring_stop_flop_556",
  "spare_ring_stop_flop_558", "spare_scatter_flop_723", "spare_scatter_flop_738", "spare_scatter_flop_828",
  "spare_scatter_flop_843", "spare_scatter_flop_993"]
reason = "each register that the clipped-snapshot change adds is a spare scan flip-flop of the base, already on a leaf of its clock branch and in a chain, which takes the register's name so that the constraints, crossings and proofs bind to it. The spares listed are the 22 that the stepping renames, whose old names are gone while the new ones appear with the same cell in the same place on the same clock net. Every other spare stays under the check."

[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted in the layout; the functional mode holds scan_en low"

[[extra_bench]]
top = "kinkajou_tb"
files = ["build/eco_rtl/tb/kinkajou_model.sv", "build/eco_rtl/tb/kinkajou_tb.sv"]
plusargs = ["+test=workload +seed=1", "+test=backpressure +seed=2", "+test=stall +seed=3", "+test=bands +seed=4",
  "+test=exact +seed=5", "+test=reset_core +seed=6", "+test=reset_ring +seed=7", "+test=reset_min +seed=8",
  "+test=reset_transfer +seed=9", "+test=extremes +seed=10", "+test=config +seed=11", "+test=malformed +seed=12"]
timescale = "1ns/1ps"

[power]
workload = "test=base,seed=1"

[[goal]]
figure = "power_mw"
max = 240

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into both clock domains by a two-flop synchronizer and a register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.u_cfg_sender.cfg_req*", "u_ring_stop.u_cfg_receiver.cfg_ack*", "u_ring_stop.u_status_sender.status_req*", "u_ring_stop.u_status_receiver.status_ack*"]
reason = "request and acknowledge of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_cfg_sender.cfg_hold_*", "u_ring_stop.u_status_sender.status_hold*"]
reason = "held configuration and status words, the threshold and the rejection and period flags among them, loaded only while their handshake is idle and captured on the synchronized request"
