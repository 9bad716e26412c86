# ----------------------------------------------------------------------------
# groute.tcl    Global route for congestion and wire-based timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

load_stage $build_dir/4_place.odb

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
with_output_to_variable route_log {
    global_route -verbose -allow_congestion \
        -congestion_report_file $build_dir/5_groute.congestion.rpt
}
puts $route_log

# The router's final table ends with a line of totals: resource, demand, usage and the largest horizontal,
# largest vertical and total overflow.
set overflow ""
foreach line [split $route_log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "groute: no overflow total in the router's report"
}

# ============================================================================
# Timing on routed wires
# ============================================================================

estimate_parasitics -global_routing
report_stage 5_groute [dict create overflow $overflow]

save_stage 5_groute
