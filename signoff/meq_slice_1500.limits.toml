# ----------------------------------------------------------------------------
# meq_slice_1500.limits.toml    Slice top-level limits, 1.5 GHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 54000

# Crossing and asynchronous input bound
[timing]
max_delay_ns = 0.666

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "rp_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ============================================================================
# Ports in func
# ============================================================================

# Sample, output and transmit budgets scale with the period

[[timing.port]]
name      = ["smp_data*", "smp_valid", "smp_frame"]
modes     = ["func"]
input_ns  = [0.0, 0.267]

[[timing.port]]
name      = ["eq_data*", "eq_valid", "eq_frame"]
modes     = ["func"]
output_ns = [0.0, 0.267]

[[timing.port]]
name      = "txb_in*"
modes     = ["func"]
input_ns  = [0.0, 0.301]

[[timing.port]]
name      = "txb_out*"
modes     = ["func"]
output_ns = [0.0, 0.301]

# Register port, half of rp_clk each way
[[timing.port]]
name      = ["rp_req", "rp_write", "rp_addr*", "rp_wdata*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["rp_ack", "rp_rdata*"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ============================================================================
# Ports in shift
# ============================================================================

# Tester budget, half the shift period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ============================================================================
# Power and layers
# ============================================================================

# Top share of the 3% drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ============================================================================
# Goals
# ============================================================================

# Four symbols a clock in the workload
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 4.0

# Pilot loop latency
[[goal]]
figure = "bench_pilot_latency_cycles"
max    = 20

# Training block to committed taps
[[goal]]
figure = "bench_training_latency_cycles"
max    = 1200

# Same outline as the 709 ps grade
[[goal]]
figure = "die_area_um2"
max    = 72300
