# ----------------------------------------------------------------------------
# meq_lane_1500.limits.toml    Lane partition limits, 1.5 GHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 128000

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ============================================================================
# Power and layers
# ============================================================================

# Partition share of the 3% drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ============================================================================
# Goals
# ============================================================================

# Same outline as the 709 ps grade
[[goal]]
figure = "die_area_um2"
max    = 10100
