include = "signoff/cpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cpr/base/1_synth.v"
odb = "build/flow/results/asap7/cpr/base/6_final.odb"
gds = "build/flow/results/asap7/cpr/base/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the scan controls low"

[power]
workload = "test=workload"
