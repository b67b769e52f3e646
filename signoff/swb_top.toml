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
    ["M9", 5.247, 39.200], ["M9", 5.247, 43.200], ["M9", 5.247, 47.200], ["M9", 5.247, 51.200], ["M9", 5.247, 55.200], ["M9", 10.803, 39.200],
    ["M9", 10.803, 43.200], ["M9", 10.803, 47.200], ["M9", 10.803, 51.200], ["M9", 10.803, 55.200], ["M9", 16.359, 39.200], ["M9", 16.359, 43.200],
    ["M9", 16.359, 47.200], ["M9", 16.359, 51.200], ["M9", 16.359, 55.200], ["M9", 5.247, 89.200], ["M9", 5.247, 93.200], ["M9", 5.247, 97.200],
    ["M9", 5.247, 101.200], ["M9", 5.247, 105.200], ["M9", 10.803, 89.200], ["M9", 10.803, 93.200], ["M9", 10.803, 97.200], ["M9", 10.803, 101.200],
    ["M9", 10.803, 105.200], ["M9", 16.359, 89.200], ["M9", 16.359, 93.200], ["M9", 16.359, 97.200], ["M9", 16.359, 101.200], ["M9", 16.359, 105.200],
    ["M9", 5.247, 139.200], ["M9", 5.247, 143.200], ["M9", 5.247, 147.200], ["M9", 5.247, 151.200], ["M9", 5.247, 155.200], ["M9", 10.803, 139.200],
    ["M9", 10.803, 143.200], ["M9", 10.803, 147.200], ["M9", 10.803, 151.200], ["M9", 10.803, 155.200], ["M9", 16.359, 139.200], ["M9", 16.359, 143.200],
    ["M9", 16.359, 147.200], ["M9", 16.359, 151.200], ["M9", 16.359, 155.200], ["M9", 5.247, 189.200], ["M9", 5.247, 193.200], ["M9", 5.247, 197.200],
    ["M9", 10.803, 189.200], ["M9", 10.803, 193.200], ["M9", 10.803, 197.200], ["M9", 16.359, 189.200], ["M9", 16.359, 193.200], ["M9", 16.359, 197.200],
    ["M9", 55.251, 39.200], ["M9", 55.251, 43.200], ["M9", 55.251, 47.200], ["M9", 55.251, 51.200], ["M9", 55.251, 55.200], ["M9", 60.807, 39.200],
    ["M9", 60.807, 43.200], ["M9", 60.807, 47.200], ["M9", 60.807, 51.200], ["M9", 60.807, 55.200], ["M9", 66.363, 39.200], ["M9", 66.363, 43.200],
    ["M9", 66.363, 47.200], ["M9", 66.363, 51.200], ["M9", 66.363, 55.200], ["M9", 55.251, 89.200], ["M9", 55.251, 93.200], ["M9", 55.251, 97.200],
    ["M9", 55.251, 101.200], ["M9", 55.251, 105.200], ["M9", 60.807, 89.200], ["M9", 60.807, 93.200], ["M9", 60.807, 97.200], ["M9", 60.807, 101.200],
    ["M9", 60.807, 105.200], ["M9", 66.363, 89.200], ["M9", 66.363, 93.200], ["M9", 66.363, 97.200], ["M9", 66.363, 101.200], ["M9", 66.363, 105.200],
    ["M9", 55.251, 139.200], ["M9", 55.251, 143.200], ["M9", 55.251, 147.200], ["M9", 55.251, 151.200], ["M9", 55.251, 155.200], ["M9", 60.807, 139.200],
    ["M9", 60.807, 143.200], ["M9", 60.807, 147.200], ["M9", 60.807, 151.200], ["M9", 60.807, 155.200], ["M9", 66.363, 139.200], ["M9", 66.363, 143.200],
    ["M9", 66.363, 147.200], ["M9", 66.363, 151.200], ["M9", 66.363, 155.200], ["M9", 55.251, 189.200], ["M9", 55.251, 193.200], ["M9", 55.251, 197.200],
    ["M9", 60.807, 189.200], ["M9", 60.807, 193.200], ["M9", 60.807, 197.200], ["M9", 66.363, 189.200], ["M9", 66.363, 193.200], ["M9", 66.363, 197.200],
    ["M9", 105.255, 39.200], ["M9", 105.255, 43.200], ["M9", 105.255, 47.200], ["M9", 105.255, 51.200], ["M9", 105.255, 55.200], ["M9", 110.811, 39.200],
    ["M9", 110.811, 43.200], ["M9", 110.811, 47.200], ["M9", 110.811, 51.200], ["M9", 110.811, 55.200], ["M9", 116.367, 39.200], ["M9", 116.367, 43.200],
    ["M9", 116.367, 47.200], ["M9", 116.367, 51.200], ["M9", 116.367, 55.200], ["M9", 105.255, 89.200], ["M9", 105.255, 93.200], ["M9", 105.255, 97.200],
    ["M9", 105.255, 101.200], ["M9", 105.255, 105.200], ["M9", 110.811, 89.200], ["M9", 110.811, 93.200], ["M9", 110.811, 97.200], ["M9", 110.811, 101.200],
    ["M9", 110.811, 105.200], ["M9", 116.367, 89.200], ["M9", 116.367, 93.200], ["M9", 116.367, 97.200], ["M9", 116.367, 101.200], ["M9", 116.367, 105.200],
    ["M9", 105.255, 139.200], ["M9", 105.255, 143.200], ["M9", 105.255, 147.200], ["M9", 105.255, 151.200], ["M9", 105.255, 155.200], ["M9", 110.811, 139.200],
    ["M9", 110.811, 143.200], ["M9", 110.811, 147.200], ["M9", 110.811, 151.200], ["M9", 110.811, 155.200], ["M9", 116.367, 139.200], ["M9", 116.367, 143.200],
    ["M9", 116.367, 147.200], ["M9", 116.367, 151.200], ["M9", 116.367, 155.200], ["M9", 105.255, 189.200], ["M9", 105.255, 193.200], ["M9", 105.255, 197.200],
    ["M9", 110.811, 189.200], ["M9", 110.811, 193.200], ["M9", 110.811, 197.200], ["M9", 116.367, 189.200], ["M9", 116.367, 193.200], ["M9", 116.367, 197.200],
    ["M9", 155.259, 39.200], ["M9", 155.259, 43.200], ["M9", 155.259, 47.200], ["M9", 155.259, 51.200], ["M9", 155.259, 55.200], ["M9", 160.815, 39.200],
    ["M9", 160.815, 43.200], ["M9", 160.815, 47.200], ["M9", 160.815, 51.200], ["M9", 160.815, 55.200], ["M9", 166.371, 39.200], ["M9", 166.371, 43.200],
    ["M9", 166.371, 47.200], ["M9", 166.371, 51.200], ["M9", 166.371, 55.200], ["M9", 155.259, 89.200], ["M9", 155.259, 93.200], ["M9", 155.259, 97.200],
    ["M9", 155.259, 101.200], ["M9", 155.259, 105.200], ["M9", 160.815, 89.200], ["M9", 160.815, 93.200], ["M9", 160.815, 97.200], ["M9", 160.815, 101.200],
    ["M9", 160.815, 105.200], ["M9", 166.371, 89.200], ["M9", 166.371, 93.200], ["M9", 166.371, 97.200], ["M9", 166.371, 101.200], ["M9", 166.371, 105.200],
    ["M9", 155.259, 139.200], ["M9", 155.259, 143.200], ["M9", 155.259, 147.200], ["M9", 155.259, 151.200], ["M9", 155.259, 155.200], ["M9", 160.815, 139.200],
    ["M9", 160.815, 143.200], ["M9", 160.815, 147.200], ["M9", 160.815, 151.200], ["M9", 160.815, 155.200], ["M9", 166.371, 139.200], ["M9", 166.371, 143.200],
    ["M9", 166.371, 147.200], ["M9", 166.371, 151.200], ["M9", 166.371, 155.200], ["M9", 155.259, 189.200], ["M9", 155.259, 193.200], ["M9", 155.259, 197.200],
    ["M9", 160.815, 189.200], ["M9", 160.815, 193.200], ["M9", 160.815, 197.200], ["M9", 166.371, 189.200], ["M9", 166.371, 193.200], ["M9", 166.371, 197.200],
    ["M9", 205.263, 39.200], ["M9", 205.263, 43.200], ["M9", 205.263, 47.200], ["M9", 205.263, 51.200], ["M9", 205.263, 55.200], ["M9", 210.819, 39.200],
    ["M9", 210.819, 43.200], ["M9", 210.819, 47.200], ["M9", 210.819, 51.200], ["M9", 210.819, 55.200], ["M9", 216.375, 39.200], ["M9", 216.375, 43.200],
    ["M9", 216.375, 47.200], ["M9", 216.375, 51.200], ["M9", 216.375, 55.200], ["M9", 205.263, 89.200], ["M9", 205.263, 93.200], ["M9", 205.263, 97.200],
    ["M9", 205.263, 101.200], ["M9", 205.263, 105.200], ["M9", 210.819, 89.200], ["M9", 210.819, 93.200], ["M9", 210.819, 97.200], ["M9", 210.819, 101.200],
    ["M9", 210.819, 105.200], ["M9", 216.375, 89.200], ["M9", 216.375, 93.200], ["M9", 216.375, 97.200], ["M9", 216.375, 101.200], ["M9", 216.375, 105.200],
    ["M9", 205.263, 139.200], ["M9", 205.263, 143.200], ["M9", 205.263, 147.200], ["M9", 205.263, 151.200], ["M9", 205.263, 155.200], ["M9", 210.819, 139.200],
    ["M9", 210.819, 143.200], ["M9", 210.819, 147.200], ["M9", 210.819, 151.200], ["M9", 210.819, 155.200], ["M9", 216.375, 139.200], ["M9", 216.375, 143.200],
    ["M9", 216.375, 147.200], ["M9", 216.375, 151.200], ["M9", 216.375, 155.200], ["M9", 205.263, 189.200], ["M9", 205.263, 193.200], ["M9", 205.263, 197.200],
    ["M9", 210.819, 189.200], ["M9", 210.819, 193.200], ["M9", 210.819, 197.200], ["M9", 216.375, 189.200], ["M9", 216.375, 193.200], ["M9", 216.375, 197.200],
    ["M9", 255.267, 39.200], ["M9", 255.267, 43.200], ["M9", 255.267, 47.200], ["M9", 255.267, 51.200], ["M9", 255.267, 55.200], ["M9", 260.823, 39.200],
    ["M9", 260.823, 43.200], ["M9", 260.823, 47.200], ["M9", 260.823, 51.200], ["M9", 260.823, 55.200], ["M9", 266.379, 39.200], ["M9", 266.379, 43.200],
    ["M9", 266.379, 47.200], ["M9", 266.379, 51.200], ["M9", 266.379, 55.200], ["M9", 255.267, 89.200], ["M9", 255.267, 93.200], ["M9", 255.267, 97.200],
    ["M9", 255.267, 101.200], ["M9", 255.267, 105.200], ["M9", 260.823, 89.200], ["M9", 260.823, 93.200], ["M9", 260.823, 97.200], ["M9", 260.823, 101.200],
    ["M9", 260.823, 105.200], ["M9", 266.379, 89.200], ["M9", 266.379, 93.200], ["M9", 266.379, 97.200], ["M9", 266.379, 101.200], ["M9", 266.379, 105.200],
    ["M9", 255.267, 139.200], ["M9", 255.267, 143.200], ["M9", 255.267, 147.200], ["M9", 255.267, 151.200], ["M9", 255.267, 155.200], ["M9", 260.823, 139.200],
    ["M9", 260.823, 143.200], ["M9", 260.823, 147.200], ["M9", 260.823, 151.200], ["M9", 260.823, 155.200], ["M9", 266.379, 139.200], ["M9", 266.379, 143.200],
    ["M9", 266.379, 147.200], ["M9", 266.379, 151.200], ["M9", 266.379, 155.200], ["M9", 255.267, 189.200], ["M9", 255.267, 193.200], ["M9", 255.267, 197.200],
    ["M9", 260.823, 189.200], ["M9", 260.823, 193.200], ["M9", 260.823, 197.200], ["M9", 266.379, 189.200], ["M9", 266.379, 193.200], ["M9", 266.379, 197.200],
    ["M9", 305.271, 39.200], ["M9", 305.271, 43.200], ["M9", 305.271, 47.200], ["M9", 305.271, 51.200], ["M9", 305.271, 55.200], ["M9", 310.827, 39.200],
    ["M9", 310.827, 43.200], ["M9", 310.827, 47.200], ["M9", 310.827, 51.200], ["M9", 310.827, 55.200], ["M9", 316.383, 39.200], ["M9", 316.383, 43.200],
    ["M9", 316.383, 47.200], ["M9", 316.383, 51.200], ["M9", 316.383, 55.200], ["M9", 305.271, 89.200], ["M9", 305.271, 93.200], ["M9", 305.271, 97.200],
    ["M9", 305.271, 101.200], ["M9", 305.271, 105.200], ["M9", 310.827, 89.200], ["M9", 310.827, 93.200], ["M9", 310.827, 97.200], ["M9", 310.827, 101.200],
    ["M9", 310.827, 105.200], ["M9", 316.383, 89.200], ["M9", 316.383, 93.200], ["M9", 316.383, 97.200], ["M9", 316.383, 101.200], ["M9", 316.383, 105.200],
    ["M9", 305.271, 139.200], ["M9", 305.271, 143.200], ["M9", 305.271, 147.200], ["M9", 305.271, 151.200], ["M9", 305.271, 155.200], ["M9", 310.827, 139.200],
    ["M9", 310.827, 143.200], ["M9", 310.827, 147.200], ["M9", 310.827, 151.200], ["M9", 310.827, 155.200], ["M9", 316.383, 139.200], ["M9", 316.383, 143.200],
    ["M9", 316.383, 147.200], ["M9", 316.383, 151.200], ["M9", 316.383, 155.200], ["M9", 305.271, 189.200], ["M9", 305.271, 193.200], ["M9", 305.271, 197.200],
    ["M9", 310.827, 189.200], ["M9", 310.827, 193.200], ["M9", 310.827, 197.200], ["M9", 316.383, 189.200], ["M9", 316.383, 193.200], ["M9", 316.383, 197.200],
    ["M9", 355.275, 39.200], ["M9", 355.275, 43.200], ["M9", 355.275, 47.200], ["M9", 355.275, 51.200], ["M9", 355.275, 55.200], ["M9", 360.831, 39.200],
    ["M9", 360.831, 43.200], ["M9", 360.831, 47.200], ["M9", 360.831, 51.200], ["M9", 360.831, 55.200], ["M9", 366.387, 39.200], ["M9", 366.387, 43.200],
    ["M9", 366.387, 47.200], ["M9", 366.387, 51.200], ["M9", 366.387, 55.200], ["M9", 355.275, 89.200], ["M9", 355.275, 93.200], ["M9", 355.275, 97.200],
    ["M9", 355.275, 101.200], ["M9", 355.275, 105.200], ["M9", 360.831, 89.200], ["M9", 360.831, 93.200], ["M9", 360.831, 97.200], ["M9", 360.831, 101.200],
    ["M9", 360.831, 105.200], ["M9", 366.387, 89.200], ["M9", 366.387, 93.200], ["M9", 366.387, 97.200], ["M9", 366.387, 101.200], ["M9", 366.387, 105.200],
    ["M9", 355.275, 139.200], ["M9", 355.275, 143.200], ["M9", 355.275, 147.200], ["M9", 355.275, 151.200], ["M9", 355.275, 155.200], ["M9", 360.831, 139.200],
    ["M9", 360.831, 143.200], ["M9", 360.831, 147.200], ["M9", 360.831, 151.200], ["M9", 360.831, 155.200], ["M9", 366.387, 139.200], ["M9", 366.387, 143.200],
    ["M9", 366.387, 147.200], ["M9", 366.387, 151.200], ["M9", 366.387, 155.200], ["M9", 355.275, 189.200], ["M9", 355.275, 193.200], ["M9", 355.275, 197.200],
    ["M9", 360.831, 189.200], ["M9", 360.831, 193.200], ["M9", 360.831, 197.200], ["M9", 366.387, 189.200], ["M9", 366.387, 193.200], ["M9", 366.387, 197.200],
    ["M9", 405.279, 39.200], ["M9", 405.279, 43.200], ["M9", 405.279, 47.200], ["M9", 405.279, 51.200], ["M9", 405.279, 55.200], ["M9", 410.835, 39.200],
    ["M9", 410.835, 43.200], ["M9", 410.835, 47.200], ["M9", 410.835, 51.200], ["M9", 410.835, 55.200], ["M9", 416.391, 39.200], ["M9", 416.391, 43.200],
    ["M9", 416.391, 47.200], ["M9", 416.391, 51.200], ["M9", 416.391, 55.200], ["M9", 405.279, 89.200], ["M9", 405.279, 93.200], ["M9", 405.279, 97.200],
    ["M9", 405.279, 101.200], ["M9", 405.279, 105.200], ["M9", 410.835, 89.200], ["M9", 410.835, 93.200], ["M9", 410.835, 97.200], ["M9", 410.835, 101.200],
    ["M9", 410.835, 105.200], ["M9", 416.391, 89.200], ["M9", 416.391, 93.200], ["M9", 416.391, 97.200], ["M9", 416.391, 101.200], ["M9", 416.391, 105.200],
    ["M9", 405.279, 139.200], ["M9", 405.279, 143.200], ["M9", 405.279, 147.200], ["M9", 405.279, 151.200], ["M9", 405.279, 155.200], ["M9", 410.835, 139.200],
    ["M9", 410.835, 143.200], ["M9", 410.835, 147.200], ["M9", 410.835, 151.200], ["M9", 410.835, 155.200], ["M9", 416.391, 139.200], ["M9", 416.391, 143.200],
    ["M9", 416.391, 147.200], ["M9", 416.391, 151.200], ["M9", 416.391, 155.200], ["M9", 405.279, 189.200], ["M9", 405.279, 193.200], ["M9", 405.279, 197.200],
    ["M9", 410.835, 189.200], ["M9", 410.835, 193.200], ["M9", 410.835, 197.200], ["M9", 416.391, 189.200], ["M9", 416.391, 193.200], ["M9", 416.391, 197.200],
    ["M9", 455.283, 39.200], ["M9", 455.283, 43.200], ["M9", 455.283, 47.200], ["M9", 455.283, 51.200], ["M9", 455.283, 55.200], ["M9", 460.839, 39.200],
    ["M9", 460.839, 43.200], ["M9", 460.839, 47.200], ["M9", 460.839, 51.200], ["M9", 460.839, 55.200], ["M9", 466.395, 39.200], ["M9", 466.395, 43.200],
    ["M9", 466.395, 47.200], ["M9", 466.395, 51.200], ["M9", 466.395, 55.200], ["M9", 455.283, 89.200], ["M9", 455.283, 93.200], ["M9", 455.283, 97.200],
    ["M9", 455.283, 101.200], ["M9", 455.283, 105.200], ["M9", 460.839, 89.200], ["M9", 460.839, 93.200], ["M9", 460.839, 97.200], ["M9", 460.839, 101.200],
    ["M9", 460.839, 105.200], ["M9", 466.395, 89.200], ["M9", 466.395, 93.200], ["M9", 466.395, 97.200], ["M9", 466.395, 101.200], ["M9", 466.395, 105.200],
    ["M9", 455.283, 139.200], ["M9", 455.283, 143.200], ["M9", 455.283, 147.200], ["M9", 455.283, 151.200], ["M9", 455.283, 155.200], ["M9", 460.839, 139.200],
    ["M9", 460.839, 143.200], ["M9", 460.839, 147.200], ["M9", 460.839, 151.200], ["M9", 460.839, 155.200], ["M9", 466.395, 139.200], ["M9", 466.395, 143.200],
    ["M9", 466.395, 147.200], ["M9", 466.395, 151.200], ["M9", 466.395, 155.200], ["M9", 455.283, 189.200], ["M9", 455.283, 193.200], ["M9", 455.283, 197.200],
    ["M9", 460.839, 189.200], ["M9", 460.839, 193.200], ["M9", 460.839, 197.200], ["M9", 466.395, 189.200], ["M9", 466.395, 193.200], ["M9", 466.395, 197.200],
    ["M9", 505.287, 39.200], ["M9", 505.287, 43.200], ["M9", 505.287, 47.200], ["M9", 505.287, 51.200], ["M9", 505.287, 55.200], ["M9", 510.843, 39.200],
    ["M9", 510.843, 43.200], ["M9", 510.843, 47.200], ["M9", 510.843, 51.200], ["M9", 510.843, 55.200], ["M9", 516.399, 39.200], ["M9", 516.399, 43.200],
    ["M9", 516.399, 47.200], ["M9", 516.399, 51.200], ["M9", 516.399, 55.200], ["M9", 505.287, 89.200], ["M9", 505.287, 93.200], ["M9", 505.287, 97.200],
    ["M9", 505.287, 101.200], ["M9", 505.287, 105.200], ["M9", 510.843, 89.200], ["M9", 510.843, 93.200], ["M9", 510.843, 97.200], ["M9", 510.843, 101.200],
    ["M9", 510.843, 105.200], ["M9", 516.399, 89.200], ["M9", 516.399, 93.200], ["M9", 516.399, 97.200], ["M9", 516.399, 101.200], ["M9", 516.399, 105.200],
    ["M9", 505.287, 139.200], ["M9", 505.287, 143.200], ["M9", 505.287, 147.200], ["M9", 505.287, 151.200], ["M9", 505.287, 155.200], ["M9", 510.843, 139.200],
    ["M9", 510.843, 143.200], ["M9", 510.843, 147.200], ["M9", 510.843, 151.200], ["M9", 510.843, 155.200], ["M9", 516.399, 139.200], ["M9", 516.399, 143.200],
    ["M9", 516.399, 147.200], ["M9", 516.399, 151.200], ["M9", 516.399, 155.200], ["M9", 505.287, 189.200], ["M9", 505.287, 193.200], ["M9", 505.287, 197.200],
    ["M9", 510.843, 189.200], ["M9", 510.843, 193.200], ["M9", 510.843, 197.200], ["M9", 516.399, 189.200], ["M9", 516.399, 193.200], ["M9", 516.399, 197.200],
    ["M9", 555.291, 39.200], ["M9", 555.291, 43.200], ["M9", 555.291, 47.200], ["M9", 555.291, 51.200], ["M9", 555.291, 55.200], ["M9", 560.847, 39.200],
    ["M9", 560.847, 43.200], ["M9", 560.847, 47.200], ["M9", 560.847, 51.200], ["M9", 560.847, 55.200], ["M9", 566.403, 39.200], ["M9", 566.403, 43.200],
    ["M9", 566.403, 47.200], ["M9", 566.403, 51.200], ["M9", 566.403, 55.200], ["M9", 555.291, 89.200], ["M9", 555.291, 93.200], ["M9", 555.291, 97.200],
    ["M9", 555.291, 101.200], ["M9", 555.291, 105.200], ["M9", 560.847, 89.200], ["M9", 560.847, 93.200], ["M9", 560.847, 97.200], ["M9", 560.847, 101.200],
    ["M9", 560.847, 105.200], ["M9", 566.403, 89.200], ["M9", 566.403, 93.200], ["M9", 566.403, 97.200], ["M9", 566.403, 101.200], ["M9", 566.403, 105.200],
    ["M9", 555.291, 139.200], ["M9", 555.291, 143.200], ["M9", 555.291, 147.200], ["M9", 555.291, 151.200], ["M9", 555.291, 155.200], ["M9", 560.847, 139.200],
    ["M9", 560.847, 143.200], ["M9", 560.847, 147.200], ["M9", 560.847, 151.200], ["M9", 560.847, 155.200], ["M9", 566.403, 139.200], ["M9", 566.403, 143.200],
    ["M9", 566.403, 147.200], ["M9", 566.403, 151.200], ["M9", 566.403, 155.200], ["M9", 555.291, 189.200], ["M9", 555.291, 193.200], ["M9", 555.291, 197.200],
    ["M9", 560.847, 189.200], ["M9", 560.847, 193.200], ["M9", 560.847, 197.200], ["M9", 566.403, 189.200], ["M9", 566.403, 193.200], ["M9", 566.403, 197.200],
    ["M9", 605.295, 39.200], ["M9", 605.295, 43.200], ["M9", 605.295, 47.200], ["M9", 605.295, 51.200], ["M9", 605.295, 55.200], ["M9", 610.851, 39.200],
    ["M9", 610.851, 43.200], ["M9", 610.851, 47.200], ["M9", 610.851, 51.200], ["M9", 610.851, 55.200], ["M9", 616.407, 39.200], ["M9", 616.407, 43.200],
    ["M9", 616.407, 47.200], ["M9", 616.407, 51.200], ["M9", 616.407, 55.200], ["M9", 605.295, 89.200], ["M9", 605.295, 93.200], ["M9", 605.295, 97.200],
    ["M9", 605.295, 101.200], ["M9", 605.295, 105.200], ["M9", 610.851, 89.200], ["M9", 610.851, 93.200], ["M9", 610.851, 97.200], ["M9", 610.851, 101.200],
    ["M9", 610.851, 105.200], ["M9", 616.407, 89.200], ["M9", 616.407, 93.200], ["M9", 616.407, 97.200], ["M9", 616.407, 101.200], ["M9", 616.407, 105.200],
    ["M9", 605.295, 139.200], ["M9", 605.295, 143.200], ["M9", 605.295, 147.200], ["M9", 605.295, 151.200], ["M9", 605.295, 155.200], ["M9", 610.851, 139.200],
    ["M9", 610.851, 143.200], ["M9", 610.851, 147.200], ["M9", 610.851, 151.200], ["M9", 610.851, 155.200], ["M9", 616.407, 139.200], ["M9", 616.407, 143.200],
    ["M9", 616.407, 147.200], ["M9", 616.407, 151.200], ["M9", 616.407, 155.200], ["M9", 605.295, 189.200], ["M9", 605.295, 193.200], ["M9", 605.295, 197.200],
    ["M9", 610.851, 189.200], ["M9", 610.851, 193.200], ["M9", 610.851, 197.200], ["M9", 616.407, 189.200], ["M9", 616.407, 193.200], ["M9", 616.407, 197.200],
]
sources.VSS = [
    ["M9", 30.249, 14.200], ["M9", 30.249, 18.200], ["M9", 30.249, 22.200], ["M9", 30.249, 26.200], ["M9", 30.249, 30.200], ["M9", 35.805, 14.200],
    ["M9", 35.805, 18.200], ["M9", 35.805, 22.200], ["M9", 35.805, 26.200], ["M9", 35.805, 30.200], ["M9", 41.361, 14.200], ["M9", 41.361, 18.200],
    ["M9", 41.361, 22.200], ["M9", 41.361, 26.200], ["M9", 41.361, 30.200], ["M9", 30.249, 64.200], ["M9", 30.249, 68.200], ["M9", 30.249, 72.200],
    ["M9", 30.249, 76.200], ["M9", 30.249, 80.200], ["M9", 35.805, 64.200], ["M9", 35.805, 68.200], ["M9", 35.805, 72.200], ["M9", 35.805, 76.200],
    ["M9", 35.805, 80.200], ["M9", 41.361, 64.200], ["M9", 41.361, 68.200], ["M9", 41.361, 72.200], ["M9", 41.361, 76.200], ["M9", 41.361, 80.200],
    ["M9", 30.249, 114.200], ["M9", 30.249, 118.200], ["M9", 30.249, 122.200], ["M9", 30.249, 126.200], ["M9", 30.249, 130.200], ["M9", 35.805, 114.200],
    ["M9", 35.805, 118.200], ["M9", 35.805, 122.200], ["M9", 35.805, 126.200], ["M9", 35.805, 130.200], ["M9", 41.361, 114.200], ["M9", 41.361, 118.200],
    ["M9", 41.361, 122.200], ["M9", 41.361, 126.200], ["M9", 41.361, 130.200], ["M9", 30.249, 164.200], ["M9", 30.249, 168.200], ["M9", 30.249, 172.200],
    ["M9", 30.249, 176.200], ["M9", 30.249, 180.200], ["M9", 35.805, 164.200], ["M9", 35.805, 168.200], ["M9", 35.805, 172.200], ["M9", 35.805, 176.200],
    ["M9", 35.805, 180.200], ["M9", 41.361, 164.200], ["M9", 41.361, 168.200], ["M9", 41.361, 172.200], ["M9", 41.361, 176.200], ["M9", 41.361, 180.200],
    ["M9", 80.253, 14.200], ["M9", 80.253, 18.200], ["M9", 80.253, 22.200], ["M9", 80.253, 26.200], ["M9", 80.253, 30.200], ["M9", 85.809, 14.200],
    ["M9", 85.809, 18.200], ["M9", 85.809, 22.200], ["M9", 85.809, 26.200], ["M9", 85.809, 30.200], ["M9", 91.365, 14.200], ["M9", 91.365, 18.200],
    ["M9", 91.365, 22.200], ["M9", 91.365, 26.200], ["M9", 91.365, 30.200], ["M9", 80.253, 64.200], ["M9", 80.253, 68.200], ["M9", 80.253, 72.200],
    ["M9", 80.253, 76.200], ["M9", 80.253, 80.200], ["M9", 85.809, 64.200], ["M9", 85.809, 68.200], ["M9", 85.809, 72.200], ["M9", 85.809, 76.200],
    ["M9", 85.809, 80.200], ["M9", 91.365, 64.200], ["M9", 91.365, 68.200], ["M9", 91.365, 72.200], ["M9", 91.365, 76.200], ["M9", 91.365, 80.200],
    ["M9", 80.253, 114.200], ["M9", 80.253, 118.200], ["M9", 80.253, 122.200], ["M9", 80.253, 126.200], ["M9", 80.253, 130.200], ["M9", 85.809, 114.200],
    ["M9", 85.809, 118.200], ["M9", 85.809, 122.200], ["M9", 85.809, 126.200], ["M9", 85.809, 130.200], ["M9", 91.365, 114.200], ["M9", 91.365, 118.200],
    ["M9", 91.365, 122.200], ["M9", 91.365, 126.200], ["M9", 91.365, 130.200], ["M9", 80.253, 164.200], ["M9", 80.253, 168.200], ["M9", 80.253, 172.200],
    ["M9", 80.253, 176.200], ["M9", 80.253, 180.200], ["M9", 85.809, 164.200], ["M9", 85.809, 168.200], ["M9", 85.809, 172.200], ["M9", 85.809, 176.200],
    ["M9", 85.809, 180.200], ["M9", 91.365, 164.200], ["M9", 91.365, 168.200], ["M9", 91.365, 172.200], ["M9", 91.365, 176.200], ["M9", 91.365, 180.200],
    ["M9", 130.257, 14.200], ["M9", 130.257, 18.200], ["M9", 130.257, 22.200], ["M9", 130.257, 26.200], ["M9", 130.257, 30.200], ["M9", 135.813, 14.200],
    ["M9", 135.813, 18.200], ["M9", 135.813, 22.200], ["M9", 135.813, 26.200], ["M9", 135.813, 30.200], ["M9", 141.369, 14.200], ["M9", 141.369, 18.200],
    ["M9", 141.369, 22.200], ["M9", 141.369, 26.200], ["M9", 141.369, 30.200], ["M9", 130.257, 64.200], ["M9", 130.257, 68.200], ["M9", 130.257, 72.200],
    ["M9", 130.257, 76.200], ["M9", 130.257, 80.200], ["M9", 135.813, 64.200], ["M9", 135.813, 68.200], ["M9", 135.813, 72.200], ["M9", 135.813, 76.200],
    ["M9", 135.813, 80.200], ["M9", 141.369, 64.200], ["M9", 141.369, 68.200], ["M9", 141.369, 72.200], ["M9", 141.369, 76.200], ["M9", 141.369, 80.200],
    ["M9", 130.257, 114.200], ["M9", 130.257, 118.200], ["M9", 130.257, 122.200], ["M9", 130.257, 126.200], ["M9", 130.257, 130.200], ["M9", 135.813, 114.200],
    ["M9", 135.813, 118.200], ["M9", 135.813, 122.200], ["M9", 135.813, 126.200], ["M9", 135.813, 130.200], ["M9", 141.369, 114.200], ["M9", 141.369, 118.200],
    ["M9", 141.369, 122.200], ["M9", 141.369, 126.200], ["M9", 141.369, 130.200], ["M9", 130.257, 164.200], ["M9", 130.257, 168.200], ["M9", 130.257, 172.200],
    ["M9", 130.257, 176.200], ["M9", 130.257, 180.200], ["M9", 135.813, 164.200], ["M9", 135.813, 168.200], ["M9", 135.813, 172.200], ["M9", 135.813, 176.200],
    ["M9", 135.813, 180.200], ["M9", 141.369, 164.200], ["M9", 141.369, 168.200], ["M9", 141.369, 172.200], ["M9", 141.369, 176.200], ["M9", 141.369, 180.200],
    ["M9", 180.261, 14.200], ["M9", 180.261, 18.200], ["M9", 180.261, 22.200], ["M9", 180.261, 26.200], ["M9", 180.261, 30.200], ["M9", 185.817, 14.200],
    ["M9", 185.817, 18.200], ["M9", 185.817, 22.200], ["M9", 185.817, 26.200], ["M9", 185.817, 30.200], ["M9", 191.373, 14.200], ["M9", 191.373, 18.200],
    ["M9", 191.373, 22.200], ["M9", 191.373, 26.200], ["M9", 191.373, 30.200], ["M9", 180.261, 64.200], ["M9", 180.261, 68.200], ["M9", 180.261, 72.200],
    ["M9", 180.261, 76.200], ["M9", 180.261, 80.200], ["M9", 185.817, 64.200], ["M9", 185.817, 68.200], ["M9", 185.817, 72.200], ["M9", 185.817, 76.200],
    ["M9", 185.817, 80.200], ["M9", 191.373, 64.200], ["M9", 191.373, 68.200], ["M9", 191.373, 72.200], ["M9", 191.373, 76.200], ["M9", 191.373, 80.200],
    ["M9", 180.261, 114.200], ["M9", 180.261, 118.200], ["M9", 180.261, 122.200], ["M9", 180.261, 126.200], ["M9", 180.261, 130.200], ["M9", 185.817, 114.200],
    ["M9", 185.817, 118.200], ["M9", 185.817, 122.200], ["M9", 185.817, 126.200], ["M9", 185.817, 130.200], ["M9", 191.373, 114.200], ["M9", 191.373, 118.200],
    ["M9", 191.373, 122.200], ["M9", 191.373, 126.200], ["M9", 191.373, 130.200], ["M9", 180.261, 164.200], ["M9", 180.261, 168.200], ["M9", 180.261, 172.200],
    ["M9", 180.261, 176.200], ["M9", 180.261, 180.200], ["M9", 185.817, 164.200], ["M9", 185.817, 168.200], ["M9", 185.817, 172.200], ["M9", 185.817, 176.200],
    ["M9", 185.817, 180.200], ["M9", 191.373, 164.200], ["M9", 191.373, 168.200], ["M9", 191.373, 172.200], ["M9", 191.373, 176.200], ["M9", 191.373, 180.200],
    ["M9", 230.265, 14.200], ["M9", 230.265, 18.200], ["M9", 230.265, 22.200], ["M9", 230.265, 26.200], ["M9", 230.265, 30.200], ["M9", 235.821, 14.200],
    ["M9", 235.821, 18.200], ["M9", 235.821, 22.200], ["M9", 235.821, 26.200], ["M9", 235.821, 30.200], ["M9", 241.377, 14.200], ["M9", 241.377, 18.200],
    ["M9", 241.377, 22.200], ["M9", 241.377, 26.200], ["M9", 241.377, 30.200], ["M9", 230.265, 64.200], ["M9", 230.265, 68.200], ["M9", 230.265, 72.200],
    ["M9", 230.265, 76.200], ["M9", 230.265, 80.200], ["M9", 235.821, 64.200], ["M9", 235.821, 68.200], ["M9", 235.821, 72.200], ["M9", 235.821, 76.200],
    ["M9", 235.821, 80.200], ["M9", 241.377, 64.200], ["M9", 241.377, 68.200], ["M9", 241.377, 72.200], ["M9", 241.377, 76.200], ["M9", 241.377, 80.200],
    ["M9", 230.265, 114.200], ["M9", 230.265, 118.200], ["M9", 230.265, 122.200], ["M9", 230.265, 126.200], ["M9", 230.265, 130.200], ["M9", 235.821, 114.200],
    ["M9", 235.821, 118.200], ["M9", 235.821, 122.200], ["M9", 235.821, 126.200], ["M9", 235.821, 130.200], ["M9", 241.377, 114.200], ["M9", 241.377, 118.200],
    ["M9", 241.377, 122.200], ["M9", 241.377, 126.200], ["M9", 241.377, 130.200], ["M9", 230.265, 164.200], ["M9", 230.265, 168.200], ["M9", 230.265, 172.200],
    ["M9", 230.265, 176.200], ["M9", 230.265, 180.200], ["M9", 235.821, 164.200], ["M9", 235.821, 168.200], ["M9", 235.821, 172.200], ["M9", 235.821, 176.200],
    ["M9", 235.821, 180.200], ["M9", 241.377, 164.200], ["M9", 241.377, 168.200], ["M9", 241.377, 172.200], ["M9", 241.377, 176.200], ["M9", 241.377, 180.200],
    ["M9", 280.269, 14.200], ["M9", 280.269, 18.200], ["M9", 280.269, 22.200], ["M9", 280.269, 26.200], ["M9", 280.269, 30.200], ["M9", 285.825, 14.200],
    ["M9", 285.825, 18.200], ["M9", 285.825, 22.200], ["M9", 285.825, 26.200], ["M9", 285.825, 30.200], ["M9", 291.381, 14.200], ["M9", 291.381, 18.200],
    ["M9", 291.381, 22.200], ["M9", 291.381, 26.200], ["M9", 291.381, 30.200], ["M9", 280.269, 64.200], ["M9", 280.269, 68.200], ["M9", 280.269, 72.200],
    ["M9", 280.269, 76.200], ["M9", 280.269, 80.200], ["M9", 285.825, 64.200], ["M9", 285.825, 68.200], ["M9", 285.825, 72.200], ["M9", 285.825, 76.200],
    ["M9", 285.825, 80.200], ["M9", 291.381, 64.200], ["M9", 291.381, 68.200], ["M9", 291.381, 72.200], ["M9", 291.381, 76.200], ["M9", 291.381, 80.200],
    ["M9", 280.269, 114.200], ["M9", 280.269, 118.200], ["M9", 280.269, 122.200], ["M9", 280.269, 126.200], ["M9", 280.269, 130.200], ["M9", 285.825, 114.200],
    ["M9", 285.825, 118.200], ["M9", 285.825, 122.200], ["M9", 285.825, 126.200], ["M9", 285.825, 130.200], ["M9", 291.381, 114.200], ["M9", 291.381, 118.200],
    ["M9", 291.381, 122.200], ["M9", 291.381, 126.200], ["M9", 291.381, 130.200], ["M9", 280.269, 164.200], ["M9", 280.269, 168.200], ["M9", 280.269, 172.200],
    ["M9", 280.269, 176.200], ["M9", 280.269, 180.200], ["M9", 285.825, 164.200], ["M9", 285.825, 168.200], ["M9", 285.825, 172.200], ["M9", 285.825, 176.200],
    ["M9", 285.825, 180.200], ["M9", 291.381, 164.200], ["M9", 291.381, 168.200], ["M9", 291.381, 172.200], ["M9", 291.381, 176.200], ["M9", 291.381, 180.200],
    ["M9", 330.273, 14.200], ["M9", 330.273, 18.200], ["M9", 330.273, 22.200], ["M9", 330.273, 26.200], ["M9", 330.273, 30.200], ["M9", 335.829, 14.200],
    ["M9", 335.829, 18.200], ["M9", 335.829, 22.200], ["M9", 335.829, 26.200], ["M9", 335.829, 30.200], ["M9", 341.385, 14.200], ["M9", 341.385, 18.200],
    ["M9", 341.385, 22.200], ["M9", 341.385, 26.200], ["M9", 341.385, 30.200], ["M9", 330.273, 64.200], ["M9", 330.273, 68.200], ["M9", 330.273, 72.200],
    ["M9", 330.273, 76.200], ["M9", 330.273, 80.200], ["M9", 335.829, 64.200], ["M9", 335.829, 68.200], ["M9", 335.829, 72.200], ["M9", 335.829, 76.200],
    ["M9", 335.829, 80.200], ["M9", 341.385, 64.200], ["M9", 341.385, 68.200], ["M9", 341.385, 72.200], ["M9", 341.385, 76.200], ["M9", 341.385, 80.200],
    ["M9", 330.273, 114.200], ["M9", 330.273, 118.200], ["M9", 330.273, 122.200], ["M9", 330.273, 126.200], ["M9", 330.273, 130.200], ["M9", 335.829, 114.200],
    ["M9", 335.829, 118.200], ["M9", 335.829, 122.200], ["M9", 335.829, 126.200], ["M9", 335.829, 130.200], ["M9", 341.385, 114.200], ["M9", 341.385, 118.200],
    ["M9", 341.385, 122.200], ["M9", 341.385, 126.200], ["M9", 341.385, 130.200], ["M9", 330.273, 164.200], ["M9", 330.273, 168.200], ["M9", 330.273, 172.200],
    ["M9", 330.273, 176.200], ["M9", 330.273, 180.200], ["M9", 335.829, 164.200], ["M9", 335.829, 168.200], ["M9", 335.829, 172.200], ["M9", 335.829, 176.200],
    ["M9", 335.829, 180.200], ["M9", 341.385, 164.200], ["M9", 341.385, 168.200], ["M9", 341.385, 172.200], ["M9", 341.385, 176.200], ["M9", 341.385, 180.200],
    ["M9", 380.277, 14.200], ["M9", 380.277, 18.200], ["M9", 380.277, 22.200], ["M9", 380.277, 26.200], ["M9", 380.277, 30.200], ["M9", 385.833, 14.200],
    ["M9", 385.833, 18.200], ["M9", 385.833, 22.200], ["M9", 385.833, 26.200], ["M9", 385.833, 30.200], ["M9", 391.389, 14.200], ["M9", 391.389, 18.200],
    ["M9", 391.389, 22.200], ["M9", 391.389, 26.200], ["M9", 391.389, 30.200], ["M9", 380.277, 64.200], ["M9", 380.277, 68.200], ["M9", 380.277, 72.200],
    ["M9", 380.277, 76.200], ["M9", 380.277, 80.200], ["M9", 385.833, 64.200], ["M9", 385.833, 68.200], ["M9", 385.833, 72.200], ["M9", 385.833, 76.200],
    ["M9", 385.833, 80.200], ["M9", 391.389, 64.200], ["M9", 391.389, 68.200], ["M9", 391.389, 72.200], ["M9", 391.389, 76.200], ["M9", 391.389, 80.200],
    ["M9", 380.277, 114.200], ["M9", 380.277, 118.200], ["M9", 380.277, 122.200], ["M9", 380.277, 126.200], ["M9", 380.277, 130.200], ["M9", 385.833, 114.200],
    ["M9", 385.833, 118.200], ["M9", 385.833, 122.200], ["M9", 385.833, 126.200], ["M9", 385.833, 130.200], ["M9", 391.389, 114.200], ["M9", 391.389, 118.200],
    ["M9", 391.389, 122.200], ["M9", 391.389, 126.200], ["M9", 391.389, 130.200], ["M9", 380.277, 164.200], ["M9", 380.277, 168.200], ["M9", 380.277, 172.200],
    ["M9", 380.277, 176.200], ["M9", 380.277, 180.200], ["M9", 385.833, 164.200], ["M9", 385.833, 168.200], ["M9", 385.833, 172.200], ["M9", 385.833, 176.200],
    ["M9", 385.833, 180.200], ["M9", 391.389, 164.200], ["M9", 391.389, 168.200], ["M9", 391.389, 172.200], ["M9", 391.389, 176.200], ["M9", 391.389, 180.200],
    ["M9", 430.281, 14.200], ["M9", 430.281, 18.200], ["M9", 430.281, 22.200], ["M9", 430.281, 26.200], ["M9", 430.281, 30.200], ["M9", 435.837, 14.200],
    ["M9", 435.837, 18.200], ["M9", 435.837, 22.200], ["M9", 435.837, 26.200], ["M9", 435.837, 30.200], ["M9", 441.393, 14.200], ["M9", 441.393, 18.200],
    ["M9", 441.393, 22.200], ["M9", 441.393, 26.200], ["M9", 441.393, 30.200], ["M9", 430.281, 64.200], ["M9", 430.281, 68.200], ["M9", 430.281, 72.200],
    ["M9", 430.281, 76.200], ["M9", 430.281, 80.200], ["M9", 435.837, 64.200], ["M9", 435.837, 68.200], ["M9", 435.837, 72.200], ["M9", 435.837, 76.200],
    ["M9", 435.837, 80.200], ["M9", 441.393, 64.200], ["M9", 441.393, 68.200], ["M9", 441.393, 72.200], ["M9", 441.393, 76.200], ["M9", 441.393, 80.200],
    ["M9", 430.281, 114.200], ["M9", 430.281, 118.200], ["M9", 430.281, 122.200], ["M9", 430.281, 126.200], ["M9", 430.281, 130.200], ["M9", 435.837, 114.200],
    ["M9", 435.837, 118.200], ["M9", 435.837, 122.200], ["M9", 435.837, 126.200], ["M9", 435.837, 130.200], ["M9", 441.393, 114.200], ["M9", 441.393, 118.200],
    ["M9", 441.393, 122.200], ["M9", 441.393, 126.200], ["M9", 441.393, 130.200], ["M9", 430.281, 164.200], ["M9", 430.281, 168.200], ["M9", 430.281, 172.200],
    ["M9", 430.281, 176.200], ["M9", 430.281, 180.200], ["M9", 435.837, 164.200], ["M9", 435.837, 168.200], ["M9", 435.837, 172.200], ["M9", 435.837, 176.200],
    ["M9", 435.837, 180.200], ["M9", 441.393, 164.200], ["M9", 441.393, 168.200], ["M9", 441.393, 172.200], ["M9", 441.393, 176.200], ["M9", 441.393, 180.200],
    ["M9", 480.285, 14.200], ["M9", 480.285, 18.200], ["M9", 480.285, 22.200], ["M9", 480.285, 26.200], ["M9", 480.285, 30.200], ["M9", 485.841, 14.200],
    ["M9", 485.841, 18.200], ["M9", 485.841, 22.200], ["M9", 485.841, 26.200], ["M9", 485.841, 30.200], ["M9", 491.397, 14.200], ["M9", 491.397, 18.200],
    ["M9", 491.397, 22.200], ["M9", 491.397, 26.200], ["M9", 491.397, 30.200], ["M9", 480.285, 64.200], ["M9", 480.285, 68.200], ["M9", 480.285, 72.200],
    ["M9", 480.285, 76.200], ["M9", 480.285, 80.200], ["M9", 485.841, 64.200], ["M9", 485.841, 68.200], ["M9", 485.841, 72.200], ["M9", 485.841, 76.200],
    ["M9", 485.841, 80.200], ["M9", 491.397, 64.200], ["M9", 491.397, 68.200], ["M9", 491.397, 72.200], ["M9", 491.397, 76.200], ["M9", 491.397, 80.200],
    ["M9", 480.285, 114.200], ["M9", 480.285, 118.200], ["M9", 480.285, 122.200], ["M9", 480.285, 126.200], ["M9", 480.285, 130.200], ["M9", 485.841, 114.200],
    ["M9", 485.841, 118.200], ["M9", 485.841, 122.200], ["M9", 485.841, 126.200], ["M9", 485.841, 130.200], ["M9", 491.397, 114.200], ["M9", 491.397, 118.200],
    ["M9", 491.397, 122.200], ["M9", 491.397, 126.200], ["M9", 491.397, 130.200], ["M9", 480.285, 164.200], ["M9", 480.285, 168.200], ["M9", 480.285, 172.200],
    ["M9", 480.285, 176.200], ["M9", 480.285, 180.200], ["M9", 485.841, 164.200], ["M9", 485.841, 168.200], ["M9", 485.841, 172.200], ["M9", 485.841, 176.200],
    ["M9", 485.841, 180.200], ["M9", 491.397, 164.200], ["M9", 491.397, 168.200], ["M9", 491.397, 172.200], ["M9", 491.397, 176.200], ["M9", 491.397, 180.200],
    ["M9", 530.289, 14.200], ["M9", 530.289, 18.200], ["M9", 530.289, 22.200], ["M9", 530.289, 26.200], ["M9", 530.289, 30.200], ["M9", 535.845, 14.200],
    ["M9", 535.845, 18.200], ["M9", 535.845, 22.200], ["M9", 535.845, 26.200], ["M9", 535.845, 30.200], ["M9", 541.401, 14.200], ["M9", 541.401, 18.200],
    ["M9", 541.401, 22.200], ["M9", 541.401, 26.200], ["M9", 541.401, 30.200], ["M9", 530.289, 64.200], ["M9", 530.289, 68.200], ["M9", 530.289, 72.200],
    ["M9", 530.289, 76.200], ["M9", 530.289, 80.200], ["M9", 535.845, 64.200], ["M9", 535.845, 68.200], ["M9", 535.845, 72.200], ["M9", 535.845, 76.200],
    ["M9", 535.845, 80.200], ["M9", 541.401, 64.200], ["M9", 541.401, 68.200], ["M9", 541.401, 72.200], ["M9", 541.401, 76.200], ["M9", 541.401, 80.200],
    ["M9", 530.289, 114.200], ["M9", 530.289, 118.200], ["M9", 530.289, 122.200], ["M9", 530.289, 126.200], ["M9", 530.289, 130.200], ["M9", 535.845, 114.200],
    ["M9", 535.845, 118.200], ["M9", 535.845, 122.200], ["M9", 535.845, 126.200], ["M9", 535.845, 130.200], ["M9", 541.401, 114.200], ["M9", 541.401, 118.200],
    ["M9", 541.401, 122.200], ["M9", 541.401, 126.200], ["M9", 541.401, 130.200], ["M9", 530.289, 164.200], ["M9", 530.289, 168.200], ["M9", 530.289, 172.200],
    ["M9", 530.289, 176.200], ["M9", 530.289, 180.200], ["M9", 535.845, 164.200], ["M9", 535.845, 168.200], ["M9", 535.845, 172.200], ["M9", 535.845, 176.200],
    ["M9", 535.845, 180.200], ["M9", 541.401, 164.200], ["M9", 541.401, 168.200], ["M9", 541.401, 172.200], ["M9", 541.401, 176.200], ["M9", 541.401, 180.200],
    ["M9", 580.293, 14.200], ["M9", 580.293, 18.200], ["M9", 580.293, 22.200], ["M9", 580.293, 26.200], ["M9", 580.293, 30.200], ["M9", 585.849, 14.200],
    ["M9", 585.849, 18.200], ["M9", 585.849, 22.200], ["M9", 585.849, 26.200], ["M9", 585.849, 30.200], ["M9", 591.405, 14.200], ["M9", 591.405, 18.200],
    ["M9", 591.405, 22.200], ["M9", 591.405, 26.200], ["M9", 591.405, 30.200], ["M9", 580.293, 64.200], ["M9", 580.293, 68.200], ["M9", 580.293, 72.200],
    ["M9", 580.293, 76.200], ["M9", 580.293, 80.200], ["M9", 585.849, 64.200], ["M9", 585.849, 68.200], ["M9", 585.849, 72.200], ["M9", 585.849, 76.200],
    ["M9", 585.849, 80.200], ["M9", 591.405, 64.200], ["M9", 591.405, 68.200], ["M9", 591.405, 72.200], ["M9", 591.405, 76.200], ["M9", 591.405, 80.200],
    ["M9", 580.293, 114.200], ["M9", 580.293, 118.200], ["M9", 580.293, 122.200], ["M9", 580.293, 126.200], ["M9", 580.293, 130.200], ["M9", 585.849, 114.200],
    ["M9", 585.849, 118.200], ["M9", 585.849, 122.200], ["M9", 585.849, 126.200], ["M9", 585.849, 130.200], ["M9", 591.405, 114.200], ["M9", 591.405, 118.200],
    ["M9", 591.405, 122.200], ["M9", 591.405, 126.200], ["M9", 591.405, 130.200], ["M9", 580.293, 164.200], ["M9", 580.293, 168.200], ["M9", 580.293, 172.200],
    ["M9", 580.293, 176.200], ["M9", 580.293, 180.200], ["M9", 585.849, 164.200], ["M9", 585.849, 168.200], ["M9", 585.849, 172.200], ["M9", 585.849, 176.200],
    ["M9", 585.849, 180.200], ["M9", 591.405, 164.200], ["M9", 591.405, 168.200], ["M9", 591.405, 172.200], ["M9", 591.405, 176.200], ["M9", 591.405, 180.200],
    ["M9", 630.297, 14.200], ["M9", 630.297, 18.200], ["M9", 630.297, 22.200], ["M9", 630.297, 26.200], ["M9", 630.297, 30.200], ["M9", 635.853, 14.200],
    ["M9", 635.853, 18.200], ["M9", 635.853, 22.200], ["M9", 635.853, 26.200], ["M9", 635.853, 30.200], ["M9", 641.409, 14.200], ["M9", 641.409, 18.200],
    ["M9", 641.409, 22.200], ["M9", 641.409, 26.200], ["M9", 641.409, 30.200], ["M9", 630.297, 64.200], ["M9", 630.297, 68.200], ["M9", 630.297, 72.200],
    ["M9", 630.297, 76.200], ["M9", 630.297, 80.200], ["M9", 635.853, 64.200], ["M9", 635.853, 68.200], ["M9", 635.853, 72.200], ["M9", 635.853, 76.200],
    ["M9", 635.853, 80.200], ["M9", 641.409, 64.200], ["M9", 641.409, 68.200], ["M9", 641.409, 72.200], ["M9", 641.409, 76.200], ["M9", 641.409, 80.200],
    ["M9", 630.297, 114.200], ["M9", 630.297, 118.200], ["M9", 630.297, 122.200], ["M9", 630.297, 126.200], ["M9", 630.297, 130.200], ["M9", 635.853, 114.200],
    ["M9", 635.853, 118.200], ["M9", 635.853, 122.200], ["M9", 635.853, 126.200], ["M9", 635.853, 130.200], ["M9", 641.409, 114.200], ["M9", 641.409, 118.200],
    ["M9", 641.409, 122.200], ["M9", 641.409, 126.200], ["M9", 641.409, 130.200], ["M9", 630.297, 164.200], ["M9", 630.297, 168.200], ["M9", 630.297, 172.200],
    ["M9", 630.297, 176.200], ["M9", 630.297, 180.200], ["M9", 635.853, 164.200], ["M9", 635.853, 168.200], ["M9", 635.853, 172.200], ["M9", 635.853, 176.200],
    ["M9", 635.853, 180.200], ["M9", 641.409, 164.200], ["M9", 641.409, 168.200], ["M9", 641.409, 172.200], ["M9", 641.409, 176.200], ["M9", 641.409, 180.200],
]
# End of the feed points written by flow/bump_sources.py
