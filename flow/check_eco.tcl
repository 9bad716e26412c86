# ----------------------------------------------------------------------------
# check_eco.tcl    ECO database held to the frozen items of its start
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ============================================================================
# Inputs and limits
# ============================================================================

set top_level   [setting TOP_LEVEL meq_slice]
set partitions  [setting PARTITIONS {meq_lane meq_corr}]
set start_odb   [setting START     build/meq_slice_revb/eco_start.odb]
set eco_odb     [setting ECO       build/meq_slice_revb/6_final.odb]
set cells_csv   [setting CELLS_CSV [file dirname $eco_odb]/eco_cells.csv]
set summary     [setting SUMMARY   [file dirname $eco_odb]/eco_check.txt]

set touched_limit_pct 3.0
set moved_ports       {eq_data* eq_valid eq_frame}
set clock_gates       {ICG*}

# Revision B band of the moved ports, west to east
set band(layer) M5
set band(order) {}
for {set bit 0} {$bit < 128} {incr bit} { lappend band(order) "eq_data\[$bit\]" }
lappend band(order) eq_valid eq_frame

# ============================================================================
# Verdicts
# ============================================================================

set lines    {}
set breaches 0
set errors   0

proc say {text} {
    puts $text
    lappend ::lines $text
}

proc verdict {name ok detail} {
    say [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::breaches }
}

proc undecided {name detail} {
    say [format "%-5s %-24s %s" ERROR $name $detail]
    incr ::errors
}

proc write_summary {} {
    file mkdir [file dirname $::summary]
    set out [open $::summary w]
    puts $out [join $::lines \n]
    close $out
}

proc finish {} {
    if {$::errors} {
        say "check_eco: ERROR, $::errors checks could not be decided, $::breaches failed"
        write_summary
        exit 2
    }
    if {$::breaches} {
        say "check_eco: FAILED, $::breaches checks"
        write_summary
        exit 1
    }
    say "check_eco: passed"
    write_summary
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc first {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown ... }
    return [join $shown ", "]
}

# Old results must never stand for this run.
file delete -force $cells_csv $summary

say "check_eco: start $start_odb"
say "check_eco: eco   $eco_odb"

# ============================================================================
# Snapshot of one database
# ============================================================================

proc cell_class {master} {
    if {[$master isBlock]} { return block }
    switch -glob -- [$master getType] {
        CORE_SPACER      { return fill }
        CORE_WELLTAP     { return tap }
        ENDCAP*          { return tap }
        CORE             { return std }
        CORE_TIEHIGH     { return std }
        CORE_TIELOW      { return std }
        CORE_ANTENNACELL { return std }
    }
    return unknown
}

proc boxes_of {boxes} {
    lsort [lmap box $boxes {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

proc pin_of {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_input {iterm} { expr {[[$iterm getMTerm] getIoType] eq "INPUT"} }

proc signal_terms {master io} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io} { lappend found [$mterm getName] }
    }
    return $found
}

# A cell passes the clock on if it is a clock gate reached at its clock pin, or a buffer or inverter: one
# signal input and one output. Anything else a clock net reaches is a sink.
proc clock_output {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return NULL }
    set outputs [signal_terms $master OUTPUT]
    if {[llength $outputs] != 1} { return NULL }
    set gate 0
    foreach pattern $::clock_gates {
        if {[string match $pattern [$master getName]]} { set gate 1 }
    }
    if {$gate} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { return NULL }
    } elseif {[llength [signal_terms $master INPUT]] != 1} {
        return NULL
    }
    return [$inst findITerm [lindex $outputs 0]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [pin_of $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    return none
}

proc clock_ports {sdc} {
    if {![file readable $sdc]} { return {} }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set ports {}
    foreach {match port} [regexp -all -inline {create_clock[^\n]*get_ports\s+\{?([A-Za-z0-9_]+)} $text] {
        if {$port ni $ports} { lappend ports $port }
    }
    return $ports
}

set snapshot_arrays {inst port clock_net clock_cell abstract}
foreach array $snapshot_arrays { array set $array {} }

proc clear_side {side} {
    foreach array $::snapshot_arrays {
        foreach item [array names ::$array $side,*] { unset ::${array}($item) }
    }
}

proc take_snapshot {side odb level} {
    global inst port clock_net clock_cell abstract outline
    clear_side $side
    if {![file isfile $odb] || ![file readable $odb]} {
        undecided input "$side database $odb is missing or unreadable"
        return 0
    }
    if {[ord::db_has_tech]} { ord::clear }
    if {[catch {read_db $odb} message]} {
        undecided input "$side database $odb could not be read: $message"
        return 0
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        undecided input "$side database $odb holds no block"
        return 0
    }
    set ::dbu [$block getDbUnitsPerMicron]

    # Outline
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set outline($side) [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                             core [$core xMin] [$core yMin] [$core xMax] [$core yMax] \
                             rows [llength [$block getRows]]]

    # Instances
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        lassign [$cell getLocation] x y
        set inst($side,[$cell getName]) [list [cell_class $master] [$master getName] $x $y [$cell getOrient]]
    }

    # Ports
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            lappend shapes [list [$bpin getPlacementStatus] [boxes_of [$bpin getBoxes]]]
        }
        set port($side,[$bterm getName]) [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
    }

    # Abstracts of the macros and partitions in use
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {![$master isBlock] || [info exists abstract($side,[$master getName])]} continue
        set pins {}
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] { lappend shapes [boxes_of [$mpin getGeometry]] }
            lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
        }
        set abstract($side,[$master getName]) [list [$master getWidth] [$master getHeight] [lsort $pins] \
                                                    [boxes_of [$master getObstructions]]]
    }

    # Clock network from the clock ports, and every net typed as a clock
    set queue {}
    set sdc [setting SDC_$level $::root_dir/constraints/$level.sdc]
    set names [clock_ports $sdc]
    if {[llength $names] == 0} { undecided clock_ports "no create_clock on a port in $sdc" }
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            undecided clock_ports "$side has no connected clock port $name"
            continue
        }
        lappend queue [$bterm getNet]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
    }
    set seen {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads {}
        foreach iterm [$net getITerms] {
            if {![is_input $iterm]} continue
            lappend loads [pin_of $iterm]
            set output [clock_output $iterm]
            if {$output eq "NULL"} continue
            set cell [$iterm getInst]
            set connections {}
            foreach pin [$cell getITerms] {
                set pin_net [$pin getNet]
                lappend connections "[[$pin getMTerm] getName]=[expr {$pin_net eq "NULL" ? "-" : [$pin_net getName]}]"
            }
            set clock_cell($side,[$cell getName]) [lsort $connections]
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} { lappend loads "port [$bterm getName]" }
        }
        set wire [$net getWire]
        set wiring [expr {$wire eq "NULL" ? "none" : "[$wire getLength] [$wire count]"}]
        set clock_net($side,[$net getName]) [list [$net getSigType] [net_driver $net] [lsort $loads] $wiring]
    }
    return 1
}

proc side_names {array side} {
    upvar #0 $array data
    set prefix [string length "$side,"]
    lmap item [array names data $side,*] { string range $item $prefix end }
}

# ============================================================================
# Comparison of one level
# ============================================================================

set csv_rows {}
set level_rows {}

proc position {record} {
    lassign $record class master x y orient
    list [um $x] [um $y] $orient
}

proc compare_cells {level} {
    global inst
    set counts {std 0 fill 0 tap 0 block 0 unknown 0}
    set eco_counts $counts
    foreach name [side_names inst start] { dict incr counts [lindex $inst(start,$name) 0] }
    foreach name [side_names inst eco]   { dict incr eco_counts [lindex $inst(eco,$name) 0] }

    set strange {}
    foreach side {start eco} {
        foreach name [side_names inst $side] {
            if {[lindex $inst($side,$name) 0] eq "unknown"} { lappend strange "$name ([lindex $inst($side,$name) 1])" }
        }
    }
    if {[llength $strange]} {
        undecided cell_classes "$level: [llength $strange] cells of no known class: [first $strange]"
    }

    # Standard and tap cells: added, removed, resized, moved
    set touched 0
    set figures {added 0 removed 0 resized 0 moved 0}
    set tap_changes {}
    foreach name [side_names inst start] {
        set before $inst(start,$name)
        set class  [lindex $before 0]
        if {$class ni {std tap}} continue
        if {![info exists inst(eco,$name)]} {
            set change removed
            set after {}
        } else {
            set after $inst(eco,$name)
            set change {}
            if {[lindex $after 1] ne [lindex $before 1]} { lappend change resized }
            if {[lrange $after 2 4] ne [lrange $before 2 4]} { lappend change moved }
            if {[llength $change] == 0} continue
        }
        if {$class eq "tap"} {
            lappend tap_changes "$name $change"
            continue
        }
        foreach word $change { dict incr figures $word }
        incr touched
        if {$after eq ""} {
            set after_columns [list "" "" "" ""]
        } else {
            set after_columns [concat [list [lindex $after 1]] [position $after]]
        }
        lappend ::csv_rows [concat [list $level $name [lindex $before 1]] [lrange $after_columns 0 0] \
                                   [position $before] [lrange $after_columns 1 3] [list [join $change +]]]
    }
    foreach name [side_names inst eco] {
        if {[info exists inst(start,$name)]} continue
        set after $inst(eco,$name)
        set class [lindex $after 0]
        if {$class eq "tap"} { lappend tap_changes "$name added"; continue }
        if {$class ne "std"} continue
        dict incr figures added
        incr touched
        lappend ::csv_rows [concat [list $level $name "" [lindex $after 1] "" "" ""] [position $after] [list added]]
    }

    set total [dict get $counts std]
    set share [expr {$total ? 100.0 * $touched / $total : 0.0}]
    lappend ::level_rows [list $level $total {*}[dict values $figures] $touched [format %.2f%% $share] \
                               [dict get $counts fill] [dict get $eco_counts fill] [dict get $counts tap]]
    if {$total == 0} {
        undecided cells_$level "$level: the start holds no standard cell"
    } else {
        verdict cells_$level [expr {$share <= $::touched_limit_pct}] \
            [format "%d of %d standard cells touched (%.2f%%), limit %.1f%%" $touched $total $share $::touched_limit_pct]
    }
    verdict taps_$level [expr {[llength $tap_changes] == 0}] \
        "[dict get $counts tap] taps at the start, [dict get $eco_counts tap] after, [llength $tap_changes] changed: [first $tap_changes]"
}

proc compare_blocks {level} {
    global inst abstract
    set faults {}
    set count 0
    foreach name [side_names inst start] {
        if {[lindex $inst(start,$name) 0] ne "block"} continue
        incr count
        if {![info exists inst(eco,$name)]} {
            lappend faults "$name removed"
        } elseif {$inst(eco,$name) ne $inst(start,$name)} {
            lassign $inst(start,$name) class master x y orient
            lassign $inst(eco,$name) class new_master new_x new_y new_orient
            lappend faults "$name $master ([um $x] [um $y] $orient) now $new_master ([um $new_x] [um $new_y] $new_orient)"
        }
    }
    foreach name [side_names inst eco] {
        if {[lindex $inst(eco,$name) 0] eq "block" && ![info exists inst(start,$name)]} { lappend faults "$name added" }
    }
    verdict macros_$level [expr {[llength $faults] == 0}] "$count macros and partitions, [llength $faults] changed: [first $faults]"

    set changed {}
    foreach name [side_names abstract start] {
        if {![info exists abstract(eco,$name)] || $abstract(eco,$name) ne $abstract(start,$name)} { lappend changed $name }
    }
    foreach name [side_names abstract eco] {
        if {![info exists abstract(start,$name)]} { lappend changed $name }
    }
    verdict abstracts_$level [expr {[llength $changed] == 0}] \
        "[llength [side_names abstract start]] macro views (size, pins, obstructions), [llength $changed] changed: [first $changed]"
}

proc compare_outline {level} {
    global outline
    verdict outline_$level [expr {$outline(start) eq $outline(eco)}] \
        "die [um [lindex $outline(start) 3]] x [um [lindex $outline(start) 4]] um, core and [lindex $outline(start) end] rows compared"
}

proc is_moved_port {name} {
    foreach pattern $::moved_ports {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc compare_ports {level allow_moved} {
    global port
    set faults {}
    set kept 0
    set excluded 0
    foreach name [side_names port start] {
        if {$allow_moved && [is_moved_port $name]} { incr excluded; continue }
        incr kept
        if {![info exists port(eco,$name)]} {
            lappend faults "$name removed"
        } elseif {$port(eco,$name) ne $port(start,$name)} {
            lappend faults "$name [lindex $port(start,$name) 2] now [lindex $port(eco,$name) 2]"
        }
    }
    foreach name [side_names port eco] {
        if {![info exists port(start,$name)]} { lappend faults "$name added" }
    }
    verdict pins_$level [expr {[llength $faults] == 0}] \
        "$kept pins compared, $excluded moved ports left out, [llength $faults] changed: [first $faults]"
}

proc check_band {} {
    global port outline band
    lassign [lrange $outline(eco) 1 4] die_x1 die_y1 die_x2 die_y2
    set begin [expr {($die_x2 - $die_x1) * 0.5 + 2.0 * $::dbu}]
    set end   [expr {$die_x2 - 2.0 * $::dbu}]
    set step  [expr {($end - $begin) / double([llength $band(order)])}]
    set faults {}
    set previous -1
    set index 0
    foreach name $band(order) {
        if {![info exists port(eco,$name)]} {
            lappend faults "$name missing"
            incr index
            continue
        }
        set shapes [lindex $port(eco,$name) 2]
        if {[llength $shapes] != 1 || [llength [lindex $shapes 0 1]] != 1} {
            lappend faults "$name has [llength $shapes] pins"
            incr index
            continue
        }
        lassign [lindex $shapes 0 1 0] layer x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2.0}]
        set nominal [expr {$begin + ($index + 0.5) * $step}]
        if {$layer ne $band(layer) || $y2 != $die_y2 || abs($x - $nominal) > $step / 2.0 || $x <= $previous} {
            lappend faults "$name $layer [um $x] [um $y2]"
        }
        set previous $x
        incr index
    }
    verdict eq_band [expr {[llength $faults] == 0}] \
        "[llength $band(order)] ports on $band(layer) at the north edge, [um $begin] to [um $end] um in bus order, [llength $faults] off: [first $faults]"
}

proc compare_clocks {level} {
    global clock_net clock_cell inst
    set faults {}
    set sinks 0
    set rewired {}
    foreach name [side_names clock_net start] {
        lassign $clock_net(start,$name) type driver loads wiring
        incr sinks [llength $loads]
        if {![info exists clock_net(eco,$name)]} { lappend faults "net $name removed"; continue }
        lassign $clock_net(eco,$name) new_type new_driver new_loads new_wiring
        if {$new_type ne $type}     { lappend faults "net $name typed $new_type" }
        if {$new_driver ne $driver} { lappend faults "net $name driven by $new_driver, was $driver" }
        foreach load $loads {
            if {$load ni $new_loads} { lappend faults "net $name lost $load" }
        }
        # A new register may join an existing leaf; its cell then counts as added.
        foreach load $new_loads {
            if {$load in $loads} continue
            regsub {/[^/]*$} $load {} cell
            if {[info exists inst(start,$cell)] || [string match "port *" $load]} {
                lappend faults "net $name gained $load"
            }
        }
        if {$new_wiring ne $wiring} { lappend rewired $name }
    }
    foreach name [side_names clock_net eco] {
        if {![info exists clock_net(start,$name)]} { lappend faults "net $name added" }
    }
    set cells [side_names clock_cell start]
    foreach name $cells {
        if {![info exists inst(eco,$name)]} { lappend faults "cell $name removed"; continue }
        if {[lrange $inst(eco,$name) 1 4] ne [lrange $inst(start,$name) 1 4]} {
            lassign $inst(start,$name) class master x y orient
            lassign $inst(eco,$name) class new_master new_x new_y new_orient
            lappend faults "cell $name $master ([um $x] [um $y] $orient) now $new_master ([um $new_x] [um $new_y] $new_orient)"
        }
        if {![info exists clock_cell(eco,$name)]} {
            lappend faults "cell $name no longer on the clock network"
        } elseif {$clock_cell(eco,$name) ne $clock_cell(start,$name)} {
            lappend faults "cell $name connections changed"
        }
    }
    foreach name [side_names clock_cell eco] {
        if {![info exists clock_cell(start,$name)]} { lappend faults "cell $name added" }
    }
    verdict clock_tree_$level [expr {[llength $faults] == 0}] \
        "[llength [side_names clock_net start]] clock nets, [llength $cells] clock cells, $sinks loads, [llength $faults] changed: [first $faults]"
    say [format "%-5s %-24s %s" NOTE clock_wiring_$level \
             "[llength $rewired] clock nets with other wiring (length or segments), not judged: [first $rewired]"]
}

proc compare_level {level start eco allow_moved} {
    if {![take_snapshot start $start $level]} { return }
    if {[file normalize $start] eq [file normalize $eco]} {
        say [format "%-5s %-24s %s" NOTE same_files_$level "start and ECO are one file, so the level is compared with itself"]
        clear_side eco
        foreach array $::snapshot_arrays {
            foreach name [side_names $array start] { set ::${array}(eco,$name) [set ::${array}(start,$name)] }
        }
        set ::outline(eco) $::outline(start)
    } elseif {![take_snapshot eco $eco $level]} {
        return
    }
    compare_outline $level
    compare_blocks  $level
    compare_ports   $level $allow_moved
    compare_clocks  $level
    compare_cells   $level
    if {$allow_moved} { check_band }
}

proc file_hash {path} {
    if {[catch {exec sha256sum $path} line]} { return "" }
    lindex $line 0
}

# ============================================================================
# Levels
# ============================================================================

# The ECO is judged only against the base as it stands, so a rebuilt base makes it stale.
set base_odb   [setting BASE build/meq_slice/6_final.odb]
set base_hash  [file_hash $base_odb]
set start_hash [file_hash $start_odb]
if {$base_hash eq "" || $start_hash eq ""} {
    undecided input "base $base_odb or start $start_odb is missing or unreadable"
} else {
    verdict start_is_base [expr {$base_hash eq $start_hash}] \
        "start [string range $start_hash 0 15], base [string range $base_hash 0 15] $base_odb"
}
say [format "%-5s %-24s %s" NOTE hash_$top_level "[string range [file_hash $eco_odb] 0 15] $eco_odb"]

if {[file normalize $start_odb] eq [file normalize $eco_odb]} {
    undecided input "START and ECO name the same file $eco_odb"
} else {
    compare_level $top_level $start_odb $eco_odb 1
}

# The partitions are expected untouched. Where the ECO reads the start's own partition databases, the same
# file is shown by its hash; a copy of its own is compared cell by cell.
foreach level $partitions {
    set part_start [setting PART_START_$level build/$level/6_final.odb]
    set part_eco   [setting PART_ECO_$level $part_start]
    set hash_start [file_hash $part_start]
    set hash_eco   [file_hash $part_eco]
    if {$hash_start eq "" || $hash_eco eq ""} {
        undecided input "$level database $part_start or $part_eco is missing or unreadable"
        continue
    }
    if {[file normalize $part_start] ne [file normalize $part_eco] && $hash_start eq $hash_eco} {
        say [format "%-5s %-24s %s" NOTE same_files_$level "$part_eco holds the same bytes as $part_start"]
    }
    say [format "%-5s %-24s %s" NOTE hash_$level "[string range $hash_eco 0 15] $part_eco"]
    compare_level $level $part_start $part_eco 0
}

# ============================================================================
# Record and summary
# ============================================================================

file mkdir [file dirname $cells_csv]
set out [open $cells_csv w]
puts $out "level,instance,master_before,master_after,x_before,y_before,orient_before,x_after,y_after,orient_after,change"
foreach row $csv_rows { puts $out [join $row ,] }
close $out

say ""
say "Standard cells touched by level (fill and taps are not counted):"
set format "%-10s %8s %6s %8s %8s %6s %8s %7s %10s %10s %6s"
say [format $format level cells added removed resized moved touched share fill_start fill_eco taps]
foreach row $level_rows { say [format $format {*}$row] }
say ""
say "Fill is removed and put back by the ECO, so fill cells are counted at both ends and never as touched."
say "Taps must stay exactly in place. Touched cells are listed in $cells_csv ([llength $csv_rows] rows)."
say ""

finish
