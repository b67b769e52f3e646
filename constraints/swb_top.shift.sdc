# ---------------------------------------------------------------------------
# swb_top.shift.sdc    Top constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -setup 65 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports test_mode]

source constraints/swb_common.sdc

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# A quarter of the 10 ns shift period outside the block, as the tester's
# budget for every port. The AHB port, its reset and scan bits 96 and 97
# belong to hclk.
set ahb_inputs  [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[96] scan_in[97]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[96] scan_out[97]}]
swb_port_delay in  hclk 0 2500 $ahb_inputs
swb_port_delay out hclk 0 2500 $ahb_outputs

# Core ports, with scan bits 0 to 95
set clk_bits {}
for {set bit 0} {$bit < 96} {incr bit} {
    lappend clk_bits $bit
}
swb_port_delay in  clk  0 2500 [get_ports [lmap bit $clk_bits {string cat "scan_in\[$bit\]"}]]
swb_port_delay out clk  0 2500 [get_ports [lmap bit $clk_bits {string cat "scan_out\[$bit\]"}]]
swb_port_delay in  clk  0 2500 [get_ports {rst_n scan_en test_mode llc_valid llc_addr* llc_region* llc_data* ch*_ready gather_req_valid gather_req_addr*}]
swb_port_delay out clk  0 2500 [get_ports {llc_ready ch*_valid ch*_addr* ch*_data* ch*_mask* gather_req_ready gather_gnt}]

# ---------------------------------------------------------------------------
# Resets and crossings
# ---------------------------------------------------------------------------

# As in functional mode, rst_n and hresetn's clear of the AHB reset
# synchronizer are asynchronous, bounded by one shift period without a hold
# check. Every other path from hresetn keeps the tester's budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set ahb_reset_clears [get_pins {u_reset_control.u_ahb_reset_sync.*/RESETN}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to $ahb_reset_clears
set_false_path -hold -from [get_ports hresetn] -to $ahb_reset_clears

# The clocks stay asynchronous in shift, and no chain crosses between them.
# Functional paths between them are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and status go back the same way
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
