# rae.limits.toml: Putney-RAE top level, the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling: twice the top level's planned 28,500 cells
cells = 57000

[limits]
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
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode, each interface in both directions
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

# Throughput and hit latency
[[goal]]
figure = "bench_atomic_mops"
min    = 909

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 12

# Outline at RTL freeze: about 2 to 1, from the slice outline and the
# channels, 647.136 x 336.960 um
[[goal]]
figure = "die_area_um2"
max    = 218060
