# ----------------------------------------------------------------------------
# power.tcl    Workload power of a stage at TT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage       $::env(POWER_STAGE)
set level       $::env(POWER_LEVEL)
set out         $::env(POWER_OUT)
set power_vcd   $::env(POWER_VCD)
set power_scope $::env(POWER_SCOPE)

# ============================================================================
# Stage at TT
# ============================================================================

# CORNER is TT, so every flavour, memory and partition is read from its TT view. Before the tree the
# clock is ideal, and its power is that of one net from the port to every sink.
if {$stage in {6_cts 6_final}} { set ::clock_tree_built 1 }
load_stage $build_dir/$stage.odb

switch $stage {
    6_final  { read_spef $build_dir/6_final.spef; set parasitics "extracted, 6_final.spef" }
    5_groute { estimate_parasitics -global_routing; set parasitics "global route estimate" }
    default  { estimate_parasitics -placement; set parasitics "placement estimate" }
}

# ============================================================================
# Macro outputs
# ============================================================================

# The memories and partitions have no logic function in their views, so their outputs would move at
# random. Each of their output pins takes its own activity and duty in the RTL run of the workload instead.
# The memories are marked as memories in their Liberty, not as macros.
source $::env(POWER_ACTIVITY)
# The report takes the section of the run that the dump holds, as sign-off takes [power] from_ns and to_ns.
if {![info exists workload_window]} {
    error "power: $::env(POWER_ACTIVITY) names no window of the workload run"
}
set window_text [format "%s %.3f to %s %.3f ns, %d cycles of %s" \
    [dict get $workload_window from] [dict get $workload_window from_ns] \
    [dict get $workload_window to] [dict get $workload_window to_ns] \
    [dict get $workload_window cycles] [dict get $workload_window clock]]
puts "Window: $window_text, $power_vcd"
set macro_cells [concat [get_cells -quiet -filter "is_macro == 1"] [get_cells -quiet -filter "is_memory == 1"]]
set macro_pins 0
foreach cell $macro_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set key $name/[get_property $pin lib_pin_name]
        if {![dict exists $macro_activity $key]} {
            error "power: no workload activity for the macro output $key"
        }
        lassign [dict get $macro_activity $key] activity duty
        set_power_activity -pins $pin -activity $activity -duty $duty -clock clk
        incr macro_pins
    }
}

# ============================================================================
# Workload activity
# ============================================================================

source $hooks_dir/power_profile.tcl

# ============================================================================
# Groups
# ============================================================================

set groups {Sequential Combinational Clock Macro Pad Total}
with_output_to_variable table { report_power -digits 5 }
foreach group $groups {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $table -> internal switching leakage total]} {
        error "power: no $group row in the power report"
    }
    dict set power $group [list $internal $switching $leakage $total]
}

# ============================================================================
# Instances
# ============================================================================

set cells [get_cells *]
foreach cell $cells {
    dict set masters [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
}
with_output_to_variable rows { report_power -instances $cells -digits 5 }
set instances [dict create]
foreach line [split $rows \n] {
    if {[regexp {^\s*(-?[\d.]+e[-+]\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
        dict set instances [string map {\\ {}} $name] [list $internal $switching $leakage $total]
    }
}
if {[dict size $instances] != [llength $cells]} {
    error "power: [dict size $instances] instance rows for [llength $cells] cells"
}

# ============================================================================
# Partitions
# ============================================================================

# A partition is a hard macro here, and its power is that of its own final report, as sign-off takes each
# partition's own run for the top's macro power.
set partitions {}
foreach cell [get_cells -quiet -filter "is_macro == 1"] {
    set master [get_property $cell ref_name]
    set view [lsearch -inline -glob $block_views */$master]
    if {$view eq ""} continue
    set report [file dirname $view]/final.power.txt
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "power: no total in $report"
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    set own [lmap value [list $internal $switching $leakage $total] { expr {$value / 1e3} }]
    set view_power [dict get $instances $name]
    dict set instances $name $own
    set macro [lmap sum [dict get $power Macro] new $own old $view_power { expr {$sum + $new - $old} }]
    dict set power Macro $macro
    set total [lmap sum [dict get $power Total] new $own old $view_power { expr {$sum + $new - $old} }]
    dict set power Total $total
    lappend partitions [list $name $master [lindex $own 3] $report]
}

# ============================================================================
# Reports
# ============================================================================

set handle [open $out.tsv w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
dict for {name figures} $instances {
    puts $handle [join [concat [list $name [dict get $masters $name]] $figures] \t]
}
close $handle

set handle [open $out.txt w]
puts $handle "$level, $stage at TT"
puts $handle [format "%-15s %s" Parasitics $parasitics]
puts $handle [format "%-15s %.3f ns at %s" Workload $workload_ns $power_scope]
puts $handle [format "%-15s %s" Window $window_text]
puts $handle [format "%-15s %d, from the RTL run" "Macro outputs" $macro_pins]
puts $handle ""
puts $handle [format "%-14s %10s %10s %10s %10s" Group Internal Switching Leakage Total]
puts $handle [format "%-14s %10s %10s %10s %10s" "" mW mW mW mW]
foreach group $groups {
    set row [lmap value [dict get $power $group] { format %.4f [expr {$value * 1e3}] }]
    puts $handle [format "%-14s %10s %10s %10s %10s" $group {*}$row]
}
set total_mw [expr {[lindex [dict get $power Total] 3] * 1e3}]
puts $handle ""
puts $handle [format "%-15s %.3f nJ" Energy [expr {$total_mw * $workload_ns / 1e3}]]
if {[llength $partitions]} {
    set own_mw [expr {$total_mw - [lindex [dict get $power Macro] 3] * 1e3}]
    puts $handle [format "%-15s %.4f mW" "Without macros" $own_mw]
    puts $handle ""
    puts $handle "The partitions are hard macros, each at the total of its own final report:"
    foreach partition $partitions {
        lassign $partition name master total report
        puts $handle [format "  %-10s %-10s %8.4f mW  %s" $name $master [expr {$total * 1e3}] $report]
    }
}
close $handle

puts "power: $level at $stage, [format %.4f $total_mw] mW over [format %.3f [dict get $workload_window from_ns]]\
 to [format %.3f [dict get $workload_window to_ns]] ns, [dict get $workload_window cycles] cycles"
