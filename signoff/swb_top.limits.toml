# ---------------------------------------------------------------------------
# swb_top.limits.toml    Top-level limits from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.5, fakeram7_128x64 = 2.5 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.2222
uncertainty_ns = [0.008, 0.065]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.065]

# ---------------------------------------------------------------------------
# Ports in functional mode
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "llc_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = "ch*"
modes     = ["func"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name      = "gather_*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# ---------------------------------------------------------------------------
# Every port, every mode
# ---------------------------------------------------------------------------

[[timing.port]]
name       = "*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_element_writes_per_cycle"
min    = 15.8

# ---------------------------------------------------------------------------
# Outline at 64% utilization
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 137000
