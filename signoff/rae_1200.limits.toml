# rae_1200.limits.toml: Putney-RAE top level, 1.2 GHz speed grade

kind = "block"
kit  = "asap7"

# Ceiling: twice the top level's planned 28,500 cells, with no further ratio
cells = 57000

[limits]
size_ratio = 1.0

# 3% per rail in total, shared as 2.0% at the top and 1.0% in the slice
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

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

# Port budgets, functional mode, each interface in both directions. The
# pins and the chip's wires to the neighbouring blocks stay where they are,
# so the outside keeps the specification's figures and the shorter cycle is
# taken inside the unit.
[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = ["axi_*", "inv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Port budgets, scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: the 909 M/s of the 1.1 GHz grade per cycle, at 1.2 GHz; the
# bench runs at this grade's period
[[goal]]
figure = "bench_atomic_mops"
min    = 992

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 12

# Outline of release 1.2, kept so that the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max    = 218060
