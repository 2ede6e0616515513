include = "signoff/kinkajou.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kinkajou/synth.v"
def = "build/kinkajou/final.def"
gds = "build/kinkajou/final.gds"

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
workload = "test=workload"
