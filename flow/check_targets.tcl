# ----------------------------------------------------------------------------
# check_targets.tcl    Final layouts of every level held to the targets
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build    $root_dir/build
if {[info exists ::env(BUILD)]} { set build [file normalize $::env(BUILD)] }
set out_dir  $build/targets
if {[info exists ::env(TARGETS_DIR)]} { set out_dir [file normalize $::env(TARGETS_DIR)] }

source $flow_dir/reports.tcl

set levels     {meq_lane meq_corr meq_slice}
set partitions {meq_lane meq_corr}

# ============================================================================
# Targets
# ============================================================================

set target(utilization)     62.0
set target(max_channel)     12.0
set target(ratio_min)       2.4
set target(ratio_max)       2.6
set target(slvt_pct)        32.0
set target(partition_layer) M6
set target(signal_layer)    M7
set target(supply_layers)   {M8 M9}

# ============================================================================
# Verdicts and figures
# ============================================================================

set rows    {}
set figures {}
set misses  0
set errors  0

proc verdict {level name ok figure limit} {
    set word [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} { incr ::misses }
    lappend ::rows [list $level $name $figure $limit $word]
}

proc failed_to_run {level group message} {
    incr ::errors
    lappend ::rows [list $level $group $message "" ERROR]
}

proc figure {level name value} {
    lappend ::figures ${level}_$name $value
}

proc um {value} { expr {double($value) / $::dbu} }

# ============================================================================
# Level settings and kit
# ============================================================================

# The flow's setup script is read in a plain interpreter of its own, so that one level's settings cannot
# leak into the next and the kit files come from the same lists as in the flow.
proc level_setup {level} {
    set views {}
    if {$level ni $::partitions} {
        set views [lmap part $::partitions { file join $::build $part $part }]
    }
    set child [interp create]
    $child eval [list array set ::env [list DESIGN $level BUILD_DIR [file join $::build $level] BLOCK_VIEWS $views]]
    $child eval [list source [file join $::flow_dir setup.tcl]]
    set setup [dict create]
    foreach name {tech_lef cell_lefs macro_lefs block_lefs} {
        dict set setup $name [$child eval [list set ::$name]]
    }
    dict set setup floorplan [$child eval {array get ::floorplan}]
    interp delete $child
    return $setup
}

# ============================================================================
# Layers
# ============================================================================

proc shape_layer {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        return [[$via getTopLayer] getName]
    }
    return [[$shape getTechLayer] getName]
}

proc box_layer {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        return [[$via getTopLayer] getName]
    }
    return [[$box getTechLayer] getName]
}

# Counts the routed shapes of the signal and supply nets by layer, pins included; a via counts on its upper
# layer. A signal net without a detailed route has no layers to judge, so it is counted apart.
proc layer_use {block} {
    set layers_signal {}
    set layers_supply {}
    set unrouted 0
    set walker [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    foreach net [$block getNets] {
        set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
        set wire [$net getWire]
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$kind eq "signal" && $terms > 1 && $wire eq "NULL"} { incr unrouted }
        if {$wire ne "NULL"} {
            $walker begin $wire
            while {[$walker next $shape]} { dict incr layers_$kind [shape_layer $shape] }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { dict incr layers_$kind [box_layer $box] }
        }
    }
    foreach bterm [$block getBTerms] {
        set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict incr layers_$kind [box_layer $box] }
        }
    }
    return [dict create signal $layers_signal supply $layers_supply unrouted $unrouted]
}

proc level_of {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc highest {layers} {
    set top ""
    foreach name [dict keys $layers] {
        if {$top eq "" || [level_of $name] > [level_of $top]} { set top $name }
    }
    return $top
}

proc layer_list {layers} {
    lsort -command {apply {{a b} { expr {[level_of $a] - [level_of $b]} }}} [dict keys $layers]
}

# ============================================================================
# Outline
# ============================================================================

proc check_outline {level block} {
    global target floorplan
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set die_width   [um [$die dx]]
    set die_height  [um [$die dy]]
    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]
    if {$die_height <= 0 || $core_height <= 0} { error "empty die or core area" }
    set ratio [expr {$die_width / $die_height}]
    figure $level die_width_um   [format %.3f $die_width]
    figure $level die_height_um  [format %.3f $die_height]
    figure $level die_area_um2   [format %.1f [expr {$die_width * $die_height}]]
    figure $level core_width_um  [format %.3f $core_width]
    figure $level core_height_um [format %.3f $core_height]
    figure $level core_area_um2  [format %.1f [expr {$core_width * $core_height}]]
    figure $level outline_ratio  [format %.3f $ratio]
    if {$floorplan(kind) ne "top"} return

    set corners [lsort -unique [[$block getDieAreaPolygon] getPoints]]
    verdict $level outline_shape [expr {[llength $corners] == 4}] "[llength $corners] corners" rectangle
    verdict $level outline_ratio [expr {$ratio >= $target(ratio_min) && $ratio <= $target(ratio_max)}] \
        [format "%.1f x %.1f um, %.2f:1" $die_width $die_height $ratio] "$target(ratio_min) to $target(ratio_max)"
}

# ============================================================================
# Cells and utilization
# ============================================================================

proc check_cells {level block} {
    global target floorplan
    set cells [cell_figures]
    set total [dict get $cells total]
    set slvt  [dict get $cells SL]
    if {$total == 0} { error "no standard cells" }
    set sorted [expr {[dict get $cells L] + [dict get $cells R] + $slvt}]
    if {$sorted != $total} { error "[expr {$total - $sorted}] of $total cells have no L, R or SL suffix" }
    set slvt_pct [expr {100.0 * $slvt / $total}]
    figure $level cells      $total
    figure $level slvt_cells $slvt
    figure $level slvt_pct   [format %.2f $slvt_pct]
    verdict $level slvt_share [expr {$slvt_pct <= $target(slvt_pct)}] \
        [format "%.2f %% (%d of %d)" $slvt_pct $slvt $total] "at most $target(slvt_pct) %"
    if {$floorplan(kind) ne "partition"} return

    set use [dict get $cells utilization]
    figure $level utilization_pct $use
    verdict $level utilization [expr {abs($use - $target(utilization)) <= $floorplan(tolerance)}] \
        "$use %" "$target(utilization) +- $floorplan(tolerance) %"
}

# ============================================================================
# Layers
# ============================================================================

proc check_layers {level block} {
    global target floorplan
    set use    [layer_use $block]
    set signal [dict get $use signal]
    set supply [dict get $use supply]
    figure $level unrouted_nets [dict get $use unrouted]
    if {[dict get $use unrouted] > 0} { error "[dict get $use unrouted] signal nets have no detailed route" }
    if {[dict size $signal] == 0} { error "no signal shapes" }
    if {[dict size $supply] == 0} { error "no supply shapes" }
    figure $level signal_layers [join [layer_list $signal] ,]
    figure $level supply_layers [join [layer_list $supply] ,]
    set signal_top [level_of [highest $signal]]
    set supply_top [level_of [highest $supply]]

    if {$floorplan(kind) eq "partition"} {
        set limit $target(partition_layer)
        verdict $level signal_layers [expr {$signal_top <= [level_of $limit]}] [join [layer_list $signal]] "M1 to $limit"
        verdict $level supply_layers [expr {$supply_top <= [level_of $limit]}] [join [layer_list $supply]] "M1 to $limit"
        return
    }

    set limit $target(signal_layer)
    verdict $level signal_layers [expr {$signal_top <= [level_of $limit]}] [join [layer_list $signal]] "M1 to $limit"
    set ok [expr {$supply_top <= [level_of [lindex $target(supply_layers) end]]}]
    foreach name $target(supply_layers) {
        if {![dict exists $supply $name]} { set ok 0 }
    }
    verdict $level supply_layers $ok [join [layer_list $supply]] "mesh on [join $target(supply_layers) /]"
}

# ============================================================================
# Channels
# ============================================================================

proc check_channels {level block} {
    global target floorplan
    if {$floorplan(kind) ne "top"} return
    set die [$block getDieArea]

    set boxes {}
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend found [$inst getName]
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lsort $found] ne [lsort $floorplan(partitions)]} {
        error "partitions [lsort $found] in the layout, [lsort $floorplan(partitions)] in the settings"
    }
    set boxes [lsort -integer -index 1 $boxes]

    # Plain channels, west to east
    set plain {}
    lappend plain [list west_strip [um [expr {[lindex $boxes 0 1] - [$die xMin]}]]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes [expr {$index - 1}]] west_name - - west_edge
        lassign [lindex $boxes $index] east_name east_edge
        lappend plain [list channel_${west_name}_$east_name [um [expr {$east_edge - $west_edge}]]]
    }
    lappend plain [list east_strip [um [expr {[$die xMax] - [lindex $boxes end 3]}]]]
    foreach entry $plain {
        lassign $entry name width
        figure $level ${name}_um [format %.3f $width]
        verdict $level $name [expr {$width >= 0 && $width <= $target(max_channel) + 0.0005}] \
            [format "%.2f um" $width] "0 to $target(max_channel) um"
    }

    # Bus channels, which every partition borders at the designed height
    foreach {name edge design} [list south_channel 2 $floorplan(south_channel) north_channel 4 $floorplan(north_channel)] {
        set heights [lmap box $boxes {
            set y [lindex $box $edge]
            um [expr {$edge == 2 ? $y - [$die yMin] : [$die yMax] - $y}]
        }]
        set low  [tcl::mathfunc::min {*}$heights]
        set high [tcl::mathfunc::max {*}$heights]
        figure $level ${name}_um [format %.3f $low]
        set shown [expr {$high - $low < 0.0005 ? [format "%.2f um" $low] : [format "%.2f to %.2f um" $low $high]}]
        verdict $level $name [expr {abs($low - $design) < 0.01 && abs($high - $design) < 0.01}] $shown "$design um"
    }
}

# ============================================================================
# Levels
# ============================================================================

foreach level $levels {
    set odb $build/$level/6_final.odb
    if {[info exists ::env(TARGETS_ODB_$level)]} { set odb [file normalize $::env(TARGETS_ODB_$level)] }
    figure $level database $odb
    if {![file isfile $odb]} {
        failed_to_run $level database "no file $odb"
        continue
    }
    # read_db drops the libraries read before it and keeps those stored with the layout, so the masters
    # judged are the ones the level was routed with, whatever the kit files hold today.
    if {[catch {
        set setup [level_setup $level]
        ord::clear
        read_lef [dict get $setup tech_lef]
        foreach lef [concat [dict get $setup cell_lefs] [dict get $setup macro_lefs] [dict get $setup block_lefs]] {
            read_lef $lef
        }
        read_db $odb
    } message]} {
        failed_to_run $level database $message
        continue
    }

    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    array unset floorplan
    array set floorplan [dict get $setup floorplan]
    foreach group {outline cells layers channels} {
        if {[catch { check_$group $level $block } message]} {
            failed_to_run $level $group $message
        }
    }
}

# ============================================================================
# Metrics and report
# ============================================================================

file mkdir $out_dir
figure targets misses $misses
figure targets errors $errors

set out [open $out_dir/targets.metrics w]
foreach {name value} $figures { puts $out [format "%-40s %s" $name $value] }
close $out

set out [open $out_dir/targets.rpt w]
set line [string repeat - 112]
puts $out [format "%-10s %-34s %-34s %-24s %s" Level Target Figure Limit Verdict]
puts $out $line
foreach row $rows {
    lassign $row level name figure limit word
    if {$word eq "ERROR"} {
        puts $out [format "%-10s %-34s ERROR: %s" $level $name $figure]
        continue
    }
    puts $out [format "%-10s %-34s %-34s %-24s %s" $level $name $figure $limit $word]
}
puts $out $line
if {$misses || $errors} {
    set summary "check_targets: FAILED, $misses misses, $errors errors"
} else {
    set summary "check_targets: passed"
}
puts $out $summary
close $out

set in [open $out_dir/targets.rpt]
puts -nonewline [read $in]
close $in
if {$misses || $errors} { exit 1 }
