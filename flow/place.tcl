# ----------------------------------------------------------------------------
# place.tcl    Placement, scan stitching and repair at the slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

load_stage $build_dir/3_pdn.odb
if {[info exists place(area_per_power)]} { source $hooks_dir/power_test.tcl }
set_dont_use $repair_dont_use

# ============================================================================
# Bus columns
# ============================================================================

# Each bit's flop, with the inverter on its QN beside it, stands under the bit's pin. The bits fill a few
# rows from the pin's edge in turn, so that neighbours in a row are one slot apart and the bus crosses the
# partitions straight on M7. The global placer would pile them into mounds and crowd some columns.
proc place_columns {pattern port edge} {
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]

    set bits {}
    set slot 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        # Flop names keep the escapes of the netlist: u_transmit.stage\[7\]$_DFF_P_.
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} continue
        set cells [list $inst]
        set qn [[$inst findITerm QN] getNet]
        if {$qn ne "NULL"} {
            foreach term [$qn getITerms] {
                set load [$term getInst]
                if {[$term isInputSignal] && [string match *INV* [[$load getMaster] getName]]} {
                    lappend cells $load
                    break
                }
            }
        }

        # The inverter joins its flop's region, which keeps other cells out.
        set group [$inst getGroup]
        foreach cell [lrange $cells 1 end] {
            if {$group ne "NULL" && [$cell getGroup] eq "NULL"} { $group addInst $cell }
        }
        set bterm [$block findBTerm "$port\[$index\]"]
        if {$bterm eq "NULL"} { error "place: no port $port\[$index\] for [$inst getName]" }
        set box [$bterm getBBox]
        set width [tcl::mathop::+ {*}[lmap cell $cells { [$cell getMaster] getWidth }]]
        set slot [expr {max($slot, $width)}]
        lappend bits [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
    }
    if {[llength $bits] < 2} { error "place: $pattern matches no bus" }
    set bits [lsort -integer -index 0 $bits]

    set pitch [expr {double([lindex $bits end 0] - [lindex $bits 0 0]) / ([llength $bits] - 1)}]
    set rows  [expr {int(ceil(($slot + $site_w) / $pitch))}]
    set core  [$block getCoreArea]
    set orients [dict create]
    foreach row [$block getRows] { dict set orients [lindex [$row getOrigin] 1] [$row getOrient] }

    set rank 0
    foreach bit $bits {
        lassign $bit center cells
        set step [expr {$rank % $rows}]
        if {$edge eq "bottom"} {
            set y [expr {[$core yMin] + $step * $row_h}]
        } else {
            set y [expr {[$core yMax] - ($step + 1) * $row_h}]
        }
        set x [expr {[$core xMin] + round(($center - $slot / 2.0 - [$core xMin]) / $site_w) * $site_w}]
        foreach cell $cells {
            $cell setLocation $x $y
            $cell setOrient [dict get $orients $y]
            $cell setPlacementStatus PLACED
            set x [expr {$x + [[$cell getMaster] getWidth]}]
        }
        incr rank
    }
    puts [format "place: %d bits of %s in %d rows at the %s edge, %.3f um apart" \
              [llength $bits] $port $rows $edge [expr {$pitch / $dbu}]]
}

proc place_bus_columns {} {
    if {![info exists ::place(columns)]} return
    foreach column $::place(columns) {
        place_columns {*}$column
    }
}

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -skip_io -density $place(density)
place_bus_columns
source $flow_dir/scan_stitch.tcl

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Rebuffering can move loads from a port buffer back onto the port, which
# sign-off refuses, so each net between a port and its own buffer is held.
# Ports without one (the clocks, and scan_en under case analysis) stay free.
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net]
    if {[llength $loads] != 1} continue
    if {[regexp {^(input|output)[0-9]+$} [get_full_name [get_cells -of_objects [lindex $loads 0]]]]} {
        set_dont_touch $net
    }
}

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
            split_scan_loads $held_net
            set_dont_touch [get_nets [$held_net getName]]
            incr held
        }
    }
    puts "place: $held nets held without repeaters"
}

# A scan input on a held net gets a buffer of its own, so that hold repair can pad the chain there. The
# next flop on the chain often stands beside the held flop and is clocked later.
proc split_scan_loads {net} {
    set block [ord::get_db_block]
    set loads [lmap term [$net getITerms] {
        if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "SI"} continue
        set term
    }]
    if {![llength $loads]} return
    set index [incr ::scan_splits]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_split_$index]
    set branch [odb::dbNet_create $block scan_split_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach term $loads {
        $term disconnect
        $term connect $branch
    }
}
set scan_splits 0
if {[info exists place(unbuffered_from)]} {
    hold_unbuffered $place(unbuffered_from)
}

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -density $place(density)
place_bus_columns

# Spare-cell clusters join after global placement, before repair and legalization.
source $flow_dir/spares.tcl
spare_insert

estimate_parasitics -placement
repair_design
detailed_placement

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
set margin_args {}
if {[info exists place(setup_margin)]} {
    set margin_args [list -setup_margin $place(setup_margin)]
}
setup_repair place -repair_tns 100 {*}$margin_args

# Repair moves cells along late paths, and took some transmit inverters to stage 2, which left stage 1's flop
# to drive the wire across alone, over the slew limit. They go back beside their flops.
place_bus_columns
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
write_def $::build_dir/4_place.def
