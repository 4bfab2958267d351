include = "signoff/cpr.limits.toml"
design = "design.json"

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
