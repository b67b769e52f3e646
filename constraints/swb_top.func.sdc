# ---------------------------------------------------------------------------
# swb_top.func.sdc    Top constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 740.7  [get_ports clk]
create_clock -name hclk -period 2222.2 [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -setup 65 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports test_mode]

source constraints/swb_common.sdc

# ---------------------------------------------------------------------------
# LLC writeback port (north edge, clk)
# ---------------------------------------------------------------------------

swb_port_delay in  clk 0 333 [get_ports {llc_valid llc_addr* llc_region* llc_data*}]
swb_port_delay out clk 0 333 [get_ports llc_ready]

# ---------------------------------------------------------------------------
# Channel write ports (south edge, clk)
# ---------------------------------------------------------------------------

swb_port_delay in  clk 0 296 [get_ports {ch0_ready ch1_ready ch2_ready ch3_ready}]
swb_port_delay out clk 0 296 [get_ports {ch*_valid ch*_addr* ch*_data* ch*_mask*}]

# ---------------------------------------------------------------------------
# Gather port (west edge, clk)
# ---------------------------------------------------------------------------

swb_port_delay in  clk 0 370 [get_ports {gather_req_valid gather_req_addr*}]
swb_port_delay out clk 0 370 [get_ports {gather_req_ready gather_gnt}]

# ---------------------------------------------------------------------------
# AHB-Lite slave port (east edge, hclk)
# ---------------------------------------------------------------------------

swb_port_delay in  hclk 0 1100 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
swb_port_delay out hclk 0 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# The bus interface takes hresetn as a synchronous reset, and the fabric
# releases it on hclk, so it has the AHB budget like any other input
swb_port_delay in  hclk 0 1100 [get_ports hresetn]

# ---------------------------------------------------------------------------
# Resets and scan
# ---------------------------------------------------------------------------

swb_port_delay in  clk  0 186 [get_ports {rst_n scan_en test_mode}]

# Scan bits 0 to 95 carry the clk chains, bits 96 and 97 the hclk chains
set clk_bits {}
for {set bit 0} {$bit < 96} {incr bit} {
    lappend clk_bits $bit
}
swb_port_delay in  clk  0 186 [get_ports [lmap bit $clk_bits {string cat "scan_in\[$bit\]"}]]
swb_port_delay out clk  0 186 [get_ports [lmap bit $clk_bits {string cat "scan_out\[$bit\]"}]]
swb_port_delay in  hclk 0 556 [get_ports {scan_in[96] scan_in[97]}]
swb_port_delay out hclk 0 556 [get_ports {scan_out[96] scan_out[97]}]

# rst_n is asserted asynchronously and released through synchronizers, so
# its raw paths matter only at assertion and need no hold check. The
# assertion reaches the synchronous resets within four clk cycles, well
# inside the minimum reset length of 16 clk cycles.
set_max_delay 2962.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn clears the AHB reset synchronizer asynchronously at any point of
# an hclk cycle. Its release there is resynchronized, so that path has the
# same bound of four cycles and no hold check. Every other path from
# hresetn keeps the AHB budget.
set ahb_reset_clears [get_pins {u_reset_control.u_ahb_reset_sync.*/RESETN}]
set_max_delay 8888.8 -ignore_clock_latency -from [get_ports hresetn] -to $ahb_reset_clears
set_false_path -hold -from [get_ports hresetn] -to $ahb_reset_clears

# Mean clock arrival at the registers, the latest of the corners loaded
if {[catch {mean_clock_arrival clk} reset_reference]} {
    set reset_reference [tcl::mathfunc::max {*}[lmap corner {SS FF} {mean_clock_arrival clk $corner}]]
}

# The core handshake outputs are forced low by the assertion itself. No
# register behind them is cleared before the third clk edge after the
# assertion, which a proof shows (checks/reset_stages.sv), so they have
# two cycles. The input delay of rst_n counts from the mean clock arrival,
# which -ignore_clock_latency keeps at the start of these paths but not at
# their end, so the bound adds that arrival back.
set_max_delay [expr {1481.4 + $reset_reference}] -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs]

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------

# The command handshake crosses through two-flop synchronizers, and the
# staging words and read data it carries stay stable while a request is
# open. Each path between the asynchronous clocks is bounded by one clk
# period, well inside the two cycles that the synchronizers take.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and status go back the same way
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
