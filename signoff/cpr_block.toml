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
# The chip feeds the block from its Pad-layer straps, which cross the column
# east-west, five of each net a slice, and join every M9 strap that they
# cross. The points below are those crossings, written by
# scripts/feed_points.tcl from the floorplan database.
sources.VDD = [["M9", 7.660, 5.649], ["M9", 7.660, 28.243], ["M9", 7.660, 50.837], ["M9", 7.660, 73.432], ["M9", 7.660, 96.026], ["M9", 18.460, 5.649], ["M9", 18.460, 28.243], ["M9", 18.460, 50.837], ["M9", 18.460, 73.432], ["M9", 18.460, 96.026], ["M9", 29.260, 5.649], ["M9", 29.260, 28.243], ["M9", 29.260, 50.837], ["M9", 29.260, 73.432], ["M9", 29.260, 96.026], ["M9", 40.060, 5.649], ["M9", 40.060, 28.243], ["M9", 40.060, 50.837], ["M9", 40.060, 73.432], ["M9", 40.060, 96.026], ["M9", 50.860, 5.649], ["M9", 50.860, 28.243], ["M9", 50.860, 50.837], ["M9", 50.860, 73.432], ["M9", 50.860, 96.026], ["M9", 61.660, 5.649], ["M9", 61.660, 28.243], ["M9", 61.660, 50.837], ["M9", 61.660, 73.432], ["M9", 61.660, 96.026], ["M9", 72.460, 5.649], ["M9", 72.460, 28.243], ["M9", 72.460, 50.837], ["M9", 72.460, 73.432], ["M9", 72.460, 96.026], ["M9", 83.260, 5.649], ["M9", 83.260, 28.243], ["M9", 83.260, 50.837], ["M9", 83.260, 73.432], ["M9", 83.260, 96.026], ["M9", 94.060, 5.649], ["M9", 94.060, 28.243], ["M9", 94.060, 50.837], ["M9", 94.060, 73.432], ["M9", 94.060, 96.026], ["M9", 104.860, 5.649], ["M9", 104.860, 28.243], ["M9", 104.860, 50.837], ["M9", 104.860, 73.432], ["M9", 104.860, 96.026], ["M9", 115.660, 5.649], ["M9", 115.660, 28.243], ["M9", 115.660, 50.837], ["M9", 115.660, 73.432], ["M9", 115.660, 96.026], ["M9", 126.460, 5.649], ["M9", 126.460, 28.243], ["M9", 126.460, 50.837], ["M9", 126.460, 73.432], ["M9", 126.460, 96.026], ["M9", 137.260, 5.649], ["M9", 137.260, 28.243], ["M9", 137.260, 50.837], ["M9", 137.260, 73.432], ["M9", 137.260, 96.026], ["M9", 148.060, 5.649], ["M9", 148.060, 28.243], ["M9", 148.060, 50.837], ["M9", 148.060, 73.432], ["M9", 148.060, 96.026], ["M9", 158.860, 5.649], ["M9", 158.860, 28.243], ["M9", 158.860, 50.837], ["M9", 158.860, 73.432], ["M9", 158.860, 96.026]]
sources.VSS = [["M9", 5.060, 16.946], ["M9", 5.060, 39.540], ["M9", 5.060, 62.135], ["M9", 5.060, 84.729], ["M9", 5.060, 107.323], ["M9", 15.860, 16.946], ["M9", 15.860, 39.540], ["M9", 15.860, 62.135], ["M9", 15.860, 84.729], ["M9", 15.860, 107.323], ["M9", 26.660, 16.946], ["M9", 26.660, 39.540], ["M9", 26.660, 62.135], ["M9", 26.660, 84.729], ["M9", 26.660, 107.323], ["M9", 37.460, 16.946], ["M9", 37.460, 39.540], ["M9", 37.460, 62.135], ["M9", 37.460, 84.729], ["M9", 37.460, 107.323], ["M9", 48.260, 16.946], ["M9", 48.260, 39.540], ["M9", 48.260, 62.135], ["M9", 48.260, 84.729], ["M9", 48.260, 107.323], ["M9", 59.060, 16.946], ["M9", 59.060, 39.540], ["M9", 59.060, 62.135], ["M9", 59.060, 84.729], ["M9", 59.060, 107.323], ["M9", 69.860, 16.946], ["M9", 69.860, 39.540], ["M9", 69.860, 62.135], ["M9", 69.860, 84.729], ["M9", 69.860, 107.323], ["M9", 80.660, 16.946], ["M9", 80.660, 39.540], ["M9", 80.660, 62.135], ["M9", 80.660, 84.729], ["M9", 80.660, 107.323], ["M9", 91.460, 16.946], ["M9", 91.460, 39.540], ["M9", 91.460, 62.135], ["M9", 91.460, 84.729], ["M9", 91.460, 107.323], ["M9", 102.260, 16.946], ["M9", 102.260, 39.540], ["M9", 102.260, 62.135], ["M9", 102.260, 84.729], ["M9", 102.260, 107.323], ["M9", 113.060, 16.946], ["M9", 113.060, 39.540], ["M9", 113.060, 62.135], ["M9", 113.060, 84.729], ["M9", 113.060, 107.323], ["M9", 123.860, 16.946], ["M9", 123.860, 39.540], ["M9", 123.860, 62.135], ["M9", 123.860, 84.729], ["M9", 123.860, 107.323], ["M9", 134.660, 16.946], ["M9", 134.660, 39.540], ["M9", 134.660, 62.135], ["M9", 134.660, 84.729], ["M9", 134.660, 107.323], ["M9", 145.460, 16.946], ["M9", 145.460, 39.540], ["M9", 145.460, 62.135], ["M9", 145.460, 84.729], ["M9", 145.460, 107.323], ["M9", 156.260, 16.946], ["M9", 156.260, 39.540], ["M9", 156.260, 62.135], ["M9", 156.260, 84.729], ["M9", 156.260, 107.323], ["M9", 167.060, 16.946], ["M9", 167.060, 39.540], ["M9", 167.060, 62.135], ["M9", 167.060, 84.729], ["M9", 167.060, 107.323]]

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
