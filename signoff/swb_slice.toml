# ---------------------------------------------------------------------------
# swb_slice.toml    Slice sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/swb_slice.limits.toml"
design  = "designs/swb_slice.json"

[files]
synth = "build/swb_slice/synth.v"
def   = "build/swb_slice/final.def"
gds   = "build/swb_slice/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/swb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swb_slice.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets from the top's floorplan
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "ch_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "lane_data*"
modes     = ["func"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = "lane_mask*"
modes     = ["func"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = "lane_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.150]

[[timing.port]]
name      = "gather_resp_*"
modes     = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name      = "channel_write"
modes     = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name      = "wake"
modes     = ["func"]
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = "slice_id*"
modes     = ["func"]
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.185]
output_ns = [0.0, 0.185]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
