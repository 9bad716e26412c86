# ----------------------------------------------------------------------------
# spare_report.tcl    Spare-cell clusters of the final databases
# ----------------------------------------------------------------------------

# Reads the final database SPARES_ODB of level SPARES_LEVEL and writes, under SPARES_DIR (build/spares):
#   LEVEL.rpt        clusters and cells, spares in use, the farthest standard cell from a cluster
#   LEVEL.metrics    the same figures, one per line
#   LEVEL.csv        each spare's place, state (free or in use) and connections
# A cluster's centre is the mean place of its cells. Distances are straight lines between cell origins and
# centres, over every standard cell of the level that is not a spare, tap or fill cell.
# Exits with 1 on a missing database, a level without spares, or a cluster without its tie.

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build    $root_dir/build
if {[info exists ::env(BUILD)]} { set build [file normalize $::env(BUILD)] }
set out_dir  $build/spares
if {[info exists ::env(SPARES_DIR)]} { set out_dir [file normalize $::env(SPARES_DIR)] }
file mkdir $out_dir

set level $::env(SPARES_LEVEL)
set odb   [file normalize $::env(SPARES_ODB)]
set radius_goal 30.0
set errors {}
set rows {}
set metrics {}

proc counted_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} { return 0 }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
    return 1
}

proc net_name {term} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "-" }
    return [$net getName]
}

proc report_level {level odb} {
    global out_dir errors rows metrics radius_goal
    if {![file exists $odb]} {
        lappend errors "$level: no database $odb"
        return
    }
    read_db $odb
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set clusters [dict create]
    set others {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_(\d+)_} $name -> tag]} {
            dict lappend clusters $tag $inst
        } elseif {[counted_cell $inst]} {
            lassign [$inst getLocation] x y
            lappend others [list $x $y $name]
        }
    }
    if {[dict size $clusters] == 0} {
        lappend errors "$level: no spare cells"
        return
    }

    set csv [open $out_dir/$level.csv w]
    puts $csv "# spare_report.tcl wrote this file from $odb"
    puts $csv "cluster,instance,cell,x_um,y_um,state,connections"
    set centres {}
    set spares 0
    set in_use 0
    set by_kind [dict create]
    dict for {tag insts} $clusters {
        set tie_net ""
        set sx 0.0
        set sy 0.0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            if {[string match *_tie [$inst getName]]} { set tie_net [net_name [$inst findITerm L]] }
        }
        set cx [expr {$sx / [llength $insts]}]
        set cy [expr {$sy / [llength $insts]}]
        lappend centres [list $cx $cy $tag]
        if {$tie_net eq "" || $tie_net eq "-"} { lappend errors "$level: cluster $tag has no tie cell or tie net" }
        foreach inst $insts {
            if {[string match *_tie [$inst getName]]} continue
            incr spares
            set cell [[$inst getMaster] getName]
            dict incr by_kind $cell
            set used 0
            set pins {}
            foreach term [$inst getITerms] {
                if {[$term getSigType] in {POWER GROUND}} continue
                set net [net_name $term]
                lappend pins "[[$term getMTerm] getName]=$net"
                if {[$term isOutputSignal]} {
                    if {$net ne "-"} { set used 1 }
                } elseif {$net ne $tie_net} {
                    set used 1
                }
            }
            if {$used} { incr in_use }
            lassign [$inst getLocation] x y
            puts $csv [format "%s,%s,%s,%.3f,%.3f,%s,%s" $tag [$inst getName] $cell \
                           [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                           [expr {$used ? "in use" : "free"}] [join $pins " "]]
        }
    }
    close $csv

    # Farthest standard cell from its nearest cluster
    set worst -1.0
    set worst_cell ""
    set total 0.0
    foreach cell $others {
        lassign $cell x y name
        set best 1e30
        foreach centre $centres {
            set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$d < $best} { set best $d }
        }
        set total [expr {$total + $best}]
        if {$best > $worst} { set worst $best; set worst_cell $name }
    }
    set worst_um [expr {$worst / $dbu}]
    set mean_um  [expr {$total / max(1, [llength $others]) / $dbu}]
    set share    [expr {100.0 * ($spares + [dict size $clusters]) / ([llength $others] + $spares + [dict size $clusters])}]

    lappend metrics "$level clusters [dict size $clusters]" "$level spare_cells $spares" \
        "$level tie_cells [dict size $clusters]" "$level spares_in_use $in_use" \
        "$level standard_cells [llength $others]" [format "%s spare_share_pct %.2f" $level $share] \
        [format "%s farthest_um %.1f" $level $worst_um] [format "%s mean_distance_um %.1f" $level $mean_um]
    lappend rows [format "%-10s %3d clusters, %4d spares + %d ties (%.2f%% of %d standard cells), %d in use" \
                      $level [dict size $clusters] $spares [dict size $clusters] $share \
                      [expr {[llength $others] + $spares + [dict size $clusters]}] $in_use]
    lappend rows [format "%-10s farthest standard cell %.1f um from a cluster (%s), mean %.1f um, goal about %.0f um" \
                      "" $worst_um $worst_cell $mean_um $radius_goal]
    set kinds [lmap {cell n} $by_kind { format "%s %d" $cell $n }]
    lappend rows [format "%-10s %s" "" [join $kinds ", "]]
    foreach centre [lsort -index 2 $centres] {
        lappend rows [format "%-10s   cluster %s at (%.1f, %.1f) um" "" [lindex $centre 2] \
                          [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]]
    }
}

if {[catch { report_level $level $odb } message]} { lappend errors "$level: $message" }

set out [open $out_dir/$level.rpt w]
puts $out "# spare_report.tcl wrote this report from $odb"
foreach row $rows { puts $out $row }
foreach error $errors { puts $out "ERROR $error" }
close $out
set out [open $out_dir/$level.metrics w]
foreach line $metrics { puts $out $line }
close $out
foreach row $rows { puts $row }
foreach error $errors { puts "ERROR $error" }
if {[llength $errors]} { exit 1 }
