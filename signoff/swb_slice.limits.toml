# ---------------------------------------------------------------------------
# swb_slice.limits.toml    Slice limits from the specification
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 2.5 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# ---------------------------------------------------------------------------
# Outline at 62% utilization
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 16100
