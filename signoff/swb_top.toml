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
# rows from the north edge down, as in the project's IR check. Each bump
# feeds every M9 strap of its net under its 16 um pad, at points 4 um apart
# over the pad's length.
[power]
# Feed points below are written by flow/bump_sources.py from the routed DEF
sources.VDD = [
    ["M9", 5.247, 17.600], ["M9", 5.247, 21.600], ["M9", 5.247, 25.600], ["M9", 5.247, 29.600], ["M9", 5.247, 33.600], ["M9", 10.803, 17.600],
    ["M9", 10.803, 21.600], ["M9", 10.803, 25.600], ["M9", 10.803, 29.600], ["M9", 10.803, 33.600], ["M9", 16.359, 17.600], ["M9", 16.359, 21.600],
    ["M9", 16.359, 25.600], ["M9", 16.359, 29.600], ["M9", 16.359, 33.600], ["M9", 5.247, 67.600], ["M9", 5.247, 71.600], ["M9", 5.247, 75.600],
    ["M9", 5.247, 79.600], ["M9", 5.247, 83.600], ["M9", 10.803, 67.600], ["M9", 10.803, 71.600], ["M9", 10.803, 75.600], ["M9", 10.803, 79.600],
    ["M9", 10.803, 83.600], ["M9", 16.359, 67.600], ["M9", 16.359, 71.600], ["M9", 16.359, 75.600], ["M9", 16.359, 79.600], ["M9", 16.359, 83.600],
    ["M9", 5.247, 117.600], ["M9", 5.247, 121.600], ["M9", 5.247, 125.600], ["M9", 5.247, 129.600], ["M9", 5.247, 133.600], ["M9", 10.803, 117.600],
    ["M9", 10.803, 121.600], ["M9", 10.803, 125.600], ["M9", 10.803, 129.600], ["M9", 10.803, 133.600], ["M9", 16.359, 117.600], ["M9", 16.359, 121.600],
    ["M9", 16.359, 125.600], ["M9", 16.359, 129.600], ["M9", 16.359, 133.600], ["M9", 5.247, 167.600], ["M9", 5.247, 171.600], ["M9", 5.247, 175.600],
    ["M9", 5.247, 179.600], ["M9", 10.803, 167.600], ["M9", 10.803, 171.600], ["M9", 10.803, 175.600], ["M9", 10.803, 179.600], ["M9", 16.359, 167.600],
    ["M9", 16.359, 171.600], ["M9", 16.359, 175.600], ["M9", 16.359, 179.600], ["M9", 55.251, 17.600], ["M9", 55.251, 21.600], ["M9", 55.251, 25.600],
    ["M9", 55.251, 29.600], ["M9", 55.251, 33.600], ["M9", 60.807, 17.600], ["M9", 60.807, 21.600], ["M9", 60.807, 25.600], ["M9", 60.807, 29.600],
    ["M9", 60.807, 33.600], ["M9", 66.363, 17.600], ["M9", 66.363, 21.600], ["M9", 66.363, 25.600], ["M9", 66.363, 29.600], ["M9", 66.363, 33.600],
    ["M9", 55.251, 67.600], ["M9", 55.251, 71.600], ["M9", 55.251, 75.600], ["M9", 55.251, 79.600], ["M9", 55.251, 83.600], ["M9", 60.807, 67.600],
    ["M9", 60.807, 71.600], ["M9", 60.807, 75.600], ["M9", 60.807, 79.600], ["M9", 60.807, 83.600], ["M9", 66.363, 67.600], ["M9", 66.363, 71.600],
    ["M9", 66.363, 75.600], ["M9", 66.363, 79.600], ["M9", 66.363, 83.600], ["M9", 55.251, 117.600], ["M9", 55.251, 121.600], ["M9", 55.251, 125.600],
    ["M9", 55.251, 129.600], ["M9", 55.251, 133.600], ["M9", 60.807, 117.600], ["M9", 60.807, 121.600], ["M9", 60.807, 125.600], ["M9", 60.807, 129.600],
    ["M9", 60.807, 133.600], ["M9", 66.363, 117.600], ["M9", 66.363, 121.600], ["M9", 66.363, 125.600], ["M9", 66.363, 129.600], ["M9", 66.363, 133.600],
    ["M9", 55.251, 167.600], ["M9", 55.251, 171.600], ["M9", 55.251, 175.600], ["M9", 55.251, 179.600], ["M9", 60.807, 167.600], ["M9", 60.807, 171.600],
    ["M9", 60.807, 175.600], ["M9", 60.807, 179.600], ["M9", 66.363, 167.600], ["M9", 66.363, 171.600], ["M9", 66.363, 175.600], ["M9", 66.363, 179.600],
    ["M9", 105.255, 17.600], ["M9", 105.255, 21.600], ["M9", 105.255, 25.600], ["M9", 105.255, 29.600], ["M9", 105.255, 33.600], ["M9", 110.811, 17.600],
    ["M9", 110.811, 21.600], ["M9", 110.811, 25.600], ["M9", 110.811, 29.600], ["M9", 110.811, 33.600], ["M9", 116.367, 17.600], ["M9", 116.367, 21.600],
    ["M9", 116.367, 25.600], ["M9", 116.367, 29.600], ["M9", 116.367, 33.600], ["M9", 105.255, 67.600], ["M9", 105.255, 71.600], ["M9", 105.255, 75.600],
    ["M9", 105.255, 79.600], ["M9", 105.255, 83.600], ["M9", 110.811, 67.600], ["M9", 110.811, 71.600], ["M9", 110.811, 75.600], ["M9", 110.811, 79.600],
    ["M9", 110.811, 83.600], ["M9", 116.367, 67.600], ["M9", 116.367, 71.600], ["M9", 116.367, 75.600], ["M9", 116.367, 79.600], ["M9", 116.367, 83.600],
    ["M9", 105.255, 117.600], ["M9", 105.255, 121.600], ["M9", 105.255, 125.600], ["M9", 105.255, 129.600], ["M9", 105.255, 133.600], ["M9", 110.811, 117.600],
    ["M9", 110.811, 121.600], ["M9", 110.811, 125.600], ["M9", 110.811, 129.600], ["M9", 110.811, 133.600], ["M9", 116.367, 117.600], ["M9", 116.367, 121.600],
    ["M9", 116.367, 125.600], ["M9", 116.367, 129.600], ["M9", 116.367, 133.600], ["M9", 105.255, 167.600], ["M9", 105.255, 171.600], ["M9", 105.255, 175.600],
    ["M9", 105.255, 179.600], ["M9", 110.811, 167.600], ["M9", 110.811, 171.600], ["M9", 110.811, 175.600], ["M9", 110.811, 179.600], ["M9", 116.367, 167.600],
    ["M9", 116.367, 171.600], ["M9", 116.367, 175.600], ["M9", 116.367, 179.600], ["M9", 155.259, 17.600], ["M9", 155.259, 21.600], ["M9", 155.259, 25.600],
    ["M9", 155.259, 29.600], ["M9", 155.259, 33.600], ["M9", 160.815, 17.600], ["M9", 160.815, 21.600], ["M9", 160.815, 25.600], ["M9", 160.815, 29.600],
    ["M9", 160.815, 33.600], ["M9", 166.371, 17.600], ["M9", 166.371, 21.600], ["M9", 166.371, 25.600], ["M9", 166.371, 29.600], ["M9", 166.371, 33.600],
    ["M9", 155.259, 67.600], ["M9", 155.259, 71.600], ["M9", 155.259, 75.600], ["M9", 155.259, 79.600], ["M9", 155.259, 83.600], ["M9", 160.815, 67.600],
    ["M9", 160.815, 71.600], ["M9", 160.815, 75.600], ["M9", 160.815, 79.600], ["M9", 160.815, 83.600], ["M9", 166.371, 67.600], ["M9", 166.371, 71.600],
    ["M9", 166.371, 75.600], ["M9", 166.371, 79.600], ["M9", 166.371, 83.600], ["M9", 155.259, 117.600], ["M9", 155.259, 121.600], ["M9", 155.259, 125.600],
    ["M9", 155.259, 129.600], ["M9", 155.259, 133.600], ["M9", 160.815, 117.600], ["M9", 160.815, 121.600], ["M9", 160.815, 125.600], ["M9", 160.815, 129.600],
    ["M9", 160.815, 133.600], ["M9", 166.371, 117.600], ["M9", 166.371, 121.600], ["M9", 166.371, 125.600], ["M9", 166.371, 129.600], ["M9", 166.371, 133.600],
    ["M9", 155.259, 167.600], ["M9", 155.259, 171.600], ["M9", 155.259, 175.600], ["M9", 155.259, 179.600], ["M9", 160.815, 167.600], ["M9", 160.815, 171.600],
    ["M9", 160.815, 175.600], ["M9", 160.815, 179.600], ["M9", 166.371, 167.600], ["M9", 166.371, 171.600], ["M9", 166.371, 175.600], ["M9", 166.371, 179.600],
    ["M9", 205.263, 17.600], ["M9", 205.263, 21.600], ["M9", 205.263, 25.600], ["M9", 205.263, 29.600], ["M9", 205.263, 33.600], ["M9", 210.819, 17.600],
    ["M9", 210.819, 21.600], ["M9", 210.819, 25.600], ["M9", 210.819, 29.600], ["M9", 210.819, 33.600], ["M9", 216.375, 17.600], ["M9", 216.375, 21.600],
    ["M9", 216.375, 25.600], ["M9", 216.375, 29.600], ["M9", 216.375, 33.600], ["M9", 205.263, 67.600], ["M9", 205.263, 71.600], ["M9", 205.263, 75.600],
    ["M9", 205.263, 79.600], ["M9", 205.263, 83.600], ["M9", 210.819, 67.600], ["M9", 210.819, 71.600], ["M9", 210.819, 75.600], ["M9", 210.819, 79.600],
    ["M9", 210.819, 83.600], ["M9", 216.375, 67.600], ["M9", 216.375, 71.600], ["M9", 216.375, 75.600], ["M9", 216.375, 79.600], ["M9", 216.375, 83.600],
    ["M9", 205.263, 117.600], ["M9", 205.263, 121.600], ["M9", 205.263, 125.600], ["M9", 205.263, 129.600], ["M9", 205.263, 133.600], ["M9", 210.819, 117.600],
    ["M9", 210.819, 121.600], ["M9", 210.819, 125.600], ["M9", 210.819, 129.600], ["M9", 210.819, 133.600], ["M9", 216.375, 117.600], ["M9", 216.375, 121.600],
    ["M9", 216.375, 125.600], ["M9", 216.375, 129.600], ["M9", 216.375, 133.600], ["M9", 205.263, 167.600], ["M9", 205.263, 171.600], ["M9", 205.263, 175.600],
    ["M9", 205.263, 179.600], ["M9", 210.819, 167.600], ["M9", 210.819, 171.600], ["M9", 210.819, 175.600], ["M9", 210.819, 179.600], ["M9", 216.375, 167.600],
    ["M9", 216.375, 171.600], ["M9", 216.375, 175.600], ["M9", 216.375, 179.600], ["M9", 255.267, 17.600], ["M9", 255.267, 21.600], ["M9", 255.267, 25.600],
    ["M9", 255.267, 29.600], ["M9", 255.267, 33.600], ["M9", 260.823, 17.600], ["M9", 260.823, 21.600], ["M9", 260.823, 25.600], ["M9", 260.823, 29.600],
    ["M9", 260.823, 33.600], ["M9", 266.379, 17.600], ["M9", 266.379, 21.600], ["M9", 266.379, 25.600], ["M9", 266.379, 29.600], ["M9", 266.379, 33.600],
    ["M9", 255.267, 67.600], ["M9", 255.267, 71.600], ["M9", 255.267, 75.600], ["M9", 255.267, 79.600], ["M9", 255.267, 83.600], ["M9", 260.823, 67.600],
    ["M9", 260.823, 71.600], ["M9", 260.823, 75.600], ["M9", 260.823, 79.600], ["M9", 260.823, 83.600], ["M9", 266.379, 67.600], ["M9", 266.379, 71.600],
    ["M9", 266.379, 75.600], ["M9", 266.379, 79.600], ["M9", 266.379, 83.600], ["M9", 255.267, 117.600], ["M9", 255.267, 121.600], ["M9", 255.267, 125.600],
    ["M9", 255.267, 129.600], ["M9", 255.267, 133.600], ["M9", 260.823, 117.600], ["M9", 260.823, 121.600], ["M9", 260.823, 125.600], ["M9", 260.823, 129.600],
    ["M9", 260.823, 133.600], ["M9", 266.379, 117.600], ["M9", 266.379, 121.600], ["M9", 266.379, 125.600], ["M9", 266.379, 129.600], ["M9", 266.379, 133.600],
    ["M9", 255.267, 167.600], ["M9", 255.267, 171.600], ["M9", 255.267, 175.600], ["M9", 255.267, 179.600], ["M9", 260.823, 167.600], ["M9", 260.823, 171.600],
    ["M9", 260.823, 175.600], ["M9", 260.823, 179.600], ["M9", 266.379, 167.600], ["M9", 266.379, 171.600], ["M9", 266.379, 175.600], ["M9", 266.379, 179.600],
    ["M9", 305.271, 17.600], ["M9", 305.271, 21.600], ["M9", 305.271, 25.600], ["M9", 305.271, 29.600], ["M9", 305.271, 33.600], ["M9", 310.827, 17.600],
    ["M9", 310.827, 21.600], ["M9", 310.827, 25.600], ["M9", 310.827, 29.600], ["M9", 310.827, 33.600], ["M9", 316.383, 17.600], ["M9", 316.383, 21.600],
    ["M9", 316.383, 25.600], ["M9", 316.383, 29.600], ["M9", 316.383, 33.600], ["M9", 305.271, 67.600], ["M9", 305.271, 71.600], ["M9", 305.271, 75.600],
    ["M9", 305.271, 79.600], ["M9", 305.271, 83.600], ["M9", 310.827, 67.600], ["M9", 310.827, 71.600], ["M9", 310.827, 75.600], ["M9", 310.827, 79.600],
    ["M9", 310.827, 83.600], ["M9", 316.383, 67.600], ["M9", 316.383, 71.600], ["M9", 316.383, 75.600], ["M9", 316.383, 79.600], ["M9", 316.383, 83.600],
    ["M9", 305.271, 117.600], ["M9", 305.271, 121.600], ["M9", 305.271, 125.600], ["M9", 305.271, 129.600], ["M9", 305.271, 133.600], ["M9", 310.827, 117.600],
    ["M9", 310.827, 121.600], ["M9", 310.827, 125.600], ["M9", 310.827, 129.600], ["M9", 310.827, 133.600], ["M9", 316.383, 117.600], ["M9", 316.383, 121.600],
    ["M9", 316.383, 125.600], ["M9", 316.383, 129.600], ["M9", 316.383, 133.600], ["M9", 305.271, 167.600], ["M9", 305.271, 171.600], ["M9", 305.271, 175.600],
    ["M9", 305.271, 179.600], ["M9", 310.827, 167.600], ["M9", 310.827, 171.600], ["M9", 310.827, 175.600], ["M9", 310.827, 179.600], ["M9", 316.383, 167.600],
    ["M9", 316.383, 171.600], ["M9", 316.383, 175.600], ["M9", 316.383, 179.600], ["M9", 355.275, 17.600], ["M9", 355.275, 21.600], ["M9", 355.275, 25.600],
    ["M9", 355.275, 29.600], ["M9", 355.275, 33.600], ["M9", 360.831, 17.600], ["M9", 360.831, 21.600], ["M9", 360.831, 25.600], ["M9", 360.831, 29.600],
    ["M9", 360.831, 33.600], ["M9", 366.387, 17.600], ["M9", 366.387, 21.600], ["M9", 366.387, 25.600], ["M9", 366.387, 29.600], ["M9", 366.387, 33.600],
    ["M9", 355.275, 67.600], ["M9", 355.275, 71.600], ["M9", 355.275, 75.600], ["M9", 355.275, 79.600], ["M9", 355.275, 83.600], ["M9", 360.831, 67.600],
    ["M9", 360.831, 71.600], ["M9", 360.831, 75.600], ["M9", 360.831, 79.600], ["M9", 360.831, 83.600], ["M9", 366.387, 67.600], ["M9", 366.387, 71.600],
    ["M9", 366.387, 75.600], ["M9", 366.387, 79.600], ["M9", 366.387, 83.600], ["M9", 355.275, 117.600], ["M9", 355.275, 121.600], ["M9", 355.275, 125.600],
    ["M9", 355.275, 129.600], ["M9", 355.275, 133.600], ["M9", 360.831, 117.600], ["M9", 360.831, 121.600], ["M9", 360.831, 125.600], ["M9", 360.831, 129.600],
    ["M9", 360.831, 133.600], ["M9", 366.387, 117.600], ["M9", 366.387, 121.600], ["M9", 366.387, 125.600], ["M9", 366.387, 129.600], ["M9", 366.387, 133.600],
    ["M9", 355.275, 167.600], ["M9", 355.275, 171.600], ["M9", 355.275, 175.600], ["M9", 355.275, 179.600], ["M9", 360.831, 167.600], ["M9", 360.831, 171.600],
    ["M9", 360.831, 175.600], ["M9", 360.831, 179.600], ["M9", 366.387, 167.600], ["M9", 366.387, 171.600], ["M9", 366.387, 175.600], ["M9", 366.387, 179.600],
    ["M9", 405.279, 17.600], ["M9", 405.279, 21.600], ["M9", 405.279, 25.600], ["M9", 405.279, 29.600], ["M9", 405.279, 33.600], ["M9", 410.835, 17.600],
    ["M9", 410.835, 21.600], ["M9", 410.835, 25.600], ["M9", 410.835, 29.600], ["M9", 410.835, 33.600], ["M9", 416.391, 17.600], ["M9", 416.391, 21.600],
    ["M9", 416.391, 25.600], ["M9", 416.391, 29.600], ["M9", 416.391, 33.600], ["M9", 405.279, 67.600], ["M9", 405.279, 71.600], ["M9", 405.279, 75.600],
    ["M9", 405.279, 79.600], ["M9", 405.279, 83.600], ["M9", 410.835, 67.600], ["M9", 410.835, 71.600], ["M9", 410.835, 75.600], ["M9", 410.835, 79.600],
    ["M9", 410.835, 83.600], ["M9", 416.391, 67.600], ["M9", 416.391, 71.600], ["M9", 416.391, 75.600], ["M9", 416.391, 79.600], ["M9", 416.391, 83.600],
    ["M9", 405.279, 117.600], ["M9", 405.279, 121.600], ["M9", 405.279, 125.600], ["M9", 405.279, 129.600], ["M9", 405.279, 133.600], ["M9", 410.835, 117.600],
    ["M9", 410.835, 121.600], ["M9", 410.835, 125.600], ["M9", 410.835, 129.600], ["M9", 410.835, 133.600], ["M9", 416.391, 117.600], ["M9", 416.391, 121.600],
    ["M9", 416.391, 125.600], ["M9", 416.391, 129.600], ["M9", 416.391, 133.600], ["M9", 405.279, 167.600], ["M9", 405.279, 171.600], ["M9", 405.279, 175.600],
    ["M9", 405.279, 179.600], ["M9", 410.835, 167.600], ["M9", 410.835, 171.600], ["M9", 410.835, 175.600], ["M9", 410.835, 179.600], ["M9", 416.391, 167.600],
    ["M9", 416.391, 171.600], ["M9", 416.391, 175.600], ["M9", 416.391, 179.600], ["M9", 455.283, 17.600], ["M9", 455.283, 21.600], ["M9", 455.283, 25.600],
    ["M9", 455.283, 29.600], ["M9", 455.283, 33.600], ["M9", 460.839, 17.600], ["M9", 460.839, 21.600], ["M9", 460.839, 25.600], ["M9", 460.839, 29.600],
    ["M9", 460.839, 33.600], ["M9", 466.395, 17.600], ["M9", 466.395, 21.600], ["M9", 466.395, 25.600], ["M9", 466.395, 29.600], ["M9", 466.395, 33.600],
    ["M9", 455.283, 67.600], ["M9", 455.283, 71.600], ["M9", 455.283, 75.600], ["M9", 455.283, 79.600], ["M9", 455.283, 83.600], ["M9", 460.839, 67.600],
    ["M9", 460.839, 71.600], ["M9", 460.839, 75.600], ["M9", 460.839, 79.600], ["M9", 460.839, 83.600], ["M9", 466.395, 67.600], ["M9", 466.395, 71.600],
    ["M9", 466.395, 75.600], ["M9", 466.395, 79.600], ["M9", 466.395, 83.600], ["M9", 455.283, 117.600], ["M9", 455.283, 121.600], ["M9", 455.283, 125.600],
    ["M9", 455.283, 129.600], ["M9", 455.283, 133.600], ["M9", 460.839, 117.600], ["M9", 460.839, 121.600], ["M9", 460.839, 125.600], ["M9", 460.839, 129.600],
    ["M9", 460.839, 133.600], ["M9", 466.395, 117.600], ["M9", 466.395, 121.600], ["M9", 466.395, 125.600], ["M9", 466.395, 129.600], ["M9", 466.395, 133.600],
    ["M9", 455.283, 167.600], ["M9", 455.283, 171.600], ["M9", 455.283, 175.600], ["M9", 455.283, 179.600], ["M9", 460.839, 167.600], ["M9", 460.839, 171.600],
    ["M9", 460.839, 175.600], ["M9", 460.839, 179.600], ["M9", 466.395, 167.600], ["M9", 466.395, 171.600], ["M9", 466.395, 175.600], ["M9", 466.395, 179.600],
    ["M9", 505.287, 17.600], ["M9", 505.287, 21.600], ["M9", 505.287, 25.600], ["M9", 505.287, 29.600], ["M9", 505.287, 33.600], ["M9", 510.843, 17.600],
    ["M9", 510.843, 21.600], ["M9", 510.843, 25.600], ["M9", 510.843, 29.600], ["M9", 510.843, 33.600], ["M9", 516.399, 17.600], ["M9", 516.399, 21.600],
    ["M9", 516.399, 25.600], ["M9", 516.399, 29.600], ["M9", 516.399, 33.600], ["M9", 505.287, 67.600], ["M9", 505.287, 71.600], ["M9", 505.287, 75.600],
    ["M9", 505.287, 79.600], ["M9", 505.287, 83.600], ["M9", 510.843, 67.600], ["M9", 510.843, 71.600], ["M9", 510.843, 75.600], ["M9", 510.843, 79.600],
    ["M9", 510.843, 83.600], ["M9", 516.399, 67.600], ["M9", 516.399, 71.600], ["M9", 516.399, 75.600], ["M9", 516.399, 79.600], ["M9", 516.399, 83.600],
    ["M9", 505.287, 117.600], ["M9", 505.287, 121.600], ["M9", 505.287, 125.600], ["M9", 505.287, 129.600], ["M9", 505.287, 133.600], ["M9", 510.843, 117.600],
    ["M9", 510.843, 121.600], ["M9", 510.843, 125.600], ["M9", 510.843, 129.600], ["M9", 510.843, 133.600], ["M9", 516.399, 117.600], ["M9", 516.399, 121.600],
    ["M9", 516.399, 125.600], ["M9", 516.399, 129.600], ["M9", 516.399, 133.600], ["M9", 505.287, 167.600], ["M9", 505.287, 171.600], ["M9", 505.287, 175.600],
    ["M9", 505.287, 179.600], ["M9", 510.843, 167.600], ["M9", 510.843, 171.600], ["M9", 510.843, 175.600], ["M9", 510.843, 179.600], ["M9", 516.399, 167.600],
    ["M9", 516.399, 171.600], ["M9", 516.399, 175.600], ["M9", 516.399, 179.600], ["M9", 555.291, 17.600], ["M9", 555.291, 21.600], ["M9", 555.291, 25.600],
    ["M9", 555.291, 29.600], ["M9", 555.291, 33.600], ["M9", 560.847, 17.600], ["M9", 560.847, 21.600], ["M9", 560.847, 25.600], ["M9", 560.847, 29.600],
    ["M9", 560.847, 33.600], ["M9", 566.403, 17.600], ["M9", 566.403, 21.600], ["M9", 566.403, 25.600], ["M9", 566.403, 29.600], ["M9", 566.403, 33.600],
    ["M9", 555.291, 67.600], ["M9", 555.291, 71.600], ["M9", 555.291, 75.600], ["M9", 555.291, 79.600], ["M9", 555.291, 83.600], ["M9", 560.847, 67.600],
    ["M9", 560.847, 71.600], ["M9", 560.847, 75.600], ["M9", 560.847, 79.600], ["M9", 560.847, 83.600], ["M9", 566.403, 67.600], ["M9", 566.403, 71.600],
    ["M9", 566.403, 75.600], ["M9", 566.403, 79.600], ["M9", 566.403, 83.600], ["M9", 555.291, 117.600], ["M9", 555.291, 121.600], ["M9", 555.291, 125.600],
    ["M9", 555.291, 129.600], ["M9", 555.291, 133.600], ["M9", 560.847, 117.600], ["M9", 560.847, 121.600], ["M9", 560.847, 125.600], ["M9", 560.847, 129.600],
    ["M9", 560.847, 133.600], ["M9", 566.403, 117.600], ["M9", 566.403, 121.600], ["M9", 566.403, 125.600], ["M9", 566.403, 129.600], ["M9", 566.403, 133.600],
    ["M9", 555.291, 167.600], ["M9", 555.291, 171.600], ["M9", 555.291, 175.600], ["M9", 555.291, 179.600], ["M9", 560.847, 167.600], ["M9", 560.847, 171.600],
    ["M9", 560.847, 175.600], ["M9", 560.847, 179.600], ["M9", 566.403, 167.600], ["M9", 566.403, 171.600], ["M9", 566.403, 175.600], ["M9", 566.403, 179.600],
    ["M9", 605.295, 17.600], ["M9", 605.295, 21.600], ["M9", 605.295, 25.600], ["M9", 605.295, 29.600], ["M9", 605.295, 33.600], ["M9", 610.851, 17.600],
    ["M9", 610.851, 21.600], ["M9", 610.851, 25.600], ["M9", 610.851, 29.600], ["M9", 610.851, 33.600], ["M9", 616.407, 17.600], ["M9", 616.407, 21.600],
    ["M9", 616.407, 25.600], ["M9", 616.407, 29.600], ["M9", 616.407, 33.600], ["M9", 605.295, 67.600], ["M9", 605.295, 71.600], ["M9", 605.295, 75.600],
    ["M9", 605.295, 79.600], ["M9", 605.295, 83.600], ["M9", 610.851, 67.600], ["M9", 610.851, 71.600], ["M9", 610.851, 75.600], ["M9", 610.851, 79.600],
    ["M9", 610.851, 83.600], ["M9", 616.407, 67.600], ["M9", 616.407, 71.600], ["M9", 616.407, 75.600], ["M9", 616.407, 79.600], ["M9", 616.407, 83.600],
    ["M9", 605.295, 117.600], ["M9", 605.295, 121.600], ["M9", 605.295, 125.600], ["M9", 605.295, 129.600], ["M9", 605.295, 133.600], ["M9", 610.851, 117.600],
    ["M9", 610.851, 121.600], ["M9", 610.851, 125.600], ["M9", 610.851, 129.600], ["M9", 610.851, 133.600], ["M9", 616.407, 117.600], ["M9", 616.407, 121.600],
    ["M9", 616.407, 125.600], ["M9", 616.407, 129.600], ["M9", 616.407, 133.600], ["M9", 605.295, 167.600], ["M9", 605.295, 171.600], ["M9", 605.295, 175.600],
    ["M9", 605.295, 179.600], ["M9", 610.851, 167.600], ["M9", 610.851, 171.600], ["M9", 610.851, 175.600], ["M9", 610.851, 179.600], ["M9", 616.407, 167.600],
    ["M9", 616.407, 171.600], ["M9", 616.407, 175.600], ["M9", 616.407, 179.600], ["M9", 655.299, 17.600], ["M9", 655.299, 21.600], ["M9", 655.299, 25.600],
    ["M9", 655.299, 29.600], ["M9", 655.299, 33.600], ["M9", 660.855, 17.600], ["M9", 660.855, 21.600], ["M9", 660.855, 25.600], ["M9", 660.855, 29.600],
    ["M9", 660.855, 33.600], ["M9", 666.411, 17.600], ["M9", 666.411, 21.600], ["M9", 666.411, 25.600], ["M9", 666.411, 29.600], ["M9", 666.411, 33.600],
    ["M9", 655.299, 67.600], ["M9", 655.299, 71.600], ["M9", 655.299, 75.600], ["M9", 655.299, 79.600], ["M9", 655.299, 83.600], ["M9", 660.855, 67.600],
    ["M9", 660.855, 71.600], ["M9", 660.855, 75.600], ["M9", 660.855, 79.600], ["M9", 660.855, 83.600], ["M9", 666.411, 67.600], ["M9", 666.411, 71.600],
    ["M9", 666.411, 75.600], ["M9", 666.411, 79.600], ["M9", 666.411, 83.600], ["M9", 655.299, 117.600], ["M9", 655.299, 121.600], ["M9", 655.299, 125.600],
    ["M9", 655.299, 129.600], ["M9", 655.299, 133.600], ["M9", 660.855, 117.600], ["M9", 660.855, 121.600], ["M9", 660.855, 125.600], ["M9", 660.855, 129.600],
    ["M9", 660.855, 133.600], ["M9", 666.411, 117.600], ["M9", 666.411, 121.600], ["M9", 666.411, 125.600], ["M9", 666.411, 129.600], ["M9", 666.411, 133.600],
    ["M9", 655.299, 167.600], ["M9", 655.299, 171.600], ["M9", 655.299, 175.600], ["M9", 655.299, 179.600], ["M9", 660.855, 167.600], ["M9", 660.855, 171.600],
    ["M9", 660.855, 175.600], ["M9", 660.855, 179.600], ["M9", 666.411, 167.600], ["M9", 666.411, 171.600], ["M9", 666.411, 175.600], ["M9", 666.411, 179.600],
    ["M9", 705.303, 17.600], ["M9", 705.303, 21.600], ["M9", 705.303, 25.600], ["M9", 705.303, 29.600], ["M9", 705.303, 33.600], ["M9", 710.859, 17.600],
    ["M9", 710.859, 21.600], ["M9", 710.859, 25.600], ["M9", 710.859, 29.600], ["M9", 710.859, 33.600], ["M9", 716.415, 17.600], ["M9", 716.415, 21.600],
    ["M9", 716.415, 25.600], ["M9", 716.415, 29.600], ["M9", 716.415, 33.600], ["M9", 705.303, 67.600], ["M9", 705.303, 71.600], ["M9", 705.303, 75.600],
    ["M9", 705.303, 79.600], ["M9", 705.303, 83.600], ["M9", 710.859, 67.600], ["M9", 710.859, 71.600], ["M9", 710.859, 75.600], ["M9", 710.859, 79.600],
    ["M9", 710.859, 83.600], ["M9", 716.415, 67.600], ["M9", 716.415, 71.600], ["M9", 716.415, 75.600], ["M9", 716.415, 79.600], ["M9", 716.415, 83.600],
    ["M9", 705.303, 117.600], ["M9", 705.303, 121.600], ["M9", 705.303, 125.600], ["M9", 705.303, 129.600], ["M9", 705.303, 133.600], ["M9", 710.859, 117.600],
    ["M9", 710.859, 121.600], ["M9", 710.859, 125.600], ["M9", 710.859, 129.600], ["M9", 710.859, 133.600], ["M9", 716.415, 117.600], ["M9", 716.415, 121.600],
    ["M9", 716.415, 125.600], ["M9", 716.415, 129.600], ["M9", 716.415, 133.600], ["M9", 705.303, 167.600], ["M9", 705.303, 171.600], ["M9", 705.303, 175.600],
    ["M9", 705.303, 179.600], ["M9", 710.859, 167.600], ["M9", 710.859, 171.600], ["M9", 710.859, 175.600], ["M9", 710.859, 179.600], ["M9", 716.415, 167.600],
    ["M9", 716.415, 171.600], ["M9", 716.415, 175.600], ["M9", 716.415, 179.600],
]
sources.VSS = [
    ["M9", 30.249, 42.600], ["M9", 30.249, 46.600], ["M9", 30.249, 50.600], ["M9", 30.249, 54.600], ["M9", 30.249, 58.600], ["M9", 35.805, 42.600],
    ["M9", 35.805, 46.600], ["M9", 35.805, 50.600], ["M9", 35.805, 54.600], ["M9", 35.805, 58.600], ["M9", 41.361, 42.600], ["M9", 41.361, 46.600],
    ["M9", 41.361, 50.600], ["M9", 41.361, 54.600], ["M9", 41.361, 58.600], ["M9", 30.249, 92.600], ["M9", 30.249, 96.600], ["M9", 30.249, 100.600],
    ["M9", 30.249, 104.600], ["M9", 30.249, 108.600], ["M9", 35.805, 92.600], ["M9", 35.805, 96.600], ["M9", 35.805, 100.600], ["M9", 35.805, 104.600],
    ["M9", 35.805, 108.600], ["M9", 41.361, 92.600], ["M9", 41.361, 96.600], ["M9", 41.361, 100.600], ["M9", 41.361, 104.600], ["M9", 41.361, 108.600],
    ["M9", 30.249, 142.600], ["M9", 30.249, 146.600], ["M9", 30.249, 150.600], ["M9", 30.249, 154.600], ["M9", 30.249, 158.600], ["M9", 35.805, 142.600],
    ["M9", 35.805, 146.600], ["M9", 35.805, 150.600], ["M9", 35.805, 154.600], ["M9", 35.805, 158.600], ["M9", 41.361, 142.600], ["M9", 41.361, 146.600],
    ["M9", 41.361, 150.600], ["M9", 41.361, 154.600], ["M9", 41.361, 158.600], ["M9", 80.253, 42.600], ["M9", 80.253, 46.600], ["M9", 80.253, 50.600],
    ["M9", 80.253, 54.600], ["M9", 80.253, 58.600], ["M9", 85.809, 42.600], ["M9", 85.809, 46.600], ["M9", 85.809, 50.600], ["M9", 85.809, 54.600],
    ["M9", 85.809, 58.600], ["M9", 91.365, 42.600], ["M9", 91.365, 46.600], ["M9", 91.365, 50.600], ["M9", 91.365, 54.600], ["M9", 91.365, 58.600],
    ["M9", 80.253, 92.600], ["M9", 80.253, 96.600], ["M9", 80.253, 100.600], ["M9", 80.253, 104.600], ["M9", 80.253, 108.600], ["M9", 85.809, 92.600],
    ["M9", 85.809, 96.600], ["M9", 85.809, 100.600], ["M9", 85.809, 104.600], ["M9", 85.809, 108.600], ["M9", 91.365, 92.600], ["M9", 91.365, 96.600],
    ["M9", 91.365, 100.600], ["M9", 91.365, 104.600], ["M9", 91.365, 108.600], ["M9", 80.253, 142.600], ["M9", 80.253, 146.600], ["M9", 80.253, 150.600],
    ["M9", 80.253, 154.600], ["M9", 80.253, 158.600], ["M9", 85.809, 142.600], ["M9", 85.809, 146.600], ["M9", 85.809, 150.600], ["M9", 85.809, 154.600],
    ["M9", 85.809, 158.600], ["M9", 91.365, 142.600], ["M9", 91.365, 146.600], ["M9", 91.365, 150.600], ["M9", 91.365, 154.600], ["M9", 91.365, 158.600],
    ["M9", 130.257, 42.600], ["M9", 130.257, 46.600], ["M9", 130.257, 50.600], ["M9", 130.257, 54.600], ["M9", 130.257, 58.600], ["M9", 135.813, 42.600],
    ["M9", 135.813, 46.600], ["M9", 135.813, 50.600], ["M9", 135.813, 54.600], ["M9", 135.813, 58.600], ["M9", 141.369, 42.600], ["M9", 141.369, 46.600],
    ["M9", 141.369, 50.600], ["M9", 141.369, 54.600], ["M9", 141.369, 58.600], ["M9", 130.257, 92.600], ["M9", 130.257, 96.600], ["M9", 130.257, 100.600],
    ["M9", 130.257, 104.600], ["M9", 130.257, 108.600], ["M9", 135.813, 92.600], ["M9", 135.813, 96.600], ["M9", 135.813, 100.600], ["M9", 135.813, 104.600],
    ["M9", 135.813, 108.600], ["M9", 141.369, 92.600], ["M9", 141.369, 96.600], ["M9", 141.369, 100.600], ["M9", 141.369, 104.600], ["M9", 141.369, 108.600],
    ["M9", 130.257, 142.600], ["M9", 130.257, 146.600], ["M9", 130.257, 150.600], ["M9", 130.257, 154.600], ["M9", 130.257, 158.600], ["M9", 135.813, 142.600],
    ["M9", 135.813, 146.600], ["M9", 135.813, 150.600], ["M9", 135.813, 154.600], ["M9", 135.813, 158.600], ["M9", 141.369, 142.600], ["M9", 141.369, 146.600],
    ["M9", 141.369, 150.600], ["M9", 141.369, 154.600], ["M9", 141.369, 158.600], ["M9", 180.261, 42.600], ["M9", 180.261, 46.600], ["M9", 180.261, 50.600],
    ["M9", 180.261, 54.600], ["M9", 180.261, 58.600], ["M9", 185.817, 42.600], ["M9", 185.817, 46.600], ["M9", 185.817, 50.600], ["M9", 185.817, 54.600],
    ["M9", 185.817, 58.600], ["M9", 191.373, 42.600], ["M9", 191.373, 46.600], ["M9", 191.373, 50.600], ["M9", 191.373, 54.600], ["M9", 191.373, 58.600],
    ["M9", 180.261, 92.600], ["M9", 180.261, 96.600], ["M9", 180.261, 100.600], ["M9", 180.261, 104.600], ["M9", 180.261, 108.600], ["M9", 185.817, 92.600],
    ["M9", 185.817, 96.600], ["M9", 185.817, 100.600], ["M9", 185.817, 104.600], ["M9", 185.817, 108.600], ["M9", 191.373, 92.600], ["M9", 191.373, 96.600],
    ["M9", 191.373, 100.600], ["M9", 191.373, 104.600], ["M9", 191.373, 108.600], ["M9", 180.261, 142.600], ["M9", 180.261, 146.600], ["M9", 180.261, 150.600],
    ["M9", 180.261, 154.600], ["M9", 180.261, 158.600], ["M9", 185.817, 142.600], ["M9", 185.817, 146.600], ["M9", 185.817, 150.600], ["M9", 185.817, 154.600],
    ["M9", 185.817, 158.600], ["M9", 191.373, 142.600], ["M9", 191.373, 146.600], ["M9", 191.373, 150.600], ["M9", 191.373, 154.600], ["M9", 191.373, 158.600],
    ["M9", 230.265, 42.600], ["M9", 230.265, 46.600], ["M9", 230.265, 50.600], ["M9", 230.265, 54.600], ["M9", 230.265, 58.600], ["M9", 235.821, 42.600],
    ["M9", 235.821, 46.600], ["M9", 235.821, 50.600], ["M9", 235.821, 54.600], ["M9", 235.821, 58.600], ["M9", 241.377, 42.600], ["M9", 241.377, 46.600],
    ["M9", 241.377, 50.600], ["M9", 241.377, 54.600], ["M9", 241.377, 58.600], ["M9", 230.265, 92.600], ["M9", 230.265, 96.600], ["M9", 230.265, 100.600],
    ["M9", 230.265, 104.600], ["M9", 230.265, 108.600], ["M9", 235.821, 92.600], ["M9", 235.821, 96.600], ["M9", 235.821, 100.600], ["M9", 235.821, 104.600],
    ["M9", 235.821, 108.600], ["M9", 241.377, 92.600], ["M9", 241.377, 96.600], ["M9", 241.377, 100.600], ["M9", 241.377, 104.600], ["M9", 241.377, 108.600],
    ["M9", 230.265, 142.600], ["M9", 230.265, 146.600], ["M9", 230.265, 150.600], ["M9", 230.265, 154.600], ["M9", 230.265, 158.600], ["M9", 235.821, 142.600],
    ["M9", 235.821, 146.600], ["M9", 235.821, 150.600], ["M9", 235.821, 154.600], ["M9", 235.821, 158.600], ["M9", 241.377, 142.600], ["M9", 241.377, 146.600],
    ["M9", 241.377, 150.600], ["M9", 241.377, 154.600], ["M9", 241.377, 158.600], ["M9", 280.269, 42.600], ["M9", 280.269, 46.600], ["M9", 280.269, 50.600],
    ["M9", 280.269, 54.600], ["M9", 280.269, 58.600], ["M9", 285.825, 42.600], ["M9", 285.825, 46.600], ["M9", 285.825, 50.600], ["M9", 285.825, 54.600],
    ["M9", 285.825, 58.600], ["M9", 291.381, 42.600], ["M9", 291.381, 46.600], ["M9", 291.381, 50.600], ["M9", 291.381, 54.600], ["M9", 291.381, 58.600],
    ["M9", 280.269, 92.600], ["M9", 280.269, 96.600], ["M9", 280.269, 100.600], ["M9", 280.269, 104.600], ["M9", 280.269, 108.600], ["M9", 285.825, 92.600],
    ["M9", 285.825, 96.600], ["M9", 285.825, 100.600], ["M9", 285.825, 104.600], ["M9", 285.825, 108.600], ["M9", 291.381, 92.600], ["M9", 291.381, 96.600],
    ["M9", 291.381, 100.600], ["M9", 291.381, 104.600], ["M9", 291.381, 108.600], ["M9", 280.269, 142.600], ["M9", 280.269, 146.600], ["M9", 280.269, 150.600],
    ["M9", 280.269, 154.600], ["M9", 280.269, 158.600], ["M9", 285.825, 142.600], ["M9", 285.825, 146.600], ["M9", 285.825, 150.600], ["M9", 285.825, 154.600],
    ["M9", 285.825, 158.600], ["M9", 291.381, 142.600], ["M9", 291.381, 146.600], ["M9", 291.381, 150.600], ["M9", 291.381, 154.600], ["M9", 291.381, 158.600],
    ["M9", 330.273, 42.600], ["M9", 330.273, 46.600], ["M9", 330.273, 50.600], ["M9", 330.273, 54.600], ["M9", 330.273, 58.600], ["M9", 335.829, 42.600],
    ["M9", 335.829, 46.600], ["M9", 335.829, 50.600], ["M9", 335.829, 54.600], ["M9", 335.829, 58.600], ["M9", 341.385, 42.600], ["M9", 341.385, 46.600],
    ["M9", 341.385, 50.600], ["M9", 341.385, 54.600], ["M9", 341.385, 58.600], ["M9", 330.273, 92.600], ["M9", 330.273, 96.600], ["M9", 330.273, 100.600],
    ["M9", 330.273, 104.600], ["M9", 330.273, 108.600], ["M9", 335.829, 92.600], ["M9", 335.829, 96.600], ["M9", 335.829, 100.600], ["M9", 335.829, 104.600],
    ["M9", 335.829, 108.600], ["M9", 341.385, 92.600], ["M9", 341.385, 96.600], ["M9", 341.385, 100.600], ["M9", 341.385, 104.600], ["M9", 341.385, 108.600],
    ["M9", 330.273, 142.600], ["M9", 330.273, 146.600], ["M9", 330.273, 150.600], ["M9", 330.273, 154.600], ["M9", 330.273, 158.600], ["M9", 335.829, 142.600],
    ["M9", 335.829, 146.600], ["M9", 335.829, 150.600], ["M9", 335.829, 154.600], ["M9", 335.829, 158.600], ["M9", 341.385, 142.600], ["M9", 341.385, 146.600],
    ["M9", 341.385, 150.600], ["M9", 341.385, 154.600], ["M9", 341.385, 158.600], ["M9", 380.277, 42.600], ["M9", 380.277, 46.600], ["M9", 380.277, 50.600],
    ["M9", 380.277, 54.600], ["M9", 380.277, 58.600], ["M9", 385.833, 42.600], ["M9", 385.833, 46.600], ["M9", 385.833, 50.600], ["M9", 385.833, 54.600],
    ["M9", 385.833, 58.600], ["M9", 391.389, 42.600], ["M9", 391.389, 46.600], ["M9", 391.389, 50.600], ["M9", 391.389, 54.600], ["M9", 391.389, 58.600],
    ["M9", 380.277, 92.600], ["M9", 380.277, 96.600], ["M9", 380.277, 100.600], ["M9", 380.277, 104.600], ["M9", 380.277, 108.600], ["M9", 385.833, 92.600],
    ["M9", 385.833, 96.600], ["M9", 385.833, 100.600], ["M9", 385.833, 104.600], ["M9", 385.833, 108.600], ["M9", 391.389, 92.600], ["M9", 391.389, 96.600],
    ["M9", 391.389, 100.600], ["M9", 391.389, 104.600], ["M9", 391.389, 108.600], ["M9", 380.277, 142.600], ["M9", 380.277, 146.600], ["M9", 380.277, 150.600],
    ["M9", 380.277, 154.600], ["M9", 380.277, 158.600], ["M9", 385.833, 142.600], ["M9", 385.833, 146.600], ["M9", 385.833, 150.600], ["M9", 385.833, 154.600],
    ["M9", 385.833, 158.600], ["M9", 391.389, 142.600], ["M9", 391.389, 146.600], ["M9", 391.389, 150.600], ["M9", 391.389, 154.600], ["M9", 391.389, 158.600],
    ["M9", 430.281, 42.600], ["M9", 430.281, 46.600], ["M9", 430.281, 50.600], ["M9", 430.281, 54.600], ["M9", 430.281, 58.600], ["M9", 435.837, 42.600],
    ["M9", 435.837, 46.600], ["M9", 435.837, 50.600], ["M9", 435.837, 54.600], ["M9", 435.837, 58.600], ["M9", 441.393, 42.600], ["M9", 441.393, 46.600],
    ["M9", 441.393, 50.600], ["M9", 441.393, 54.600], ["M9", 441.393, 58.600], ["M9", 430.281, 92.600], ["M9", 430.281, 96.600], ["M9", 430.281, 100.600],
    ["M9", 430.281, 104.600], ["M9", 430.281, 108.600], ["M9", 435.837, 92.600], ["M9", 435.837, 96.600], ["M9", 435.837, 100.600], ["M9", 435.837, 104.600],
    ["M9", 435.837, 108.600], ["M9", 441.393, 92.600], ["M9", 441.393, 96.600], ["M9", 441.393, 100.600], ["M9", 441.393, 104.600], ["M9", 441.393, 108.600],
    ["M9", 430.281, 142.600], ["M9", 430.281, 146.600], ["M9", 430.281, 150.600], ["M9", 430.281, 154.600], ["M9", 430.281, 158.600], ["M9", 435.837, 142.600],
    ["M9", 435.837, 146.600], ["M9", 435.837, 150.600], ["M9", 435.837, 154.600], ["M9", 435.837, 158.600], ["M9", 441.393, 142.600], ["M9", 441.393, 146.600],
    ["M9", 441.393, 150.600], ["M9", 441.393, 154.600], ["M9", 441.393, 158.600], ["M9", 480.285, 42.600], ["M9", 480.285, 46.600], ["M9", 480.285, 50.600],
    ["M9", 480.285, 54.600], ["M9", 480.285, 58.600], ["M9", 485.841, 42.600], ["M9", 485.841, 46.600], ["M9", 485.841, 50.600], ["M9", 485.841, 54.600],
    ["M9", 485.841, 58.600], ["M9", 491.397, 42.600], ["M9", 491.397, 46.600], ["M9", 491.397, 50.600], ["M9", 491.397, 54.600], ["M9", 491.397, 58.600],
    ["M9", 480.285, 92.600], ["M9", 480.285, 96.600], ["M9", 480.285, 100.600], ["M9", 480.285, 104.600], ["M9", 480.285, 108.600], ["M9", 485.841, 92.600],
    ["M9", 485.841, 96.600], ["M9", 485.841, 100.600], ["M9", 485.841, 104.600], ["M9", 485.841, 108.600], ["M9", 491.397, 92.600], ["M9", 491.397, 96.600],
    ["M9", 491.397, 100.600], ["M9", 491.397, 104.600], ["M9", 491.397, 108.600], ["M9", 480.285, 142.600], ["M9", 480.285, 146.600], ["M9", 480.285, 150.600],
    ["M9", 480.285, 154.600], ["M9", 480.285, 158.600], ["M9", 485.841, 142.600], ["M9", 485.841, 146.600], ["M9", 485.841, 150.600], ["M9", 485.841, 154.600],
    ["M9", 485.841, 158.600], ["M9", 491.397, 142.600], ["M9", 491.397, 146.600], ["M9", 491.397, 150.600], ["M9", 491.397, 154.600], ["M9", 491.397, 158.600],
    ["M9", 530.289, 42.600], ["M9", 530.289, 46.600], ["M9", 530.289, 50.600], ["M9", 530.289, 54.600], ["M9", 530.289, 58.600], ["M9", 535.845, 42.600],
    ["M9", 535.845, 46.600], ["M9", 535.845, 50.600], ["M9", 535.845, 54.600], ["M9", 535.845, 58.600], ["M9", 541.401, 42.600], ["M9", 541.401, 46.600],
    ["M9", 541.401, 50.600], ["M9", 541.401, 54.600], ["M9", 541.401, 58.600], ["M9", 530.289, 92.600], ["M9", 530.289, 96.600], ["M9", 530.289, 100.600],
    ["M9", 530.289, 104.600], ["M9", 530.289, 108.600], ["M9", 535.845, 92.600], ["M9", 535.845, 96.600], ["M9", 535.845, 100.600], ["M9", 535.845, 104.600],
    ["M9", 535.845, 108.600], ["M9", 541.401, 92.600], ["M9", 541.401, 96.600], ["M9", 541.401, 100.600], ["M9", 541.401, 104.600], ["M9", 541.401, 108.600],
    ["M9", 530.289, 142.600], ["M9", 530.289, 146.600], ["M9", 530.289, 150.600], ["M9", 530.289, 154.600], ["M9", 530.289, 158.600], ["M9", 535.845, 142.600],
    ["M9", 535.845, 146.600], ["M9", 535.845, 150.600], ["M9", 535.845, 154.600], ["M9", 535.845, 158.600], ["M9", 541.401, 142.600], ["M9", 541.401, 146.600],
    ["M9", 541.401, 150.600], ["M9", 541.401, 154.600], ["M9", 541.401, 158.600], ["M9", 580.293, 42.600], ["M9", 580.293, 46.600], ["M9", 580.293, 50.600],
    ["M9", 580.293, 54.600], ["M9", 580.293, 58.600], ["M9", 585.849, 42.600], ["M9", 585.849, 46.600], ["M9", 585.849, 50.600], ["M9", 585.849, 54.600],
    ["M9", 585.849, 58.600], ["M9", 591.405, 42.600], ["M9", 591.405, 46.600], ["M9", 591.405, 50.600], ["M9", 591.405, 54.600], ["M9", 591.405, 58.600],
    ["M9", 580.293, 92.600], ["M9", 580.293, 96.600], ["M9", 580.293, 100.600], ["M9", 580.293, 104.600], ["M9", 580.293, 108.600], ["M9", 585.849, 92.600],
    ["M9", 585.849, 96.600], ["M9", 585.849, 100.600], ["M9", 585.849, 104.600], ["M9", 585.849, 108.600], ["M9", 591.405, 92.600], ["M9", 591.405, 96.600],
    ["M9", 591.405, 100.600], ["M9", 591.405, 104.600], ["M9", 591.405, 108.600], ["M9", 580.293, 142.600], ["M9", 580.293, 146.600], ["M9", 580.293, 150.600],
    ["M9", 580.293, 154.600], ["M9", 580.293, 158.600], ["M9", 585.849, 142.600], ["M9", 585.849, 146.600], ["M9", 585.849, 150.600], ["M9", 585.849, 154.600],
    ["M9", 585.849, 158.600], ["M9", 591.405, 142.600], ["M9", 591.405, 146.600], ["M9", 591.405, 150.600], ["M9", 591.405, 154.600], ["M9", 591.405, 158.600],
    ["M9", 630.297, 42.600], ["M9", 630.297, 46.600], ["M9", 630.297, 50.600], ["M9", 630.297, 54.600], ["M9", 630.297, 58.600], ["M9", 635.853, 42.600],
    ["M9", 635.853, 46.600], ["M9", 635.853, 50.600], ["M9", 635.853, 54.600], ["M9", 635.853, 58.600], ["M9", 641.409, 42.600], ["M9", 641.409, 46.600],
    ["M9", 641.409, 50.600], ["M9", 641.409, 54.600], ["M9", 641.409, 58.600], ["M9", 630.297, 92.600], ["M9", 630.297, 96.600], ["M9", 630.297, 100.600],
    ["M9", 630.297, 104.600], ["M9", 630.297, 108.600], ["M9", 635.853, 92.600], ["M9", 635.853, 96.600], ["M9", 635.853, 100.600], ["M9", 635.853, 104.600],
    ["M9", 635.853, 108.600], ["M9", 641.409, 92.600], ["M9", 641.409, 96.600], ["M9", 641.409, 100.600], ["M9", 641.409, 104.600], ["M9", 641.409, 108.600],
    ["M9", 630.297, 142.600], ["M9", 630.297, 146.600], ["M9", 630.297, 150.600], ["M9", 630.297, 154.600], ["M9", 630.297, 158.600], ["M9", 635.853, 142.600],
    ["M9", 635.853, 146.600], ["M9", 635.853, 150.600], ["M9", 635.853, 154.600], ["M9", 635.853, 158.600], ["M9", 641.409, 142.600], ["M9", 641.409, 146.600],
    ["M9", 641.409, 150.600], ["M9", 641.409, 154.600], ["M9", 641.409, 158.600], ["M9", 680.301, 42.600], ["M9", 680.301, 46.600], ["M9", 680.301, 50.600],
    ["M9", 680.301, 54.600], ["M9", 680.301, 58.600], ["M9", 685.857, 42.600], ["M9", 685.857, 46.600], ["M9", 685.857, 50.600], ["M9", 685.857, 54.600],
    ["M9", 685.857, 58.600], ["M9", 691.413, 42.600], ["M9", 691.413, 46.600], ["M9", 691.413, 50.600], ["M9", 691.413, 54.600], ["M9", 691.413, 58.600],
    ["M9", 680.301, 92.600], ["M9", 680.301, 96.600], ["M9", 680.301, 100.600], ["M9", 680.301, 104.600], ["M9", 680.301, 108.600], ["M9", 685.857, 92.600],
    ["M9", 685.857, 96.600], ["M9", 685.857, 100.600], ["M9", 685.857, 104.600], ["M9", 685.857, 108.600], ["M9", 691.413, 92.600], ["M9", 691.413, 96.600],
    ["M9", 691.413, 100.600], ["M9", 691.413, 104.600], ["M9", 691.413, 108.600], ["M9", 680.301, 142.600], ["M9", 680.301, 146.600], ["M9", 680.301, 150.600],
    ["M9", 680.301, 154.600], ["M9", 680.301, 158.600], ["M9", 685.857, 142.600], ["M9", 685.857, 146.600], ["M9", 685.857, 150.600], ["M9", 685.857, 154.600],
    ["M9", 685.857, 158.600], ["M9", 691.413, 142.600], ["M9", 691.413, 146.600], ["M9", 691.413, 150.600], ["M9", 691.413, 154.600], ["M9", 691.413, 158.600],
    ["M9", 730.305, 42.600], ["M9", 730.305, 46.600], ["M9", 730.305, 50.600], ["M9", 730.305, 54.600], ["M9", 730.305, 58.600], ["M9", 735.861, 42.600],
    ["M9", 735.861, 46.600], ["M9", 735.861, 50.600], ["M9", 735.861, 54.600], ["M9", 735.861, 58.600], ["M9", 741.417, 42.600], ["M9", 741.417, 46.600],
    ["M9", 741.417, 50.600], ["M9", 741.417, 54.600], ["M9", 741.417, 58.600], ["M9", 730.305, 92.600], ["M9", 730.305, 96.600], ["M9", 730.305, 100.600],
    ["M9", 730.305, 104.600], ["M9", 730.305, 108.600], ["M9", 735.861, 92.600], ["M9", 735.861, 96.600], ["M9", 735.861, 100.600], ["M9", 735.861, 104.600],
    ["M9", 735.861, 108.600], ["M9", 741.417, 92.600], ["M9", 741.417, 96.600], ["M9", 741.417, 100.600], ["M9", 741.417, 104.600], ["M9", 741.417, 108.600],
    ["M9", 730.305, 142.600], ["M9", 730.305, 146.600], ["M9", 730.305, 150.600], ["M9", 730.305, 154.600], ["M9", 730.305, 158.600], ["M9", 735.861, 142.600],
    ["M9", 735.861, 146.600], ["M9", 735.861, 150.600], ["M9", 735.861, 154.600], ["M9", 735.861, 158.600], ["M9", 741.417, 142.600], ["M9", 741.417, 146.600],
    ["M9", 741.417, 150.600], ["M9", 741.417, 154.600], ["M9", 741.417, 158.600],
]
# End of the feed points written by flow/bump_sources.py
