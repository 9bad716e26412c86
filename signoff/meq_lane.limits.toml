# ----------------------------------------------------------------------------
# meq_lane.limits.toml    Lane partition limits from the specification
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
period_ns      = 0.709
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

# Outline at RTL freeze, from 62% use
[[goal]]
figure = "die_area_um2"
max    = 10100
