# ----------------------------------------------------------------------------
# retime.tcl    Timing of a routed level against a speed grade's constraints
# ----------------------------------------------------------------------------

# Reads a level's final database and parasitics, its constraints at the grade that MEQ_GRADE names, and
# writes the worst slack and TNS and the failing ends grouped by start and end register (index and cell
# suffix taken off). One corner a session (CORNER, SS by default).

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(RETIME_OUT)
file mkdir $out_dir
set odb $build_dir/6_final.odb
if {[info exists ::env(RETIME_ODB)]} { set odb $::env(RETIME_ODB) }
set spef [file rootname $odb].spef
if {![file exists $odb] || ![file exists $spef]} { error "retime: $odb or its parasitics missing" }

set ::clock_tree_built 1
load_stage $odb
read_spef $spef

proc group_name {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/[^/]+$} $name -> inst]} { set name $inst }
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {\$_.*$} $name {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

set tag ${design}_[string tolower $corner]
set report [open $out_dir/$tag.txt w]
foreach {check kind} {max setup min hold} {
    set wns [worst_slack -$check]
    set tns [total_negative_slack -$check]
    set ends [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set groups [dict create]
    foreach end $ends {
        set path_pins [[$end path] pins]
        # The pins run from the end back to the start, through the launching clock's tree: the first clock pin
        # met is the launching register's, and a path from a port has none.
        set to [group_name [lindex $path_pins 0]]
        set from [get_full_name [lindex $path_pins end]]
        foreach pin $path_pins {
            if {[string match */CLK [get_full_name $pin]]} { set from [group_name $pin]; break }
        }
        set key "$from -> $to"
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    }
    puts $report [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing ends" $tag $kind $wns $tns [llength $ends]]
    set rows {}
    dict for {key value} $groups { lappend rows [list $key {*}$value] }
    foreach row [lsort -real -index 2 $rows] {
        puts $report [format "  %6d  %8.1f  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
    }
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/${tag}_paths.txt
puts "retime: [file join $out_dir $tag.txt]"
