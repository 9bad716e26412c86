# ----------------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the slice through its partitions
# ----------------------------------------------------------------------------

set ::env(DESIGN)    meq_slice
set ::env(BUILD_DIR) build/meq_slice
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/memory_paths.tcl
source $flow_dir/pending.tcl

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
    error "flat timing: CORNER must be SS or FF, one corner a session"
}
set tag [string tolower $corner]

set out_dir $root_dir/build/flat
if {[info exists ::env(OUT_DIR)]} { set out_dir [file normalize $::env(OUT_DIR)] }
set levels_dir $root_dir/build
if {[info exists ::env(LEVELS_DIR)]} { set levels_dir [file normalize $::env(LEVELS_DIR)] }

# The top may come from elsewhere than the levels, such as revision B with its own constraints.
# A speed grade's levels stand in folders that carry its name, and its constraints come from MEQ_GRADE.
set suffix [expr {$grade eq "" ? "" : "_$grade"}]

set top_netlist $levels_dir/meq_slice$suffix/6_final.v
set top_spef    $levels_dir/meq_slice$suffix/6_final.spef
set top_sdc     $root_dir/constraints/meq_slice.sdc
if {[info exists ::env(TOP_NETLIST)]} { set top_netlist [file normalize $::env(TOP_NETLIST)] }
if {[info exists ::env(TOP_SPEF)]}    { set top_spef    [file normalize $::env(TOP_SPEF)] }
if {[info exists ::env(TOP_SDC)]}     { set top_sdc     [file normalize $::env(TOP_SDC)] }

file mkdir $out_dir
set metrics_file $out_dir/flat_$corner.metrics
set report_file  $out_dir/flat_$corner.rpt
file delete -force $metrics_file $report_file

set modes      {func shift}
set partitions {u_lane0 meq_lane u_lane1 meq_lane u_lane2 meq_lane u_lane3 meq_lane u_corr meq_corr}
set groups     [concat [dict keys $partitions] top]

set figures  [dict create corner $corner]
set failures {}
set slack_misses {}
set report   {}

proc note {text} { lappend ::report $text }

proc fail {text} {
    lappend ::failures $text
    note "FAIL  $text"
}

proc format_ps {value} { format %.1f $value }

# ============================================================================
# Inputs
# ============================================================================

set commit unknown
catch { set commit [exec git -C $root_dir rev-parse --short HEAD] }
note "Flat timing of meq_slice at $corner, grade [expr {$grade eq "" ? "base" : $grade}], commit $commit"
note "Levels from $levels_dir"
note "Top constraints $top_sdc"
note ""

if {![file readable $top_sdc] || [file size $top_sdc] == 0} {
    error "flat timing: $top_sdc is missing, unreadable or empty"
}
set stamp($top_sdc) [list [file size $top_sdc] [file mtime $top_sdc]]

# A SPEF of another level reads with warnings only, so its design name is checked first.
foreach level {meq_lane meq_corr meq_slice} {
    set netlist($level) $levels_dir/$level$suffix/6_final.v
    set spef($level)    $levels_dir/$level$suffix/6_final.spef
    if {$level eq "meq_slice"} {
        set netlist($level) $top_netlist
        set spef($level)    $top_spef
    }
    foreach file [list $netlist($level) $spef($level)] {
        if {![file readable $file] || [file size $file] == 0} {
            error "flat timing: $file is missing, unreadable or empty"
        }
        set stamp($file) [list [file size $file] [file mtime $file]]
        note [format "input  %-60s %10d bytes  %s" $file [file size $file] \
            [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
    }
    set handle [open $spef($level)]
    set header [read $handle 4096]
    close $handle
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design]} {
        error "flat timing: $spef($level) has no *DESIGN line"
    }
    if {$spef_design ne $level} {
        error "flat timing: $spef($level) describes $spef_design, not $level"
    }
}
foreach level {meq_lane meq_corr} {
    if {[file mtime $netlist($level)] > [file mtime $netlist(meq_slice)]} {
        note "note   $level is newer than the top, which was built on an earlier view of it"
    }
}
note ""

# ============================================================================
# Libraries and netlists
# ============================================================================

set libraries [concat [corner_libs $corner] $macro_libs]
foreach library $libraries { read_liberty $library }

foreach level {meq_lane meq_corr meq_slice} { read_verilog $netlist($level) }
if {![link_design -no_black_boxes meq_slice]} {
    error "flat timing: the link left cells that no Liberty file defines"
}

# Each copy must hold the partition's own cells, not an empty module.
dict for {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $module} {
        error "flat timing: no $instance of $module in the linked slice"
    }
    set leaves [llength [get_cells -quiet $instance/*]]
    if {!$leaves} { error "flat timing: $instance holds no cells" }
    dict set figures cells_$instance $leaves
}
set top_cells [llength [get_cells -filter "is_hierarchical == 0" *]]
dict set figures cells_top $top_cells
note "link   meq_slice linked with no black box; cells: [join [lmap group $groups { format "%s %d" $group [dict get $figures cells_$group] }] {, }]"

# ============================================================================
# Modes and parasitics
# ============================================================================

proc scene_of {mode} { return ${mode}_$::tag }

foreach mode $modes { set_mode $mode }
foreach mode $modes { define_scene [scene_of $mode] -mode $mode -liberty $libraries }

read_spef $spef(meq_slice)
dict for {instance module} $partitions { read_spef -path $instance $spef($module) }

# ============================================================================
# Constraints
# ============================================================================

# The parasitics are read first, so that the SDC's port budgets count from the mean arrival of the routed tree.
set ::clock_tree_built 1
foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $top_sdc
}
unset ::SIGNOFF_MODE

# The slice's SDC derates cells and nets by 5% but not the memories inside u_corr, whose views are typical
# only. They take the correlator's own scaling here, from the same file.
set memory_derates $root_dir/constraints/memory_derates.tcl
if {[info exists ::env(MEMORY_DERATES)]} { set memory_derates [file normalize $::env(MEMORY_DERATES)] }
source $memory_derates
foreach mode $modes {
    set_mode $mode
    derate_memories
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            error "flat timing: clock [get_name $clock] is ideal in $mode"
        }
    }
}

# The port loads come after the top's parasitics, so its SPEF is read again to time them with the loads.
read_spef $spef(meq_slice)

# ============================================================================
# Annotation
# ============================================================================

# A driver with no load has no wire, so only wired drivers count against the parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
          -> unannotated unannotated_list partial partial_list]} {
    error "flat timing: report_parasitic_annotation gave no counts"
}
set unannotated_names [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $unannotated_list] { set name }]
set partial_names     [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $partial_list] { set name }]
if {[llength $unannotated_names] != $unannotated || [llength $partial_names] != $partial} {
    error "flat timing: report_parasitic_annotation listed other drivers than it counted"
}
set unwired 0
set wired {}
foreach name $unannotated_names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        if {![llength [get_ports -quiet $name]]} { error "flat timing: unannotated driver $name is not in the design" }
        lappend wired $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1 ||
                           [llength [get_ports -quiet -of_objects $net]])} {
        lappend wired $name
    } else {
        incr unwired
    }
}
dict set figures unannotated_drivers $unannotated
dict set figures unannotated_unwired $unwired
dict set figures unannotated_wired   [llength $wired]
dict set figures partial_drivers     $partial
note "spef   $unannotated unannotated drivers, $unwired of them without a load; $partial partially annotated"
if {[llength $wired]} {
    fail "[llength $wired] wired drivers lack parasitics, first [lrange $wired 0 4]"
}
if {$partial} { fail "$partial drivers are annotated only in part, first [lrange $partial_names 0 4]" }

# ============================================================================
# Clock arrival
# ============================================================================

proc group_of {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $::partitions $first]} { return $first }
    return top
}

# Early and late arrival of a clock's rising edge at a register's clock pin, latency only
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "flat timing: no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

proc clock_registers {clock} {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        lappend registers $pin
    }
    if {![llength $registers]} { error "flat timing: $clock reaches no register" }
    return $registers
}

# Registers that start or end a path from or to the ports, launched and captured by the clock
proc port_register_cells {scene clock inputs outputs} {
    set cells [dict create]
    foreach {direction ports register_end} [list -from $inputs endpoint -to $outputs startpoint] {
        foreach end [find_timing_paths $direction $ports -scenes $scene -path_delay max -group_path_count 100000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set launch  [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            if {![llength $launch] || ![llength $capture]} continue
            if {[get_name $launch] ne $clock || [get_name $capture] ne $clock} continue
            set pin [get_property $end $register_end]
            if {[get_property $pin is_port]} continue
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $cells
}

set registers    [clock_registers clk]
set rp_registers [clock_registers rp_clk]
foreach pin $rp_registers {
    if {[group_of $pin] ne "top"} { error "flat timing: rp_clk register [get_full_name $pin] is not in the top" }
}

set request_ports  [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set response_ports [get_ports {rp_ack rp_rdata*}]
if {![llength $request_ports] || ![llength $response_ports]} { error "flat timing: no register port in the top" }

set checked_pins [dict create]
foreach pin [all_registers -data_pins] { dict lappend checked_pins [group_of $pin] $pin }

# ============================================================================
# Figures by mode
# ============================================================================

# Worst slack of each side, which the report of the worst paths must show too
proc path_excerpt {scene side worst} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1
    }
    set slacks [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} { error "flat timing: no $side path in the report of $scene" }
    set least [tcl::mathfunc::min {*}[lmap {line value} $slacks { set value }]]
    if {abs($least - $worst) > 0.1} {
        error "flat timing: the $side paths of $scene show $least ps, against a worst slack of $worst ps"
    }
    with_output_to_variable ends {
        report_checks -path_delay $side -scenes $scene -group_path_count 8 -format end -digits 1
    }
    return "$ends\n$text"
}

foreach mode $modes {
    set scene [scene_of $mode]
    set_scene $scene
    note ""
    note "============================================================================"
    note "$scene"
    note "============================================================================"

    # Slack
    foreach side {max min} name {setup hold} {
        set worst [worst_slack -$side -scene $scene]
        set total [total_negative_slack -$side -scene $scene]
        if {![string is double -strict $worst] || abs($worst) > 1e6} {
            error "flat timing: no constrained $name path in $scene"
        }
        dict set figures ${name}_wns_$scene [format_ps $worst]
        dict set figures ${name}_tns_$scene [format_ps $total]
        note [format "%-6s WNS %8.1f ps  TNS %10.1f ps" $name $worst $total]
        if {$worst < 0 && ($name eq "hold" || $corner eq "SS")} {
            set endpoints {}
            foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 \
                             -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {[get_property $end slack] < 0} { lappend endpoints [get_full_name [get_property $end endpoint]] }
            }
            lappend slack_misses [list $name $mode [format_ps $worst] [lsort -unique $endpoints]]
        }
        set excerpt($name) [path_excerpt $scene $side $worst]
    }

    # Slack by level
    note ""
    note [format "%-8s %9s %9s   worst slack at the level's registers, ps" level setup hold]
    foreach group $groups {
        if {![dict exists $checked_pins $group]} { error "flat timing: no checked register pin in $group" }
        set line [format %-8s $group]
        foreach side {max min} name {setup hold} {
            set ends [find_timing_paths -to [dict get $checked_pins $group] -path_delay $side -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} { error "flat timing: no $name path into $group in $scene" }
            set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
            dict set figures ${name}_wns_${group}_$scene [format_ps $worst]
            append line [format " %9.1f" $worst]
        }
        note $line
    }

    # Slack across the partitions' boundaries
    note ""
    note [format "%-8s %9s %9s   worst slack through the partition's pins, ps" boundary setup hold]
    foreach instance [dict keys $partitions] {
        set line [format %-8s $instance]
        set boundary [get_pins $instance/*]
        foreach side {max min} name {setup hold} {
            set ends [find_timing_paths -through $boundary -path_delay $side -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} { error "flat timing: no $name path through the pins of $instance in $scene" }
            set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
            dict set figures ${name}_wns_boundary_${instance}_$scene [format_ps $worst]
            append line [format " %9.1f" $worst]
        }
        note $line
    }

    # Memory paths inside u_corr
    note ""
    note [format "%-8s %9s %9s   worst slack of the memories' paths, ps" memory setup hold]
    dict for {group pair} [memory_path_slacks $scene] {
        lassign $pair setup hold
        if {$setup eq "none" || $hold eq "none"} { error "flat timing: no memory $group path in $scene" }
        dict set figures setup_wns_memory_${group}_$scene $setup
        dict set figures hold_wns_memory_${group}_$scene  $hold
        note [format "%-8s %9.1f %9.1f" $group $setup $hold]
    }

    # Latency by level
    set period [get_property [get_clocks clk] period]
    set arrival [dict create]
    foreach pin $registers {
        lassign [clock_arrival $pin $scene] early late
        dict lappend arrival [group_of $pin] [list $pin $early $late]
    }
    set all_middles {}
    note ""
    note [format "%-8s %7s %8s %8s %8s   clk latency at the registers, ps" level count min max mean]
    foreach group $groups {
        if {![dict exists $arrival $group]} { error "flat timing: no clk register in $group" }
        set entries [dict get $arrival $group]
        set earliest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
        set latest   [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
        set middles  [lmap entry $entries { expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0} }]
        set mean     [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        lappend all_middles {*}$middles
        set group_mean($group) $mean
        dict set figures registers_${group}_$scene    [llength $entries]
        dict set figures latency_min_${group}_$scene  [format_ps $earliest]
        dict set figures latency_max_${group}_$scene  [format_ps $latest]
        dict set figures latency_mean_${group}_$scene [format_ps $mean]
        note [format "%-8s %7d %8.1f %8.1f %8.1f" $group [llength $entries] $earliest $latest $mean]
    }
    set flat_mean [expr {[tcl::mathop::+ {*}$all_middles] / [llength $all_middles]}]
    set global_min [tcl::mathfunc::min {*}[lmap group $groups { dict get $figures latency_min_${group}_$scene }]]
    set global_max [tcl::mathfunc::max {*}[lmap group $groups { dict get $figures latency_max_${group}_$scene }]]
    dict set figures latency_mean_flat_$scene [format_ps $flat_mean]
    dict set figures skew_global_$scene [format_ps [expr {$global_max - $global_min}]]
    note [format "global   %7d %8.1f %8.1f %8.1f   skew %.1f ps" [llength $all_middles] $global_min $global_max \
        $flat_mean [expr {$global_max - $global_min}]]

    foreach side {setup hold} {
        with_output_to_variable text { report_clock_skew -$side -clock clk -scenes $scene -digits 1 }
        if {![regexp -line "^\\s*(-?\[\\d.\]+)\\s+$side skew\$" $text -> skew]} {
            error "flat timing: report_clock_skew gave no $side skew of clk in $scene"
        }
        dict set figures skew_${side}_$scene $skew
    }
    note "paths  skew of clk between joined registers: setup [dict get $figures skew_setup_$scene] ps, hold [dict get $figures skew_hold_$scene] ps"

    # Port registers on clk
    set port_registers [port_register_cells $scene clk [all_inputs] [all_outputs]]
    set port_middles {}
    set inner 0
    foreach group $groups {
        foreach entry [dict get $arrival $group] {
            lassign $entry pin early late
            if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
            if {$group ne "top"} { incr inner; continue }
            lappend port_middles [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $port_middles]} { error "flat timing: no top register on a clk port path in $scene" }
    set low  [tcl::mathfunc::min {*}$port_middles]
    set high [tcl::mathfunc::max {*}$port_middles]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set off_top  [expr {max(abs($high - $group_mean(top)), abs($low - $group_mean(top)))}]
    set off_flat [expr {max(abs($high - $flat_mean), abs($low - $flat_mean))}]
    dict set figures port_registers_$scene       [llength $port_middles]
    dict set figures port_registers_inner_$scene $inner
    dict set figures port_arrival_min_$scene     [format_ps $low]
    dict set figures port_arrival_max_$scene     [format_ps $high]
    dict set figures port_spread_top_$scene      [format_ps $off_top]
    dict set figures port_spread_flat_$scene     [format_ps $off_flat]
    dict set figures port_spread_limit_$scene    [format_ps $limit]
    note ""
    note [format "ports  %d top registers on clk port paths arrive at %.1f to %.1f ps" [llength $port_middles] $low $high]
    note [format "ports  farthest %.1f ps from the top's mean of %.1f ps%s" $off_top $group_mean(top) \
        [expr {$off_top > $limit ? ", over the limit" : ""}]]
    note [format "ports  farthest %.1f ps from the flat mean of %.1f ps%s" $off_flat $flat_mean \
        [expr {$off_flat > $limit ? ", over the limit" : ""}]]
    note [format "ports  limit %.1f ps, the larger of 5%% of the period and 30 ps" $limit]
    if {$inner} { note "ports  $inner partition registers lie on port paths too, outside the rule" }

    # Port registers on rp_clk, which are held to the limit
    set rp_period [get_property [get_clocks rp_clk] period]
    set rp_port_registers [port_register_cells $scene rp_clk $request_ports $response_ports]
    set rp_middles      {}
    set rp_port_middles {}
    foreach pin $rp_registers {
        lassign [clock_arrival $pin $scene rp_clk] early late
        set middle [expr {($early + $late) / 2.0}]
        lappend rp_middles $middle
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $rp_port_registers $cell]} { lappend rp_port_middles [list $cell $middle] }
    }
    if {![llength $rp_port_middles]} { error "flat timing: no rp_clk register on a register port path in $scene" }
    set rp_mean [expr {[tcl::mathop::+ {*}$rp_middles] / [llength $rp_middles]}]
    set ranked  [lsort -real -index 1 $rp_port_middles]
    lassign [lindex $ranked 0] low_cell low
    lassign [lindex $ranked end] high_cell high
    set rp_limit [expr {max(0.05 * $rp_period, 30.0)}]
    set rp_off   [expr {max(abs($high - $rp_mean), abs($low - $rp_mean))}]
    set far      [expr {abs($high - $rp_mean) >= abs($low - $rp_mean) ? $high_cell : $low_cell}]
    dict set figures rp_registers_$scene            [llength $rp_middles]
    dict set figures rp_latency_mean_$scene         [format_ps $rp_mean]
    dict set figures rp_port_registers_$scene       [llength $rp_port_middles]
    dict set figures rp_port_arrival_min_$scene     [format_ps $low]
    dict set figures rp_port_arrival_max_$scene     [format_ps $high]
    dict set figures rp_port_spread_$scene          [format_ps $rp_off]
    dict set figures rp_port_spread_limit_$scene    [format_ps $rp_limit]
    note ""
    note [format "rp     %d registers on rp_clk, mean latency %.1f ps" [llength $rp_middles] $rp_mean]
    note [format "rp     %d on register port paths arrive at %.1f to %.1f ps" [llength $rp_port_middles] $low $high]
    note [format "rp     farthest %.1f ps from the mean, at %s" $rp_off $far]
    note [format "rp     limit %.1f ps, the larger of 5%% of the %.0f ps period and 30 ps" $rp_limit $rp_period]
    if {$rp_off > $rp_limit} {
        fail "rp_clk port register $far is [format_ps $rp_off] ps from the mean in $scene, over [format_ps $rp_limit] ps"
    }

    note ""
    note "Worst setup paths"
    note $excerpt(setup)
    note "Worst hold paths"
    note $excerpt(hold)
}

# ============================================================================
# Results
# ============================================================================

# The levels may be rebuilt while this runs; a file that changed meanwhile leaves the figures mixed.
foreach file [array names stamp] {
    if {![file exists $file] || [list [file size $file] [file mtime $file]] ne $stamp($file)} {
        fail "$file changed during the run"
    }
}

# A setup miss is open where signoff/pending lists it with its kind, mode, corner, endpoints and a figure no
# better than the measured one, as the flow gate's are; every hold miss and every other failure stands.
set folder [file tail [file dirname $top_netlist]]
set rows [pending_rows $root_dir/signoff/pending]
set open_misses {}
foreach miss $slack_misses {
    lassign $miss name mode worst endpoints
    lassign [flat_verdict $rows $folder $name $mode $corner $worst $endpoints] verdict reason
    if {$verdict eq "open"} {
        lappend open_misses $reason
        note "OPEN  $reason"
    } else {
        fail $reason
    }
}

dict set figures failures [llength $failures]
dict set figures open_misses [llength $open_misses]
set handle [open $metrics_file w]
dict for {name value} $figures { puts $handle [format "%-32s %s" $name $value] }
close $handle

set handle [open $report_file w]
puts $handle [join $report \n]
puts $handle ""
if {[llength $failures]} {
    puts $handle "Result: FAIL"
    foreach failure $failures { puts $handle "  $failure" }
} elseif {[llength $open_misses]} {
    puts $handle "Result: OPEN"
    foreach miss $open_misses { puts $handle "  $miss" }
} else {
    puts $handle "Result: PASS"
}
close $handle

if {[llength $failures]} {
    error "flat timing at $corner failed: [join $failures {; }]"
}
if {[llength $open_misses]} {
    puts "flat timing at $corner open, [llength $open_misses] slack misses listed in signoff/pending: $metrics_file"
} else {
    puts "flat timing at $corner passed: $metrics_file"
}
