# ------------------------------------------------------------------
# pec_cluster.limits.toml  cluster top limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000

# ------------------------------------------------------------------
# Clock by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# memory controller alongside
[[timing.port]]
name      = ["mem_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# host bridge across the die
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

# ------------------------------------------------------------------
# Power and layers
# ------------------------------------------------------------------

# 3% per rail, shared equally with the engine grid
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# bench workload run prints FIGURE mips
[[goal]]
figure = "bench_mips"
min    = 480

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# four engine outlines, 2x2 around the spine, fixed at RTL freeze
# (2571.84 x 2131.92 um die)
[[goal]]
figure = "die_area_um2"
max    = 5483500
