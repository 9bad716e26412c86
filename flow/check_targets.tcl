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

# Revision B puts its ECO top in place of the base top and adds its constraints to the budgets held.
set revision base
if {[info exists ::env(TARGETS_REVISION)]} { set revision $::env(TARGETS_REVISION) }
if {$revision ni {base B eco1 B_eco1}} {
    error "check_targets: TARGETS_REVISION must be base, B, eco1 or B_eco1, not $revision"
}
# A speed grade's levels stand in folders that carry its name (meq_lane_1500); only the base revision has one.
set grade ""
if {[info exists ::env(TARGETS_GRADE)]} { set grade $::env(TARGETS_GRADE) }
if {$grade ni {"" 1500}} { error "check_targets: TARGETS_GRADE must be empty or 1500, not $grade" }
if {$grade ne "" && $revision ne "base"} { error "check_targets: the $grade grade has no revision $revision" }
set suffix [expr {$grade eq "" ? "" : "_$grade"}]
proc level_dir {level} { file join $::build $level$::suffix }

set top_odb [level_dir meq_slice]/6_final.odb
if {$revision eq "B"} { set top_odb $build/meq_slice_revb/6_final.odb }
# ECO 1 on either revision's top
if {$revision eq "eco1"} { set top_odb $build/meq_slice_eco1/6_final.odb }
if {$revision eq "B_eco1"} { set top_odb $build/meq_slice_revb_eco1/6_final.odb }

# ============================================================================
# Targets
# ============================================================================

set target(utilization)     62.0
# Karri-MEQ Specification, section 6: a partition's utilization lies within 2 points of 62%.
set target(utilization_tol) 2.0
set target(max_channel)     12.0
set target(ratio_min)       2.4
set target(ratio_max)       2.6
set target(slvt_pct)        32.0
set target(partition_layer) M6
set target(signal_layer)    M7
set target(supply_layers)   {M8 M9}

# Sample input and equalized output delays of each constraints file, max and min, ps
set budgets [dict create meq_slice {284 0}]
# Karri-MEQ Specification, section 10: the grade scales them with the period.
if {$grade eq "1500"} { set budgets [dict create meq_slice {267 0}] }
if {$revision in {B B_eco1}} { dict set budgets meq_slice_revb {355 0} }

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
        set views [lmap part $::partitions { file join [level_dir $part] $part }]
    }
    set child [interp create]
    $child eval [list array set ::env [list DESIGN $level BUILD_DIR [level_dir $level] BLOCK_VIEWS $views \
                                          MEQ_GRADE $::grade]]
    $child eval [list source [file join $::flow_dir setup.tcl]]
    set setup [dict create]
    foreach name {tech_lef cell_lefs macro_lefs block_lefs macro_libs block_libs} {
        dict set setup $name [$child eval [list set ::$name]]
    }
    dict set setup cell_libs [$child eval {corner_libs SS}]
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
    verdict $level utilization [expr {abs($use - $target(utilization)) <= $target(utilization_tol)}] \
        "$use %" "$target(utilization) +- $target(utilization_tol) %"

    # The same without the spare cells and their ties
    set spare_area 0.0
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr spares
    }
    if {$spares == 0} { error "no spare cells" }
    set core_area [dict get $cells core_area]
    set bare [format %.2f [expr {$use - 100.0 * $spare_area / $core_area}]]
    figure $level spare_cells $spares
    figure $level spare_area_um2 [format %.1f $spare_area]
    figure $level utilization_without_spares_pct $bare
    verdict $level utilization_without_spares [expr {abs($bare - $target(utilization)) <= $target(utilization_tol)}] \
        "$bare %" "$target(utilization) +- $target(utilization_tol) %"
}

# ============================================================================
# Sizes
# ============================================================================

# Placed standard cells by kind, for the size of the slice; no limit. Macros and partitions are counted
# apart, and the top's partition instances give the copies of each partition.
proc check_sizes {level block} {
    set counts [dict create logic 0 taps 0 fill 0 macros 0 unplaced 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
            dict incr ::copies [$master getName]
            continue
        }
        if {![$inst isPlaced]} {
            dict incr counts unplaced
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} {
            dict incr counts fill
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} ||
                  [string match TAPCELL* [$master getName]]} {
            dict incr counts taps
        } else {
            dict incr counts logic
        }
    }
    if {[dict get $counts unplaced]} { error "[dict get $counts unplaced] standard cells are not placed" }
    dict set counts all [expr {[dict get $counts logic] + [dict get $counts taps] + [dict get $counts fill]}]
    foreach name {logic taps fill all macros} { figure $level placed_$name [dict get $counts $name] }
    set ::sizes($level) $counts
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

set copies [dict create]
figure targets revision $revision
figure targets grade [expr {$grade eq "" ? "base" : $grade}]

foreach level $levels {
    set odb [level_dir $level]/6_final.odb
    if {$level eq "meq_slice"} { set odb $top_odb }
    if {[info exists ::env(TARGETS_ODB_$level)]} { set odb [file normalize $::env(TARGETS_ODB_$level)] }
    set databases($level) $odb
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
    set setups($level) $setup
    foreach group {outline cells sizes layers channels} {
        if {[catch { check_$group $level $block } message]} {
            failed_to_run $level $group $message
        }
    }
}

# ============================================================================
# Slice size
# ============================================================================

set counted [expr {[info exists sizes(meq_lane)] && [info exists sizes(meq_corr)] && [info exists sizes(meq_slice)]}]
if {$counted && [dict exists $copies meq_lane] && [dict exists $copies meq_corr]} {
    dict set copies meq_slice 1
    foreach name {logic taps fill all} {
        set total 0
        foreach level $levels {
            incr total [expr {[dict get $copies $level] * [dict get $sizes($level) $name]}]
        }
        dict set slice_size $name $total
        figure slice placed_$name $total
    }
    foreach level $partitions { figure $level copies [dict get $copies $level] }
}

# ============================================================================
# Port budgets
# ============================================================================

# Delays as written back by the timer: {port {kind value clock reference flags}}
proc written_delays {file} {
    set delays [dict create]
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay\s} $line]} continue
        if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> kind value options ports]} {
            error "unparsed line in the written constraints: $line"
        }
        set clock ""
        set reference ""
        regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
        regsub {\-clock \[get_clocks \{[^\}]+\}\]} $options {} flags
        regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $flags {} flags
        foreach port $ports { dict lappend delays $port [list $kind $value $clock $reference [lsort $flags]] }
    }
    return $delays
}

# Problems of one port's delays against the budget, none when it meets it
proc delay_problems {port kind delays limits reference} {
    if {![dict exists $delays $port]} { return [list "$port has no $kind delay"] }
    set problems {}
    set values [dict create]
    foreach entry [dict get $delays $port] {
        lassign $entry entry_kind value clock entry_reference flags
        if {$entry_kind ne $kind} { lappend problems "$port has an $entry_kind delay" }
        if {$clock ne "clk"} { lappend problems "$port counts from clock '$clock'" }
        if {$entry_reference ne $reference} {
            lappend problems "$port counts from '$entry_reference', not at_mean_arrival's '$reference'"
        }
        set other [lsearch -all -inline -not -regexp $flags {^-(min|max|rise|fall|add_delay)$}]
        if {[llength $other]} { lappend problems "$port has [join $other]" }
        set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
        set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
        if {![llength $sides]} { set sides {-min -max} }
        if {![llength $edges]} { set edges {-rise -fall} }
        foreach side $sides {
            foreach edge $edges {
                if {[dict exists $values $side$edge]} { lappend problems "$port has two $side $edge delays" }
                dict set values $side$edge $value
            }
        }
    }
    lassign $limits most least
    foreach side {-max -min} expected [list $most $least] {
        foreach edge {-rise -fall} {
            if {![dict exists $values $side$edge]} {
                lappend problems "$port has no $side $edge delay"
            } elseif {abs([dict get $values $side$edge] - $expected) > 0.001} {
                lappend problems "$port $side $edge [format %g [dict get $values $side$edge]] ps"
            }
        }
    }
    return $problems
}

# The top is read with its libraries, and every constraints file in both modes with the tree taken as built,
# so that at_mean_arrival names a reference register as it does in the sign-off. The reference that the
# delays carry must be the one at_mean_arrival gives once the file is read.
proc check_budgets {} {
    global budgets setups databases root_dir out_dir
    set files [dict create]
    dict for {name limits} $budgets {
        set sdc $root_dir/constraints/$name.sdc
        if {[info exists ::env(TARGETS_SDC_$name)]} { set sdc [file normalize $::env(TARGETS_SDC_$name)] }
        figure $name constraints $sdc
        if {[file isfile $sdc]} {
            dict set files $name $sdc
        } else {
            failed_to_run $name budgets "no file $sdc"
        }
    }
    if {![dict size $files]} return
    if {![info exists setups(meq_slice)]} { error "the top's database could not be read" }
    set setup $setups(meq_slice)
    file mkdir $out_dir
    ord::clear
    read_lef [dict get $setup tech_lef]
    foreach lef [concat [dict get $setup cell_lefs] [dict get $setup macro_lefs] [dict get $setup block_lefs]] {
        read_lef $lef
    }
    read_db $databases(meq_slice)
    set libraries [concat [dict get $setup cell_libs] [dict get $setup macro_libs] [dict get $setup block_libs]]
    foreach library $libraries { read_liberty $library }
    set ::clock_tree_built 1

    set inputs  [lsort [lmap port [get_ports -quiet -filter "direction == input" smp_*] { get_full_name $port }]]
    set outputs [lsort [lmap port [get_ports -quiet -filter "direction == output" eq_*] { get_full_name $port }]]
    if {![llength $inputs] || ![llength $outputs]} { error "the top has no smp_ inputs or no eq_ outputs" }

    dict for {name sdc} $files {
        set limits [dict get $budgets $name]
        foreach signoff_mode {func shift} {
            set session ${name}_$signoff_mode
            if {[catch {
                set_mode $session
                define_scene $session -mode $session -liberty $libraries
                set ::SIGNOFF_MODE $signoff_mode
                read_sdc -mode $session $sdc
                set_mode $session
                if {[info commands at_mean_arrival] eq ""} { error "the constraints never load at_mean_arrival" }
                set arrival [at_mean_arrival clk]
                set reference ""
                set at [lsearch -exact $arrival -reference_pin]
                if {$at >= 0} { set reference [get_full_name [lindex $arrival $at+1]] }
                if {$reference eq ""} { error "at_mean_arrival clk names no reference register" }
                write_sdc -mode $session $out_dir/$session.sdc
                set delays [written_delays $out_dir/$session.sdc]
            } message]} {
                failed_to_run $name budgets_$signoff_mode $message
                continue
            }
            figure $name reference_$signoff_mode $reference
            lassign $limits most least
            foreach group {sample_inputs output_delays} kind {input output} ports [list $inputs $outputs] {
                set problems {}
                set off 0
                foreach port $ports {
                    set found [delay_problems $port $kind $delays $limits $reference]
                    if {[llength $found]} { incr off }
                    lappend problems {*}$found
                }
                figure $name ${group}_${signoff_mode}_off $off
                if {$off} {
                    set shown "$off of [llength $ports] ports off: [lindex $problems 0]"
                } else {
                    set shown "[llength $ports] ports at $most / $least ps"
                }
                verdict $name ${group}_$signoff_mode [expr {$off == 0}] $shown "$most / $least ps at clk mean"
            }
        }
    }
}

if {[catch { check_budgets } message]} { failed_to_run meq_slice budgets $message }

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
set line [string repeat - 118]
puts $out [format "%-16s %-34s %-34s %-24s %s" Level Target Figure Limit Verdict]
puts $out $line
foreach row $rows {
    lassign $row level name figure limit word
    if {$word eq "ERROR"} {
        puts $out [format "%-16s %-34s ERROR: %s" $level $name $figure]
        continue
    }
    puts $out [format "%-16s %-34s %-34s %-24s %s" $level $name $figure $limit $word]
}
puts $out $line
puts $out ""
puts $out "Placed standard cells of each final database, macros and partitions apart"
puts $out [format "%-10s %7s %10s %10s %10s %12s %10s" Level Copies Logic Taps Fill "All placed" Macros]
foreach level $levels {
    if {![info exists sizes($level)]} {
        puts $out [format "%-10s not counted" $level]
        continue
    }
    set count $sizes($level)
    set times [expr {[dict exists $copies $level] ? [dict get $copies $level] : "--"}]
    puts $out [format "%-10s %7s %10d %10d %10d %12d %10d" $level $times [dict get $count logic] \
        [dict get $count taps] [dict get $count fill] [dict get $count all] [dict get $count macros]]
}
if {[info exists slice_size]} {
    puts $out [format "%-10s %7s %10d %10d %10d %12d" slice "" [dict get $slice_size logic] \
        [dict get $slice_size taps] [dict get $slice_size fill] [dict get $slice_size all]]
    set with_taps [expr {[dict get $slice_size logic] + [dict get $slice_size taps]}]
    puts $out [format "The slice holds %d cells without taps and fill, %d with taps and %d with both," \
        [dict get $slice_size logic] $with_taps [dict get $slice_size all]]
    puts $out "against about 320,000 placed in the first plan (Karri-MEQ Specification, section 1)."
} else {
    puts $out "slice      not counted, since a level or the top's partitions are missing"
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
