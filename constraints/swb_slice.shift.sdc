# ---------------------------------------------------------------------------
# swb_slice.shift.sdc    Slice constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports test_mode]

source constraints/swb_common.sdc

# ---------------------------------------------------------------------------
# Every port
# ---------------------------------------------------------------------------

# A quarter of the 10 ns shift period outside the slice, as the tester's
# budget for every port
swb_port_delay in  clk 0 2500 [all_inputs -no_clocks]
swb_port_delay out clk 0 2500 [all_outputs]
