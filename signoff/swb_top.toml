# ---------------------------------------------------------------------------
# swb_top.toml    Top sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/swb_top.limits.toml"
design  = "design.json"

[files]
synth = "build/swb_top/synth.v"
def   = "build/swb_top/final.def"
gds   = "build/swb_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/swb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swb_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "swb_slice"
lef  = "build/swb_slice/views/swb_slice.lef"
lib  = { slow = "build/swb_slice/views/swb_slice_SS.lib", typical = "build/swb_slice/views/swb_slice_TT.lib", fast = "build/swb_slice/views/swb_slice_FF.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "in shift both resets are held inactive by the tester and the chains pass the synchronizers as plain flops"

[[crossing]]
scheme = "synchroniser"
from   = ["*cmd_req", "*cmd_ack"]
reason = "command request and acknowledge of the descriptor handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*staging*"]
reason = "staging words are held stable while the command request is open"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bumps at 50 um per rail, VSS offset from VDD by 25 um in both directions.
# Each bump feeds the M9 strap under its footprint at three points 6 um
# apart, less those beyond the strap's end. The columns follow every third M9 strap of the rail (50.04 um).
[power]
sources.VDD = [
    ["M9", 13.59, 24.0], ["M9", 13.59, 30.0], ["M9", 13.59, 36.0], ["M9", 63.63, 24.0], ["M9", 63.63, 30.0], ["M9", 63.63, 36.0], ["M9", 113.67, 24.0], ["M9", 113.67, 30.0], ["M9", 113.67, 36.0], ["M9", 163.71, 24.0], ["M9", 163.71, 30.0], ["M9", 163.71, 36.0], ["M9", 213.75, 24.0], ["M9", 213.75, 30.0], ["M9", 213.75, 36.0], ["M9", 263.79, 24.0], ["M9", 263.79, 30.0], ["M9", 263.79, 36.0], ["M9", 313.83, 24.0], ["M9", 313.83, 30.0], ["M9", 313.83, 36.0], ["M9", 363.87, 24.0], ["M9", 363.87, 30.0], ["M9", 363.87, 36.0], ["M9", 413.91, 24.0], ["M9", 413.91, 30.0], ["M9", 413.91, 36.0], ["M9", 463.95, 24.0], ["M9", 463.95, 30.0], ["M9", 463.95, 36.0], ["M9", 513.99, 24.0], ["M9", 513.99, 30.0], ["M9", 513.99, 36.0], ["M9", 564.03, 24.0], ["M9", 564.03, 30.0], ["M9", 564.03, 36.0], ["M9", 614.07, 24.0], ["M9", 614.07, 30.0], ["M9", 614.07, 36.0], ["M9", 664.11, 24.0], ["M9", 664.11, 30.0], ["M9", 664.11, 36.0], ["M9", 714.15, 24.0], ["M9", 714.15, 30.0], ["M9", 714.15, 36.0], ["M9", 764.19, 24.0], ["M9", 764.19, 30.0], ["M9", 764.19, 36.0], ["M9", 814.23, 24.0], ["M9", 814.23, 30.0], ["M9", 814.23, 36.0],
    ["M9", 13.59, 74.0], ["M9", 13.59, 80.0], ["M9", 13.59, 86.0], ["M9", 63.63, 74.0], ["M9", 63.63, 80.0], ["M9", 63.63, 86.0], ["M9", 113.67, 74.0], ["M9", 113.67, 80.0], ["M9", 113.67, 86.0], ["M9", 163.71, 74.0], ["M9", 163.71, 80.0], ["M9", 163.71, 86.0], ["M9", 213.75, 74.0], ["M9", 213.75, 80.0], ["M9", 213.75, 86.0], ["M9", 263.79, 74.0], ["M9", 263.79, 80.0], ["M9", 263.79, 86.0], ["M9", 313.83, 74.0], ["M9", 313.83, 80.0], ["M9", 313.83, 86.0], ["M9", 363.87, 74.0], ["M9", 363.87, 80.0], ["M9", 363.87, 86.0], ["M9", 413.91, 74.0], ["M9", 413.91, 80.0], ["M9", 413.91, 86.0], ["M9", 463.95, 74.0], ["M9", 463.95, 80.0], ["M9", 463.95, 86.0], ["M9", 513.99, 74.0], ["M9", 513.99, 80.0], ["M9", 513.99, 86.0], ["M9", 564.03, 74.0], ["M9", 564.03, 80.0], ["M9", 564.03, 86.0], ["M9", 614.07, 74.0], ["M9", 614.07, 80.0], ["M9", 614.07, 86.0], ["M9", 664.11, 74.0], ["M9", 664.11, 80.0], ["M9", 664.11, 86.0], ["M9", 714.15, 74.0], ["M9", 714.15, 80.0], ["M9", 714.15, 86.0], ["M9", 764.19, 74.0], ["M9", 764.19, 80.0], ["M9", 764.19, 86.0], ["M9", 814.23, 74.0], ["M9", 814.23, 80.0], ["M9", 814.23, 86.0],
    ["M9", 13.59, 124.0], ["M9", 13.59, 130.0], ["M9", 13.59, 136.0], ["M9", 63.63, 124.0], ["M9", 63.63, 130.0], ["M9", 63.63, 136.0], ["M9", 113.67, 124.0], ["M9", 113.67, 130.0], ["M9", 113.67, 136.0], ["M9", 163.71, 124.0], ["M9", 163.71, 130.0], ["M9", 163.71, 136.0], ["M9", 213.75, 124.0], ["M9", 213.75, 130.0], ["M9", 213.75, 136.0], ["M9", 263.79, 124.0], ["M9", 263.79, 130.0], ["M9", 263.79, 136.0], ["M9", 313.83, 124.0], ["M9", 313.83, 130.0], ["M9", 313.83, 136.0], ["M9", 363.87, 124.0], ["M9", 363.87, 130.0], ["M9", 363.87, 136.0], ["M9", 413.91, 124.0], ["M9", 413.91, 130.0], ["M9", 413.91, 136.0], ["M9", 463.95, 124.0], ["M9", 463.95, 130.0], ["M9", 463.95, 136.0], ["M9", 513.99, 124.0], ["M9", 513.99, 130.0], ["M9", 513.99, 136.0], ["M9", 564.03, 124.0], ["M9", 564.03, 130.0], ["M9", 564.03, 136.0], ["M9", 614.07, 124.0], ["M9", 614.07, 130.0], ["M9", 614.07, 136.0], ["M9", 664.11, 124.0], ["M9", 664.11, 130.0], ["M9", 664.11, 136.0], ["M9", 714.15, 124.0], ["M9", 714.15, 130.0], ["M9", 714.15, 136.0], ["M9", 764.19, 124.0], ["M9", 764.19, 130.0], ["M9", 764.19, 136.0], ["M9", 814.23, 124.0], ["M9", 814.23, 130.0], ["M9", 814.23, 136.0],
    ["M9", 13.59, 174.0], ["M9", 13.59, 180.0], ["M9", 13.59, 186.0], ["M9", 63.63, 174.0], ["M9", 63.63, 180.0], ["M9", 63.63, 186.0], ["M9", 113.67, 174.0], ["M9", 113.67, 180.0], ["M9", 113.67, 186.0], ["M9", 163.71, 174.0], ["M9", 163.71, 180.0], ["M9", 163.71, 186.0], ["M9", 213.75, 174.0], ["M9", 213.75, 180.0], ["M9", 213.75, 186.0], ["M9", 263.79, 174.0], ["M9", 263.79, 180.0], ["M9", 263.79, 186.0], ["M9", 313.83, 174.0], ["M9", 313.83, 180.0], ["M9", 313.83, 186.0], ["M9", 363.87, 174.0], ["M9", 363.87, 180.0], ["M9", 363.87, 186.0], ["M9", 413.91, 174.0], ["M9", 413.91, 180.0], ["M9", 413.91, 186.0], ["M9", 463.95, 174.0], ["M9", 463.95, 180.0], ["M9", 463.95, 186.0], ["M9", 513.99, 174.0], ["M9", 513.99, 180.0], ["M9", 513.99, 186.0], ["M9", 564.03, 174.0], ["M9", 564.03, 180.0], ["M9", 564.03, 186.0], ["M9", 614.07, 174.0], ["M9", 614.07, 180.0], ["M9", 614.07, 186.0], ["M9", 664.11, 174.0], ["M9", 664.11, 180.0], ["M9", 664.11, 186.0], ["M9", 714.15, 174.0], ["M9", 714.15, 180.0], ["M9", 714.15, 186.0], ["M9", 764.19, 174.0], ["M9", 764.19, 180.0], ["M9", 764.19, 186.0], ["M9", 814.23, 174.0], ["M9", 814.23, 180.0], ["M9", 814.23, 186.0],
]
sources.VSS = [
    ["M9", 38.61, 49.0], ["M9", 38.61, 55.0], ["M9", 38.61, 61.0], ["M9", 88.65, 49.0], ["M9", 88.65, 55.0], ["M9", 88.65, 61.0], ["M9", 138.69, 49.0], ["M9", 138.69, 55.0], ["M9", 138.69, 61.0], ["M9", 188.73, 49.0], ["M9", 188.73, 55.0], ["M9", 188.73, 61.0], ["M9", 238.77, 49.0], ["M9", 238.77, 55.0], ["M9", 238.77, 61.0], ["M9", 288.81, 49.0], ["M9", 288.81, 55.0], ["M9", 288.81, 61.0], ["M9", 338.85, 49.0], ["M9", 338.85, 55.0], ["M9", 338.85, 61.0], ["M9", 388.89, 49.0], ["M9", 388.89, 55.0], ["M9", 388.89, 61.0], ["M9", 438.93, 49.0], ["M9", 438.93, 55.0], ["M9", 438.93, 61.0], ["M9", 488.97, 49.0], ["M9", 488.97, 55.0], ["M9", 488.97, 61.0], ["M9", 539.01, 49.0], ["M9", 539.01, 55.0], ["M9", 539.01, 61.0], ["M9", 589.05, 49.0], ["M9", 589.05, 55.0], ["M9", 589.05, 61.0], ["M9", 639.09, 49.0], ["M9", 639.09, 55.0], ["M9", 639.09, 61.0], ["M9", 689.13, 49.0], ["M9", 689.13, 55.0], ["M9", 689.13, 61.0], ["M9", 739.17, 49.0], ["M9", 739.17, 55.0], ["M9", 739.17, 61.0], ["M9", 789.21, 49.0], ["M9", 789.21, 55.0], ["M9", 789.21, 61.0],
    ["M9", 38.61, 99.0], ["M9", 38.61, 105.0], ["M9", 38.61, 111.0], ["M9", 88.65, 99.0], ["M9", 88.65, 105.0], ["M9", 88.65, 111.0], ["M9", 138.69, 99.0], ["M9", 138.69, 105.0], ["M9", 138.69, 111.0], ["M9", 188.73, 99.0], ["M9", 188.73, 105.0], ["M9", 188.73, 111.0], ["M9", 238.77, 99.0], ["M9", 238.77, 105.0], ["M9", 238.77, 111.0], ["M9", 288.81, 99.0], ["M9", 288.81, 105.0], ["M9", 288.81, 111.0], ["M9", 338.85, 99.0], ["M9", 338.85, 105.0], ["M9", 338.85, 111.0], ["M9", 388.89, 99.0], ["M9", 388.89, 105.0], ["M9", 388.89, 111.0], ["M9", 438.93, 99.0], ["M9", 438.93, 105.0], ["M9", 438.93, 111.0], ["M9", 488.97, 99.0], ["M9", 488.97, 105.0], ["M9", 488.97, 111.0], ["M9", 539.01, 99.0], ["M9", 539.01, 105.0], ["M9", 539.01, 111.0], ["M9", 589.05, 99.0], ["M9", 589.05, 105.0], ["M9", 589.05, 111.0], ["M9", 639.09, 99.0], ["M9", 639.09, 105.0], ["M9", 639.09, 111.0], ["M9", 689.13, 99.0], ["M9", 689.13, 105.0], ["M9", 689.13, 111.0], ["M9", 739.17, 99.0], ["M9", 739.17, 105.0], ["M9", 739.17, 111.0], ["M9", 789.21, 99.0], ["M9", 789.21, 105.0], ["M9", 789.21, 111.0],
    ["M9", 38.61, 149.0], ["M9", 38.61, 155.0], ["M9", 38.61, 161.0], ["M9", 88.65, 149.0], ["M9", 88.65, 155.0], ["M9", 88.65, 161.0], ["M9", 138.69, 149.0], ["M9", 138.69, 155.0], ["M9", 138.69, 161.0], ["M9", 188.73, 149.0], ["M9", 188.73, 155.0], ["M9", 188.73, 161.0], ["M9", 238.77, 149.0], ["M9", 238.77, 155.0], ["M9", 238.77, 161.0], ["M9", 288.81, 149.0], ["M9", 288.81, 155.0], ["M9", 288.81, 161.0], ["M9", 338.85, 149.0], ["M9", 338.85, 155.0], ["M9", 338.85, 161.0], ["M9", 388.89, 149.0], ["M9", 388.89, 155.0], ["M9", 388.89, 161.0], ["M9", 438.93, 149.0], ["M9", 438.93, 155.0], ["M9", 438.93, 161.0], ["M9", 488.97, 149.0], ["M9", 488.97, 155.0], ["M9", 488.97, 161.0], ["M9", 539.01, 149.0], ["M9", 539.01, 155.0], ["M9", 539.01, 161.0], ["M9", 589.05, 149.0], ["M9", 589.05, 155.0], ["M9", 589.05, 161.0], ["M9", 639.09, 149.0], ["M9", 639.09, 155.0], ["M9", 639.09, 161.0], ["M9", 689.13, 149.0], ["M9", 689.13, 155.0], ["M9", 689.13, 161.0], ["M9", 739.17, 149.0], ["M9", 739.17, 155.0], ["M9", 739.17, 161.0], ["M9", 789.21, 149.0], ["M9", 789.21, 155.0], ["M9", 789.21, 161.0],
    ["M9", 38.61, 199.0], ["M9", 38.61, 205.0], ["M9", 88.65, 199.0], ["M9", 88.65, 205.0], ["M9", 138.69, 199.0], ["M9", 138.69, 205.0], ["M9", 188.73, 199.0], ["M9", 188.73, 205.0], ["M9", 238.77, 199.0], ["M9", 238.77, 205.0], ["M9", 288.81, 199.0], ["M9", 288.81, 205.0], ["M9", 338.85, 199.0], ["M9", 338.85, 205.0], ["M9", 388.89, 199.0], ["M9", 388.89, 205.0], ["M9", 438.93, 199.0], ["M9", 438.93, 205.0], ["M9", 488.97, 199.0], ["M9", 488.97, 205.0], ["M9", 539.01, 199.0], ["M9", 539.01, 205.0], ["M9", 589.05, 199.0], ["M9", 589.05, 205.0], ["M9", 639.09, 199.0], ["M9", 639.09, 205.0], ["M9", 689.13, 199.0], ["M9", 689.13, 205.0], ["M9", 739.17, 199.0], ["M9", 739.17, 205.0], ["M9", 789.21, 199.0], ["M9", 789.21, 205.0],
]
