include = "signoff/cpr.limits.toml"
design = "design.json"
# 75,000 cells take several times the default time-outs
patience = 3

[vars]
results = "build/flow/results/asap7/cpr/base"
odb = "6_final.odb"

[files]
synth = "$results/1_synth.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

# port budgets beyond the locked functional ones
# Scan outputs are observed only in shift mode, so in func they carry a
# small output delay of 100 ps. In shift every port keeps its functional budget, and the
# scan ports have 3 ns on either side of the 10 ns shift clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "dm_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the scan controls low"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
# The chip mesh joins the M9 straps where they meet the block's north and
# south edges, so each strap is fed at both ends and nowhere else.
sources.VDD = [["M9", 7.68, 1.5], ["M9", 7.68, 111.3], ["M9", 29.28, 1.5], ["M9", 29.28, 111.3], ["M9", 50.88, 1.5], ["M9", 50.88, 111.3], ["M9", 72.48, 1.5], ["M9", 72.48, 111.3], ["M9", 94.08, 1.5], ["M9", 94.08, 111.3], ["M9", 115.68, 1.5], ["M9", 115.68, 111.3], ["M9", 137.28, 1.5], ["M9", 137.28, 111.3], ["M9", 158.88, 1.5], ["M9", 158.88, 111.3]]
sources.VSS = [["M9", 5.08, 1.5], ["M9", 5.08, 111.3], ["M9", 26.68, 1.5], ["M9", 26.68, 111.3], ["M9", 48.28, 1.5], ["M9", 48.28, 111.3], ["M9", 69.88, 1.5], ["M9", 69.88, 111.3], ["M9", 91.48, 1.5], ["M9", 91.48, 111.3], ["M9", 113.08, 1.5], ["M9", 113.08, 111.3], ["M9", 134.68, 1.5], ["M9", 134.68, 111.3], ["M9", 156.28, 1.5], ["M9", 156.28, 111.3]]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.commit_request", "u_cfg_xfer.status_request"]
reason = "ring-side requests of the commit and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.commit_acknowledge", "u_cfg_xfer.status_acknowledge", "u_rst_sync.stage2"]
reason = "compute-side acknowledges and the compute reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring.gen_weight*", "u_ring.shadow_window", "u_ring.shadow_slice"]
reason = "the shadow set is held while the commit request is high and is loaded only on the edge after the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.snapshot_causal", "u_cfg_xfer.snapshot_smooth", "u_cfg_xfer.snapshot_active_default"]
reason = "the snapshot is held while the status acknowledge is high and is copied only when the synchronised acknowledge is high"
