include = "signoff/kinkajou.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/kinkajou"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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

[[allow]]
what = "unread_input"
names = ["snap_clip"]
reason = "the clip flags are read only by the clipped-snapshot revision"

[power]
workload = "test=workload,seed=1"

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
reason = "held configuration and status words, loaded only while their handshake is idle and captured on the synchronized request"
