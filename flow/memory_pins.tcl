# ----------------------------------------------------------------------------
# memory_pins.tcl    Slews and loads at the memories' pins of a routed level, one corner a session
# ----------------------------------------------------------------------------
# Writes OUT_CSV with one row for each memory, pin group and quantity: the least and the largest slew (ps)
# over the group's pins and both edges, and for the read data the least and largest total load (fF) on
# its nets. The memory scaling (flow/memory_derates.py) reads these ranges from the kit's tables.

source [file join [file dirname [info script]] setup.tcl]

if {![info exists ::env(OUT_CSV)]} { error "memory pins: OUT_CSV is not set" }

set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
source $hooks_dir/extract_timing.tcl
set_propagated_clock [all_clocks]

set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $memories] == 0} { error "memory pins: no memory in $design" }

proc range_add {var value} {
    upvar $var range
    if {$value eq "" || ![string is double -strict $value]} {
        error "memory pins: no figure where one was expected ($var)"
    }
    if {![info exists range]} { set range [list $value $value]; return }
    lassign $range low high
    set range [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
}

set rows {}
foreach memory $memories {
    set name [get_full_name $memory]
    set master [get_property $memory ref_name]
    foreach group {clk addr_in wd_in we_in ce_in} {
        unset -nocomplain slew
        set group_pins [get_pins -quiet $name/$group*]
        if {[llength $group_pins] == 0} { error "memory pins: $name has no $group pin" }
        foreach pin $group_pins {
            foreach prop {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
                range_add slew [get_property $pin $prop]
            }
        }
        lappend rows [list $name $master $group slew_ps {*}$slew]
    }
    unset -nocomplain load
    set read_pins [get_pins -quiet $name/rd_out*]
    if {[llength $read_pins] == 0} { error "memory pins: $name has no read data pin" }
    foreach pin $read_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} { continue }
        with_output_to_variable report { report_net -digits 4 $net }
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
            error "memory pins: no total capacitance for [get_full_name $net]"
        }
        if {$high eq ""} { set high $low }
        range_add load $low
        range_add load $high
    }
    lappend rows [list $name $master rd_out load_ff {*}$load]
}

set level_name [expr {$grade eq "" ? $design : "${design}_$grade"}]
set out [open $::env(OUT_CSV) w]
puts $out "level,corner,instance,master,group,quantity,min,max"
foreach row $rows {
    lassign $row name master group quantity low high
    puts $out [join [list $level_name $corner $name $master $group $quantity \
                         [format %.3f $low] [format %.3f $high]] ,]
}
close $out
puts "memory pins: [llength $rows] rows to $::env(OUT_CSV)"
