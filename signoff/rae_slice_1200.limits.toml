# rae_slice_1200.limits.toml: Putney-RAE slice, 1.2 GHz speed grade

kind = "block"
kit  = "asap7"

# Ceiling: twice the slice's planned 42,500 cells, with no further ratio
cells = 85000

[limits]
size_ratio = 1.0

# The slice's 1.0% share of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
corner   = "SS"
macro_mw = { fakeram_256x128 = 1.5, fakeram7_64x256 = 1.5 }

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline of release 1.1, kept so that the top's floorplan and channels hold
[[goal]]
figure = "die_area_um2"
max    = 28002
