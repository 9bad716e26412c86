# ----------------------------------------------------------------------------
# reports.tcl    Timing, area and cell figures of a stage
# ----------------------------------------------------------------------------

proc cell_figures {} {
    set block [ord::get_db_block]
    set counts [dict create total 0 L 0 R 0 SL 0 macros 0 flops 0 gates 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
        if {[string match TAPCELL* [$master getName]]} continue
        dict incr counts total
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
        if {[string match SDFH* [$master getName]]} { dict incr counts flops }
        if {[string match ICG* [$master getName]]} { dict incr counts gates }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
    dict set counts cell_area  [format %.1f $cell_area]
    dict set counts macro_area [format %.1f $macro_area]
    dict set counts core_area  [format %.1f $core_area]
    dict set counts utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    dict set counts slvt_pct [format %.2f [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]]
    return $counts
}

# Writes the figures of a stage as name and value, and the worst paths beside them.
proc report_stage {stage {extra {}}} {
    set path $::build_dir/$stage
    set figures [cell_figures]
    dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
    dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
    dict set figures hold_wns_ps  [format %.1f [worst_slack -min]]
    dict set figures hold_tns_ps  [format %.1f [total_negative_slack -min]]
    set figures [dict merge $figures $extra]

    set out [open $path.metrics w]
    dict for {name value} $figures { puts $out [format "%-14s %s" $name $value] }
    close $out
    dict for {name value} $figures { puts [format "%s: %-14s %s" $stage $name $value] }

    report_checks -path_delay max -group_path_count 20 -format end > $path.setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $path.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $path.hold_paths.txt
    report_check_types -max_slew -max_capacitance -violators > $path.electrical.txt
}
