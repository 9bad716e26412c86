# ----------------------------------------------------------------------------
# memory_paths.tcl    Worst slack of the memories' paths in one scene
# ----------------------------------------------------------------------------

# Read data runs from the memories' clock pins; the other groups end at their pins. Returns a dict of
# group -> {setup hold} in ps, with "none" where no path is constrained.
proc memory_path_slacks {scene {prefix ""}} {
    set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
    if {![llength $memories]} { error "memory paths: no memory in the design" }
    set names [lmap memory $memories { get_full_name $memory }]
    set groups [dict create \
        read    [list -from [get_pins [lmap name $names { format %s/clk $name }]]] \
        address [list -to [get_pins [lmap name $names { format %s/addr_in* $name }]]] \
        data    [list -to [get_pins [lmap name $names { format %s/wd_in* $name }]]] \
        enable  [list -to [get_pins [concat [lmap name $names { format %s/we_in $name }] \
                                             [lmap name $names { format %s/ce_in $name }]]]]]
    set slacks [dict create]
    dict for {group selection} $groups {
        set pair {}
        foreach side {max min} {
            set paths [find_timing_paths {*}$selection -scenes $scene -path_delay $side -group_path_count 1]
            if {![llength $paths]} {
                lappend pair none
            } else {
                lappend pair [format %.1f [get_property [lindex $paths 0] slack]]
            }
        }
        dict set slacks $group $pair
    }
    return $slacks
}
