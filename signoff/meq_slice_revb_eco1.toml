# ----------------------------------------------------------------------------
# meq_slice_revb_eco1.toml    Sign-off configuration of ECO 1 on the revision B top
# ----------------------------------------------------------------------------

# eco1_configs.py wrote this file from signoff/meq_slice_revb.toml: do not edit by hand.
include  = "signoff/meq_slice.limits.toml"
name     = "meq_slice_revb_eco1"
design   = "designs/meq_slice_eco1.json"
patience = 4

# Folder of the partitions' own sign-off runs, whose power and current the top takes
[vars]
partition_runs = "build/signoff"

[files]
synth = "build/eco1/synth/1_synth.v"
def   = "build/meq_slice_revb_eco1/6_final.def"
gds   = "build/meq_slice_revb_eco1/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# Power and static drop are those of the workload's sustained section, where the slice takes a valid beat
# on every clock as in operation (specification, Activity basis). The bench prints both ends.
[power]
from_ns = "stream_start_ns"
to_ns   = "stream_end_ns"

# ============================================================================
# Frozen base
# ============================================================================

# ECO 1 is a metal-only change on the routed revision B top: ports, cells and their places, fill, pins, pin order,
# outline and the clock tree stay, and M8, V8 and M9 keep every shape. Its four spare flops join clock leaves
# of the tree, which adds sinks.
[frozen]
start  = "build/meq_slice_revb/6_final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["spare_08_sdfhx1_0", "spare_20_sdfhx1_0", "spare_30_sdfhx1_0", "spare_39_sdfhx1_0"]
reason = "the change's four spare flops, clocked from leaves of the existing tree"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/meq_slice_revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meq_slice_revb.sdc"]

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================

# Revision B sample and output budgets
[[timing.port]]
name      = ["smp_data*", "smp_valid", "smp_frame"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.355]

[[timing.port]]
name      = ["eq_data*", "eq_valid", "eq_frame"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.355]

# Scan ports carry nothing in func and keep nearly the whole cycle there
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.010]
output_ns = [0.0, 0.010]

# Other ports keep their func budgets in shift, where the clocks run at 10 ns
[[timing.port]]
name      = "txb_in*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]

[[timing.port]]
name      = "txb_out*"
modes     = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["rp_req", "rp_write", "rp_addr*", "rp_wdata*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["rp_ack", "rp_rdata*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ============================================================================
# Hardened partitions and memories
# ============================================================================

[[macro]]
name = "meq_lane"
lef  = "build/meq_lane/meq_lane.lef"
gds  = "build/meq_lane/6_final.gds"
lib  = { slow = "build/meq_lane/meq_lane_ss.lib", typical = "build/meq_lane/meq_lane_tt.lib", fast = "build/meq_lane/meq_lane_ff.lib" }
report = "$partition_runs/meq_lane/report.json"

[[macro]]
name = "meq_corr"
lef  = "build/meq_corr/meq_corr.lef"
gds  = "build/meq_corr/6_final.gds"
lib  = { slow = "build/meq_corr/meq_corr_ss.lib", typical = "build/meq_corr/meq_corr_tt.lib", fast = "build/meq_corr/meq_corr_ff.lib" }
report = "$partition_runs/meq_corr/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rp_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_reset*", "u_reset.u_sync_port.stage2"]
reason = "each domain's synchronized reset is synchronized into the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port_rp.request_level", "u_port_core.acknowledge_level"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme   = "qualified"
from     = ["u_port_rp.request_write", "u_port_rp.request_address", "u_port_rp.request_data", "u_port_core.result"]
reason   = "access word and result, held while the synchronized request or acknowledge loads them"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
