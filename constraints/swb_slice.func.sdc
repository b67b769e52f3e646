# ---------------------------------------------------------------------------
# swb_slice.func.sdc    Slice constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports test_mode]

source constraints/swb_common.sdc

# ---------------------------------------------------------------------------
# Spine (north edge)
# ---------------------------------------------------------------------------

# The spine registers of the search keys and valids stand right above the
# slice's pins. Their clock-to-output, a buffer and the wire across the
# channel take 100 ps. Lane data and masks go only into the skid registers
# and the column writes, so their spine registers may stand nearer the
# crossbar, with 250 ps to reach the pins. The top's response registers
# need 150 ps after the slice's outputs.
swb_port_delay in  clk 0 100 [get_ports {wake lane_valid* lane_addr* lane_gather_* slice_id}]
swb_port_delay in  clk 0 250 [get_ports {lane_data* lane_mask*}]
swb_port_delay out clk 0 150 [get_ports {lane_credit gather_resp_* channel_write}]

# ---------------------------------------------------------------------------
# Channel (south edge)
# ---------------------------------------------------------------------------

# The channel port's 296 ps budget at the top plus 34 ps for the top's reset
# gate on the valid and the wire down to the die edge
swb_port_delay in  clk 0 330 [get_ports ch_ready]
swb_port_delay out clk 0 330 [get_ports {ch_valid ch_addr* ch_data* ch_mask*}]

# ---------------------------------------------------------------------------
# Reset and scan
# ---------------------------------------------------------------------------

# The synchronized reset is released on clk and crosses the top from its
# synchronizer, 250 ps of the cycle.
swb_port_delay in  clk 0 250 [get_ports rst_n]
swb_port_delay in  clk 0 186 [get_ports {scan_in* scan_en test_mode}]
swb_port_delay out clk 0 186 [get_ports scan_out*]

# The channel valid is gated by the rst_n pin itself, so that the assertion
# forces it low at once. Its release meets a D2 stage cleared by the reset,
# so only the assertion travels this path. No register behind the port is
# cleared before the third clk edge after the assertion, which a proof
# shows (checks/reset_stages.sv), so the assertion has two cycles.
set_max_delay 1481.4 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports ch_valid]
