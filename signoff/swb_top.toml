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
gds  = "build/swb_slice/views/swb_slice.gds"
report = "build/signoff/swb_slice/report.json"
lib  = { slow = "build/swb_slice/views/swb_slice_SS.lib", typical = "build/swb_slice/views/swb_slice_TT.lib", fast = "build/swb_slice/views/swb_slice_FF.lib" }

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ch0_addr[0]", "ch0_addr[1]", "ch1_addr[0]", "ch1_addr[1]", "ch2_addr[0]", "ch2_addr[1]", "ch3_addr[0]", "ch3_addr[1]"]
reason = "channel k receives only DRAM lines whose address bits 1 and 0 equal k (interface specification, section 2.3), so these bits are the slice number tied at the top"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the AHB slave takes BUSY as IDLE and SEQ as NONSEQ, so only bit 1 of the transfer type is read"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# AHB-Lite releases hresetn synchronously to hclk, so the bus interface
# takes it raw as a synchronous reset and answers ERROR in the first cycle
# after it rises
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.ahb_hreadyout", "u_ahb_slave.ahb_hresp", "u_ahb_slave.read_phase", "u_ahb_slave.write_phase"]
modes  = ["func"]
reason = "hresetn is released synchronously to hclk by the AHB-Lite fabric, and the bus interface registers take it as a synchronous reset"

# The raw rst_n reaches the slices' rst_n pins only through the test-mode
# select beside each slice
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["slices[0].u_slice.rst_n", "slices[1].u_slice.rst_n", "slices[2].u_slice.rst_n", "slices[3].u_slice.rst_n"]
modes  = ["func"]
reason = "with test_mode at 0 each slice's rst_n comes from the top's two-flop synchronizer beside the slice, ANDed with a register of the core reset; the raw pin passes only in test mode, and the slice's own reset stages are judged in its own sign-off"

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
scheme = "synchroniser"
from   = ["u_reset_control.core_in_reset"]
reason = "core reset state for the AHB side, through a two-flop synchronizer in the hclk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.cmd_op", "u_ahb_slave.cmd_index"]
to     = ["u_cmd_core.core_cmd_op", "u_cmd_core.core_cmd_index"]
reason = "command operation and index are held stable while the command request is open, and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_core.cmd_rdata"]
to     = ["u_ahb_slave.staging"]
reason = "read result is written with the acknowledge and held until the next command, and loaded into the staging words once the synchronized acknowledge is seen"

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

# Bumps at 50 um per rail, VSS offset from VDD by 25 um in both directions,
# as in the project's IR check. Each bump feeds the M9 strap under its
# footprint at three points 6 um apart, less those beyond the strap's end.
[power]
# Feed points below are written by flow/bump_sources.py from the routed DEF
sources.VDD = [
    ["M9", 13.590, 33.640], ["M9", 13.590, 39.640], ["M9", 13.590, 45.640], ["M9", 13.590, 83.640], ["M9", 13.590, 89.640], ["M9", 13.590, 95.640],
    ["M9", 13.590, 133.640], ["M9", 13.590, 139.640], ["M9", 13.590, 145.640], ["M9", 63.630, 33.640], ["M9", 63.630, 39.640], ["M9", 63.630, 45.640],
    ["M9", 63.630, 83.640], ["M9", 63.630, 89.640], ["M9", 63.630, 95.640], ["M9", 63.630, 133.640], ["M9", 63.630, 139.640], ["M9", 63.630, 145.640],
    ["M9", 113.670, 33.640], ["M9", 113.670, 39.640], ["M9", 113.670, 45.640], ["M9", 113.670, 83.640], ["M9", 113.670, 89.640], ["M9", 113.670, 95.640],
    ["M9", 113.670, 133.640], ["M9", 113.670, 139.640], ["M9", 113.670, 145.640], ["M9", 163.710, 33.640], ["M9", 163.710, 39.640], ["M9", 163.710, 45.640],
    ["M9", 163.710, 83.640], ["M9", 163.710, 89.640], ["M9", 163.710, 95.640], ["M9", 163.710, 133.640], ["M9", 163.710, 139.640], ["M9", 163.710, 145.640],
    ["M9", 213.750, 33.640], ["M9", 213.750, 39.640], ["M9", 213.750, 45.640], ["M9", 213.750, 83.640], ["M9", 213.750, 89.640], ["M9", 213.750, 95.640],
    ["M9", 213.750, 133.640], ["M9", 213.750, 139.640], ["M9", 213.750, 145.640], ["M9", 263.790, 33.640], ["M9", 263.790, 39.640], ["M9", 263.790, 45.640],
    ["M9", 263.790, 83.640], ["M9", 263.790, 89.640], ["M9", 263.790, 95.640], ["M9", 263.790, 133.640], ["M9", 263.790, 139.640], ["M9", 263.790, 145.640],
    ["M9", 313.830, 33.640], ["M9", 313.830, 39.640], ["M9", 313.830, 45.640], ["M9", 313.830, 83.640], ["M9", 313.830, 89.640], ["M9", 313.830, 95.640],
    ["M9", 313.830, 133.640], ["M9", 313.830, 139.640], ["M9", 313.830, 145.640], ["M9", 363.870, 33.640], ["M9", 363.870, 39.640], ["M9", 363.870, 45.640],
    ["M9", 363.870, 83.640], ["M9", 363.870, 89.640], ["M9", 363.870, 95.640], ["M9", 363.870, 133.640], ["M9", 363.870, 139.640], ["M9", 363.870, 145.640],
    ["M9", 413.910, 33.640], ["M9", 413.910, 39.640], ["M9", 413.910, 45.640], ["M9", 413.910, 83.640], ["M9", 413.910, 89.640], ["M9", 413.910, 95.640],
    ["M9", 413.910, 133.640], ["M9", 413.910, 139.640], ["M9", 413.910, 145.640], ["M9", 463.950, 33.640], ["M9", 463.950, 39.640], ["M9", 463.950, 45.640],
    ["M9", 463.950, 83.640], ["M9", 463.950, 89.640], ["M9", 463.950, 95.640], ["M9", 463.950, 133.640], ["M9", 463.950, 139.640], ["M9", 463.950, 145.640],
    ["M9", 513.990, 33.640], ["M9", 513.990, 39.640], ["M9", 513.990, 45.640], ["M9", 513.990, 83.640], ["M9", 513.990, 89.640], ["M9", 513.990, 95.640],
    ["M9", 513.990, 133.640], ["M9", 513.990, 139.640], ["M9", 513.990, 145.640], ["M9", 564.030, 33.640], ["M9", 564.030, 39.640], ["M9", 564.030, 45.640],
    ["M9", 564.030, 83.640], ["M9", 564.030, 89.640], ["M9", 564.030, 95.640], ["M9", 564.030, 133.640], ["M9", 564.030, 139.640], ["M9", 564.030, 145.640],
    ["M9", 614.070, 33.640], ["M9", 614.070, 39.640], ["M9", 614.070, 45.640], ["M9", 614.070, 83.640], ["M9", 614.070, 89.640], ["M9", 614.070, 95.640],
    ["M9", 614.070, 133.640], ["M9", 614.070, 139.640], ["M9", 614.070, 145.640], ["M9", 664.110, 33.640], ["M9", 664.110, 39.640], ["M9", 664.110, 45.640],
    ["M9", 664.110, 83.640], ["M9", 664.110, 89.640], ["M9", 664.110, 95.640], ["M9", 664.110, 133.640], ["M9", 664.110, 139.640], ["M9", 664.110, 145.640],
    ["M9", 714.150, 33.640], ["M9", 714.150, 39.640], ["M9", 714.150, 45.640], ["M9", 714.150, 83.640], ["M9", 714.150, 89.640], ["M9", 714.150, 95.640],
    ["M9", 714.150, 133.640], ["M9", 714.150, 139.640], ["M9", 714.150, 145.640],
]
sources.VSS = [
    ["M9", 38.610, 8.640], ["M9", 38.610, 14.640], ["M9", 38.610, 20.640], ["M9", 38.610, 58.640], ["M9", 38.610, 64.640], ["M9", 38.610, 70.640],
    ["M9", 38.610, 108.640], ["M9", 38.610, 114.640], ["M9", 38.610, 120.640], ["M9", 88.650, 8.640], ["M9", 88.650, 14.640], ["M9", 88.650, 20.640],
    ["M9", 88.650, 58.640], ["M9", 88.650, 64.640], ["M9", 88.650, 70.640], ["M9", 88.650, 108.640], ["M9", 88.650, 114.640], ["M9", 88.650, 120.640],
    ["M9", 138.690, 8.640], ["M9", 138.690, 14.640], ["M9", 138.690, 20.640], ["M9", 138.690, 58.640], ["M9", 138.690, 64.640], ["M9", 138.690, 70.640],
    ["M9", 138.690, 108.640], ["M9", 138.690, 114.640], ["M9", 138.690, 120.640], ["M9", 188.730, 8.640], ["M9", 188.730, 14.640], ["M9", 188.730, 20.640],
    ["M9", 188.730, 58.640], ["M9", 188.730, 64.640], ["M9", 188.730, 70.640], ["M9", 188.730, 108.640], ["M9", 188.730, 114.640], ["M9", 188.730, 120.640],
    ["M9", 238.770, 8.640], ["M9", 238.770, 14.640], ["M9", 238.770, 20.640], ["M9", 238.770, 58.640], ["M9", 238.770, 64.640], ["M9", 238.770, 70.640],
    ["M9", 238.770, 108.640], ["M9", 238.770, 114.640], ["M9", 238.770, 120.640], ["M9", 288.810, 8.640], ["M9", 288.810, 14.640], ["M9", 288.810, 20.640],
    ["M9", 288.810, 58.640], ["M9", 288.810, 64.640], ["M9", 288.810, 70.640], ["M9", 288.810, 108.640], ["M9", 288.810, 114.640], ["M9", 288.810, 120.640],
    ["M9", 338.850, 8.640], ["M9", 338.850, 14.640], ["M9", 338.850, 20.640], ["M9", 338.850, 58.640], ["M9", 338.850, 64.640], ["M9", 338.850, 70.640],
    ["M9", 338.850, 108.640], ["M9", 338.850, 114.640], ["M9", 338.850, 120.640], ["M9", 388.890, 8.640], ["M9", 388.890, 14.640], ["M9", 388.890, 20.640],
    ["M9", 388.890, 58.640], ["M9", 388.890, 64.640], ["M9", 388.890, 70.640], ["M9", 388.890, 108.640], ["M9", 388.890, 114.640], ["M9", 388.890, 120.640],
    ["M9", 438.930, 8.640], ["M9", 438.930, 14.640], ["M9", 438.930, 20.640], ["M9", 438.930, 58.640], ["M9", 438.930, 64.640], ["M9", 438.930, 70.640],
    ["M9", 438.930, 108.640], ["M9", 438.930, 114.640], ["M9", 438.930, 120.640], ["M9", 488.970, 8.640], ["M9", 488.970, 14.640], ["M9", 488.970, 20.640],
    ["M9", 488.970, 58.640], ["M9", 488.970, 64.640], ["M9", 488.970, 70.640], ["M9", 488.970, 108.640], ["M9", 488.970, 114.640], ["M9", 488.970, 120.640],
    ["M9", 539.010, 8.640], ["M9", 539.010, 14.640], ["M9", 539.010, 20.640], ["M9", 539.010, 58.640], ["M9", 539.010, 64.640], ["M9", 539.010, 70.640],
    ["M9", 539.010, 108.640], ["M9", 539.010, 114.640], ["M9", 539.010, 120.640], ["M9", 589.050, 8.640], ["M9", 589.050, 14.640], ["M9", 589.050, 20.640],
    ["M9", 589.050, 58.640], ["M9", 589.050, 64.640], ["M9", 589.050, 70.640], ["M9", 589.050, 108.640], ["M9", 589.050, 114.640], ["M9", 589.050, 120.640],
    ["M9", 639.090, 8.640], ["M9", 639.090, 14.640], ["M9", 639.090, 20.640], ["M9", 639.090, 58.640], ["M9", 639.090, 64.640], ["M9", 639.090, 70.640],
    ["M9", 639.090, 108.640], ["M9", 639.090, 114.640], ["M9", 639.090, 120.640], ["M9", 689.130, 8.640], ["M9", 689.130, 14.640], ["M9", 689.130, 20.640],
    ["M9", 689.130, 58.640], ["M9", 689.130, 64.640], ["M9", 689.130, 70.640], ["M9", 689.130, 108.640], ["M9", 689.130, 114.640], ["M9", 689.130, 120.640],
    ["M9", 739.170, 8.640], ["M9", 739.170, 14.640], ["M9", 739.170, 20.640], ["M9", 739.170, 58.640], ["M9", 739.170, 64.640], ["M9", 739.170, 70.640],
    ["M9", 739.170, 108.640], ["M9", 739.170, 114.640], ["M9", 739.170, 120.640],
]
# End of the feed points written by flow/bump_sources.py
