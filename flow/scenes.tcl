# ----------------------------------------------------------------------------
# scenes.tcl    Both modes at the slow and fast corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, each in func and in shift, where the scan chains are timed.
set scene_corners {SS FF}
set scene_modes   {func shift}

proc scene_name {mode corner} {
    return ${mode}_[string tolower $corner]
}

proc corner_files {corner} {
    set views [lmap view $::block_views { format %s_%s.lib $view [string tolower $corner] }]
    concat [corner_libs $corner] $::macro_libs $views
}

# ============================================================================
# Loading
# ============================================================================

proc read_modes {} {
    foreach mode $::scene_modes {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::root_dir/constraints/$::design.sdc
    }
    unset ::SIGNOFF_MODE
    source $::platform/setRC.tcl
    # The kit's clock wire value is that of the lowest layers; the tree runs on M5.
    set_wire_rc -clock -layer M5
}

# The corners are the scenes of the first mode; the other modes get scenes of their own on the same libraries.
proc load_scenes {odb} {
    set first [lindex $::scene_modes 0]
    define_corners {*}[lmap corner $::scene_corners { scene_name $first $corner }]
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] { read_lef $lef }
    foreach corner $::scene_corners {
        foreach lib [corner_files $corner] { read_liberty -corner [scene_name $first $corner] $lib }
    }
    read_db $odb
    read_modes
    foreach mode [lrange $::scene_modes 1 end] {
        foreach corner $::scene_corners {
            define_scene [scene_name $mode $corner] -mode $mode -liberty [corner_files $corner]
        }
    }
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
}

# ============================================================================
# Figures
# ============================================================================

# Setup at SS and hold at both corners, in each mode
proc scene_figures {} {
    set figures [dict create]
    foreach mode $::scene_modes {
        set slow [scene_name $mode SS]
        dict set figures setup_wns_$slow [format %.1f [worst_slack -max -scene $slow]]
        dict set figures setup_tns_$slow [format %.1f [total_negative_slack -max -scene $slow]]
        foreach corner $::scene_corners {
            set scene [scene_name $mode $corner]
            dict set figures hold_wns_$scene [format %.1f [worst_slack -min -scene $scene]]
        }
    }
    return $figures
}

# Latency range at the registers and skew of clk, at each corner in func
proc clock_figures {} {
    set figures [dict create]
    foreach corner $::scene_corners {
        set scene [scene_name func $corner]
        set tag [string tolower $corner]
        with_output_to_variable text { report_clock_latency -clock clk -scenes $scene -digits 1 }
        if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $text -> early late]} {
            error "clock figures: no latency of clk at $scene"
        }
        dict set figures latency_min_$tag $early
        dict set figures latency_max_$tag $late
        with_output_to_variable text { report_clock_skew -setup -clock clk -scenes $scene -digits 1 }
        if {![regexp -line {^\s*(-?[\d.]+)\s+setup skew$} $text -> skew]} {
            error "clock figures: no skew of clk at $scene"
        }
        dict set figures skew_$tag $skew
    }
    return $figures
}

# Rising clock arrival at a pin, midway between early and late
proc pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "clock arrival: none at $pin in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Mean of a view's shortest and longest clock tree path for a rising edge, at 10 ps of slew
proc view_insertion {lib_file} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set total 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"}]
        if {![regexp $pattern $text -> row]} {
            error "clock arrival: no $type in $lib_file"
        }
        set total [expr {$total + [lindex [split $row ,] 2]}]
    }
    expr {$total / 2.0}
}

# Clock arrival at the partitions' registers by their views, against the top's own registers
proc report_partition_clocks {} {
    foreach corner $::scene_corners {
        set scene [scene_name func $corner]
        set sum 0.0
        set count 0
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            set sum [expr {$sum + [pin_arrival $pin $scene]}]
            incr count
        }
        if {!$count} { error "clock arrival: no top registers on clk" }
        set top_mean [expr {$sum / $count}]
        puts [format "partition clocks at %s: top registers %.1f ps (%d)" $corner $top_mean $count]
        foreach inst [get_cells -filter "is_macro == 1"] {
            set master [get_property $inst ref_name]
            set view [lsearch -inline -glob $::block_views */$master]
            if {$view eq ""} continue
            set arrival [pin_arrival [get_pins [get_full_name $inst]/clk] $scene]
            set insertion [view_insertion ${view}_[string tolower $corner].lib]
            puts [format "partition clocks at %s: %-8s pin %.1f + view %.1f = %.1f ps, %+.1f ps from the top's" \
                $corner [get_full_name $inst] $arrival $insertion [expr {$arrival + $insertion}] \
                [expr {$arrival + $insertion - $top_mean}]]
        }
    }
}
