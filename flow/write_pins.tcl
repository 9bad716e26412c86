# ----------------------------------------------------------------------------
# write_pins.tcl    Pin positions and pin order of a final layout
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Signal pins by edge
# ============================================================================

# Supply pins are straps over the whole block, not edge pins, so they stay in the LEF alone.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} {
        error "write_pins: $name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    set edges {}
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[llength $edges] != 1} {
        error "write_pins: $name at ($x, $y) touches edges {$edges}, exactly one expected"
    }
    set edge [lindex $edges 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list $name $edge [[$box getTechLayer] getName] $along $x $y]
}
if {![llength $rows]} {
    error "write_pins: no signal pins in $::env(ODB_FILE)"
}

# Each edge in order of position, west to east along north and south, south to north along east and west
set edge_order {north east south west}
set edge_rows [dict create]
foreach edge $edge_order {
    dict set edge_rows $edge [lsort -real -index 3 [lsearch -all -inline -index 1 $rows $edge]]
}

set out [open $::env(PINS_FILE) w]
puts $out "pin,edge,layer,position_um,x_um,y_um"
foreach edge $edge_order {
    foreach row [dict get $edge_rows $edge] {
        lassign $row name edge layer along x y
        puts $out [format "%s,%s,%s,%.3f,%.3f,%.3f" $name $edge $layer $along $x $y]
    }
}
close $out

# ============================================================================
# Pin order tables
# ============================================================================

# Neighbouring bits of one bus with consecutive indices make one row; a bus split by other pins makes several.
proc bus_groups {rows} {
    set groups {}
    foreach row $rows {
        lassign $row name edge layer along
        set base $name
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> base index
        if {[llength $groups]} {
            lassign [lindex $groups end] last_base first last step layers from to count
            set next_step [expr {$index ne "" && $last ne "" ? $index - $last : 0}]
            if {$index ne "" && $base eq $last_base && abs($next_step) == 1 && ($step == 0 || $next_step == $step)} {
                if {$layer ni $layers} { lappend layers $layer }
                lset groups end [list $base $first $index $next_step [lsort $layers] $from $along [incr count]]
                continue
            }
        }
        lappend groups [list $base $index $index 0 [list $layer] $along $along 1]
    }
    return $groups
}

proc group_label {group} {
    lassign $group base first last
    if {$first eq ""} { return $base }
    if {$first == $last} { return "${base}\[$first\]" }
    return "${base}\[$first\]..${base}\[$last\]"
}

# One table an edge in reStructuredText, for the specification
set edge_names {north North east East south South west West}
set directions {north {west to east} south {west to east} east {south to north} west {south to north}}
set table [open $::env(TABLE_FILE) w]
puts $table ".. Pin order of $::env(PINS_NAME), written by make pins from [file tail $::env(ODB_FILE)]"
foreach edge $edge_order {
    if {![llength [dict get $edge_rows $edge]]} continue
    set entries [list [list Pins Layers "From (um)" "To (um)" Count]]
    foreach group [bus_groups [dict get $edge_rows $edge]] {
        lassign $group base first last step layers from to count
        lappend entries [list [group_label $group] [join $layers ", "] [format %.3f $from] [format %.3f $to] $count]
    }
    set widths {}
    foreach column {0 1 2 3 4} {
        lappend widths [tcl::mathfunc::max {*}[lmap entry $entries { string length [lindex $entry $column] }]]
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    puts $table ""
    puts $table ".. table:: [dict get $edge_names $edge] edge of $::env(PINS_NAME), [dict get $directions $edge]"
    puts $table ""
    puts $table "   $rule"
    set line 0
    foreach entry $entries {
        puts $table [string trimright "   [join [lmap value $entry width $widths { format %-*s $width $value }] " "]"]
        if {[incr line] == 1} { puts $table "   $rule" }
    }
    puts $table "   $rule"
}
close $table

puts "write_pins: [llength $rows] signal pins of $::env(PINS_NAME)"
