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
    ["M9", 5.247, 41.360], ["M9", 5.247, 45.360], ["M9", 5.247, 49.360], ["M9", 5.247, 53.360], ["M9", 5.247, 57.360], ["M9", 10.803, 41.360],
    ["M9", 10.803, 45.360], ["M9", 10.803, 49.360], ["M9", 10.803, 53.360], ["M9", 10.803, 57.360], ["M9", 16.359, 41.360], ["M9", 16.359, 45.360],
    ["M9", 16.359, 49.360], ["M9", 16.359, 53.360], ["M9", 16.359, 57.360], ["M9", 5.247, 91.360], ["M9", 5.247, 95.360], ["M9", 5.247, 99.360],
    ["M9", 5.247, 103.360], ["M9", 5.247, 107.360], ["M9", 10.803, 91.360], ["M9", 10.803, 95.360], ["M9", 10.803, 99.360], ["M9", 10.803, 103.360],
    ["M9", 10.803, 107.360], ["M9", 16.359, 91.360], ["M9", 16.359, 95.360], ["M9", 16.359, 99.360], ["M9", 16.359, 103.360], ["M9", 16.359, 107.360],
    ["M9", 5.247, 141.360], ["M9", 5.247, 145.360], ["M9", 5.247, 149.360], ["M9", 5.247, 153.360], ["M9", 5.247, 157.360], ["M9", 10.803, 141.360],
    ["M9", 10.803, 145.360], ["M9", 10.803, 149.360], ["M9", 10.803, 153.360], ["M9", 10.803, 157.360], ["M9", 16.359, 141.360], ["M9", 16.359, 145.360],
    ["M9", 16.359, 149.360], ["M9", 16.359, 153.360], ["M9", 16.359, 157.360], ["M9", 5.247, 191.360], ["M9", 5.247, 195.360], ["M9", 5.247, 199.360],
    ["M9", 5.247, 203.360], ["M9", 10.803, 191.360], ["M9", 10.803, 195.360], ["M9", 10.803, 199.360], ["M9", 10.803, 203.360], ["M9", 16.359, 191.360],
    ["M9", 16.359, 195.360], ["M9", 16.359, 199.360], ["M9", 16.359, 203.360], ["M9", 55.251, 41.360], ["M9", 55.251, 45.360], ["M9", 55.251, 49.360],
    ["M9", 55.251, 53.360], ["M9", 55.251, 57.360], ["M9", 60.807, 41.360], ["M9", 60.807, 45.360], ["M9", 60.807, 49.360], ["M9", 60.807, 53.360],
    ["M9", 60.807, 57.360], ["M9", 66.363, 41.360], ["M9", 66.363, 45.360], ["M9", 66.363, 49.360], ["M9", 66.363, 53.360], ["M9", 66.363, 57.360],
    ["M9", 55.251, 91.360], ["M9", 55.251, 95.360], ["M9", 55.251, 99.360], ["M9", 55.251, 103.360], ["M9", 55.251, 107.360], ["M9", 60.807, 91.360],
    ["M9", 60.807, 95.360], ["M9", 60.807, 99.360], ["M9", 60.807, 103.360], ["M9", 60.807, 107.360], ["M9", 66.363, 91.360], ["M9", 66.363, 95.360],
    ["M9", 66.363, 99.360], ["M9", 66.363, 103.360], ["M9", 66.363, 107.360], ["M9", 55.251, 141.360], ["M9", 55.251, 145.360], ["M9", 55.251, 149.360],
    ["M9", 55.251, 153.360], ["M9", 55.251, 157.360], ["M9", 60.807, 141.360], ["M9", 60.807, 145.360], ["M9", 60.807, 149.360], ["M9", 60.807, 153.360],
    ["M9", 60.807, 157.360], ["M9", 66.363, 141.360], ["M9", 66.363, 145.360], ["M9", 66.363, 149.360], ["M9", 66.363, 153.360], ["M9", 66.363, 157.360],
    ["M9", 55.251, 191.360], ["M9", 55.251, 195.360], ["M9", 55.251, 199.360], ["M9", 55.251, 203.360], ["M9", 60.807, 191.360], ["M9", 60.807, 195.360],
    ["M9", 60.807, 199.360], ["M9", 60.807, 203.360], ["M9", 66.363, 191.360], ["M9", 66.363, 195.360], ["M9", 66.363, 199.360], ["M9", 66.363, 203.360],
    ["M9", 105.255, 41.360], ["M9", 105.255, 45.360], ["M9", 105.255, 49.360], ["M9", 105.255, 53.360], ["M9", 105.255, 57.360], ["M9", 110.811, 41.360],
    ["M9", 110.811, 45.360], ["M9", 110.811, 49.360], ["M9", 110.811, 53.360], ["M9", 110.811, 57.360], ["M9", 116.367, 41.360], ["M9", 116.367, 45.360],
    ["M9", 116.367, 49.360], ["M9", 116.367, 53.360], ["M9", 116.367, 57.360], ["M9", 105.255, 91.360], ["M9", 105.255, 95.360], ["M9", 105.255, 99.360],
    ["M9", 105.255, 103.360], ["M9", 105.255, 107.360], ["M9", 110.811, 91.360], ["M9", 110.811, 95.360], ["M9", 110.811, 99.360], ["M9", 110.811, 103.360],
    ["M9", 110.811, 107.360], ["M9", 116.367, 91.360], ["M9", 116.367, 95.360], ["M9", 116.367, 99.360], ["M9", 116.367, 103.360], ["M9", 116.367, 107.360],
    ["M9", 105.255, 141.360], ["M9", 105.255, 145.360], ["M9", 105.255, 149.360], ["M9", 105.255, 153.360], ["M9", 105.255, 157.360], ["M9", 110.811, 141.360],
    ["M9", 110.811, 145.360], ["M9", 110.811, 149.360], ["M9", 110.811, 153.360], ["M9", 110.811, 157.360], ["M9", 116.367, 141.360], ["M9", 116.367, 145.360],
    ["M9", 116.367, 149.360], ["M9", 116.367, 153.360], ["M9", 116.367, 157.360], ["M9", 105.255, 191.360], ["M9", 105.255, 195.360], ["M9", 105.255, 199.360],
    ["M9", 105.255, 203.360], ["M9", 110.811, 191.360], ["M9", 110.811, 195.360], ["M9", 110.811, 199.360], ["M9", 110.811, 203.360], ["M9", 116.367, 191.360],
    ["M9", 116.367, 195.360], ["M9", 116.367, 199.360], ["M9", 116.367, 203.360], ["M9", 155.259, 41.360], ["M9", 155.259, 45.360], ["M9", 155.259, 49.360],
    ["M9", 155.259, 53.360], ["M9", 155.259, 57.360], ["M9", 160.815, 41.360], ["M9", 160.815, 45.360], ["M9", 160.815, 49.360], ["M9", 160.815, 53.360],
    ["M9", 160.815, 57.360], ["M9", 166.371, 41.360], ["M9", 166.371, 45.360], ["M9", 166.371, 49.360], ["M9", 166.371, 53.360], ["M9", 166.371, 57.360],
    ["M9", 155.259, 91.360], ["M9", 155.259, 95.360], ["M9", 155.259, 99.360], ["M9", 155.259, 103.360], ["M9", 155.259, 107.360], ["M9", 160.815, 91.360],
    ["M9", 160.815, 95.360], ["M9", 160.815, 99.360], ["M9", 160.815, 103.360], ["M9", 160.815, 107.360], ["M9", 166.371, 91.360], ["M9", 166.371, 95.360],
    ["M9", 166.371, 99.360], ["M9", 166.371, 103.360], ["M9", 166.371, 107.360], ["M9", 155.259, 141.360], ["M9", 155.259, 145.360], ["M9", 155.259, 149.360],
    ["M9", 155.259, 153.360], ["M9", 155.259, 157.360], ["M9", 160.815, 141.360], ["M9", 160.815, 145.360], ["M9", 160.815, 149.360], ["M9", 160.815, 153.360],
    ["M9", 160.815, 157.360], ["M9", 166.371, 141.360], ["M9", 166.371, 145.360], ["M9", 166.371, 149.360], ["M9", 166.371, 153.360], ["M9", 166.371, 157.360],
    ["M9", 155.259, 191.360], ["M9", 155.259, 195.360], ["M9", 155.259, 199.360], ["M9", 155.259, 203.360], ["M9", 160.815, 191.360], ["M9", 160.815, 195.360],
    ["M9", 160.815, 199.360], ["M9", 160.815, 203.360], ["M9", 166.371, 191.360], ["M9", 166.371, 195.360], ["M9", 166.371, 199.360], ["M9", 166.371, 203.360],
    ["M9", 205.263, 41.360], ["M9", 205.263, 45.360], ["M9", 205.263, 49.360], ["M9", 205.263, 53.360], ["M9", 205.263, 57.360], ["M9", 210.819, 41.360],
    ["M9", 210.819, 45.360], ["M9", 210.819, 49.360], ["M9", 210.819, 53.360], ["M9", 210.819, 57.360], ["M9", 216.375, 41.360], ["M9", 216.375, 45.360],
    ["M9", 216.375, 49.360], ["M9", 216.375, 53.360], ["M9", 216.375, 57.360], ["M9", 205.263, 91.360], ["M9", 205.263, 95.360], ["M9", 205.263, 99.360],
    ["M9", 205.263, 103.360], ["M9", 205.263, 107.360], ["M9", 210.819, 91.360], ["M9", 210.819, 95.360], ["M9", 210.819, 99.360], ["M9", 210.819, 103.360],
    ["M9", 210.819, 107.360], ["M9", 216.375, 91.360], ["M9", 216.375, 95.360], ["M9", 216.375, 99.360], ["M9", 216.375, 103.360], ["M9", 216.375, 107.360],
    ["M9", 205.263, 141.360], ["M9", 205.263, 145.360], ["M9", 205.263, 149.360], ["M9", 205.263, 153.360], ["M9", 205.263, 157.360], ["M9", 210.819, 141.360],
    ["M9", 210.819, 145.360], ["M9", 210.819, 149.360], ["M9", 210.819, 153.360], ["M9", 210.819, 157.360], ["M9", 216.375, 141.360], ["M9", 216.375, 145.360],
    ["M9", 216.375, 149.360], ["M9", 216.375, 153.360], ["M9", 216.375, 157.360], ["M9", 205.263, 191.360], ["M9", 205.263, 195.360], ["M9", 205.263, 199.360],
    ["M9", 205.263, 203.360], ["M9", 210.819, 191.360], ["M9", 210.819, 195.360], ["M9", 210.819, 199.360], ["M9", 210.819, 203.360], ["M9", 216.375, 191.360],
    ["M9", 216.375, 195.360], ["M9", 216.375, 199.360], ["M9", 216.375, 203.360], ["M9", 255.267, 41.360], ["M9", 255.267, 45.360], ["M9", 255.267, 49.360],
    ["M9", 255.267, 53.360], ["M9", 255.267, 57.360], ["M9", 260.823, 41.360], ["M9", 260.823, 45.360], ["M9", 260.823, 49.360], ["M9", 260.823, 53.360],
    ["M9", 260.823, 57.360], ["M9", 266.379, 41.360], ["M9", 266.379, 45.360], ["M9", 266.379, 49.360], ["M9", 266.379, 53.360], ["M9", 266.379, 57.360],
    ["M9", 255.267, 91.360], ["M9", 255.267, 95.360], ["M9", 255.267, 99.360], ["M9", 255.267, 103.360], ["M9", 255.267, 107.360], ["M9", 260.823, 91.360],
    ["M9", 260.823, 95.360], ["M9", 260.823, 99.360], ["M9", 260.823, 103.360], ["M9", 260.823, 107.360], ["M9", 266.379, 91.360], ["M9", 266.379, 95.360],
    ["M9", 266.379, 99.360], ["M9", 266.379, 103.360], ["M9", 266.379, 107.360], ["M9", 255.267, 141.360], ["M9", 255.267, 145.360], ["M9", 255.267, 149.360],
    ["M9", 255.267, 153.360], ["M9", 255.267, 157.360], ["M9", 260.823, 141.360], ["M9", 260.823, 145.360], ["M9", 260.823, 149.360], ["M9", 260.823, 153.360],
    ["M9", 260.823, 157.360], ["M9", 266.379, 141.360], ["M9", 266.379, 145.360], ["M9", 266.379, 149.360], ["M9", 266.379, 153.360], ["M9", 266.379, 157.360],
    ["M9", 255.267, 191.360], ["M9", 255.267, 195.360], ["M9", 255.267, 199.360], ["M9", 255.267, 203.360], ["M9", 260.823, 191.360], ["M9", 260.823, 195.360],
    ["M9", 260.823, 199.360], ["M9", 260.823, 203.360], ["M9", 266.379, 191.360], ["M9", 266.379, 195.360], ["M9", 266.379, 199.360], ["M9", 266.379, 203.360],
    ["M9", 305.271, 41.360], ["M9", 305.271, 45.360], ["M9", 305.271, 49.360], ["M9", 305.271, 53.360], ["M9", 305.271, 57.360], ["M9", 310.827, 41.360],
    ["M9", 310.827, 45.360], ["M9", 310.827, 49.360], ["M9", 310.827, 53.360], ["M9", 310.827, 57.360], ["M9", 316.383, 41.360], ["M9", 316.383, 45.360],
    ["M9", 316.383, 49.360], ["M9", 316.383, 53.360], ["M9", 316.383, 57.360], ["M9", 305.271, 91.360], ["M9", 305.271, 95.360], ["M9", 305.271, 99.360],
    ["M9", 305.271, 103.360], ["M9", 305.271, 107.360], ["M9", 310.827, 91.360], ["M9", 310.827, 95.360], ["M9", 310.827, 99.360], ["M9", 310.827, 103.360],
    ["M9", 310.827, 107.360], ["M9", 316.383, 91.360], ["M9", 316.383, 95.360], ["M9", 316.383, 99.360], ["M9", 316.383, 103.360], ["M9", 316.383, 107.360],
    ["M9", 305.271, 141.360], ["M9", 305.271, 145.360], ["M9", 305.271, 149.360], ["M9", 305.271, 153.360], ["M9", 305.271, 157.360], ["M9", 310.827, 141.360],
    ["M9", 310.827, 145.360], ["M9", 310.827, 149.360], ["M9", 310.827, 153.360], ["M9", 310.827, 157.360], ["M9", 316.383, 141.360], ["M9", 316.383, 145.360],
    ["M9", 316.383, 149.360], ["M9", 316.383, 153.360], ["M9", 316.383, 157.360], ["M9", 305.271, 191.360], ["M9", 305.271, 195.360], ["M9", 305.271, 199.360],
    ["M9", 305.271, 203.360], ["M9", 310.827, 191.360], ["M9", 310.827, 195.360], ["M9", 310.827, 199.360], ["M9", 310.827, 203.360], ["M9", 316.383, 191.360],
    ["M9", 316.383, 195.360], ["M9", 316.383, 199.360], ["M9", 316.383, 203.360], ["M9", 355.275, 41.360], ["M9", 355.275, 45.360], ["M9", 355.275, 49.360],
    ["M9", 355.275, 53.360], ["M9", 355.275, 57.360], ["M9", 360.831, 41.360], ["M9", 360.831, 45.360], ["M9", 360.831, 49.360], ["M9", 360.831, 53.360],
    ["M9", 360.831, 57.360], ["M9", 366.387, 41.360], ["M9", 366.387, 45.360], ["M9", 366.387, 49.360], ["M9", 366.387, 53.360], ["M9", 366.387, 57.360],
    ["M9", 355.275, 91.360], ["M9", 355.275, 95.360], ["M9", 355.275, 99.360], ["M9", 355.275, 103.360], ["M9", 355.275, 107.360], ["M9", 360.831, 91.360],
    ["M9", 360.831, 95.360], ["M9", 360.831, 99.360], ["M9", 360.831, 103.360], ["M9", 360.831, 107.360], ["M9", 366.387, 91.360], ["M9", 366.387, 95.360],
    ["M9", 366.387, 99.360], ["M9", 366.387, 103.360], ["M9", 366.387, 107.360], ["M9", 355.275, 141.360], ["M9", 355.275, 145.360], ["M9", 355.275, 149.360],
    ["M9", 355.275, 153.360], ["M9", 355.275, 157.360], ["M9", 360.831, 141.360], ["M9", 360.831, 145.360], ["M9", 360.831, 149.360], ["M9", 360.831, 153.360],
    ["M9", 360.831, 157.360], ["M9", 366.387, 141.360], ["M9", 366.387, 145.360], ["M9", 366.387, 149.360], ["M9", 366.387, 153.360], ["M9", 366.387, 157.360],
    ["M9", 355.275, 191.360], ["M9", 355.275, 195.360], ["M9", 355.275, 199.360], ["M9", 355.275, 203.360], ["M9", 360.831, 191.360], ["M9", 360.831, 195.360],
    ["M9", 360.831, 199.360], ["M9", 360.831, 203.360], ["M9", 366.387, 191.360], ["M9", 366.387, 195.360], ["M9", 366.387, 199.360], ["M9", 366.387, 203.360],
    ["M9", 405.279, 41.360], ["M9", 405.279, 45.360], ["M9", 405.279, 49.360], ["M9", 405.279, 53.360], ["M9", 405.279, 57.360], ["M9", 410.835, 41.360],
    ["M9", 410.835, 45.360], ["M9", 410.835, 49.360], ["M9", 410.835, 53.360], ["M9", 410.835, 57.360], ["M9", 416.391, 41.360], ["M9", 416.391, 45.360],
    ["M9", 416.391, 49.360], ["M9", 416.391, 53.360], ["M9", 416.391, 57.360], ["M9", 405.279, 91.360], ["M9", 405.279, 95.360], ["M9", 405.279, 99.360],
    ["M9", 405.279, 103.360], ["M9", 405.279, 107.360], ["M9", 410.835, 91.360], ["M9", 410.835, 95.360], ["M9", 410.835, 99.360], ["M9", 410.835, 103.360],
    ["M9", 410.835, 107.360], ["M9", 416.391, 91.360], ["M9", 416.391, 95.360], ["M9", 416.391, 99.360], ["M9", 416.391, 103.360], ["M9", 416.391, 107.360],
    ["M9", 405.279, 141.360], ["M9", 405.279, 145.360], ["M9", 405.279, 149.360], ["M9", 405.279, 153.360], ["M9", 405.279, 157.360], ["M9", 410.835, 141.360],
    ["M9", 410.835, 145.360], ["M9", 410.835, 149.360], ["M9", 410.835, 153.360], ["M9", 410.835, 157.360], ["M9", 416.391, 141.360], ["M9", 416.391, 145.360],
    ["M9", 416.391, 149.360], ["M9", 416.391, 153.360], ["M9", 416.391, 157.360], ["M9", 405.279, 191.360], ["M9", 405.279, 195.360], ["M9", 405.279, 199.360],
    ["M9", 405.279, 203.360], ["M9", 410.835, 191.360], ["M9", 410.835, 195.360], ["M9", 410.835, 199.360], ["M9", 410.835, 203.360], ["M9", 416.391, 191.360],
    ["M9", 416.391, 195.360], ["M9", 416.391, 199.360], ["M9", 416.391, 203.360], ["M9", 455.283, 41.360], ["M9", 455.283, 45.360], ["M9", 455.283, 49.360],
    ["M9", 455.283, 53.360], ["M9", 455.283, 57.360], ["M9", 460.839, 41.360], ["M9", 460.839, 45.360], ["M9", 460.839, 49.360], ["M9", 460.839, 53.360],
    ["M9", 460.839, 57.360], ["M9", 466.395, 41.360], ["M9", 466.395, 45.360], ["M9", 466.395, 49.360], ["M9", 466.395, 53.360], ["M9", 466.395, 57.360],
    ["M9", 455.283, 91.360], ["M9", 455.283, 95.360], ["M9", 455.283, 99.360], ["M9", 455.283, 103.360], ["M9", 455.283, 107.360], ["M9", 460.839, 91.360],
    ["M9", 460.839, 95.360], ["M9", 460.839, 99.360], ["M9", 460.839, 103.360], ["M9", 460.839, 107.360], ["M9", 466.395, 91.360], ["M9", 466.395, 95.360],
    ["M9", 466.395, 99.360], ["M9", 466.395, 103.360], ["M9", 466.395, 107.360], ["M9", 455.283, 141.360], ["M9", 455.283, 145.360], ["M9", 455.283, 149.360],
    ["M9", 455.283, 153.360], ["M9", 455.283, 157.360], ["M9", 460.839, 141.360], ["M9", 460.839, 145.360], ["M9", 460.839, 149.360], ["M9", 460.839, 153.360],
    ["M9", 460.839, 157.360], ["M9", 466.395, 141.360], ["M9", 466.395, 145.360], ["M9", 466.395, 149.360], ["M9", 466.395, 153.360], ["M9", 466.395, 157.360],
    ["M9", 455.283, 191.360], ["M9", 455.283, 195.360], ["M9", 455.283, 199.360], ["M9", 455.283, 203.360], ["M9", 460.839, 191.360], ["M9", 460.839, 195.360],
    ["M9", 460.839, 199.360], ["M9", 460.839, 203.360], ["M9", 466.395, 191.360], ["M9", 466.395, 195.360], ["M9", 466.395, 199.360], ["M9", 466.395, 203.360],
    ["M9", 505.287, 41.360], ["M9", 505.287, 45.360], ["M9", 505.287, 49.360], ["M9", 505.287, 53.360], ["M9", 505.287, 57.360], ["M9", 510.843, 41.360],
    ["M9", 510.843, 45.360], ["M9", 510.843, 49.360], ["M9", 510.843, 53.360], ["M9", 510.843, 57.360], ["M9", 516.399, 41.360], ["M9", 516.399, 45.360],
    ["M9", 516.399, 49.360], ["M9", 516.399, 53.360], ["M9", 516.399, 57.360], ["M9", 505.287, 91.360], ["M9", 505.287, 95.360], ["M9", 505.287, 99.360],
    ["M9", 505.287, 103.360], ["M9", 505.287, 107.360], ["M9", 510.843, 91.360], ["M9", 510.843, 95.360], ["M9", 510.843, 99.360], ["M9", 510.843, 103.360],
    ["M9", 510.843, 107.360], ["M9", 516.399, 91.360], ["M9", 516.399, 95.360], ["M9", 516.399, 99.360], ["M9", 516.399, 103.360], ["M9", 516.399, 107.360],
    ["M9", 505.287, 141.360], ["M9", 505.287, 145.360], ["M9", 505.287, 149.360], ["M9", 505.287, 153.360], ["M9", 505.287, 157.360], ["M9", 510.843, 141.360],
    ["M9", 510.843, 145.360], ["M9", 510.843, 149.360], ["M9", 510.843, 153.360], ["M9", 510.843, 157.360], ["M9", 516.399, 141.360], ["M9", 516.399, 145.360],
    ["M9", 516.399, 149.360], ["M9", 516.399, 153.360], ["M9", 516.399, 157.360], ["M9", 505.287, 191.360], ["M9", 505.287, 195.360], ["M9", 505.287, 199.360],
    ["M9", 505.287, 203.360], ["M9", 510.843, 191.360], ["M9", 510.843, 195.360], ["M9", 510.843, 199.360], ["M9", 510.843, 203.360], ["M9", 516.399, 191.360],
    ["M9", 516.399, 195.360], ["M9", 516.399, 199.360], ["M9", 516.399, 203.360], ["M9", 555.291, 41.360], ["M9", 555.291, 45.360], ["M9", 555.291, 49.360],
    ["M9", 555.291, 53.360], ["M9", 555.291, 57.360], ["M9", 560.847, 41.360], ["M9", 560.847, 45.360], ["M9", 560.847, 49.360], ["M9", 560.847, 53.360],
    ["M9", 560.847, 57.360], ["M9", 566.403, 41.360], ["M9", 566.403, 45.360], ["M9", 566.403, 49.360], ["M9", 566.403, 53.360], ["M9", 566.403, 57.360],
    ["M9", 555.291, 91.360], ["M9", 555.291, 95.360], ["M9", 555.291, 99.360], ["M9", 555.291, 103.360], ["M9", 555.291, 107.360], ["M9", 560.847, 91.360],
    ["M9", 560.847, 95.360], ["M9", 560.847, 99.360], ["M9", 560.847, 103.360], ["M9", 560.847, 107.360], ["M9", 566.403, 91.360], ["M9", 566.403, 95.360],
    ["M9", 566.403, 99.360], ["M9", 566.403, 103.360], ["M9", 566.403, 107.360], ["M9", 555.291, 141.360], ["M9", 555.291, 145.360], ["M9", 555.291, 149.360],
    ["M9", 555.291, 153.360], ["M9", 555.291, 157.360], ["M9", 560.847, 141.360], ["M9", 560.847, 145.360], ["M9", 560.847, 149.360], ["M9", 560.847, 153.360],
    ["M9", 560.847, 157.360], ["M9", 566.403, 141.360], ["M9", 566.403, 145.360], ["M9", 566.403, 149.360], ["M9", 566.403, 153.360], ["M9", 566.403, 157.360],
    ["M9", 555.291, 191.360], ["M9", 555.291, 195.360], ["M9", 555.291, 199.360], ["M9", 555.291, 203.360], ["M9", 560.847, 191.360], ["M9", 560.847, 195.360],
    ["M9", 560.847, 199.360], ["M9", 560.847, 203.360], ["M9", 566.403, 191.360], ["M9", 566.403, 195.360], ["M9", 566.403, 199.360], ["M9", 566.403, 203.360],
    ["M9", 605.295, 41.360], ["M9", 605.295, 45.360], ["M9", 605.295, 49.360], ["M9", 605.295, 53.360], ["M9", 605.295, 57.360], ["M9", 610.851, 41.360],
    ["M9", 610.851, 45.360], ["M9", 610.851, 49.360], ["M9", 610.851, 53.360], ["M9", 610.851, 57.360], ["M9", 616.407, 41.360], ["M9", 616.407, 45.360],
    ["M9", 616.407, 49.360], ["M9", 616.407, 53.360], ["M9", 616.407, 57.360], ["M9", 605.295, 91.360], ["M9", 605.295, 95.360], ["M9", 605.295, 99.360],
    ["M9", 605.295, 103.360], ["M9", 605.295, 107.360], ["M9", 610.851, 91.360], ["M9", 610.851, 95.360], ["M9", 610.851, 99.360], ["M9", 610.851, 103.360],
    ["M9", 610.851, 107.360], ["M9", 616.407, 91.360], ["M9", 616.407, 95.360], ["M9", 616.407, 99.360], ["M9", 616.407, 103.360], ["M9", 616.407, 107.360],
    ["M9", 605.295, 141.360], ["M9", 605.295, 145.360], ["M9", 605.295, 149.360], ["M9", 605.295, 153.360], ["M9", 605.295, 157.360], ["M9", 610.851, 141.360],
    ["M9", 610.851, 145.360], ["M9", 610.851, 149.360], ["M9", 610.851, 153.360], ["M9", 610.851, 157.360], ["M9", 616.407, 141.360], ["M9", 616.407, 145.360],
    ["M9", 616.407, 149.360], ["M9", 616.407, 153.360], ["M9", 616.407, 157.360], ["M9", 605.295, 191.360], ["M9", 605.295, 195.360], ["M9", 605.295, 199.360],
    ["M9", 605.295, 203.360], ["M9", 610.851, 191.360], ["M9", 610.851, 195.360], ["M9", 610.851, 199.360], ["M9", 610.851, 203.360], ["M9", 616.407, 191.360],
    ["M9", 616.407, 195.360], ["M9", 616.407, 199.360], ["M9", 616.407, 203.360],
]
sources.VSS = [
    ["M9", 30.249, 16.360], ["M9", 30.249, 20.360], ["M9", 30.249, 24.360], ["M9", 30.249, 28.360], ["M9", 30.249, 32.360], ["M9", 35.805, 16.360],
    ["M9", 35.805, 20.360], ["M9", 35.805, 24.360], ["M9", 35.805, 28.360], ["M9", 35.805, 32.360], ["M9", 41.361, 16.360], ["M9", 41.361, 20.360],
    ["M9", 41.361, 24.360], ["M9", 41.361, 28.360], ["M9", 41.361, 32.360], ["M9", 30.249, 66.360], ["M9", 30.249, 70.360], ["M9", 30.249, 74.360],
    ["M9", 30.249, 78.360], ["M9", 30.249, 82.360], ["M9", 35.805, 66.360], ["M9", 35.805, 70.360], ["M9", 35.805, 74.360], ["M9", 35.805, 78.360],
    ["M9", 35.805, 82.360], ["M9", 41.361, 66.360], ["M9", 41.361, 70.360], ["M9", 41.361, 74.360], ["M9", 41.361, 78.360], ["M9", 41.361, 82.360],
    ["M9", 30.249, 116.360], ["M9", 30.249, 120.360], ["M9", 30.249, 124.360], ["M9", 30.249, 128.360], ["M9", 30.249, 132.360], ["M9", 35.805, 116.360],
    ["M9", 35.805, 120.360], ["M9", 35.805, 124.360], ["M9", 35.805, 128.360], ["M9", 35.805, 132.360], ["M9", 41.361, 116.360], ["M9", 41.361, 120.360],
    ["M9", 41.361, 124.360], ["M9", 41.361, 128.360], ["M9", 41.361, 132.360], ["M9", 30.249, 166.360], ["M9", 30.249, 170.360], ["M9", 30.249, 174.360],
    ["M9", 30.249, 178.360], ["M9", 30.249, 182.360], ["M9", 35.805, 166.360], ["M9", 35.805, 170.360], ["M9", 35.805, 174.360], ["M9", 35.805, 178.360],
    ["M9", 35.805, 182.360], ["M9", 41.361, 166.360], ["M9", 41.361, 170.360], ["M9", 41.361, 174.360], ["M9", 41.361, 178.360], ["M9", 41.361, 182.360],
    ["M9", 80.253, 16.360], ["M9", 80.253, 20.360], ["M9", 80.253, 24.360], ["M9", 80.253, 28.360], ["M9", 80.253, 32.360], ["M9", 85.809, 16.360],
    ["M9", 85.809, 20.360], ["M9", 85.809, 24.360], ["M9", 85.809, 28.360], ["M9", 85.809, 32.360], ["M9", 91.365, 16.360], ["M9", 91.365, 20.360],
    ["M9", 91.365, 24.360], ["M9", 91.365, 28.360], ["M9", 91.365, 32.360], ["M9", 80.253, 66.360], ["M9", 80.253, 70.360], ["M9", 80.253, 74.360],
    ["M9", 80.253, 78.360], ["M9", 80.253, 82.360], ["M9", 85.809, 66.360], ["M9", 85.809, 70.360], ["M9", 85.809, 74.360], ["M9", 85.809, 78.360],
    ["M9", 85.809, 82.360], ["M9", 91.365, 66.360], ["M9", 91.365, 70.360], ["M9", 91.365, 74.360], ["M9", 91.365, 78.360], ["M9", 91.365, 82.360],
    ["M9", 80.253, 116.360], ["M9", 80.253, 120.360], ["M9", 80.253, 124.360], ["M9", 80.253, 128.360], ["M9", 80.253, 132.360], ["M9", 85.809, 116.360],
    ["M9", 85.809, 120.360], ["M9", 85.809, 124.360], ["M9", 85.809, 128.360], ["M9", 85.809, 132.360], ["M9", 91.365, 116.360], ["M9", 91.365, 120.360],
    ["M9", 91.365, 124.360], ["M9", 91.365, 128.360], ["M9", 91.365, 132.360], ["M9", 80.253, 166.360], ["M9", 80.253, 170.360], ["M9", 80.253, 174.360],
    ["M9", 80.253, 178.360], ["M9", 80.253, 182.360], ["M9", 85.809, 166.360], ["M9", 85.809, 170.360], ["M9", 85.809, 174.360], ["M9", 85.809, 178.360],
    ["M9", 85.809, 182.360], ["M9", 91.365, 166.360], ["M9", 91.365, 170.360], ["M9", 91.365, 174.360], ["M9", 91.365, 178.360], ["M9", 91.365, 182.360],
    ["M9", 130.257, 16.360], ["M9", 130.257, 20.360], ["M9", 130.257, 24.360], ["M9", 130.257, 28.360], ["M9", 130.257, 32.360], ["M9", 135.813, 16.360],
    ["M9", 135.813, 20.360], ["M9", 135.813, 24.360], ["M9", 135.813, 28.360], ["M9", 135.813, 32.360], ["M9", 141.369, 16.360], ["M9", 141.369, 20.360],
    ["M9", 141.369, 24.360], ["M9", 141.369, 28.360], ["M9", 141.369, 32.360], ["M9", 130.257, 66.360], ["M9", 130.257, 70.360], ["M9", 130.257, 74.360],
    ["M9", 130.257, 78.360], ["M9", 130.257, 82.360], ["M9", 135.813, 66.360], ["M9", 135.813, 70.360], ["M9", 135.813, 74.360], ["M9", 135.813, 78.360],
    ["M9", 135.813, 82.360], ["M9", 141.369, 66.360], ["M9", 141.369, 70.360], ["M9", 141.369, 74.360], ["M9", 141.369, 78.360], ["M9", 141.369, 82.360],
    ["M9", 130.257, 116.360], ["M9", 130.257, 120.360], ["M9", 130.257, 124.360], ["M9", 130.257, 128.360], ["M9", 130.257, 132.360], ["M9", 135.813, 116.360],
    ["M9", 135.813, 120.360], ["M9", 135.813, 124.360], ["M9", 135.813, 128.360], ["M9", 135.813, 132.360], ["M9", 141.369, 116.360], ["M9", 141.369, 120.360],
    ["M9", 141.369, 124.360], ["M9", 141.369, 128.360], ["M9", 141.369, 132.360], ["M9", 130.257, 166.360], ["M9", 130.257, 170.360], ["M9", 130.257, 174.360],
    ["M9", 130.257, 178.360], ["M9", 130.257, 182.360], ["M9", 135.813, 166.360], ["M9", 135.813, 170.360], ["M9", 135.813, 174.360], ["M9", 135.813, 178.360],
    ["M9", 135.813, 182.360], ["M9", 141.369, 166.360], ["M9", 141.369, 170.360], ["M9", 141.369, 174.360], ["M9", 141.369, 178.360], ["M9", 141.369, 182.360],
    ["M9", 180.261, 16.360], ["M9", 180.261, 20.360], ["M9", 180.261, 24.360], ["M9", 180.261, 28.360], ["M9", 180.261, 32.360], ["M9", 185.817, 16.360],
    ["M9", 185.817, 20.360], ["M9", 185.817, 24.360], ["M9", 185.817, 28.360], ["M9", 185.817, 32.360], ["M9", 191.373, 16.360], ["M9", 191.373, 20.360],
    ["M9", 191.373, 24.360], ["M9", 191.373, 28.360], ["M9", 191.373, 32.360], ["M9", 180.261, 66.360], ["M9", 180.261, 70.360], ["M9", 180.261, 74.360],
    ["M9", 180.261, 78.360], ["M9", 180.261, 82.360], ["M9", 185.817, 66.360], ["M9", 185.817, 70.360], ["M9", 185.817, 74.360], ["M9", 185.817, 78.360],
    ["M9", 185.817, 82.360], ["M9", 191.373, 66.360], ["M9", 191.373, 70.360], ["M9", 191.373, 74.360], ["M9", 191.373, 78.360], ["M9", 191.373, 82.360],
    ["M9", 180.261, 116.360], ["M9", 180.261, 120.360], ["M9", 180.261, 124.360], ["M9", 180.261, 128.360], ["M9", 180.261, 132.360], ["M9", 185.817, 116.360],
    ["M9", 185.817, 120.360], ["M9", 185.817, 124.360], ["M9", 185.817, 128.360], ["M9", 185.817, 132.360], ["M9", 191.373, 116.360], ["M9", 191.373, 120.360],
    ["M9", 191.373, 124.360], ["M9", 191.373, 128.360], ["M9", 191.373, 132.360], ["M9", 180.261, 166.360], ["M9", 180.261, 170.360], ["M9", 180.261, 174.360],
    ["M9", 180.261, 178.360], ["M9", 180.261, 182.360], ["M9", 185.817, 166.360], ["M9", 185.817, 170.360], ["M9", 185.817, 174.360], ["M9", 185.817, 178.360],
    ["M9", 185.817, 182.360], ["M9", 191.373, 166.360], ["M9", 191.373, 170.360], ["M9", 191.373, 174.360], ["M9", 191.373, 178.360], ["M9", 191.373, 182.360],
    ["M9", 230.265, 16.360], ["M9", 230.265, 20.360], ["M9", 230.265, 24.360], ["M9", 230.265, 28.360], ["M9", 230.265, 32.360], ["M9", 235.821, 16.360],
    ["M9", 235.821, 20.360], ["M9", 235.821, 24.360], ["M9", 235.821, 28.360], ["M9", 235.821, 32.360], ["M9", 241.377, 16.360], ["M9", 241.377, 20.360],
    ["M9", 241.377, 24.360], ["M9", 241.377, 28.360], ["M9", 241.377, 32.360], ["M9", 230.265, 66.360], ["M9", 230.265, 70.360], ["M9", 230.265, 74.360],
    ["M9", 230.265, 78.360], ["M9", 230.265, 82.360], ["M9", 235.821, 66.360], ["M9", 235.821, 70.360], ["M9", 235.821, 74.360], ["M9", 235.821, 78.360],
    ["M9", 235.821, 82.360], ["M9", 241.377, 66.360], ["M9", 241.377, 70.360], ["M9", 241.377, 74.360], ["M9", 241.377, 78.360], ["M9", 241.377, 82.360],
    ["M9", 230.265, 116.360], ["M9", 230.265, 120.360], ["M9", 230.265, 124.360], ["M9", 230.265, 128.360], ["M9", 230.265, 132.360], ["M9", 235.821, 116.360],
    ["M9", 235.821, 120.360], ["M9", 235.821, 124.360], ["M9", 235.821, 128.360], ["M9", 235.821, 132.360], ["M9", 241.377, 116.360], ["M9", 241.377, 120.360],
    ["M9", 241.377, 124.360], ["M9", 241.377, 128.360], ["M9", 241.377, 132.360], ["M9", 230.265, 166.360], ["M9", 230.265, 170.360], ["M9", 230.265, 174.360],
    ["M9", 230.265, 178.360], ["M9", 230.265, 182.360], ["M9", 235.821, 166.360], ["M9", 235.821, 170.360], ["M9", 235.821, 174.360], ["M9", 235.821, 178.360],
    ["M9", 235.821, 182.360], ["M9", 241.377, 166.360], ["M9", 241.377, 170.360], ["M9", 241.377, 174.360], ["M9", 241.377, 178.360], ["M9", 241.377, 182.360],
    ["M9", 280.269, 16.360], ["M9", 280.269, 20.360], ["M9", 280.269, 24.360], ["M9", 280.269, 28.360], ["M9", 280.269, 32.360], ["M9", 285.825, 16.360],
    ["M9", 285.825, 20.360], ["M9", 285.825, 24.360], ["M9", 285.825, 28.360], ["M9", 285.825, 32.360], ["M9", 291.381, 16.360], ["M9", 291.381, 20.360],
    ["M9", 291.381, 24.360], ["M9", 291.381, 28.360], ["M9", 291.381, 32.360], ["M9", 280.269, 66.360], ["M9", 280.269, 70.360], ["M9", 280.269, 74.360],
    ["M9", 280.269, 78.360], ["M9", 280.269, 82.360], ["M9", 285.825, 66.360], ["M9", 285.825, 70.360], ["M9", 285.825, 74.360], ["M9", 285.825, 78.360],
    ["M9", 285.825, 82.360], ["M9", 291.381, 66.360], ["M9", 291.381, 70.360], ["M9", 291.381, 74.360], ["M9", 291.381, 78.360], ["M9", 291.381, 82.360],
    ["M9", 280.269, 116.360], ["M9", 280.269, 120.360], ["M9", 280.269, 124.360], ["M9", 280.269, 128.360], ["M9", 280.269, 132.360], ["M9", 285.825, 116.360],
    ["M9", 285.825, 120.360], ["M9", 285.825, 124.360], ["M9", 285.825, 128.360], ["M9", 285.825, 132.360], ["M9", 291.381, 116.360], ["M9", 291.381, 120.360],
    ["M9", 291.381, 124.360], ["M9", 291.381, 128.360], ["M9", 291.381, 132.360], ["M9", 280.269, 166.360], ["M9", 280.269, 170.360], ["M9", 280.269, 174.360],
    ["M9", 280.269, 178.360], ["M9", 280.269, 182.360], ["M9", 285.825, 166.360], ["M9", 285.825, 170.360], ["M9", 285.825, 174.360], ["M9", 285.825, 178.360],
    ["M9", 285.825, 182.360], ["M9", 291.381, 166.360], ["M9", 291.381, 170.360], ["M9", 291.381, 174.360], ["M9", 291.381, 178.360], ["M9", 291.381, 182.360],
    ["M9", 330.273, 16.360], ["M9", 330.273, 20.360], ["M9", 330.273, 24.360], ["M9", 330.273, 28.360], ["M9", 330.273, 32.360], ["M9", 335.829, 16.360],
    ["M9", 335.829, 20.360], ["M9", 335.829, 24.360], ["M9", 335.829, 28.360], ["M9", 335.829, 32.360], ["M9", 341.385, 16.360], ["M9", 341.385, 20.360],
    ["M9", 341.385, 24.360], ["M9", 341.385, 28.360], ["M9", 341.385, 32.360], ["M9", 330.273, 66.360], ["M9", 330.273, 70.360], ["M9", 330.273, 74.360],
    ["M9", 330.273, 78.360], ["M9", 330.273, 82.360], ["M9", 335.829, 66.360], ["M9", 335.829, 70.360], ["M9", 335.829, 74.360], ["M9", 335.829, 78.360],
    ["M9", 335.829, 82.360], ["M9", 341.385, 66.360], ["M9", 341.385, 70.360], ["M9", 341.385, 74.360], ["M9", 341.385, 78.360], ["M9", 341.385, 82.360],
    ["M9", 330.273, 116.360], ["M9", 330.273, 120.360], ["M9", 330.273, 124.360], ["M9", 330.273, 128.360], ["M9", 330.273, 132.360], ["M9", 335.829, 116.360],
    ["M9", 335.829, 120.360], ["M9", 335.829, 124.360], ["M9", 335.829, 128.360], ["M9", 335.829, 132.360], ["M9", 341.385, 116.360], ["M9", 341.385, 120.360],
    ["M9", 341.385, 124.360], ["M9", 341.385, 128.360], ["M9", 341.385, 132.360], ["M9", 330.273, 166.360], ["M9", 330.273, 170.360], ["M9", 330.273, 174.360],
    ["M9", 330.273, 178.360], ["M9", 330.273, 182.360], ["M9", 335.829, 166.360], ["M9", 335.829, 170.360], ["M9", 335.829, 174.360], ["M9", 335.829, 178.360],
    ["M9", 335.829, 182.360], ["M9", 341.385, 166.360], ["M9", 341.385, 170.360], ["M9", 341.385, 174.360], ["M9", 341.385, 178.360], ["M9", 341.385, 182.360],
    ["M9", 380.277, 16.360], ["M9", 380.277, 20.360], ["M9", 380.277, 24.360], ["M9", 380.277, 28.360], ["M9", 380.277, 32.360], ["M9", 385.833, 16.360],
    ["M9", 385.833, 20.360], ["M9", 385.833, 24.360], ["M9", 385.833, 28.360], ["M9", 385.833, 32.360], ["M9", 391.389, 16.360], ["M9", 391.389, 20.360],
    ["M9", 391.389, 24.360], ["M9", 391.389, 28.360], ["M9", 391.389, 32.360], ["M9", 380.277, 66.360], ["M9", 380.277, 70.360], ["M9", 380.277, 74.360],
    ["M9", 380.277, 78.360], ["M9", 380.277, 82.360], ["M9", 385.833, 66.360], ["M9", 385.833, 70.360], ["M9", 385.833, 74.360], ["M9", 385.833, 78.360],
    ["M9", 385.833, 82.360], ["M9", 391.389, 66.360], ["M9", 391.389, 70.360], ["M9", 391.389, 74.360], ["M9", 391.389, 78.360], ["M9", 391.389, 82.360],
    ["M9", 380.277, 116.360], ["M9", 380.277, 120.360], ["M9", 380.277, 124.360], ["M9", 380.277, 128.360], ["M9", 380.277, 132.360], ["M9", 385.833, 116.360],
    ["M9", 385.833, 120.360], ["M9", 385.833, 124.360], ["M9", 385.833, 128.360], ["M9", 385.833, 132.360], ["M9", 391.389, 116.360], ["M9", 391.389, 120.360],
    ["M9", 391.389, 124.360], ["M9", 391.389, 128.360], ["M9", 391.389, 132.360], ["M9", 380.277, 166.360], ["M9", 380.277, 170.360], ["M9", 380.277, 174.360],
    ["M9", 380.277, 178.360], ["M9", 380.277, 182.360], ["M9", 385.833, 166.360], ["M9", 385.833, 170.360], ["M9", 385.833, 174.360], ["M9", 385.833, 178.360],
    ["M9", 385.833, 182.360], ["M9", 391.389, 166.360], ["M9", 391.389, 170.360], ["M9", 391.389, 174.360], ["M9", 391.389, 178.360], ["M9", 391.389, 182.360],
    ["M9", 430.281, 16.360], ["M9", 430.281, 20.360], ["M9", 430.281, 24.360], ["M9", 430.281, 28.360], ["M9", 430.281, 32.360], ["M9", 435.837, 16.360],
    ["M9", 435.837, 20.360], ["M9", 435.837, 24.360], ["M9", 435.837, 28.360], ["M9", 435.837, 32.360], ["M9", 441.393, 16.360], ["M9", 441.393, 20.360],
    ["M9", 441.393, 24.360], ["M9", 441.393, 28.360], ["M9", 441.393, 32.360], ["M9", 430.281, 66.360], ["M9", 430.281, 70.360], ["M9", 430.281, 74.360],
    ["M9", 430.281, 78.360], ["M9", 430.281, 82.360], ["M9", 435.837, 66.360], ["M9", 435.837, 70.360], ["M9", 435.837, 74.360], ["M9", 435.837, 78.360],
    ["M9", 435.837, 82.360], ["M9", 441.393, 66.360], ["M9", 441.393, 70.360], ["M9", 441.393, 74.360], ["M9", 441.393, 78.360], ["M9", 441.393, 82.360],
    ["M9", 430.281, 116.360], ["M9", 430.281, 120.360], ["M9", 430.281, 124.360], ["M9", 430.281, 128.360], ["M9", 430.281, 132.360], ["M9", 435.837, 116.360],
    ["M9", 435.837, 120.360], ["M9", 435.837, 124.360], ["M9", 435.837, 128.360], ["M9", 435.837, 132.360], ["M9", 441.393, 116.360], ["M9", 441.393, 120.360],
    ["M9", 441.393, 124.360], ["M9", 441.393, 128.360], ["M9", 441.393, 132.360], ["M9", 430.281, 166.360], ["M9", 430.281, 170.360], ["M9", 430.281, 174.360],
    ["M9", 430.281, 178.360], ["M9", 430.281, 182.360], ["M9", 435.837, 166.360], ["M9", 435.837, 170.360], ["M9", 435.837, 174.360], ["M9", 435.837, 178.360],
    ["M9", 435.837, 182.360], ["M9", 441.393, 166.360], ["M9", 441.393, 170.360], ["M9", 441.393, 174.360], ["M9", 441.393, 178.360], ["M9", 441.393, 182.360],
    ["M9", 480.285, 16.360], ["M9", 480.285, 20.360], ["M9", 480.285, 24.360], ["M9", 480.285, 28.360], ["M9", 480.285, 32.360], ["M9", 485.841, 16.360],
    ["M9", 485.841, 20.360], ["M9", 485.841, 24.360], ["M9", 485.841, 28.360], ["M9", 485.841, 32.360], ["M9", 491.397, 16.360], ["M9", 491.397, 20.360],
    ["M9", 491.397, 24.360], ["M9", 491.397, 28.360], ["M9", 491.397, 32.360], ["M9", 480.285, 66.360], ["M9", 480.285, 70.360], ["M9", 480.285, 74.360],
    ["M9", 480.285, 78.360], ["M9", 480.285, 82.360], ["M9", 485.841, 66.360], ["M9", 485.841, 70.360], ["M9", 485.841, 74.360], ["M9", 485.841, 78.360],
    ["M9", 485.841, 82.360], ["M9", 491.397, 66.360], ["M9", 491.397, 70.360], ["M9", 491.397, 74.360], ["M9", 491.397, 78.360], ["M9", 491.397, 82.360],
    ["M9", 480.285, 116.360], ["M9", 480.285, 120.360], ["M9", 480.285, 124.360], ["M9", 480.285, 128.360], ["M9", 480.285, 132.360], ["M9", 485.841, 116.360],
    ["M9", 485.841, 120.360], ["M9", 485.841, 124.360], ["M9", 485.841, 128.360], ["M9", 485.841, 132.360], ["M9", 491.397, 116.360], ["M9", 491.397, 120.360],
    ["M9", 491.397, 124.360], ["M9", 491.397, 128.360], ["M9", 491.397, 132.360], ["M9", 480.285, 166.360], ["M9", 480.285, 170.360], ["M9", 480.285, 174.360],
    ["M9", 480.285, 178.360], ["M9", 480.285, 182.360], ["M9", 485.841, 166.360], ["M9", 485.841, 170.360], ["M9", 485.841, 174.360], ["M9", 485.841, 178.360],
    ["M9", 485.841, 182.360], ["M9", 491.397, 166.360], ["M9", 491.397, 170.360], ["M9", 491.397, 174.360], ["M9", 491.397, 178.360], ["M9", 491.397, 182.360],
    ["M9", 530.289, 16.360], ["M9", 530.289, 20.360], ["M9", 530.289, 24.360], ["M9", 530.289, 28.360], ["M9", 530.289, 32.360], ["M9", 535.845, 16.360],
    ["M9", 535.845, 20.360], ["M9", 535.845, 24.360], ["M9", 535.845, 28.360], ["M9", 535.845, 32.360], ["M9", 541.401, 16.360], ["M9", 541.401, 20.360],
    ["M9", 541.401, 24.360], ["M9", 541.401, 28.360], ["M9", 541.401, 32.360], ["M9", 530.289, 66.360], ["M9", 530.289, 70.360], ["M9", 530.289, 74.360],
    ["M9", 530.289, 78.360], ["M9", 530.289, 82.360], ["M9", 535.845, 66.360], ["M9", 535.845, 70.360], ["M9", 535.845, 74.360], ["M9", 535.845, 78.360],
    ["M9", 535.845, 82.360], ["M9", 541.401, 66.360], ["M9", 541.401, 70.360], ["M9", 541.401, 74.360], ["M9", 541.401, 78.360], ["M9", 541.401, 82.360],
    ["M9", 530.289, 116.360], ["M9", 530.289, 120.360], ["M9", 530.289, 124.360], ["M9", 530.289, 128.360], ["M9", 530.289, 132.360], ["M9", 535.845, 116.360],
    ["M9", 535.845, 120.360], ["M9", 535.845, 124.360], ["M9", 535.845, 128.360], ["M9", 535.845, 132.360], ["M9", 541.401, 116.360], ["M9", 541.401, 120.360],
    ["M9", 541.401, 124.360], ["M9", 541.401, 128.360], ["M9", 541.401, 132.360], ["M9", 530.289, 166.360], ["M9", 530.289, 170.360], ["M9", 530.289, 174.360],
    ["M9", 530.289, 178.360], ["M9", 530.289, 182.360], ["M9", 535.845, 166.360], ["M9", 535.845, 170.360], ["M9", 535.845, 174.360], ["M9", 535.845, 178.360],
    ["M9", 535.845, 182.360], ["M9", 541.401, 166.360], ["M9", 541.401, 170.360], ["M9", 541.401, 174.360], ["M9", 541.401, 178.360], ["M9", 541.401, 182.360],
    ["M9", 580.293, 16.360], ["M9", 580.293, 20.360], ["M9", 580.293, 24.360], ["M9", 580.293, 28.360], ["M9", 580.293, 32.360], ["M9", 585.849, 16.360],
    ["M9", 585.849, 20.360], ["M9", 585.849, 24.360], ["M9", 585.849, 28.360], ["M9", 585.849, 32.360], ["M9", 591.405, 16.360], ["M9", 591.405, 20.360],
    ["M9", 591.405, 24.360], ["M9", 591.405, 28.360], ["M9", 591.405, 32.360], ["M9", 580.293, 66.360], ["M9", 580.293, 70.360], ["M9", 580.293, 74.360],
    ["M9", 580.293, 78.360], ["M9", 580.293, 82.360], ["M9", 585.849, 66.360], ["M9", 585.849, 70.360], ["M9", 585.849, 74.360], ["M9", 585.849, 78.360],
    ["M9", 585.849, 82.360], ["M9", 591.405, 66.360], ["M9", 591.405, 70.360], ["M9", 591.405, 74.360], ["M9", 591.405, 78.360], ["M9", 591.405, 82.360],
    ["M9", 580.293, 116.360], ["M9", 580.293, 120.360], ["M9", 580.293, 124.360], ["M9", 580.293, 128.360], ["M9", 580.293, 132.360], ["M9", 585.849, 116.360],
    ["M9", 585.849, 120.360], ["M9", 585.849, 124.360], ["M9", 585.849, 128.360], ["M9", 585.849, 132.360], ["M9", 591.405, 116.360], ["M9", 591.405, 120.360],
    ["M9", 591.405, 124.360], ["M9", 591.405, 128.360], ["M9", 591.405, 132.360], ["M9", 580.293, 166.360], ["M9", 580.293, 170.360], ["M9", 580.293, 174.360],
    ["M9", 580.293, 178.360], ["M9", 580.293, 182.360], ["M9", 585.849, 166.360], ["M9", 585.849, 170.360], ["M9", 585.849, 174.360], ["M9", 585.849, 178.360],
    ["M9", 585.849, 182.360], ["M9", 591.405, 166.360], ["M9", 591.405, 170.360], ["M9", 591.405, 174.360], ["M9", 591.405, 178.360], ["M9", 591.405, 182.360],
    ["M9", 630.297, 16.360], ["M9", 630.297, 20.360], ["M9", 630.297, 24.360], ["M9", 630.297, 28.360], ["M9", 630.297, 32.360], ["M9", 635.853, 16.360],
    ["M9", 635.853, 20.360], ["M9", 635.853, 24.360], ["M9", 635.853, 28.360], ["M9", 635.853, 32.360], ["M9", 641.409, 16.360], ["M9", 641.409, 20.360],
    ["M9", 641.409, 24.360], ["M9", 641.409, 28.360], ["M9", 641.409, 32.360], ["M9", 630.297, 66.360], ["M9", 630.297, 70.360], ["M9", 630.297, 74.360],
    ["M9", 630.297, 78.360], ["M9", 630.297, 82.360], ["M9", 635.853, 66.360], ["M9", 635.853, 70.360], ["M9", 635.853, 74.360], ["M9", 635.853, 78.360],
    ["M9", 635.853, 82.360], ["M9", 641.409, 66.360], ["M9", 641.409, 70.360], ["M9", 641.409, 74.360], ["M9", 641.409, 78.360], ["M9", 641.409, 82.360],
    ["M9", 630.297, 116.360], ["M9", 630.297, 120.360], ["M9", 630.297, 124.360], ["M9", 630.297, 128.360], ["M9", 630.297, 132.360], ["M9", 635.853, 116.360],
    ["M9", 635.853, 120.360], ["M9", 635.853, 124.360], ["M9", 635.853, 128.360], ["M9", 635.853, 132.360], ["M9", 641.409, 116.360], ["M9", 641.409, 120.360],
    ["M9", 641.409, 124.360], ["M9", 641.409, 128.360], ["M9", 641.409, 132.360], ["M9", 630.297, 166.360], ["M9", 630.297, 170.360], ["M9", 630.297, 174.360],
    ["M9", 630.297, 178.360], ["M9", 630.297, 182.360], ["M9", 635.853, 166.360], ["M9", 635.853, 170.360], ["M9", 635.853, 174.360], ["M9", 635.853, 178.360],
    ["M9", 635.853, 182.360], ["M9", 641.409, 166.360], ["M9", 641.409, 170.360], ["M9", 641.409, 174.360], ["M9", 641.409, 178.360], ["M9", 641.409, 182.360],
]
# End of the feed points written by flow/bump_sources.py
