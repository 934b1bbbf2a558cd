# ------------------------------------------------------------------
# pec_engine.limits.toml  engine partition limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000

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
# Power and layers
# ------------------------------------------------------------------

# 3% per rail, shared equally with the cluster grid
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 1.5:1 at 52% starting utilization, fixed at RTL freeze
# (1271.04 x 846.72 um die)
[[goal]]
figure = "die_area_um2"
max    = 1076300
