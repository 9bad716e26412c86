# ----------------------------------------------------------------------------
# route.tcl    Global and detailed route, fill and routed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/scenes.tcl

set ::clock_tree_built 1
load_scenes $build_dir/6_cts.odb
if {[info exists place(area_per_power)]} { source $hooks_dir/power_test.tcl }
set_dont_use [lsearch -all -inline -not $repair_dont_use SDF*]

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
with_output_to_variable route_log {
    global_route -verbose -allow_congestion -congestion_report_file $build_dir/7_route.congestion.rpt
}
puts $route_log

# Same totals line as in the global route stage
set overflow ""
foreach line [split $route_log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "route: no overflow total in the router's report"
}
# Edges over the adjusted capacity that still have free tracks are left to the detailed router, which counts
# what remains; edges short of real tracks stop the stage.
if {$overflow > 0 && ![regexp {all have free tracks} $route_log]} {
    error "route: $overflow overflowed edges after global route, some without free tracks"
}

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
# Port budgets count from the register nearest the mean clock arrival, which the constraints chose at load,
# without wires. Where a level asks for it, they are read again on the global routes, so that the reference
# is the register that sign-off finds on the routed layout.
if {[info exists route(budgets_on_wires)] && $route(budgets_on_wires)} {
    read_modes
    estimate_parasitics -global_routing
}
global_route -start_incremental
repair_design
# A level may repair setup on global routes by sizing alone, where their estimate of long nets is far too
# slow: buffers added for it build repeater chains slower than the routed wire needs.
if {[info exists route(setup_on_global_routes)] && $route(setup_on_global_routes) eq "size"} {
    setup_repair route -repair_tns 100 -skip_buffering
} else {
    setup_repair route -repair_tns 100
}
hold_repair -hold_margin $cts(hold_margin)

# The scan enable is constant in both modes, so repair sees no edge on it, but
# sign-off holds its pins to the slew limit: every buffer of its tree is made
# strong before the placement is legalized.
set front [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {![string match BUF* [get_property $inst ref_name]]} continue
            replace_cell $inst BUFx6f_ASAP7_75t_L
            lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
    }
    set front $next
}
detailed_placement
global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

# Signals run on M2 to M6; M1 carries only the ways into the cells' pins.
detailed_route -bottom_routing_layer M2 -top_routing_layer $route(top_layer) \
    -output_drc $build_dir/7_route.drc.rpt -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Nets held without repeaters are kept from setup repair; where a level asks for it, the routed repair may pad
# them for hold at their loads.
if {[info exists route(pad_held_nets)] && $route(pad_held_nets)} {
    set held_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![llength [lmap pattern $place(unbuffered_from) { if {![string match $pattern $name]} continue; set pattern }]]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        lappend held_nets $net
        foreach term [$net getITerms] {
            if {![$term isOutputSignal] && [string match *INV* [[[$term getInst] getMaster] getName]]} {
                lappend held_nets [[[$term getInst] findITerm Y] getNet]
            }
        }
    }
    set held_nets [lsort -unique [lmap net $held_nets { if {![$net isDoNotTouch]} continue; $net getName }]]
    if {[llength $held_nets]} { unset_dont_touch [get_nets $held_nets] }
    puts "route: [llength $held_nets] held nets open to hold repair"
}
if {[info exists cts(hold_cells)]} { unset_dont_use $cts(hold_cells) }
source $hooks_dir/route_repair.tcl
if {[info exists cts(hold_cells)]} { set_dont_use $cts(hold_cells) }

# SLVT cells that the routed timing leaves with slack to spare go back to LVT, whose cells share their
# layout, so no wire changes.
if {[stage_allows_slvt route]} {
    recover_slvt $route(slvt_recover)
}

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

set drc_report $build_dir/7_route.drc.rpt
source $hooks_dir/route_check.tcl
set report [open $build_dir/7_route.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $build_dir/7_route.antenna.rpt]

# The router's patches are dropped by extraction, so the database is written first.
save_stage 7_route

# ============================================================================
# Routed timing
# ============================================================================

source $hooks_dir/extract_timing.tcl
report_stage 7_route [dict merge [scene_figures] [clock_figures] \
    [dict create overflow $overflow drc $violations antennas $antennas wiring $wiring]]
