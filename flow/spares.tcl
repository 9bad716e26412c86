# ----------------------------------------------------------------------------
# spares.tcl    Spare-cell clusters for metal-only changes
# ----------------------------------------------------------------------------

# A cluster holds the cells of spare(cluster) and one tie-low cell that drives every input of them, flops'
# clocks included; outputs stay open. The clusters are spread over the level's standard cells and free row
# area after global placement, in farthest-point order: each new cluster goes to the place that is then
# farthest from any cluster. Their number comes from spare(share), the percent of the level's standard cells
# that the spares should make, and grows until no cell and no free row lies more than spare(radius) um from
# a cluster's centre.
# Gates and ties are held from optimization; flops stay free for the clock-tree builder, which ignores them
# because their clocks are tied off. Names: spare_NN_CELL_I for a spare, spare_NN_tie for its tie cell and
# spare_NN_tie_net for the net.

# The cells of one cluster: a register with enable and synchronous reset (scan flop, AO22 as the enable mux,
# an inverter for the flop's QN, NOR2 for the reset), a 2:1 mux (AO22 and an inverter for the select) and a
# few and/or/inverting gates, all of types that the design's netlists already use.
set spare(cluster) {
    SDFHx1_ASAP7_75t_R  1
    AO22x1_ASAP7_75t_R  2
    AO21x1_ASAP7_75t_R  1
    AND2x2_ASAP7_75t_R  2
    OR2x2_ASAP7_75t_R   1
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R  2
    INVx1_ASAP7_75t_R   2
}
set spare(tie)      TIELOx1_ASAP7_75t_R
set spare(bin)      3.0
set spare(pack)     2.7
if {![info exists spare(radius)]} { set spare(radius) 25.0 }

# Standard cells that count: logic, flops, buffers and ties, not taps, fill or decaps
proc spare_counted {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} { return 0 }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return 0 }
    return 1
}

proc spare_blocked {x y blocks} {
    foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

proc spare_insert {} {
    global spare
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin   [expr {round($spare(bin) * $dbu)}]

    # Macros, partitions and region bands (pipeline stages held to their pins) take no cluster.
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] { lappend blocks $box }
    }

    # Cells binned on a grid, each bin at its cells' mean place
    set count 0
    array set sum_x {}
    array set sum_y {}
    array set members {}
    foreach inst [$block getInsts] {
        if {![spare_counted $inst]} continue
        if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] exists already" }
        lassign [$inst getLocation] x y
        incr count
        if {[spare_blocked $x $y $blocks]} continue
        set key "[expr {$x / $bin}],[expr {$y / $bin}]"
        if {![info exists members($key)]} {
            set members($key) 0
            set sum_x($key) 0
            set sum_y($key) 0
        }
        incr members($key)
        incr sum_x($key) $x
        incr sum_y($key) $y
    }
    if {$count == 0} { error "spares: no standard cells" }
    set points {}
    foreach key [array names members] {
        lappend points [list [expr {double($sum_x($key)) / $members($key)}] [expr {double($sum_y($key)) / $members($key)}]]
    }

    # Free row area counts too, since repair and the clock tree add cells after this step: every bin of a
    # row that no macro, partition or region band covers.
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $bin / 2}]} {$x < [$box xMax]} {incr x $bin} {
            set key "[expr {$x / $bin}],[expr {$y / $bin}]"
            if {[info exists members($key)]} continue
            if {[spare_blocked $x $y $blocks]} continue
            set members($key) 0
            lappend points [list [expr {double($x)}] [expr {double($y)}]]
        }
    }

    set per_cluster 1
    foreach {master number} $spare(cluster) { incr per_cluster $number }
    set wanted [expr {int(ceil($spare(share) / 100.0 * $count / $per_cluster))}]
    set radius [expr {$spare(radius) * $dbu}]

    # Farthest-point order, starting at the bin nearest the cells' centre
    set cx 0.0
    set cy 0.0
    foreach point $points { set cx [expr {$cx + [lindex $point 0]}]; set cy [expr {$cy + [lindex $point 1]}] }
    set cx [expr {$cx / [llength $points]}]
    set cy [expr {$cy / [llength $points]}]
    set best -1
    set best_d 1e30
    set index 0
    foreach point $points {
        set d [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
        if {$d < $best_d} { set best_d $d; set best $index }
        incr index
    }
    set centres [list [lindex $points $best]]
    set far [lmap point $points { expr {1e30} }]
    while 1 {
        lassign [lindex $centres end] ax ay
        set index 0
        set worst -1
        set worst_d -1.0
        foreach point $points d $far {
            set d2 [expr {hypot([lindex $point 0] - $ax, [lindex $point 1] - $ay)}]
            if {$d2 < $d} { set d $d2; lset far $index $d2 }
            if {$d > $worst_d} { set worst_d $d; set worst $index }
            incr index
        }
        if {[llength $centres] >= $wanted && $worst_d <= $radius} break
        lappend centres [lindex $points $worst]
    }

    # Each cluster packed in a few rows at its centre, at most spare(pack) um wide so that it fits a plain
    # channel; legalization then moves its cells to the nearest free sites.
    set row_h   [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_w  [[[lindex [$block getRows] 0] getSite] getWidth]
    set core    [$block getCoreArea]
    set orients [dict create]
    foreach row [$block getRows] { dict set orients [lindex [$row getOrigin] 1] [$row getOrient] }
    set cells 0
    set number 0
    foreach centre $centres {
        set tag [format %02d $number]
        set masters [list $spare(tie)]
        foreach {master n} $spare(cluster) { for {set i 0} {$i < $n} {incr i} { lappend masters $master } }
        # Rows of the pack: masters in order, a new row once the width would pass spare(pack)
        set limit [expr {round($spare(pack) * $dbu)}]
        set pack {}
        set line {}
        set line_w 0
        foreach master $masters {
            set w [[$db findMaster $master] getWidth]
            if {[llength $line] && $line_w + $w > $limit} {
                lappend pack $line
                set line {}
                set line_w 0
            }
            lappend line $master
            incr line_w $w
        }
        lappend pack $line
        set width $limit
        lassign $centre x y
        set x0 [expr {max([$core xMin], min([$core xMax] - $width, round(($x - $width / 2.0) / $site_w) * $site_w))}]
        set y0 [expr {[$core yMin] + int(($y - [$core yMin]) / $row_h - [llength $pack] / 2.0) * $row_h}]
        set y0 [expr {max([$core yMin], min($y0, [$core yMax] - [llength $pack] * $row_h))}]

        set net [odb::dbNet_create $block spare_${tag}_tie_net]
        set used [dict create]
        set y $y0
        foreach line $pack {
            if {![dict exists $orients $y]} { error "spares: no row at y = $y" }
            set x $x0
            foreach master $line {
                if {$master eq $spare(tie)} {
                    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${tag}_tie]
                    [$inst findITerm L] connect $net
                } else {
                    set kind [string tolower [lindex [split $master _] 0]]
                    set i [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
                    dict set used $kind [expr {$i + 1}]
                    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${tag}_${kind}_$i]
                    foreach term [$inst getITerms] {
                        if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} { $term connect $net }
                    }
                }
                $inst setLocation $x $y
                $inst setOrient [dict get $orients $y]
                $inst setPlacementStatus PLACED
                incr x [[$inst getMaster] getWidth]
                incr cells
            }
            incr y $row_h
        }
        incr number
    }

    # Gates and ties are held; flops are left to the tree builder and repairs, which have nothing to do there.
    set held [get_cells -quiet spare_*]
    set held [lmap cell $held { if {[string match SDFH* [get_property $cell ref_name]]} continue; set cell }]
    set_dont_touch $held
    set_dont_touch [get_nets spare_*_tie_net]

    set ::spare_figures [list clusters [llength $centres] cells $cells counted $count \
                             share [format %.2f [expr {100.0 * $cells / ($count + $cells)}]] \
                             radius [format %.1f [expr {$worst_d / $dbu}]] wanted $wanted]
    puts "spares: [llength $centres] clusters, $cells cells for $count standard cells\
          ([dict get $::spare_figures share] %), farthest bin [dict get $::spare_figures radius] um from a cluster"
}
