# ----------------------------------------------------------------------------
# place.tcl    Placement, scan stitching and repair at the slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

load_stage $build_dir/3_pdn.odb
set_dont_use $repair_dont_use

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -skip_io -density $place(density)
source $flow_dir/scan_stitch.tcl

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# ============================================================================
# Nets over the partitions
# ============================================================================

# Nets that cross over the partitions get no repeaters: these could stand only in the plain channels, which
# they would fill. Each such net runs from one register to the next, so a wire alone is fast enough once its
# flop and inverter are the strongest of their kind.
proc hold_unbuffered {patterns} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        replace_cell [get_cells [$inst getName]] SDFHx4_ASAP7_75t_L
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[string match INV* [[$cell getMaster] getName]] && ![$iterm isOutputSignal]} {
                replace_cell [get_cells [$cell getName]] INVx8_ASAP7_75t_L
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
        foreach held_net $nets {
            set_dont_touch [get_nets [$held_net getName]]
            incr held
        }
    }
    puts "place: $held nets held without repeaters"
}
if {[info exists place(unbuffered_from)]} {
    hold_unbuffered $place(unbuffered_from)
}

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -density $place(density)

estimate_parasitics -placement
repair_design
detailed_placement

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
write_def $::build_dir/4_place.def
