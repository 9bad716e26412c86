# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, taps and pins from the netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

source $flow_dir/scan_swap.tcl

# The metal revision's tie cells and their nets stay as synthesis left them, unbuffered and unshared, so
# that a metal-only change can move any bit from its low tie to its high one.
set revision_ties [get_cells -quiet *u_metal_rev*]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]
    puts "floorplan: [llength $revision_ties] revision tie cells held"
}

# ============================================================================
# Outline
# ============================================================================

set block  [ord::get_db_block]
set site   asap7sc7p5t
set site_w 0.054
set row_h  0.27
set margin $floorplan(margin)

proc master_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $inst]}]
    }
}

if {$floorplan(kind) eq "partition"} {
    # The height is shared by every partition, the width follows from the area at the target use.
    set core_h [expr {$floorplan(rows) * $row_h}]
    # Port buffers, taps and placement repair add to the synthesized area before the
    # utilization is judged, so the sizing counts them in.
    set growth 1.0
    if {[info exists floorplan(growth)]} { set growth $floorplan(growth) }
    set core_w [expr {($cell_area * $growth + $macro_area) / ($floorplan(utilization) / 100.0) / $core_h}]
    set core_w [expr {ceil($core_w / $site_w) * $site_w}]
    set die_width  [expr {$core_w + 2 * $margin}]
    # A speed grade keeps the base's outline, whatever its own netlist's area.
    if {[info exists floorplan(die_width)]} { set die_width $floorplan(die_width) }
    set die_height [expr {$core_h + 2 * $margin}]
} else {
    set partitions {}
    foreach name $floorplan(partitions) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "floorplan: no partition instance $name" }
        lappend partitions $inst
    }
    set die_width [expr {$floorplan(west_strip) + $floorplan(east_strip) - $floorplan(gap)}]
    set part_height 0.0
    foreach inst $partitions {
        set master [$inst getMaster]
        set die_width  [expr {$die_width + [$master getWidth] / 1e3 + $floorplan(gap)}]
        set part_height [expr {max($part_height, [$master getHeight] / 1e3)}]
    }
    set die_height [expr {$floorplan(south_channel) + $part_height + $floorplan(north_channel)}]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
          $die_width $die_height $cell_area $macro_area]

# ============================================================================
# Macros
# ============================================================================

proc keepout {x1 y1 x2 y2 soft} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [odb::dbBlockage_create [ord::get_db_block] \
                 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                 [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$soft} { $box setSoft }
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]
}

set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$die_width - $margin}]
set core_y2 [expr {$die_height - $margin}]

if {[info exists macros(column_master)]} {
    set y $core_y1
    foreach inst [insts_of $macros(column_master)] {
        lassign [macro_size $inst] width height
        place_macro -macro_name [$inst getName] -location [list $core_x1 $y] -orientation $macros(column_orient)
        keepout [expr {$core_x1 + $width}] $y [expr {$core_x1 + $width + $macros(pin_keepout)}] [expr {$y + $height}] 1
        set y [expr {$y + $height + $macros(spacing)}]
    }
    foreach inst [insts_of $macros(north_master)] {
        lassign [macro_size $inst] width height
        if {$macros(north_orient) eq "R0"} {
            # Upright in the north-east corner, with its pins facing west to the logic. The M4 pins stay on the
            # M4 tracks only with the memory's base on a multiple of their 48 nm pitch.
            set x [expr {floor(($core_x2 - $width) / $site_w) * $site_w}]
            set y [expr {floor(($core_y2 - $height) / 0.048) * 0.048}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macros(north_orient)
            keepout [expr {$x - $macros(pin_keepout)}] $y $x [expr {$y + $height}] 1
            continue
        }
        # Turned a quarter, the memory is as wide as it was tall, with its pins on the south edge; it sits in the
        # north-east corner, clear of the column and its keep-out.
        set x [expr {$core_x2 - $height}]
        set y [expr {$core_y2 - $width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macros(north_orient)
        keepout $x [expr {$y - $macros(pin_keepout)}] [expr {$x + $height}] $y 1
    }
}

if {$floorplan(kind) eq "top"} {
    set x $floorplan(west_strip)
    foreach inst $partitions {
        lassign [macro_size $inst] width height
        place_macro -macro_name [$inst getName] -location [list $x $floorplan(south_channel)] -orientation R0
        set x [expr {$x + $width + $floorplan(gap)}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ============================================================================
# Channels and regions
# ============================================================================

if {$floorplan(kind) eq "top"} {
    # The plain channels and strips beside the partitions carry no logic, so they are closed to global
    # placement and every top cell goes to the south or north channel. The keep-outs are soft because the
    # end caps of the rows stand in them.
    set row_y1 $floorplan(south_channel)
    set row_y2 [expr {$die_height - $floorplan(north_channel)}]
    set x $core_x1
    foreach inst $partitions {
        set box [$inst getBBox]
        keepout $x $row_y1 [expr {[$box xMin] / 1e3}] $row_y2 1
        set x [expr {[$box xMax] / 1e3}]
    }
    keepout $x $row_y1 $core_x2 $row_y2 1

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach entry $floorplan(regions) {
        lassign $entry name box patterns
        set corners [lmap value $box { expr {round([uplevel #0 [list expr $value]] * $dbu)} }]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$corners
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members; break }
            }
        }
        if {$members == 0} { error "floorplan: region $name matches no cell" }
        puts "floorplan: region $name holds $members cells"
    }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# ============================================================================
# Pins
# ============================================================================

proc expand_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            if {$name ni $ports} { lappend ports $name }
        }
    }
    return $ports
}

proc place_band {edge begin end layers patterns} {
    set begin [uplevel #0 [list expr $begin]]
    set end   [uplevel #0 [list expr $end]]
    set ports [expand_ports $patterns]
    set step  [expr {($end - $begin) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$begin + ($index + 0.5) * $step}]
        switch $edge {
            bottom { set location [list $along 0] }
            top    { set location [list $along $::die_height] }
            left   { set location [list 0 $along] }
            right  { set location [list $::die_width $along] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

foreach band $pins(bands) {
    place_band {*}$band
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a band: $unplaced"
}

save_stage 2_floorplan
