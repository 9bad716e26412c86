# ----------------------------------------------------------------------------
# meq_lane_1500.toml    Sign-off configuration of the lane partition, 1.5 GHz grade
# ----------------------------------------------------------------------------

# grade_configs.py wrote this file from signoff/meq_lane.toml: do not edit by hand.
include = "signoff/meq_lane_1500.limits.toml"
design  = "designs/meq_lane_1500.json"

[files]
synth = "build/meq_lane_1500/1_synth.v"
def   = "build/meq_lane_1500/6_final.def"
gds   = "build/meq_lane_1500/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# Power and static drop are those of the workload's sustained section, where the slice takes a valid beat
# on every clock as in operation (specification, Activity basis). The bench prints both ends.
[power]
from_ns = "stream_start_ns"
to_ns   = "stream_end_ns"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/meq_lane.sdc"]
vars = { MEQ_GRADE = "1500" }

[[mode]]
name = "shift"
sdc  = ["constraints/meq_lane.sdc"]
vars = { MEQ_GRADE = "1500" }

# ============================================================================
# Partition port budgets
# ============================================================================

# The top keeps 423 ps of each 666 ps path across its channels
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Data ports keep their func budget in shift, where the clock is 10 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ============================================================================
# Memories of the levels that the bench runs around the lane
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
